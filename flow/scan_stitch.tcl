# Scan chains by location, sourced by the placement stage after a first placement

set block [ord::get_db_block]

proc center_x {inst} {
  return [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
}

proc center_y {inst} {
  return [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
}

proc port_x {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc first_stage {name} {
  foreach pattern $::scan_no_chain_end {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# net of a pin or port, made when it has none
proc ensure_net {block term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# scan flops in strips
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [center_x $inst] [center_y $inst] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

# Chains are taken in the order of their ports along the edge, so strip c,
# counted from the left, ends at the c-th port pair.
set port_order {}
for {set c 0} {$c < $scan_chains} {incr c} {
  set index [expr {$scan_port_first + $c}]
  set x [expr {([port_x $block "$scan_port_in\[$index\]"] + [port_x $block "$scan_port_out\[$index\]"]) / 2}]
  lappend port_order [list $x $index]
}
set port_order [lsort -integer -index 0 $port_order]

set longest 0
set removed_drivers 0
for {set c 0} {$c < $scan_chains} {incr c} {
  set first [expr {$c * $flop_count / $scan_chains}]
  set last [expr {($c + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]

  # Each strip runs up its left half and down its right half, so that both
  # ends lie near the ports on the bottom edge.
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set chain {}
  foreach entry [concat $up $down] {
    lappend chain [lindex $entry 2]
  }

  # A chain must not end on a synchronizer's first stage, whose output may
  # be metastable in capture, so the last other flop is moved to the end.
  for {set j [expr {[llength $chain] - 1}]} {$j >= 0} {incr j -1} {
    if {![first_stage [[lindex $chain $j] getName]]} {
      break
    }
  }
  if {$j >= 0 && $j < [llength $chain] - 1} {
    set chain [concat [lreplace $chain $j $j] [list [lindex $chain $j]]]
  }

  set index [lindex $port_order $c 1]
  if {[llength $chain] == 0} {
    puts "scan: chain $index has no flops"
    continue
  }
  set in_port [$block findBTerm "$scan_port_in\[$index\]"]
  set out_port [$block findBTerm "$scan_port_out\[$index\]"]

  # stitch
  # SDFH has only QN, so every link inverts the shifted data.
  set previous [ensure_net $block $in_port "scan_chain_${index}_in"]
  set link 0
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [ensure_net $block [$flop findITerm QN] "scan_chain_${index}_link_$link"]
    incr link
  }

  # The port's old driver is a tie cell, or a buffer that synthesis put
  # between a tie cell or a feedthrough and the port. Both go, and so does a
  # tie cell that is left driving nothing.
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set others 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr others
      }
    }
    if {$others == 0} {
      set input_nets {}
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend input_nets [$pin getNet]
          }
        }
        odb::dbInst_destroy $driver
        incr removed_drivers
      }
      odb::dbNet_destroy $old_net
      foreach net [lsort -unique $input_nets] {
        set loads 0
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            incr loads
          }
        }
        set drivers [$net getITerms]
        if {$loads == 0 && [llength [$net getBTerms]] == 0 && [llength $drivers] == 1
            && [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
          odb::dbInst_destroy [[lindex $drivers 0] getInst]
          odb::dbNet_destroy $net
          incr removed_drivers
        }
      }
    }
  }
  # Outside test mode the port is held at 0 through an AND gate on
  # test_mode, since the last flop of a chain may have no reset and would
  # otherwise show an unknown value at the port while VDD_VX is off.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate_cell] "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
  set gated [odb::dbNet_create $block "scan_chain_${index}_out"]
  [$gate findITerm Y] connect $gated
  $out_port connect $gated

  set length [llength $chain]
  set longest [expr {max($longest, $length)}]
  puts "scan: chain $index has $length flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

puts "scan: $level stitched $flop_count flops into $scan_chains chains, longest $longest, and removed $removed_drivers old port drivers"
# An overlong chain is reported here and failed by the floorplan check, so
# that placement still goes on to give its timing.
if {$longest > $scan_max_length} {
  puts "scan: WARNING a chain of $longest flops is over the limit of $scan_max_length"
}

# scan enable tree
# Loads are taken in rows of the die and cut into groups of the set fanout,
# each behind a buffer at its centre, until the port drives few enough.
proc buffer_tree {block net_name cell fanout} {
  set level 0
  while 1 {
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set row [expr {[center_y $inst] / 20000}]
        set x [center_x $inst]
        if {$row % 2} {
          set x [expr {-$x}]
        }
        lappend loads [list $row $x $iterm]
      }
    }
    if {[llength $loads] <= $fanout} {
      break
    }
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]
    set group 0
    for {set i 0} {$i < [llength $loads]} {incr i $fanout} {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach entry [lrange $loads $i [expr {$i + $fanout - 1}]] {
        set iterm [lindex $entry 2]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sum_x [expr {$sum_x + [center_x [$iterm getInst]]}]
        set sum_y [expr {$sum_y + [center_y [$iterm getInst]]}]
      }
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {$sum_x / double([llength $pins]) / $dbu}] [expr {$sum_y / double([llength $pins]) / $dbu}]]
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name ${net_name}_tree_${level}_$group -net_name ${net_name}_tree_${level}_$group
      lappend ::tree_cells [get_cells ${net_name}_tree_${level}_$group*]
      incr group
    }
    puts "scan: $net_name tree level $level has $group buffers"
    incr level
  }
}

# The timing-driven placer drops and rebuilds buffers that it finds, so the
# tree is kept by dont_touch until placement is done.
set tree_cells {}
buffer_tree $block scan_en $scan_enable_buffer $scan_enable_fanout
set_dont_touch $tree_cells
set_dont_touch [get_nets scan_en*]
