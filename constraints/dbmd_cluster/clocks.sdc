# Cluster clocks

set clk_period 1176
set pclk_period 10000
set shift_period [expr {4 * $clk_period}]

create_clock -name clk -period $clk_period [get_ports clk]

# The APB clock runs in func and bist. In test modes the test clock mux moves the APB flops onto group 0's gate.
if {$sdc_mode in {func bist}} {
    create_clock -name pclk -period $pclk_period [get_ports pclk]
}

# Walk back from a lane's clock pin through the tree's buffers to the group gate that drives it.
proc group_gate_output {lane} {
    set pin [get_pins $lane/clk]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "no single cell drives the clock of $lane"
        }
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return $driver
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $pin] != 1} {
            error "[get_full_name $cell] sits between $lane/clk and its group gate"
        }
    }
}

# Gate g drives lanes 2g and 2g+1 (and for g = 0 the top's own flops) and passes one high phase of clk
# on core cycles equal to g modulo 4, so its output is a clock of four core periods. The gates' enables
# are flops, so no case analysis reaches them, and the generated clocks are needed to time shift at its rate.
# The clock tree copies each gate next to its loads, the top's own flops and the APB flops behind the
# test clock mux included, so one generated clock of the group stands on every copy's output.
if {$sdc_mode eq "shift"} {
    foreach group {0 1 2 3} {
        set rise [expr {2 * $group + 1}]
        set gates {}
        foreach lane [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
            set gate [get_full_name [group_gate_output u_lane$lane]]
            if {[lsearch -exact $gates $gate] < 0} {
                lappend gates $gate
            }
        }
        foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" [list u_clock_gate$group/u_icg clkgate${group}_copy_*]] {
            set gate [get_full_name [get_pins -of_objects $cell -filter "direction == output"]]
            if {[lsearch -exact $gates $gate] < 0} {
                lappend gates $gate
            }
        }
        create_generated_clock -name clk_shift_g$group -source [get_ports clk] -master_clock clk \
            -edges [list $rise [expr {$rise + 1}] [expr {$rise + 8}]] [get_pins $gates]
    }
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
