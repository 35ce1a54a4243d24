# Top clock tree, after the tree builder: registers aligned to the lanes'
# port registers at both corners along the delay line and by the size of
# their repeaters

source $::env(COMMON_FLOW)/setup.tcl

set block [ord::get_db_block]
set ::corners {slow fast}
set corners $::corners

# Late arrival of the lane's port registers after its clock pin, by corner,
# as the lane's views stage wrote it. The figures must lie inside the lane
# view's own clock tree window.
array set ::lane_port {}
foreach corner $corners {
  set view ""
  foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {[string match *dbmd_lane_$corner.lib $file]} {
      set view $file
    }
  }
  set stream [open $view]
  set text [read $stream]
  close $stream
  set stream [open [file rootname $view].ports]
  lassign [gets $stream] early late
  close $stream
  set ::lane_port($corner) [list $early $late]

  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> shortest
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> longest
  if {$early < 0.95 * $shortest || $late > 1.05 * $longest} {
    error "lane port registers at $early to $late ps at the $corner corner lie outside the lane view's clock tree, $shortest to $longest ps"
  }
  flow_status [format "%s clock balance: lane port registers %.1f to %.1f ps after the clock pin at the %s corner (lane view %.1f to %.1f ps)" \
    $::env(DESIGN_NAME) $early $late $corner $shortest $longest]
}

set_propagated_clock [all_clocks]

