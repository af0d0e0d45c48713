# Decap cells in the gaps near the busiest units, ahead of detailed routing

# unit points as for the spare groups
source flow/spares.tcl

# Each entry of units is {name kind pattern}, as for the spare groups: the
# flops of a unit, or the signal pins of its macros, mark where it lies.
# A free gap of a row whose middle lies within reach um of such a point
# takes decap cells over share of its width, the widest first. The rest of
# the gap stays free for the ECO stage's buffers, and fill takes what is
# left at the final stage. The kit's Liberty has no decap cells, so the
# capacitance printed is an estimate: unit_cap fF for each step of drive
# strength (DECAPx1).
proc place_decap_cells {units masters reach share unit_cap} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set reach_dbu [expr {round($reach * $dbu)}]

  # hot points, binned by reach
  set marks 0
  foreach unit $units {
    lassign $unit name kind pattern
    set points [spare_unit_points $kind $pattern]
    if {[llength $points] == 0} {
      error "decap: $name ($pattern) has no $kind"
    }
    foreach point $points {
      lassign $point x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      lappend bin([expr {$x / $reach_dbu}],[expr {$y / $reach_dbu}]) [list $x $y $name]
      incr marks
    }
  }

  # decap masters, widest first
  set widths {}
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "decap: no master $master_name"
    }
    if {![regexp {x([0-9]+)_} $master_name -> strength]} {
      error "decap: no drive strength in $master_name"
    }
    lappend widths [list [$master getWidth] $master $strength]
  }
  set widths [lsort -integer -decreasing -index 0 $widths]

  # occupied spans of each row
  # Macros block the rows under them and their halo. A row height may hold
  # several rows side by side, so spans are kept by height.
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set base {}
  foreach row $rows {
    set row_y [[$row getBBox] yMin]
    lappend row_of($row_y) $row
    if {$base eq "" || $row_y < $base} {
      set base $row_y
    }
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    set first [expr {max(0, ($y_min - $base) / $row_height)}]
    set last [expr {($y_max - $base - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
      lappend taken([expr {$base + $index * $row_height}]) [list $x_min $x_max]
    }
  }

  # fill
  set count 0
  set area 0.0
  set capacitance 0.0
  foreach row_y [lsort -integer [array names row_of]] {
    set spans {}
    if {[info exists taken($row_y)]} {
      set spans [lsort -integer -index 0 $taken($row_y)]
    }
    foreach row $row_of($row_y) {
      set row_box [$row getBBox]
      set origin [$row_box xMin]
      set free_from $origin
      foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax]]]] {
        lassign $span span_min span_max
        set gap_min [expr {$origin + (($free_from - $origin + $site_width - 1) / $site_width) * $site_width}]
        set gap_max [expr {min($span_min, [$row_box xMax])}]
        set free_from [expr {max($free_from, $span_max)}]
        if {$gap_max - $gap_min < $site_width} {
          continue
        }

        # near a hot point
        set middle_x [expr {($gap_min + $gap_max) / 2}]
        set middle_y [expr {$row_y + $row_height / 2}]
        set bin_x [expr {$middle_x / $reach_dbu}]
        set bin_y [expr {$middle_y / $reach_dbu}]
        set near ""
        for {set dx -1} {$dx <= 1 && $near eq ""} {incr dx} {
          for {set dy -1} {$dy <= 1 && $near eq ""} {incr dy} {
            if {![info exists bin([expr {$bin_x + $dx}],[expr {$bin_y + $dy}])]} {
              continue
            }
            foreach point $bin([expr {$bin_x + $dx}],[expr {$bin_y + $dy}]) {
              lassign $point x y name
              if {hypot($x - $middle_x, $y - $middle_y) <= $reach_dbu} {
                set near $name
                break
              }
            }
          }
        }
        if {$near eq ""} {
          continue
        }

        set budget [expr {int(($gap_max - $gap_min) * $share)}]
        set x $gap_min
        foreach entry $widths {
          lassign $entry width master strength
          while {$width <= $budget} {
            set inst [odb::dbInst_create $block $master decap_${near}_$count]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus PLACED
            set x [expr {$x + $width}]
            set budget [expr {$budget - $width}]
            incr count
            incr cells($near)
            set cell_area [expr {$width * double($row_height) / $dbu / $dbu}]
            set area [expr {$area + $cell_area}]
            if {![info exists unit_area($near)]} {
              set unit_area($near) 0.0
              set unit_capacitance($near) 0.0
              set spread($near) [list $x $row_y $x $row_y]
            }
            set unit_area($near) [expr {$unit_area($near) + $cell_area}]
            set unit_capacitance($near) [expr {$unit_capacitance($near) + $strength * $unit_cap}]
            lassign $spread($near) x_min y_min x_max y_max
            set spread($near) [list [expr {min($x_min, $x)}] [expr {min($y_min, $row_y)}] \
              [expr {max($x_max, $x)}] [expr {max($y_max, $row_y + $row_height)}]]
            set capacitance [expr {$capacitance + $strength * $unit_cap}]
          }
        }
      }
    }
  }

  foreach name [lsort [array names cells]] {
    lassign $spread($name) x_min y_min x_max y_max
    puts [format "decap: %s near %s %d cells, %.1f um2, about %.2f pF, from (%.1f, %.1f) to (%.1f, %.1f) um" \
      $::level $name $cells($name) $unit_area($name) [expr {$unit_capacitance($name) / 1000.0}] \
      [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] \
      [expr {$x_max / double($dbu)}] [expr {$y_max / double($dbu)}]]
  }
  puts [format "decap: %s %d cells, %.1f um2, about %.1f pF, within %.1f um of %d points of %d units" \
    $::level $count $area [expr {$capacitance / 1000.0}] $reach $marks [llength $units]]
}
