# Quick mapping of the top with the lanes as black boxes, for the early
# constraint check in CI before any lane views exist
yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work $::env(WORK)

# Slow-corner RVT libraries, unpacked once
set libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  set packed [lindex [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*] 0]
  set plain $work/[file rootname [file tail $packed]]
  if {[file extension $packed] eq ".gz"} {
    if {![file exists $plain]} {
      exec gunzip -c $packed > $plain
    }
  } else {
    set plain $packed
  }
  lappend libs $plain
}
foreach lib $libs {
  read_liberty -lib $lib
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty -lib $lib_dir/$macro.lib
}

eval read_slang --top dbmd_cluster $::env(SOURCES) --blackboxed-module dbmd_lane --ignore-assertions
hierarchy -top dbmd_cluster
synth -top dbmd_cluster -flatten
splitnets
yosys rename -wire {t:$_*DFF*_}
dfflibmap -liberty [lindex $libs end]

set abc_libs {}
foreach lib $libs {
  lappend abc_libs -liberty $lib
}
abc {*}$abc_libs -D 1176
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
opt_clean -purge
write_verilog -noattr -noexpr -nohex $::env(OUT)
stat

# OpenSTA's reader takes no parameters on a black-box instance
exec perl -0pi -e "s/\\bdbmd_lane #\\(.*?\\n  \\) /dbmd_lane /gs" $::env(OUT)
