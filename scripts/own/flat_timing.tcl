# Flat timing of the top with its four slices, one mode and one corner a session

set mode $env(OWN_MODE)
set corner $env(OWN_CORNER)
set platform $env(FLOW_HOME)/platforms/asap7
set skew_limit 100.0
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "flat: PASS $text"
  } else {
    puts "flat: FAIL $text"
    incr ::failures
  }
}

foreach file [list $env(OWN_SLICE_NETLIST) $env(OWN_TOP_NETLIST) constraints/yarrow_vmu_$mode.sdc] {
  if {![file exists $file]} {
    puts "flat: FAIL $mode $corner no $file"
    exit 1
  }
}

# views
# The slice is read as its netlist, so neither its LEF nor its timing
# views are loaded, and the link flattens it into the top.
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

# netlist
# The link keeps the slice copies as hierarchy, which read_spef -path needs.
read_verilog $env(OWN_SLICE_NETLIST)
read_verilog $env(OWN_TOP_NETLIST)
link_design -hier yarrow_vmu

# The link leaves no slice instance behind, so the copies are named from
# the top's netlist.
set channel [open $env(OWN_TOP_NETLIST)]
set found [regexp -all -inline -line {^\s*vmu_slice\s+\\?(\S+)} [read $channel]]
close $channel
set slices [lsort [lmap {match name} $found {set name}]]
result [expr {[llength $slices] == 4}] "$mode $corner [llength $slices] slices linked flat"

# parasitics
# Each slice copy reads the one slice SPEF under its own instance.
set complete 1
if {$env(OWN_TOP_SPEF) eq "" || ![file exists $env(OWN_TOP_SPEF)]} {
  result 0 "$mode $corner no SPEF for yarrow_vmu"
  set complete 0
} else {
  read_spef $env(OWN_TOP_SPEF)
}
if {$env(OWN_SLICE_SPEF) eq "" || ![file exists $env(OWN_SLICE_SPEF)]} {
  result 0 "$mode $corner no SPEF for vmu_slice"
  set complete 0
} else {
  foreach slice $slices {
    read_spef -path $slice $env(OWN_SLICE_SPEF)
  }
}
set wires [expr {$complete ? "extracted wires" : "without the missing parasitics"}]

# constraints of the mode
source constraints/yarrow_vmu_$mode.sdc
set_propagated_clock [all_clocks]

# The held test enable stops every clock at the ICG cells in plain OpenSTA,
# so in shift mode test_mode is left free and the gated registers keep their
# clock. Paths that depend on test_mode are then timed too.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
result [expr {$setup >= 0}] [format "%s %s setup WNS %.1f ps, %s" $mode $corner $setup $wires]
result [expr {$hold >= 0}] [format "%s %s hold WNS %.1f ps, %s" $mode $corner $hold $wires]
if {$setup < 0} {
  report_checks -path_delay max -group_path_count 3 -format end
}
if {$hold < 0} {
  report_checks -path_delay min -group_path_count 3 -format end
}

# clock skew
# The spread of the late clock arrival over every flop of both levels, for
# each clock. Macros and clock gates are no registers here.
if {$mode eq "func"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set earliest ""
    set latest ""
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set inst [$pin instance]
      if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || ![string is double $arrival]} {
        continue
      }
      incr count
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
      }
    }
    if {$count == 0} {
      result 0 "$mode $corner skew of $name: no clocked register"
      continue
    }
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    result [expr {$spread <= $skew_limit}] [format "%s %s skew of %s %.1f ps over %d registers (%s at %.1f, %s at %.1f), limit %.0f ps, %s" \
      $mode $corner $name $spread $count [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0] $skew_limit $wires]
  }
}

exit [expr {$failures ? 1 : 0}]
