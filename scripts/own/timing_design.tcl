# Views, netlists and parasitics of one level at one corner, for the timing checks

# The slice is read as its netlist, so neither its LEF nor its timing
# views are loaded, and at the top the link keeps each slice copy as
# hierarchy, which read_spef -path needs.
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]
set lib_corner [string toupper $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${lib_corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists
read_verilog $env(OWN_SLICE_NETLIST)
set slices {}
if {$level eq "yarrow_vmu"} {
  read_verilog $env(OWN_TOP_NETLIST)
  link_design -hier yarrow_vmu

  # The copies are named from the top's netlist.
  set channel [open $env(OWN_TOP_NETLIST)]
  set found [regexp -all -inline -line {^\s*vmu_slice\s+\\?(\S+)} [read $channel]]
  close $channel
  set slices [lsort [lmap {match name} $found {set name}]]
  result [expr {[llength $slices] == 4}] "$mode $corner [llength $slices] slices linked flat"
} else {
  link_design vmu_slice
}

# parasitics
# Each slice copy reads the one slice SPEF under its own instance. Power
# analysis goes on without a missing SPEF and says so.
set complete 1
if {![info exists spef_optional]} {
  set spef_optional 0
}
proc missing_spef {text} {
  if {$::spef_optional} {
    puts "note: $text"
  } else {
    result 0 $text
  }
}
if {$level eq "yarrow_vmu"} {
  if {$env(OWN_TOP_SPEF) eq "" || ![file exists $env(OWN_TOP_SPEF)]} {
    missing_spef "$mode $corner no SPEF for yarrow_vmu"
    set complete 0
  } else {
    read_spef $env(OWN_TOP_SPEF)
  }
}
if {$env(OWN_SLICE_SPEF) eq "" || ![file exists $env(OWN_SLICE_SPEF)]} {
  missing_spef "$mode $corner no SPEF for vmu_slice"
  set complete 0
} elseif {$level eq "yarrow_vmu"} {
  foreach slice $slices {
    read_spef -path $slice $env(OWN_SLICE_SPEF)
  }
} else {
  read_spef $env(OWN_SLICE_SPEF)
}
set wires [expr {$complete ? "extracted wires" : "without the missing parasitics"}]