# Late arrival of the rising edge of clk at a pin, in ps, by corner
proc late_arrival {pin} {
  # The property brings the arrivals up to date after an edit
  get_property $pin arrival_max_rise
  set found [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# Registers across each lane boundary: reached from a lane port through
# nets and combinational cells only
proc boundary_registers {lane} {
  set found {}
  foreach iterm [$lane getITerms] {
    set port [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ne "SIGNAL" || $port in {clk test_mode scan_en} || [string match scan_* $port]} {
      continue
    }
    set direction [expr {[$iterm isInputSignal] ? "in" : "out"}]
    set queue [list $iterm]
    set depth 0
    while {[llength $queue] && $depth < 12} {
      set next {}
      foreach start $queue {
        set net [$start getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq [$start getInst] || [[$inst getMaster] isBlock]} {
            continue
          }
          if {($direction eq "in" && ![$other isOutputSignal]) || ($direction eq "out" && ![$other isInputSignal])} {
            continue
          }
          if {[[$inst getMaster] isSequential]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach pin [$inst getITerms] {
            if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" &&
                (($direction eq "in" && [$pin isInputSignal]) || ($direction eq "out" && [$pin isOutputSignal]))} {
              lappend next $pin
            }
          }
        }
      }
      set queue $next
      incr depth
    }
  }
  return [dict keys $found]
}

# Mean arrival of each unit's registers, and the lanes' port registers at
# their clock pin plus the middle of their latency window
proc measure_units {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set result [dict create]
  foreach unit $::clock_units {
    set name [dict get $unit name]
    if {[dict get $unit kind] eq "lane"} {
      set pin_arrival [late_arrival [get_pins $name/clk]]
      foreach corner $::corners {
        lassign $::lane_port($corner) early late
        dict set result $name $corner [expr {[dict get $pin_arrival $corner] + ($early + $late) / 2.0}]
      }
      continue
    }
    array unset sum
    set count 0
    foreach register [dict get $unit registers] {
      set pin [get_pins -quiet $register/CLK]
      if {$pin eq ""} {
        continue
      }
      dict for {corner time} [late_arrival $pin] {
        set sum($corner) [expr {[info exists sum($corner)] ? $sum($corner) + $time : $time}]
      }
      incr count
    }
    if {$count == 0} {
      error "clock unit $name has no timed register"
    }
    foreach corner $::corners {
      dict set result $name $corner [expr {$sum($corner) / $count}]
    }
  }
  return $result
}

# Spread of each lane's port registers with the registers across its
# boundary, and of all registers, at each corner
proc report_spread {label} {
  set worst_spread 0.0
  foreach corner $::corners {
    lassign $::lane_port($corner) early late
    set low_all 1e9
    set high_all -1e9
    foreach lane $::lanes {
      set pin_time [dict get [late_arrival [get_pins [$lane getName]/clk]] $corner]
      set low [expr {$pin_time + $early}]
      set high [expr {$pin_time + $late}]
      set low_all [expr {min($low_all, $low)}]
      set high_all [expr {max($high_all, $high)}]
      foreach register [dict get $::boundary [$lane getName]] {
        set time [dict get [late_arrival [get_pins $register/CLK]] $corner]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
      }
      lappend spreads [format %.1f [expr {$high - $low}]]
      set worst_spread [expr {max($worst_spread, $high - $low)}]
    }
    foreach pin [all_registers -clock_pins] {
      set name [get_full_name $pin]
      if {[string match u_lane* $name] || [dict exists $::ungated $name]} {
        continue
      }
      set times [late_arrival $pin]
      if {![dict exists $times $corner]} {
        continue
      }
      set low_all [expr {min($low_all, [dict get $times $corner])}]
      set high_all [expr {max($high_all, [dict get $times $corner])}]
    }
    flow_status [format "%s clock balance %s, %s: port register spread by lane %s ps, skew of the top's registers and the lanes' port registers %.1f ps (%.1f to %.1f)" \
      $::env(DESIGN_NAME) $label $corner [join $spreads " "] [expr {$high_all - $low_all}] $low_all $high_all]
    set spreads {}
  }
  return $worst_spread
}

# Errors of the register units against the lanes' mean, by corner
proc unit_errors {arrivals} {
  foreach corner $::corners {
    set sum 0.0
    set count 0
    foreach unit $::clock_units {
      if {[dict get $unit kind] eq "lane"} {
        set sum [expr {$sum + [dict get $arrivals [dict get $unit name] $corner]}]
        incr count
      }
    }
    set target($corner) [expr {$sum / $count}]
  }
  set errors [dict create]
  foreach unit $::clock_units {
    set name [dict get $unit name]
    if {[dict get $unit kind] in {lane control}} {
      continue
    }
    foreach corner $::corners {
      dict set errors $name $corner [expr {[dict get $arrivals $name $corner] - $target($corner)}]
    }
  }
  return $errors
}

proc error_range {errors corner} {
  set values [lmap {name entry} $errors {dict get $entry $corner}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Mean late arrival of some registers' clock pins at each corner
proc sample_pins {unit_names count} {
  set samples {}
  foreach unit $::clock_units {
    if {[dict get $unit name] in $unit_names} {
      foreach register [lrange [dict get $unit registers] 0 [expr {$count - 1}]] {
        lappend samples [get_pins $register/CLK]
      }
    }
  }
  return $samples
}

proc sample_mean {samples} {
  array set sum {}
  foreach pin $samples {
    dict for {corner time} [late_arrival $pin] {
      set sum($corner) [expr {[info exists sum($corner)] ? $sum($corner) + $time : $time}]
    }
  }
  set mean [dict create]
  foreach corner $::corners {
    dict set mean $corner [expr {$sum($corner) / [llength $samples]}]
  }
  return $mean
}

proc resize {name cell} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  replace_cell $name $cell
  $inst setDoNotTouch 1
}

# Change of the samples' arrival at each corner for every trim cell in one
# repeater's place. A resize drops the parasitics of the nets on the cell,
# so each trial estimates them again.
proc trim_table {repeater samples} {
  set original [[[[ord::get_db_block] findInst $repeater] getMaster] getName]
  estimate_parasitics -placement
  set base [sample_mean $samples]
  set table [dict create]
  foreach cell $::trim_cells {
    resize $repeater $cell
    estimate_parasitics -placement
    set mean [sample_mean $samples]
    foreach corner $::corners {
      dict set table $cell $corner [expr {[dict get $mean $corner] - [dict get $base $corner]}]
    }
  }
  resize $repeater $original
  return $table
}

# The trim cell whose change brings an error nearest to zero at both
# corners
proc best_trim {table error} {
  set best ""
  dict for {cell change} $table {
    set miss 0.0
    foreach corner $::corners {
      set miss [expr {max($miss, abs([dict get $error $corner] + [dict get $change $corner]))}]
    }
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $cell $miss]
    }
  }
  return $best
}

# The test controller's registers on the ungated clock are no part of the
# core domain's skew
set ::ungated [dict create]
foreach unit $::clock_units {
  if {[dict get $unit kind] eq "control"} {
    foreach name [dict get $unit registers] {
      dict set ::ungated [get_full_name [get_pins $name/CLK]] 1
    }
  }
}

set ::lanes {}
set ::boundary [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::lanes $inst
    dict set ::boundary [$inst getName] [boundary_registers $inst]
  }
}
set ::lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::lanes]

