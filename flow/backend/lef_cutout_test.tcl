# Test of the pin cut-outs (flow/backend/lef_cutout.tcl) on a small block
# written here: five M4 signal pins on its right edge, a supply pin on M6,
# and obstructions over the whole outline on M3, M4 and M6, as
# write_abstract_lef -bloat_occupied_layers writes them. Run by make
# lef-cutout-test; each failed expectation ends it with an error.

source $::env(PROJECT_ROOT)/flow/backend/lef_cutout.tcl
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set work $::env(LEF_TEST_DIR)
file mkdir $work

proc expect {what got want} {
  if {$got ne $want} {
    error "FAIL lef-cutout-test: $what is $got, expected $want"
  }
  puts "ok: $what is $got"
}

set lines {VERSION 5.8 ; {BUSBITCHARS "[]" ;} {DIVIDERCHAR "/" ;} {MACRO tblock} {  CLASS BLOCK ;} {  ORIGIN 0 0 ;} {  SIZE 20 BY 20 ;}}
set y 2.004
for {set i 0} {$i < 5} {incr i} {
  lappend lines "  PIN p\[$i\]" {    DIRECTION INPUT ;} {    USE SIGNAL ;} {    PORT} {      LAYER M4 ;} \
    [format {        RECT 19.760 %.3f 20.000 %.3f ;} $y [expr {$y + 0.024}]] {    END} "  END p\[$i\]"
  set y [expr {$y + 0.192}]
}
lappend lines {  PIN VDD} {    DIRECTION INOUT ;} {    USE POWER ;} {    PORT} {      LAYER M6 ;} {        RECT 0 5 20 5.288 ;} {    END} {  END VDD}
lappend lines {  OBS} {    LAYER M3 ;} {      RECT 0 0 20 20 ;} {    LAYER M4 ;} {      RECT 0 0 20 20 ;} {    LAYER M6 ;} {      RECT 0 0 20 20 ;} {  END} {END tblock} {END LIBRARY}
set path $work/tblock.lef
set stream [open $path w]
puts $stream [join $lines \n]
close $stream

# The check sees the uncut abstract: every signal pin lies under the M4 obstruction
expect "signal pins under an obstruction before the cut" [lef_covered_pins $lines 1000] 5
expect "obstructions cut, rectangles written" [lef_pin_cutouts $path] {1 11}
set stream [open $path]
set cut [split [read $stream] \n]
close $stream
expect "signal pins under an obstruction after the cut" [lef_covered_pins $cut 1000] 0

# The cut LEF reads back; M4 loses only the five holes, each a pin grown by
# the M4 pitch (48 nm) and clipped at the edge, and M3 and M6 keep their cover
read_lef $path
set master [[ord::get_db] findMaster tblock]
set area [dict create M3 0 M4 0 M6 0]
foreach box [$master getObstructions] {
  dict incr area [[$box getTechLayer] getName] [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
expect "M4 obstruction area in nm2" [dict get $area M4] [expr {400000000 - 5 * 288 * 120}]
expect "M3 obstruction area in nm2" [dict get $area M3] 400000000
expect "M6 obstruction area in nm2" [dict get $area M6] 400000000

# Only the obstructions of the layer with cut-outs take the minimum width as
# their design rule width
set rule [dict create]
foreach box [$master getObstructions] {
  dict set rule [[$box getTechLayer] getName] [$box getDesignRuleWidth]
}
expect "design rule width of the M4 obstructions" [dict get $rule M4] 24
expect "design rule width of the M3 obstructions" [dict get $rule M3] -1

# A LEF without obstructions or signal pins is refused
set path $work/empty.lef
set stream [open $path w]
puts $stream "VERSION 5.8 ;\nEND LIBRARY"
close $stream
expect "refusal of a LEF without obstructions" [catch {lef_pin_cutouts $path}] 1
puts "PASS lef-cutout-test"
