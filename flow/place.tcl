# Placement: chains by location, timing-driven placement, repair, legal rows

source flow/common.tcl

read_db $build_dir/2_3_scan.odb
read_sdc $env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the chain order
global_placement -density $place_density

source flow/scan_stitch.tcl

# port buffers
# Sign-off wants a buffer between every switching port and the logic.
# Setup repair takes some of them out again, so they are kept by dont_touch.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffers [get_cells -quiet {input* output*}]
set_dont_touch $port_buffers
puts "place: $level has [llength $port_buffers] port buffers"

# A grade's settings may hold some inputs constant from here on, as
# flow/constants.tcl does from the clock tree on. They go in after the port
# buffers, which an output that the constant holds would otherwise not get.
if {[info exists place_constants]} {
  foreach {port value} $place_constants {
    set_case_analysis $value [get_ports $port]
  }
}

# clamps
# Repair would remap the clamp cells and buffer the slice outputs ahead of
# them, which puts always-on logic on a switched net. The clamps and the
# nets from the blocks' outputs are kept as they are from here on, after
# the port buffers, which would otherwise not be put in front of a clamp.
set block [ord::get_db_block]
set kept_cells 0
set kept_nets 0
set swapped_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $clamp_cell_names [$inst getName]]} {
    # A grade's settings may give the kept cells another Vt of the same
    # cell, which has the same footprint and function.
    if {[info exists kept_cell_vt] && [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "_ASAP7_75t_$kept_cell_vt" twin]} {
      set twin_master [[ord::get_db] findMaster $twin]
      if {$twin_master eq "NULL"} {
        error "place: no cell $twin"
      }
      $inst swapMaster $twin_master
      incr swapped_cells
    }
    $inst setDoNotTouch 1
    incr kept_cells
  }
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
        incr kept_nets
      }
    }
  }
}
puts "place: $level keeps $kept_cells clamp cells ($swapped_cells of them given another Vt) and $kept_nets block output nets"


# timing-driven placement
global_placement -timing_driven -skip_initial_place -density $place_density

# The scan_en tree was kept through placement and may now be sized by repair.
unset_dont_touch $tree_cells
unset_dont_touch [get_nets scan_en*]

# spare cells
# The groups go in ahead of repair, so that repair and legalisation work
# around them.
source flow/spares.tcl
place_spare_cells $spare_units $spare_mix $spare_tie_low $spare_tie_high

# repair on placed wires
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "place: %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps, %d cells, %.1f um2, SLVT %.1f%%" \
  $level $setup_wns $setup_tns $hold_wns $cells $cell_area [expr {100.0 * $slvt / $cells}]]

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog -remove_cells {TAPCELL*} $build_dir/3_place.v