set arrivals [measure_units]
set first_arrivals $arrivals
set errors [unit_errors $arrivals]
foreach corner $corners {
  lassign [error_range $errors $corner] low high
  flow_status [format "%s clock balance after the tree builder, %s: register units %+.1f to %+.1f ps from the lanes' port registers" \
    $::env(DESIGN_NAME) $corner $low $high]
}
report_spread "after the tree builder"

# Delay of one stage of the delay line at each corner
set stage_delay [dict create]
foreach corner $corners {
  set first [dict get [late_arrival [get_pins $::delay_name(1)/Y]] $corner]
  set last [dict get [late_arrival [get_pins $::delay_name($::delay_stages)/Y]] $corner]
  dict set stage_delay $corner [expr {($last - $first) / ($::delay_stages - 1)}]
}

# Each kind of unit first moves along the delay line by the whole stages
# that best bring its mean to the lanes' port registers at both corners
proc rehook {kind shift} {
  set hook [dict get $::hooks $kind]
  set new_hook [expr {$hook - $shift}]
  if {$new_hook < 0 || $new_hook > $::delay_stages} {
    flow_status "$::env(DESIGN_NAME) clock balance: $kind would take its branches from delay stage $new_hook, kept within the line of $::delay_stages stages"
    set new_hook [expr {min(max($new_hook, 0), $::delay_stages)}]
  }
  foreach name $::branch_roots($kind) {
    set inst [[ord::get_db_block] findInst $name]
    set pin [get_pins $name/A]
    $inst setDoNotTouch 0
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin [get_nets [$::delay_net($new_hook) getName]] $pin
    $inst setDoNotTouch 1
  }
  dict set ::hooks $kind $new_hook
}
proc kind_units {kind} {
  set names {}
  foreach unit $::clock_units {
    if {[dict get $unit kind] eq $kind} {
      lappend names [dict get $unit name]
    }
  }
  return $names
}
foreach kind {registers gates mux} {
  set names [kind_units $kind]
  if {![llength $names]} {
    continue
  }
  set best ""
  for {set shift -4} {$shift <= 4} {incr shift} {
    set miss 0.0
    foreach corner $corners {
      set sum 0.0
      foreach name $names {
        set sum [expr {$sum + [dict get $errors $name $corner]}]
      }
      set miss [expr {max($miss, abs($sum / [llength $names] - $shift * [dict get $stage_delay $corner]))}]
    }
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $shift $miss]
    }
  }
  set shift [lindex $best 0]
  flow_status [format "%s clock balance: %s %s, moved %d delay stages earlier" $::env(DESIGN_NAME) $kind \
    [join [lmap corner $corners {format "%+.1f to %+.1f ps at %s" {*}[error_range [dict filter $errors key {*}$names] $corner] $corner}] ", "] $shift]
  if {$shift != 0} {
    rehook $kind $shift
  }
}
set arrivals [measure_units]
set errors [unit_errors $arrivals]

set ::trim_cells $::env(CLOCK_TRIM_CELLS)

# Trims of the units' last repeaters, measured on one register tap
set probe [lindex [kind_units registers] 0]
foreach unit $::clock_units {
  if {[dict get $unit kind] eq "registers" && [llength [dict get $unit registers]] > 80} {
    set probe [dict get $unit name]
    break
  }
}
set table [trim_table $::clock_parent($probe) [sample_pins [list $probe] 8]]

set ::trim_reach [dict create]
foreach corner $corners {
  dict set ::trim_reach $corner [expr {-[tcl::mathfunc::min {*}[lmap {cell change} $table {dict get $change $corner}]]}]
}

