# Routes from the APB reset to PREADY and PSLVERR on a netlist of dbmd_cluster
#
# PREADY is closed by the APB reset synchronizer's output. In function mode
# (test_mode at 0) that output falls with the synchronizer's asynchronous
# clear, which is not a timed arc, and in test mode the PREADY gate's own
# test_mode input holds the synchronizer's bypass away from PREADY. So with
# test_mode fixed at either value no timed path runs from presetn to
# apb_pready or apb_pslverr, and the flow's constraints, which leave
# test_mode free, may cut the one that the bypass makes. With no constraints
# read but a max delay of its own from presetn, with test_mode at 0 and at 1
# there must be no such path, and with test_mode at 1 presetn must reach
# registers through the bypass, or the search is not seeing the gates at all.
#
# Environment: NETLIST, LIB_FILES, REPORT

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

foreach variable {NETLIST REPORT LIB_FILES} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL reset-to-ready: $variable is not set"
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
} message]} {
    puts "FAIL reset-to-ready: $message"
    exit 1
}

note "reset-to-ready: [file tail $::env(NETLIST)]"

set from [get_ports presetn]
set to [get_ports {apb_pready apb_pslverr}]
set mode_pin [get_ports test_mode]
if {[llength $from] != 1 || [llength $to] != 2 || [llength $mode_pin] != 1} {
    fail_check "ports presetn, apb_pready, apb_pslverr or test_mode not found"
}

proc count_paths {to} {
    return [llength [find_timing_paths -from $::from {*}$to \
        -path_delay max -group_path_count 10 -endpoint_path_count 10]]
}

if {$failures == 0} {
    # Bounds of its own, so that the search has a constraint to time: the
    # reset is an unclocked input here
    set_input_delay 0 $from
    set_output_delay 0 $to
    set_max_delay 100000 -from $from
    foreach value {0 1} {
        set_case_analysis $value $mode_pin
        set found [count_paths [list -to $to]]
        if {$found != 0} {
            fail_check "test_mode at $value: $found timed paths from presetn to PREADY or PSLVERR"
        } else {
            note "PASS test_mode at $value: no timed path from presetn to PREADY or PSLVERR"
        }
        if {$value == 1} {
            # In test mode the bypass carries presetn to the APB block's
            # registers, so the search must find those paths
            set bypass [count_paths {}]
            if {$bypass == 0} {
                fail_check "test_mode at 1: no path from presetn at all, so the search sees no gate"
            } else {
                note "PASS test_mode at 1: presetn reaches registers through the bypass ($bypass paths seen)"
            }
        }
        unset_case_analysis $mode_pin
    }
}

note "reset-to-ready: $failures failed"
set file [open $::env(REPORT) w]
foreach line $::report_lines {
    puts $file $line
}
close $file
exit [expr {$failures > 0 ? 1 : 0}]
