# Spare cell groups for metal-only fixes

# register points
# A unit's points are the centres of its flops, or for a macro unit the
# signal pins of its macros, which lie along the bank columns.
proc spare_unit_points {kind pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {$kind eq "registers" && [regexp {^(DFF|SDF)} [$master getName]]} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    } elseif {$kind eq "macros" && [$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
      }
    }
  }
  return $points
}

# clusters
# The first centre is the point farthest from the mean and each further one
# the point farthest from those chosen, so that the result does not depend
# on a seed.
proc spare_clusters {points count} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centres [list [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]]
  if {$count == 1} {
    return $centres
  }

  set chosen {}
  set nearest {}
  lassign [lindex $centres 0] mean_x mean_y
  foreach point $points {
    lassign $point x y
    lappend nearest [expr {hypot($x - $mean_x, $y - $mean_y)}]
  }
  while {[llength $chosen] < $count} {
    set far 0
    set far_distance -1.0
    set index 0
    foreach distance $nearest {
      if {$distance > $far_distance} {
        set far $index
        set far_distance $distance
      }
      incr index
    }
    lassign [lindex $points $far] centre_x centre_y
    lappend chosen [list $centre_x $centre_y]
    set updated {}
    foreach point $points distance $nearest {
      lassign $point x y
      if {[llength $chosen] == 1} {
        set distance inf
      }
      lappend updated [expr {min($distance, hypot($x - $centre_x, $y - $centre_y))}]
    }
    set nearest $updated
  }

  set centres $chosen
  for {set round 0} {$round < 30} {incr round} {
    for {set index 0} {$index < $count} {incr index} {
      set total_x($index) 0.0
      set total_y($index) 0.0
      set members($index) 0
    }
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      set index 0
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set total_x($best) [expr {$total_x($best) + $x}]
      set total_y($best) [expr {$total_y($best) + $y}]
      incr members($best)
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      if {$members($index) > 0} {
        lappend moved [list [expr {$total_x($index) / $members($index)}] [expr {$total_y($index) / $members($index)}]]
      } else {
        lappend moved [lindex $centres $index]
      }
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $centres
}

# one group
# Every input is tied to the group's tie-low net, but asynchronous set and
# reset pins go to its tie-high net, so that a spare flop is never held.
# Outputs stay open.
proc spare_group {name centre mix tie_low tie_high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign $centre centre_x centre_y
  set x [expr {round($centre_x * $dbu)}]
  set y [expr {round($centre_y * $dbu)}]

  # ties
  set ties [list $tie_low 1]
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    if {[$master findMTerm SETN] ne "NULL" || [$master findMTerm RESETN] ne "NULL"} {
      set ties [list $tie_low 1 $tie_high 1]
    }
  }
  set nets [list [odb::dbNet_create $block spare_${name}_tie_low]]
  set low_net [lindex $nets 0]
  if {[llength $ties] > 2} {
    set high_net [odb::dbNet_create $block spare_${name}_tie_high]
    lappend nets $high_net
  }

  set cells {}
  set index 0
  set offset 0
  set span [expr {8 * $dbu}]
  foreach {master_name count} [concat $ties $mix] {
    set master [$db findMaster $master_name]
    regsub {_ASAP7_75t_[A-Z]+$} $master_name {} base
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${name}_${base}_$index]
      incr index
      $inst setOrient R0
      $inst setLocation [expr {$x + $offset % $span}] [expr {$y + ($offset / $span) * $row_height}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [$master getWidth]}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {$master_name eq $tie_low} {
          $iterm connect $low_net
        } elseif {$master_name eq $tie_high} {
          $iterm connect $high_net
        } elseif {[$mterm getIoType] ne "INPUT"} {
          continue
        } elseif {[regexp {^(SETN|RESETN)$} [$mterm getName]]} {
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
      lappend cells $inst
    }
  }

  # The nets take dont_touch only once they are wired, which it would stop.
  foreach net $nets {
    $net setDoNotTouch 1
  }
  return $cells
}

# spare groups of every unit
# Each entry of units is {group kind pattern groups}: kind is registers or
# macros, and pattern a regular expression on instance names. The spare
# flops take their clock from the tie-low net, so the tree builder never
# reaches them and they can be kept by dont_touch like the rest.
proc place_spare_cells {units mix tie_low tie_high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set all_cells {}
  set group_names {}
  foreach unit $units {
    lassign $unit group kind pattern count
    set points($group) [spare_unit_points $kind $pattern]
    if {[llength $points($group)] == 0} {
      error "spares: $group ($pattern) has no $kind"
    }
    set centres($group) [spare_clusters $points($group) $count]
    set index 0
    foreach centre $centres($group) {
      set name $group$index
      if {$count == 1} {
        set name $group
      }
      lappend group_names [list $group $name]
      foreach inst [spare_group $name $centre $mix $tie_low $tie_high] {
        lappend all_cells $inst
      }
      incr index
    }
  }

  detailed_placement

  foreach inst $all_cells {
    $inst setDoNotTouch 1
  }

  # where the groups landed
  foreach entry $group_names {
    lassign $entry group name
    set sum_x 0.0
    set sum_y 0.0
    set members 0
    foreach inst $all_cells {
      if {[string match spare_${name}_* [$inst getName]]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr members
      }
    }
    lappend placed($group) [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
    puts [format "spares: %s group %s of %d cells at (%.1f, %.1f) um" $::level $name $members \
      [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
  }

  # reach of each unit
  set longest_all 0.0
  foreach unit $units {
    lassign $unit group kind pattern count
    set longest 0.0
    foreach point $points($group) {
      lassign $point x y
      set nearest inf
      foreach centre $placed($group) {
        lassign $centre centre_x centre_y
        set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
      }
      set longest [expr {max($longest, $nearest)}]
    }
    set longest_all [expr {max($longest_all, $longest)}]
    puts [format "spares: %s unit %s, %d groups for %d %s, farthest %.1f um from its nearest group" \
      $::level $group $count [llength $points($group)] $kind $longest]
  }

  # mix
  foreach inst $all_cells {
    incr masters([[$inst getMaster] getName])
  }
  set mix_text {}
  foreach master [lsort [array names masters]] {
    lappend mix_text "$masters($master) $master"
  }
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      incr cells
    }
  }
  puts [format "spares: %s %d cells in %d groups, %.2f%% of %d cells, farthest register %.1f um from a group" \
    $::level [llength $all_cells] [llength $group_names] [expr {100.0 * [llength $all_cells] / $cells}] $cells $longest_all]
  puts "spares: $::level mix [join $mix_text {, }]"
}
