# Liberty files that the flow reads at one corner

set stream [open $::env(LIBRARY_LIST) w]
puts $stream "openroad [ord::openroad_version]"
foreach library $::env(LIB_FILES) {
  puts $stream "liberty $library"
}
close $stream
