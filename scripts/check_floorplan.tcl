# Floorplan and scan targets of one level, checked on its placed DEF and its flow settings

source flow/common.tcl

set def_file $build_dir/3_place.def
if {[info exists env(CHECK_DEF)]} {
  set def_file $env(CHECK_DEF)
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# targets
# The chain counts come from the package, the routing layers from the
# locked limits, and the rest from the plan's floorplan. Chains are to stay
# under about 1,000 flops, which we read as 5% over at most.
set utilization_target 54.0
set utilization_tolerance 3.0
set chain_length_limit 1050
set arm_pin_width 33.0
set plain_channel_limit 12.0

proc limit_value {level key} {
  set channel [open signoff/$level.limits.toml]
  set text [read $channel]
  close $channel
  if {![regexp "\n$key = \"(\[^\"\]+)\"" $text -> value]} {
    error "check: signoff/$level.limits.toml has no $key"
  }
  return $value
}

if {$level eq "vmu_slice"} {
  set chain_target [package_value SLICE_CHAINS]
} else {
  set chain_target [package_value TOP_CHAINS]
}
set layer_target [limit_value $level top_layer]

# macros of the level
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# utilization
# Cells, taps and macros over the core, as sign-off counts it. The outline
# is fixed from the synthesized area, and repair and the scan_en tree add
# about 5% of cell area after it (1.5 points in the first placed slice), so
# 3 points leave room for twice that.
if {$level eq "vmu_slice"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance && \
      abs(100.0 * $core_utilization - $utilization_target) < 0.01}] \
    [format "%.1f%% placed, %.0f%% set, target %.0f%% within %.0f points" $utilization \
      [expr {100.0 * $core_utilization}] $utilization_target $utilization_tolerance]
}

# keep-outs
# No row and no standard cell may come within the halo of a macro.
if {$level eq "vmu_slice"} {
  set halo_x [lindex $macro_halo 0]
  set halo_y [lindex $macro_halo 1]
} else {
  set halo_x $slice_halo
  set halo_y $slice_halo
}
set intrusions 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu) + 1}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu) + 1}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu) - 1}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu) - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr intrusions
    }
  }
}
result keep-outs [expr {$intrusions == 0 && [llength $macros] > 0}] \
  "$intrusions rows within the halo of [llength $macros] macros"

