# Clock tree, then setup and hold repair with propagated clocks

source flow/common.tcl

read_db $build_dir/3_place.odb
read_sdc $env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire value is about 2.7 times M5's, which the tree
# is routed on, and would build a deeper tree than the wires need.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own and clocks them well
# ahead of the registers, which costs hold buffers on every SRAM input.
# We take their clock pins off now and hang each on the nearest leaf of
# the register tree below the same clock root afterwards.
proc net_driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    return [$iterm getInst]
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return "NULL"
}

set held_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend held_pins [list $iterm [net_driver $net]]
      $iterm disconnect
    }
  }
}
puts "cts: $level took [llength $held_pins] SRAM clock pins off the tree"

# tree
# The leaf slew aim is held at SS, the slower corner, for the whole tree.
set_max_transition $clock_leaf_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr $clock_ndr

# SRAM clock pins back on the tree
# A net of the tree serves an SRAM if only tree buffers lie between it and
# the SRAM's old clock driver, so the SRAM keeps its clock gate.
proc tree_root {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match *dbInst $driver]} {
      return $driver
    }
    if {![string match clkbuf* [$driver getName]]} {
      return $driver
    }
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net eq "NULL"} {
      return "NULL"
    }
    set net $input_net
  }
}

# Candidates are the tree's nets below the SRAM's old clock driver. With an
# aim set, the SRAM takes the net whose clock arrival, with the buffer at
# its pin, comes nearest the registers' mean arrival plus that aim, within
# a reach. Otherwise it takes the nearest net that reaches registers.
estimate_parasitics -placement
source flow/arrival.tcl
set mean_arrival [mean_register_arrival]
puts [format "cts: %s registers' mean clock arrival %.1f ps" $level $mean_arrival]

set candidates {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers == 0 && $macro_clock_aim eq "nearest"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  lappend candidates [list $net $x $y [tree_root $net] $arrival]
}

set dbu [$block getDbUnitsPerMicron]
foreach held $held_pins {
  lassign $held iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net x y candidate_root arrival
    if {$candidate_root ne $root} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$macro_clock_aim eq "nearest"} {
      set cost $distance
    } elseif {$distance > $macro_clock_reach} {
      continue
    } else {
      set cost [expr {abs($arrival + $macro_clock_buffer_delay - $mean_arrival - $macro_clock_aim)}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "cts: no net of the tree below the clock of [[$iterm getInst] getName]"
  }
  $iterm connect $best

  # The chosen net can lie far from the SRAM's pin edge, so a buffer at
  # the pin keeps the slew there within the clock pin limit.
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin_name] \
    -location $location -buffer_name macro_clock_buffer -net_name macro_clock
  puts [format "cts: %s on %s through a buffer, %.1f um from its driver, which the clock reaches at %.1f ps" \
    $pin_name [$best getName] $best_distance $best_arrival]
}

# hardened blocks
# The tree builder leaves a block's clock pin on its gate's net without
# buffers, so the block's registers run early by the depth of the top's
# tree. Buffers go in front of each block's clock pin until its registers,
# at the insertion delay that the block's SS view was written with, reach
# the top registers' mean arrival.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $macro_masters [$master getName]] >= 0} {
    continue
  }
  set channel [open build/[$master getName]/[$master getName]_ss.insertion]
  set insertion [string trim [read $channel]]
  close $channel
  set pin [get_pins [$inst getName]/$block_clock_pin]
  lassign [[$inst findITerm $block_clock_pin] getAvgXY] found pin_x pin_y
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  set added 0
  while 1 {
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
    set gap [expr {$mean_arrival - $arrival - $insertion}]
    if {$gap < $block_delay_step / 2 || $added >= $block_delay_limit} {
      break
    }
    insert_buffer -buffer_cell $block_delay_buffer -load_pins $pin -location $location \
      -buffer_name block_clock_delay -net_name block_clock_delay
    incr added
  }
  puts [format "cts: %s clock pin at %.1f ps after %d buffers, registers at %.1f ps against the top's %.1f ps" \
    [$inst getName] $arrival $added [expr {$arrival + $insertion}] $mean_arrival]
}

# Port budgets count from the mean clock arrival at the registers, which
# the SDC reads once the tree stands.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source flow/constants.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded

# repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
source flow/report.tcl
stage_report cts

write_db $build_dir/4_cts.odb
