# Scope of the scan-enable multicycle path in one SDC of dbmd_cluster
#
# The exception's reason (every group gate closed for a cycle around a change
# of the sample) holds for the loads behind the scan-enable gate only. The
# test controller's own registers are on the ungated clock and must take the
# sample in one cycle. We read the capture edge of the worst setup path to
# each, on the early netlist with ideal clocks.
#
# Environment: NETLIST, SDC, LIB_FILES, REPORT

set report_lines {}
set failures 0

proc note {line} {
    lappend ::report_lines $line
    puts $line
}

proc fail_check {line} {
    incr ::failures
    note "FAIL $line"
}

proc finish {} {
    set file [open $::env(REPORT) w]
    foreach line $::report_lines {
        puts $file $line
    }
    close $file
    exit [expr {$::failures > 0 ? 1 : 0}]
}

foreach variable {NETLIST SDC REPORT LIB_FILES} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL exception-scope: $variable is not set"
        exit 1
    }
}

if {[catch {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    if {![link_design dbmd_cluster]} {
        error "link_design dbmd_cluster failed"
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
} message]} {
    puts "FAIL exception-scope: $message"
    exit 1
}

note "exception-scope: [file tail $::env(SDC)] on [file tail $::env(NETLIST)]"

set period [get_property [get_clocks clk] period]
set sample [get_cells -quiet {u_test_control*sampled*}]
set gate_pin [get_pins -quiet {u_test_control*u_scan_enable_gate/Y}]
if {[llength $sample] != 1} {
    fail_check "expected one register u_test_control*sampled*, found [llength $sample]"
    finish
}
if {[llength $gate_pin] != 1} {
    fail_check "expected the scan-enable gate's output u_test_control*u_scan_enable_gate/Y, found [llength $gate_pin]"
    finish
}

# Time of the capture edge of one reported path: the second clock edge line
proc capture_edge {args} {
    # The body runs inside with_output_to_variable, so it is built here
    set command [list report_checks {*}$args -format full -digits 2]
    sta::with_output_to_variable report $command
    set edges {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock clk \((rise|fall) edge\)} $line -> delay time]} {
            lappend edges $delay
        }
    }
    if {[llength $edges] != 2} {
        return ""
    }
    return [lindex $edges 1]
}

# The controller's own registers that the sample reaches
set own {}
foreach cell [get_cells -quiet u_test_control*] {
    if {$cell eq $sample} continue
    set ref [get_property $cell ref_name]
    if {![string match DFF* $ref] && ![string match SDF* $ref]} continue
    set paths [find_timing_paths -from $sample -to $cell -path_delay max]
    if {[llength $paths] == 0} continue
    lappend own $cell
    set edge [capture_edge -from $sample -to $cell -path_delay max]
    set name [get_full_name $cell]
    if {$edge eq ""} {
        fail_check "$name: no capture edge in the report"
    } elseif {abs($edge - $period) > 0.01} {
        fail_check "$name: setup capture edge at $edge, expected one period ($period)"
    } else {
        note "PASS $name: setup at one period ($edge)"
    }
}
if {[llength $own] == 0} {
    fail_check "no register of the test controller is reached from the sample"
}

# The loads behind the scan-enable gate
set loads 0
foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $gate_pin] -filter "direction == input"] {
    set paths [find_timing_paths -from $sample -through $gate_pin -to $pin -path_delay max]
    if {[llength $paths] == 0} continue
    incr loads
    set name [get_full_name $pin]
    set setup [capture_edge -from $sample -through $gate_pin -to $pin -path_delay max]
    set hold [capture_edge -from $sample -through $gate_pin -to $pin -path_delay min]
    if {$setup eq "" || $hold eq ""} {
        fail_check "$name: no capture edge in the report"
    } elseif {abs($setup - 2 * $period) > 0.01 || abs($hold) > 0.01} {
        fail_check "$name: setup edge at $setup and hold edge at $hold, expected two periods and zero"
    } else {
        note "PASS $name: setup at two periods ($setup), hold at zero"
    }
}
if {$loads == 0} {
    fail_check "no timed load behind the scan-enable gate"
}

note "exception-scope: [llength $own] controller registers, $loads scan-enable loads, $failures failed"
finish