# Each cell of the lane's library slows by its own measure from corner to
# corner (BUFx2 in place of BUFx12 on a step of wire adds about 36 ps at the
# slow corner and 10 at the fast one), so the delay stages between the
# lanes' branches and the registers' are sized to bring the registers to
# the lanes at both corners together. The stages that drive branches keep
# their size, so that every branch starts on the same slew. Each stage's
# trims are measured alone and taken as adding up. The trims of the last
# repeaters take off less delay than they add, so the stages bring the
# latest register unit to what the fastest trim takes off, and the others
# are trimmed up from there.
set samples [sample_pins [kind_units registers] 2]
set class_error [dict create]
foreach corner $corners {
  set latest [tcl::mathfunc::max {*}[lmap name [kind_units registers] {dict get $errors $name $corner}]]
  dict set class_error $corner [expr {$latest - [dict get $::trim_reach $corner]}]
}
set choices [list [list {} $class_error]]
for {set index [expr {[dict get $::hooks lane] + 1}]} {$index < [dict get $::hooks registers]} {incr index} {
  if {$index in [dict values $::hooks]} {
    continue
  }
  set stage_table [trim_table $::delay_name($index) $samples]
  set next {}
  foreach choice $choices {
    lassign $choice cells error
    dict for {cell change} $stage_table {
      set sum [dict create]
      foreach corner $corners {
        dict set sum $corner [expr {[dict get $error $corner] + [dict get $change $corner]}]
      }
      lappend next [list [concat $cells [list $index $cell]] $sum]
    }
  }
  # Keep the most promising combinations only
  set scored {}
  foreach choice $next {
    set miss 0.0
    foreach corner $corners {
      set miss [expr {max($miss, abs([dict get [lindex $choice 1] $corner]))}]
    }
    lappend scored [list $miss {*}$choice]
  }
  set choices [lmap entry [lrange [lsort -real -index 0 $scored] 0 39] {lrange $entry 1 end}]
}
set stage_cells {}
foreach {index cell} [lindex $choices 0 0] {
  resize $::delay_name($index) $cell
  lappend stage_cells $cell
}
set arrivals [measure_units]
set errors [unit_errors $arrivals]

# The probe's table is only near for another unit, so the trims are taken
# again from each unit's measured error
set resized [dict create]
foreach pass {1 2} {
  foreach unit $::clock_units {
    set name [dict get $unit name]
    if {![dict exists $errors $name]} {
      continue
    }
    set current [[[$block findInst $::clock_parent($name)] getMaster] getName]
    set error [dict create]
    foreach corner $corners {
      dict set error $corner [expr {[dict get $errors $name $corner] - [dict get $table $current $corner]}]
    }
    set cell [lindex [best_trim $table $error] 0]
    if {$cell ne $current} {
      resize $::clock_parent($name) $cell
      dict set resized $name 1
    }
  }
  set arrivals [measure_units]
  set errors [unit_errors $arrivals]
}
set resized [dict size $resized]

# Delay stages past the last branch drive nothing and go
set last_hook [tcl::mathfunc::max {*}[dict values $::hooks]]
for {set index $::delay_stages} {$index > $last_hook} {incr index -1} {
  set inst [$block findInst $::delay_name($index)]
  set net [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  set net_name [$net getName]
  delete_instance [get_cells $::delay_name($index)]
  delete_net [get_nets $net_name]
}

# Each group's enable now reaches a gate copy at every unit
estimate_parasitics -placement
repair_design_helper
detailed_placement
set arrivals [measure_units]
set errors [unit_errors $arrivals]
foreach corner $corners {
  lassign [error_range $errors $corner] low high
  flow_status [format "%s clock balance, %s: register units %+.1f to %+.1f ps from the lanes' port registers, delay stage %.1f ps" \
    $::env(DESIGN_NAME) $corner $low $high [dict get $stage_delay $corner]]
}
flow_status [format "%s clock balance: branches from delay stages %s, stages before the registers' %s, %d last repeaters resized" $::env(DESIGN_NAME) \
  [join [lmap {kind hook} $::hooks {set _ "$hook ($kind)"}] ", "] [join $stage_cells " "] $resized]
report_spread "after trimming"
foreach unit $::clock_units {
  set name [dict get $unit name]
  puts [format "clock unit %-28s %-9s %5d registers  slow %7.1f to %7.1f ps  fast %7.1f to %7.1f ps" $name [dict get $unit kind] \
    [llength [dict get $unit registers]] [dict get $first_arrivals $name slow] [dict get $arrivals $name slow] \
    [dict get $first_arrivals $name fast] [dict get $arrivals $name fast]]
}

# The tree stays where it was balanced: timing repair and its legalization
# place around it
set fixed 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] || [string match clk* [$inst getName]] || [string match *u_apb_clock_mux* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
flow_status "$::env(DESIGN_NAME) clock balance: $fixed clock cells fixed in place"

# The gate copies stay as built through the repair, so their enable nets are
# left as they are too: rebuffering one moves the enables of gates that
# cannot be touched (ODB-0370)
set enables 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm ENA] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr enables
    }
  }
}
flow_status "$::env(DESIGN_NAME) clock balance: $enables gate enable nets kept as they are"

source $::env(PROJECT_ROOT)/flow/backend/clock_repair.tcl
