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
set dbu [$block getDbUnitsPerMicron]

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

# block clock gates
# Each hardened block's clock comes from a clock gate of its own. The
# placer puts the gates wherever their enable pulls them, so the blocks'
# branches differ in length. The gates move to mirrored places around the
# die's centre and come off the tree now, and after it each block gets a
# branch of the same depth and length from one buffer at the centre.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set block_branches {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $macro_masters [$master getName]] >= 0} {
    continue
  }
  set block_pin [$inst findITerm $block_clock_pin]
  set gate [[[$block_pin getNet] getFirstOutput] getInst]
  lassign [$block_pin getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  set side_x [expr {$pin_x < $centre_x ? -1 : 1}]
  set side_y [expr {$pin_y < $centre_y ? -1 : 1}]
  set gate_x [expr {$centre_x + $side_x * $block_gate_offset - ($side_x < 0 ? [[$gate getMaster] getWidth] / double($dbu) : 0)}]
  set gate_y [expr {$centre_y + $side_y * $block_gate_offset}]
  $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
  $gate setPlacementStatus PLACED
  set gate_clock [$gate findITerm CLK]
  set root_net [$gate_clock getNet]
  $gate_clock disconnect
  lappend block_branches [list $inst $gate $pin_x $pin_y]
}
if {[llength $block_branches] > 0} {
  detailed_placement
}
puts [format "cts: %s moved %d block clock gates around the centre %.3f %.3f and took them off the tree" \
  $level [llength $block_branches] $centre_x $centre_y]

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

# A first choice prices the wire from the chosen net's driver to the
# SRAM at a fixed delay for each um.
proc macro_clock_choice {candidates root pin_x pin_y correction owner} {
  global macro_clock_aim macro_clock_reach macro_clock_buffer_delay macro_clock_wire_delay mean_arrival dbu macro_taps
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net x y candidate_root arrival
    if {$candidate_root ne $root || ([dict exists $macro_taps $net] && [dict get $macro_taps $net] ne $owner)} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {$arrival + $macro_clock_buffer_delay + $macro_clock_wire_delay * $distance + $correction}]
    if {$macro_clock_aim eq "nearest"} {
      set cost $distance
    } elseif {$distance > $macro_clock_reach} {
      continue
    } else {
      set cost [expr {abs($estimate - $mean_arrival - $macro_clock_aim)}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best [list $net $distance $arrival $estimate]
      set best_cost $cost
    }
  }
  return $best
}

# An aimed net serves the clock pins of one SRAM only.
set macro_buffers {}
set macro_taps [dict create]
foreach held $held_pins {
  lassign $held iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set owner [[$iterm getInst] getName]
  set best [macro_clock_choice $candidates $root $pin_x $pin_y 0 $owner]
  if {$best eq ""} {
    error "cts: no net of the tree below the clock of [[$iterm getInst] getName]"
  }
  lassign $best net distance arrival estimate
  $iterm connect $net
  if {$macro_clock_aim ne "nearest"} {
    dict set macro_taps $net $owner
  }

  # The chosen net can lie far from the SRAM's pin edge, so a buffer at
  # the pin keeps the slew there within the clock pin limit.
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin_name] \
    -location $location -buffer_name macro_clock_buffer -net_name macro_clock
  lappend macro_buffers [list $iterm [[[$iterm getNet] getFirstOutput] getInst] $root $pin_x $pin_y $estimate]
  puts [format "cts: %s on %s through a buffer, %.1f um from its driver, which the clock reaches at %.1f ps" \
    $pin_name [$net getName] $distance $arrival]
}

# An aimed SRAM's buffer moves to the driver of the net that it hangs
# on, so that the net sees one buffer input and not the long wire, which
# would slow its registers. The nets whose estimate comes nearest the aim
# are tried in turn, and the SRAM keeps the one whose real arrival does.
if {$macro_clock_aim ne "nearest" && [llength $macro_buffers] > 0} {
  set wanted [expr {$mean_arrival + $macro_clock_aim}]
  foreach entry $macro_buffers {
    lassign $entry iterm buffer root pin_x pin_y
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set input [$buffer findITerm A]
    set owner [[$iterm getInst] getName]
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net x y candidate_root arrival
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$candidate_root ne $root || $distance > $macro_clock_reach
          || ([dict exists $macro_taps $net] && [dict get $macro_taps $net] ne $owner)} {
        continue
      }
      set estimate [expr {$arrival + $macro_clock_buffer_delay + $macro_clock_wire_delay * $distance}]
      lappend ranked [list [expr {abs($estimate - $wanted)}] $net $x $y]
    }
    set best ""
    foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_tries - 1}]] {
      lassign $item estimate_miss net x y
      $input disconnect
      $input connect $net
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      estimate_parasitics -placement
      set miss [expr {abs([get_property [get_pins $pin_name] arrival_max_rise] - $wanted)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net $x $y]
      }
    }
    if {$best ne ""} {
      lassign $best miss net x y
      $input disconnect
      $input connect $net
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      dict for {taken_net taken} $macro_taps {
        if {$taken eq $owner} {
          dict unset macro_taps $taken_net
        }
      }
      dict set macro_taps $net $owner
    }
  }
  detailed_placement
  estimate_parasitics -placement
  foreach entry $macro_buffers {
    set iterm [lindex $entry 0]
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "cts: %s clocked at %.1f ps against the registers' %.1f ps and an aim of %+.0f ps" \
      $pin_name [get_property [get_pins $pin_name] arrival_max_rise] $mean_arrival $macro_clock_aim]
  }
}

