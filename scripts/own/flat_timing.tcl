# Flat timing of the top with its four slices, one mode and one corner a session

set mode $env(OWN_MODE)
set corner $env(OWN_CORNER)
set skew_limit 100.0
set failures 0

# The grade's own mode file, such as yarrow_vmu_1200_func.sdc
set grade [expr {[info exists env(GRADE)] ? $env(GRADE) : ""}]
set sdc constraints/yarrow_vmu${grade}_$mode.sdc

proc result {ok text} {
  if {$ok} {
    puts "flat: PASS $text"
  } else {
    puts "flat: FAIL $text"
    incr ::failures
  }
}

foreach file [list $env(OWN_SLICE_NETLIST) $env(OWN_TOP_NETLIST) $sdc] {
  if {![file exists $file]} {
    puts "flat: FAIL $mode $corner no $file"
    exit 1
  }
}

set level yarrow_vmu
source scripts/own/timing_design.tcl

# constraints of the mode
# With the tree built, the port budgets count from the registers' mean
# clock arrival, as in sign-off.
set ::clock_tree_built 1
source $sdc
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

# The port budgets count from the mean clock arrival of every register in
# this session, the slices' too, while sign-off reads the top with the
# slices as views and takes the top's registers alone. Paths that begin at
# a register carry no such reference, so they are given apart.
set internal [lindex [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$internal ne ""} {
  puts [format "flat: note %s %s register-to-register setup WNS %.1f ps, %s to %s" $mode $corner \
    [get_property $internal slack] [get_full_name [get_property $internal startpoint]] \
    [get_full_name [get_property $internal endpoint]]]
}
if {$hold < 0} {
  report_checks -path_delay min -group_path_count 3 -format end
}

# worst paths
# The twenty worst setup and hold endpoints of the session, for the record.
foreach {delay kind} {max setup min hold} {
  set rows {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    lappend rows [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    lassign $row slack from to
    puts [format "flat: path %s %s %s %.1f ps, %s to %s" $mode $corner $kind $slack $from $to]
  }
}

# clock skew
# The spread of the late clock arrival over every sequential clock pin of
# both levels, for each clock: flops and the SRAMs' clock pins. The flops
# alone are judged too. Clock gates are left out.
proc spread_of {pins} {
  set earliest ""
  set latest ""
  set count 0
  foreach pin $pins {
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
  return [list $count $earliest $latest]
}

if {$mode eq "func"} {
  set sram_pins {}
  foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $sram -filter "direction == input"] {
      if {[string match *clk [get_name $pin]]} {
        lappend sram_pins $pin
      }
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set flops {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} {
        lappend flops $pin
      }
    }
    set srams {}
    foreach pin $sram_pins {
      set clocks [get_property $pin clocks]
      if {[lsearch -exact [get_name $clocks] $name] >= 0} {
        lappend srams $pin
      }
    }
    foreach {kind pins} [list "every clock pin" [concat $flops $srams] "flops only" $flops] {
      lassign [spread_of $pins] count earliest latest
      if {$count == 0} {
        result 0 "$mode $corner skew of $name over $kind: no clocked pin"
        continue
      }
      set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
      result [expr {$spread <= $skew_limit}] [format "%s %s skew of %s over %s %.1f ps, %d pins (%s at %.1f, %s at %.1f), limit %.0f ps, %s" \
        $mode $corner $name $kind $spread $count [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0] $skew_limit $wires]
    }
    puts [format "flat: note %s %s clock %s reaches %d SRAM clock pins" $mode $corner $name [llength $srams]]
  }
}

exit [expr {$failures ? 1 : 0}]
