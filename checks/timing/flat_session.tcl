# Flat sta session of dbmd_cluster with its eight lanes linked as netlists, one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(SESSION_DIR)
set started [clock seconds]

file mkdir $out
file delete -force $out/complete $out/error.txt

proc fail {message} {
    set file [open $::out/error.txt w]
    puts $file $message
    close $file
    puts "Error: $message"
    exit 1
}

proc elapsed {step} {
    puts "flat session: $step after [expr {[clock seconds] - $::started}] s"
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc write_lines {name lines} {
    set file [open $::out/$name w]
    foreach line $lines {
        puts $file $line
    }
    close $file
}

foreach variable {LANE_NETLIST TOP_NETLIST LANE_SPEF TOP_SPEF SDC} {
    if {![file readable $::env($variable)]} {
        fail "$variable: cannot read '$::env($variable)'"
    }
}

set inputs {}
foreach variable {LANE_NETLIST TOP_NETLIST LANE_SPEF TOP_SPEF SDC} {
    set path [file normalize $::env($variable)]
    lappend inputs "$variable\t$path\t[clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]"
}
write_lines inputs.tsv $inputs

if {[catch {

# Libraries
foreach lib $::env(LIB_FILES) {
    if {![file readable $lib]} {
        fail "cannot read Liberty file $lib"
    }
    read_liberty $lib
}
elapsed libraries

# Netlists
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design dbmd_cluster]} {
    fail "link_design dbmd_cluster failed"
}

# A lane found as a Liberty cell would hide its registers, so each must be a linked module
set lanes {}
foreach cell [get_cells u_lane*] {
    lappend lanes [get_full_name $cell]
}
set lanes [lsort -dictionary $lanes]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}} {
    fail "expected lane instances u_lane0 to u_lane7, found '$lanes'"
}
foreach lane $lanes {
    if {![get_property [get_cells $lane] is_hierarchical]} {
        fail "$lane is linked to a Liberty cell, not to the lane netlist"
    }
}
elapsed link

# Parasitics
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "could not read the parasitic annotation report"
}

# Outputs left open, such as the clock tree's dummy loads (clkload*), drive no net and have nothing to annotate
set floating 0
set missing {}
set section ""
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> partially]} {
        set section [expr {$partially eq "" ? "unannotated" : "partial"}]
        continue
    }
    if {$name eq ""} continue
    if {$section eq "partial"} {
        lappend missing "$name (partly)"
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
        incr floating
    } else {
        lappend missing $name
    }
}
if {[llength $missing] > 0 || $partial > 0} {
    fail "[expr {$unannotated - $floating}] unannotated and $partial partially annotated drivers after reading the SPEF files, such as [lindex $missing 0]"
}
write_lines annotation.txt [list "unannotated drivers: 0, partially annotated: 0, open outputs without a net: $floating"]
elapsed parasitics

# Constraints
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The top's SDC times the lanes as views and leaves out their SRAMs, which are visible here.
# They get the same 10% derate as in the lane's own SDC because the kit has only a typical view.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
elapsed constraints

# Setup and hold
set summary {}
foreach {check side} {setup max hold min} {
    lappend summary "$check wns_ps [ps [sta::worst_slack_cmd $side]]"
    lappend summary "$check tns_ps [ps [sta::total_negative_slack_cmd $side]]"
    lappend summary "$check violations [sta::endpoint_violation_count $side]"
}
write_lines timing.txt $summary
report_checks -path_delay max -group_path_count 10 -format end > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $out/hold_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/setup_worst.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out/hold_worst.txt
elapsed timing

# Group gates, with the copies that the tree builder may clone from them
# (clone_N_u_clock_gateG) and those that the clock trunk places beside their
# loads (clkgateG_copy_N). Every group must have one, because a missing gate
# would silently drop its registers from the checks below.
set gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    if {[regexp {^(?:clone_\d+_)?u_clock_gate(\d)/} [get_full_name $cell] -> group] ||
        [regexp {^clkgate(\d)_copy_\d+$} [get_full_name $cell] -> group]} {
        dict lappend gates $group [get_full_name $cell]
    }
}
if {[lsort [dict keys $gates]] ne {0 1 2 3}} {
    fail "expected group clock gates u_clock_gate0 to 3 at the top level, found '$gates'"
}

# Registers on the core tree
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fake* $cell]} {
        dict set flops [get_full_name $pin] $pin
    }
}

# Walk the clock network forward from each gate output, through wires and buffers
# (and the APB clock mux in test modes), and record the gate that reaches each register
set gate_of {}
dict for {index cells} $gates {
    set queue {}
    foreach cell $cells {
        lappend queue {*}[[get_pins -of_objects [get_cells $cell] -filter "direction == output"] vertices]
    }
    set seen {}
    while {[llength $queue]} {
        set vertex [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set name [get_full_name [$vertex pin]]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[dict exists $flops $name]} {
            dict set gate_of $name $index
            continue
        }
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {wire combinational} && ![$edge is_disabled_constant]} {
                lappend queue [$edge to]
            }
        }
        $edges finish
    }
}
elapsed "clock walk, [dict size $gate_of] registers behind the group gates"