# pin sides
set die [$block getDieArea]
set pin_faults 0
set pin_count 0
if {$level eq "yarrow_vmu"} {
  set arm_left {}
  set arm_right {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "vmu_slice"} {
      continue
    }
    set box [$macro getBBox]
    if {[$box xMin] == [$die xMin]} {
      set arm_left [expr {$arm_left eq "" ? [$box xMax] : max($arm_left, [$box xMax])}]
    } else {
      set arm_right [expr {$arm_right eq "" ? [$box xMin] : min($arm_right, [$box xMin])}]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set box [$bterm getBBox]
  set name [$bterm getName]
  if {$level eq "vmu_slice"} {
    set ok [expr {[$box yMin] == [$die yMin]}]
  } else {
    set north 0
    foreach pattern $north_ports {
      if {[string match $pattern $name]} {
        set north 1
      }
    }
    set edge_ok [expr {$north ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    set ok [expr {$edge_ok && $arm_left ne "" && [$box xMin] >= $arm_left && [$box xMax] <= $arm_right}]
  }
  if {!$ok} {
    incr pin_faults
    if {$pin_faults <= 10} {
      puts "check: pin $name is off its edge or span"
    }
  }
}
if {$level eq "vmu_slice"} {
  set pin_rule "every pin on the bottom edge"
} else {
  set pin_rule "north and south pins within the vertical arm"
}
result "pin sides" [expr {$pin_faults == 0 && $pin_count > 0}] "$pin_faults of $pin_count pins break the rule: $pin_rule"

# macro orientation
set orientation_faults {}
if {$level eq "vmu_slice"} {
  # Banks from left to right are MY, R0, MY, R0, and the members of a pair
  # face each other across the bank column.
  set banks {}
  foreach macro $macros {
    lappend banks [list [[$macro getBBox] xMin] $macro]
  }
  set banks [lsort -integer -index 0 $banks]
  set expected {MY R0 MY R0}
  foreach entry $banks orientation $expected {
    set macro [lindex $entry 1]
    if {$macro eq "" || [$macro getOrient] ne $orientation} {
      lappend orientation_faults "[expr {$macro eq "" ? "missing bank" : [$macro getName]}] is not $orientation"
    }
  }
  foreach pair {{0 1} {2 3}} {
    set left [lindex $banks [lindex $pair 0] 1]
    set right [lindex $banks [lindex $pair 1] 1]
    if {$left ne "" && $right ne ""} {
      set column [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
      if {abs($column - $bank_column) > 1.0} {
        lappend orientation_faults [format "bank column of %.2f um, set %.2f" $column $bank_column]
      }
    }
  }
} else {
  # Each slice is mirrored so that its pin edge faces the horizontal arm.
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "vmu_slice"} {
      continue
    }
    set box [$macro getBBox]
    set east [expr {[$box xMin] > $centre_x}]
    set south [expr {[$box yMin] < $centre_y}]
    set orientation [lindex {R0 MY MX R180} [expr {2 * $south + $east}]]
    if {[$macro getOrient] ne $orientation} {
      lappend orientation_faults "[$macro getName] is [$macro getOrient], not $orientation"
    }
  }
}
foreach fault $orientation_faults {
  puts "check: $fault"
}
result "macro orientation" [expr {[llength $orientation_faults] == 0 && [llength $macros] > 0}] \
  "[llength $orientation_faults] faults in [llength $macros] macros"

# scan chains
# Each chain is traced from its scan_in port along QN to SI, through any
# buffer or inverter, to its scan_out port.
proc next_link {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_port_out*" [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        set through [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
        if {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
          set through 1
        }
        if {$through && [$iterm isInputSignal]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

set chains 0
set longest 0
set chain_faults {}
for {set c 0} {$c < $chain_target} {incr c} {
  set index [expr {$scan_port_first + $c}]
  set port [$block findBTerm "$scan_port_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "$scan_port_in\[$index\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set end ""
  while 1 {
    set link [next_link $net]
    if {[llength $link] == 0} {
      break
    }
    if {[lindex $link 0] eq "port"} {
      set end [lindex $link 1]
      break
    }
    set last [lindex $link 1]
    incr length
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL" || $length > 100000} {
      break
    }
  }
  if {$end ne "$scan_port_out\[$index\]"} {
    lappend chain_faults "chain $index from $scan_port_in\[$index\] ends at '$end' after $length flops"
    continue
  }
  if {$last ne "" && [string match $scan_no_chain_end [$last getName]]} {
    lappend chain_faults "chain $index ends on [$last getName]"
  }
  incr chains
  set longest [expr {max($longest, $length)}]
  if {$length > $chain_length_limit} {
    lappend chain_faults "chain $index has $length flops"
  }
}
foreach fault $chain_faults {
  puts "check: $fault"
}
result "scan chains" [expr {[llength $chain_faults] == 0 && $chains == $chain_target && $scan_chains == $chain_target}] \
  "$chains of $chain_target chains traced, longest $longest flops, limit $chain_length_limit"

# routing layers
set signal_top [lindex [split $signal_layers -] 1]
set supply_top 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
      }
    }
  }
}
set tech [[ord::get_db] getTech]
set target_level [[$tech findLayer $layer_target] getRoutingLevel]
if {$level eq "vmu_slice"} {
  set layers_ok [expr {$signal_top eq $layer_target && $top_routing_layer eq $layer_target && $supply_top == $target_level}]
  set detail "signal to $signal_top, supply to M$supply_top, target $layer_target for both"
} else {
  set layers_ok [expr {$signal_top eq $layer_target && $top_routing_layer eq $layer_target}]
  set detail "signal to $signal_top, target $layer_target"
}
result "routing layers" $layers_ok $detail

# channels between slices
if {$level eq "yarrow_vmu"} {
  set slice_boxes {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "vmu_slice"} {
      lappend slice_boxes [$macro getBBox]
    }
  }
  set channel_faults {}
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach a $slice_boxes {
    foreach b $slice_boxes {
      if {$a eq $b || [$b xMin] < [$a xMax]} {
        continue
      }
      if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        set gap [um [expr {[$b xMin] - [$a xMax]}]]
        set spine [expr {[$a xMax] <= $centre_x && $centre_x <= [$b xMin]}]
        if {$spine && $gap < $arm_pin_width} {
          lappend channel_faults [format "vertical arm of %.2f um, under %.0f" $gap $arm_pin_width]
        } elseif {!$spine && $gap > $plain_channel_limit} {
          lappend channel_faults [format "plain channel of %.2f um" $gap]
        }
      }
    }
  }
  foreach a $slice_boxes {
    foreach b $slice_boxes {
      if {$a eq $b || [$b yMin] < [$a yMax]} {
        continue
      }
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
        set gap [um [expr {[$b yMin] - [$a yMax]}]]
        set spine [expr {[$a yMax] <= $centre_y && $centre_y <= [$b yMin]}]
        if {!$spine && $gap > $plain_channel_limit} {
          lappend channel_faults [format "plain channel of %.2f um" $gap]
        }
      }
    }
  }
  foreach fault $channel_faults {
    puts "check: $fault"
  }
  result channels [expr {[llength $channel_faults] == 0 && [llength $slice_boxes] == 4}] \
    "[llength $channel_faults] faults among [llength $slice_boxes] slices, plain channels at most $plain_channel_limit um"
}

if {$failures} {
  puts "check: $level FAIL with $failures failed checks"
  exit 1
}
puts "check: $level PASS"
