# Stage summary shared by the stages from the clock tree on

proc stage_report {stage} {
  global level corners

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area

  foreach corner $corners {
    set corner_option {}
    if {[llength $corners] > 1} {
      set corner_option [list -corner $corner]
    }
    set setup_wns [sta::worst_slack -max {*}$corner_option]
    set setup_tns [sta::total_negative_slack -max {*}$corner_option]
    set hold_wns [sta::worst_slack -min {*}$corner_option]
    set hold_tns [sta::total_negative_slack -min {*}$corner_option]
    puts [format "%s: %s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
      $stage $level $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "%s: %s %d cells, %.1f um2, SLVT %.1f%%" $stage $level $cells $cell_area [expr {100.0 * $slvt / $cells}]]
}