# Clock latency of each register on the core tree: arrival of its active edge,
# late and early, less the time of that edge at the clock's source
proc active_edge {vertex} {
    set edges [$vertex out_edge_iterator]
    set active ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $active
}

# In shift a register behind gate g can also see clk through the gate, since a
# generated clock does not stop its master, so the generated clock is taken first.
proc arrival {vertex edge side} {
    set times {}
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
        if {[dict exists $times $clock]} {
            set time [tcl::mathfunc::$side $time [dict get $times $clock]]
        }
        dict set times $clock $time
    }
    $paths finish
    foreach clock [lsort -decreasing [dict keys $times]] {
        if {[string match clk_shift_g* $clock] || $clock eq "clk"} {
            return [list $clock [dict get $times $clock]]
        }
    }
    return {}
}

set arrivals {}
set unclocked {}
dict for {name index} $gate_of {
    set vertex [lindex [[dict get $flops $name] vertices] 0]
    set edge [active_edge $vertex]
    set row [list $name $index]
    foreach side {max min} {
        set found [arrival $vertex $edge $side]
        if {![llength $found]} {
            lappend unclocked $name
            break
        }
        lappend row [lindex $found 0] [ps [lindex $found 1]]
    }
    if {[llength $row] == 6} {
        lappend arrivals [join $row "\t"]
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] registers behind the group gates have no propagated arrival of clk or a shift clock, such as [lindex $unclocked 0]"
}
write_lines arrivals.tsv $arrivals
elapsed "arrivals of [llength $arrivals] registers"

# Port registers across each lane boundary: every functional lane input is
# registered at the lane's port and every output comes from a register there,
# and the hub's relay registers sit at the other end (design review R10).
# Left out: clk; test_mode, a static strap; scan_en, which reaches every scan
# flop and whose spread is the lane's whole skew, judged by the skew check; and
# the scan links, whose ends are lockup latches that leave half a core cycle of
# hold margin and are timed in shift.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

# Registers reached from leaf pins through nets and combinational cells,
# forward (out) or backward (in). A top-level port met on the way is returned
# as port:NAME, since it would mean an unregistered lane port.
proc reach {pins direction} {
    set found {}
    set queue {}
    foreach pin $pins {
        lappend queue {*}[$pin vertices]
    }
    set seen {}
    while {[llength $queue]} {
        set vertex [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set pin [$vertex pin]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[$pin is_top_level_port]} {
            dict set found port:$name 1
            continue
        }
        set instance [get_full_name [$pin instance]]
        if {[dict exists $::registers $instance]} {
            dict set found $instance 1
            continue
        }
        set edges [$vertex ${direction}_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {wire combinational}} {
                lappend queue [expr {$direction eq "out" ? [$edge to] : [$edge from]}]
            }
        }
        $edges finish
    }
    return [dict keys $found]
}

# Leaf pins on the flat net of a lane pin, split into the lane's side and the other
proc net_pins {pin lane} {
    set inside {}
    set outside {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {![$other is_leaf]} continue
        if {[string match $lane/* [get_full_name $other]]} {
            lappend inside $other
        } else {
            lappend outside $other
        }
    }
    $pins finish
    return [list $inside $outside]
}

proc filter_pins {pins kind} {
    set kept {}
    foreach pin $pins {
        if {[$pin is_$kind]} {
            lappend kept $pin
        }
    }
    return $kept
}

set ports {}
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        set port [get_property $pin lib_pin_name]
        if {$port in {clk test_mode scan_en} || [string match scan_* $port]} continue
        lassign [net_pins $pin $lane] inside outside
        if {[get_property $pin direction] eq "input"} {
            set lane_side [reach [filter_pins $inside load] out]
            set hub_side [reach [filter_pins $outside driver] in]
        } else {
            set lane_side [reach [filter_pins $inside driver] in]
            set hub_side [reach [filter_pins $outside load] out]
        }
        if {![llength $lane_side] || ![llength $hub_side]} {
            fail "no register found on one side of $lane/$port"
        }
        foreach instance [concat $lane_side $hub_side] {
            if {[string match port:* $instance]} {
                fail "$lane/$port reaches $instance without a register"
            }
            set side [expr {[string match $lane/* $instance] ? "lane" : "hub"}]
            dict lappend ports "$lane\t$side\t$instance" $port
        }
    }
}
set rows {}
dict for {key names} $ports {
    lappend rows "$key\t[llength $names]\t[lindex $names 0]"
}
write_lines port_registers.tsv [lsort $rows]
elapsed "port registers, [llength $rows] entries"

write_lines complete [list "$mode $corner [expr {[clock seconds] - $started}] s"]

} message]} {
    fail "sta: $message"
}