# clock gate delays
# A grade's settings may delay the clock of a gate, and so of every
# register and SRAM behind it, by a number of buffers put in ahead of the
# gate's clock pin, where that gate's branch takes late input paths and has
# time in hand on its paths out.
if {[info exists gate_clock_delays]} {
  foreach entry $gate_clock_delays {
    lassign $entry gate_name count
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
      error "cts: no clock gate $gate_name"
    }
    lassign [$gate getLocation] gate_x gate_y
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $root_delay_buffer -load_pins [get_pins $gate_name/CLK] \
        -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
        -buffer_name gate_clock_delay -net_name gate_clock_delay
    }
    puts "cts: $level $gate_name clocked $count buffers later"
  }
  detailed_placement
}

# block clock branches
# One buffer at the centre drives the blocks' clock gates, fed from the
# clock port's net ahead of the tree, and each gate drives a chain of the
# same number of buffers, spread evenly over the same length of path to its
# block's clock pin. The four branches then match.
if {[llength $block_branches] > 0} {
  set block_master [[[lindex [lindex $block_branches 0] 0] getMaster] getName]
  set channel [open $build_root/$block_master/${block_master}_ss.insertion]
  set insertion [string trim [read $channel]]
  close $channel

  set tree_pins {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [[$iterm getInst] getLocation] root_x root_y
    }
  }
  set gate_pins {}
  foreach branch $block_branches {
    set gate [lindex $branch 1]
    [$gate findITerm CLK] connect $root_net
    lappend gate_pins [get_pins [$gate getName]/CLK]
  }
  insert_buffer -buffer_cell $block_root_buffer -load_pins $gate_pins -location [list $centre_x $centre_y] \
    -buffer_name block_clock_root -net_name block_clock_root
  set root_inst [[[[[lindex [lindex $block_branches 0] 1] findITerm CLK] getNet] getFirstOutput] getInst]
  set port_box [[lindex [$root_net getBTerms] 0] getBBox]
  set feed_x [expr {(([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu + $centre_x) / 2}]
  set feed_y [expr {(([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu + $centre_y) / 2}]
  insert_buffer -buffer_cell $block_root_buffer -load_pins [get_pins [$root_inst getName]/A] \
    -location [list $feed_x $feed_y] -buffer_name block_clock_feed -net_name block_clock_feed

  foreach branch $block_branches {
    lassign $branch inst gate pin_x pin_y
    lassign [$gate getLocation] gate_x gate_y
    set gate_x [expr {$gate_x / double($dbu)}]
    set gate_y [expr {$gate_y / double($dbu)}]
    # The first buffer stands beside the gate and the last at the pin.
    set load [$inst findITerm $block_clock_pin]
    for {set step $block_chain_buffers} {$step >= 1} {incr step -1} {
      if {$step == $block_chain_buffers} {
        set location [list $pin_x [expr {$pin_y + ($pin_y < $centre_y ? 1.0 : -1.0)}]]
      } else {
        set location [list [expr {$gate_x + ($pin_x - $gate_x) * ($step - 1) / double($block_chain_buffers - 1)}] $gate_y]
      }
      insert_buffer -buffer_cell $block_delay_buffer -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -location $location -buffer_name block_clock_delay -net_name block_clock_delay
      set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
    }
  }
  detailed_placement

  # Repair would buffer the four branches each its own way, so every net
  # and cell from the feed buffer to the blocks' pins is kept as built.
  foreach branch $block_branches {
    set iterm [[lindex $branch 0] findITerm $block_clock_pin]
    while 1 {
      set net [$iterm getNet]
      $net setDoNotTouch 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      $cell setDoNotTouch 1
      set iterm "NULL"
      foreach pin [$cell getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "ENA" && [[$pin getMTerm] getName] ne "SE"} {
          set iterm $pin
        }
      }
      if {$iterm eq "NULL" || [string match block_clock_feed* [$cell getName]]} {
        break
      }
    }
  }

  estimate_parasitics -placement
  set pin_arrivals {}
  foreach branch $block_branches {
    set inst [lindex $branch 0]
    set arrival [get_property [get_pins [$inst getName]/$block_clock_pin] arrival_max_rise]
    lappend pin_arrivals $arrival
    puts [format "cts: %s clock pin at %.1f ps after %d buffers, registers at %.1f ps" \
      [$inst getName] $arrival [expr {$block_chain_buffers + 2}] [expr {$arrival + $insertion}]]
  }
  set block_arrival [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $insertion}]
  # A level may aim the top's registers off the blocks' estimate, where the
  # routed blocks' registers came out earlier or later than it.
  if {[info exists block_arrival_offset]} {
    set block_arrival [expr {$block_arrival + $block_arrival_offset}]
  }

  # top tree delay
  # The top's own tree is shorter than a block's branch and insertion
  # delay, so buffers go in ahead of the tree's root until the top
  # registers' mean arrival meets the blocks' registers.
  set root_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
  # Each buffer's own delay, once measured, replaces the first guess.
  set added 0
  set step_delay $root_delay_step
  set mean_arrival [mean_register_arrival]
  while 1 {
    estimate_parasitics -placement
    set previous $mean_arrival
    set mean_arrival [mean_register_arrival]
    if {$added > 0} {
      set step_delay [expr {$mean_arrival - $previous}]
    }
    set gap [expr {$block_arrival - $mean_arrival}]
    if {$gap < $step_delay / 2 || $added >= $root_delay_limit} {
      break
    }
    insert_buffer -buffer_cell $root_delay_buffer -load_pins $tree_pins -location $root_location \
      -buffer_name tree_root_delay -net_name tree_root_delay
    incr added
  }
  detailed_placement
  puts [format "cts: %s tree delayed by %d buffers, registers' mean at %.1f ps against the blocks' %.1f ps" \
    $level $added $mean_arrival $block_arrival]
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
