# Slice utilization and the plain channels between slices, from a layout database

set level $env(LEVEL)
set layout $env(OWN_LAYOUT)
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]

if {![file exists $layout]} {
  puts "figures: FAIL $level no layout $layout"
  exit 1
}

# A DEF needs the kit's views, a database holds them.
if {[file extension $layout] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  if {[info exists env(OWN_SLICE_LEF)] && [file exists $env(OWN_SLICE_LEF)]} {
    read_lef $env(OWN_SLICE_LEF)
  }
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "figures: PASS $text"
  } else {
    puts "figures: FAIL $text"
    incr ::failures
  }
}

# slice utilization
# Cells (spare cells among them) and macros over the core, without fill,
# decap and tap cells. The
# tolerance of 3 points is the flow document's, since the outline is fixed
# before repair and the clock tree add their cells.
if {$level eq "vmu_slice"} {
  set target 54.0
  set tolerance 3.0
  set used 0.0
  set counted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    incr counted
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  if {$core_area <= 0 || $counted == 0} {
    result 0 "slice utilization: no core or no cells in $layout"
  } else {
    set utilization [expr {100.0 * $used / $core_area}]
    result [expr {abs($utilization - $target) <= $tolerance}] \
      [format "slice utilization %.1f%% of a %.0f um2 core, %d instances, target %.0f%% within %.0f points" \
        $utilization [expr {$core_area / $dbu / $dbu}] $counted $target $tolerance]
  }
}

# plain channels between slices
# The vertical arm is the gap that both rows of slices leave between their
# west and east slices, and the horizontal arm the gap that both columns
# leave between north and south. Any further gap between a slice and an arm
# is a plain channel.
if {$level eq "yarrow_vmu"} {
  set limit 12.0
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vmu_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 4} {
    result 0 "plain channels: [llength $slices] slices in $layout, not 4"
  } else {
    set die [$block getDieArea]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
    foreach inst $slices {
      set box [$inst getBBox]
      set east [expr {([$box xMin] + [$box xMax]) / 2.0 > $centre_x}]
      set north [expr {([$box yMin] + [$box yMax]) / 2.0 > $centre_y}]
      set quadrant([lindex {south north} $north],[lindex {west east} $east]) $box
    }
    if {[array size quadrant] != 4} {
      result 0 "plain channels: the slices do not take one quadrant each"
    } else {
      set channels {}
      set arms {}

      # vertical arm, row by row
      set arm_left [expr {max([$quadrant(north,west) xMax], [$quadrant(south,west) xMax])}]
      set arm_right [expr {min([$quadrant(north,east) xMin], [$quadrant(south,east) xMin])}]
      lappend arms [format "vertical %.2f um" [expr {($arm_right - $arm_left) / double($dbu)}]]
      foreach row {north south} {
        lappend channels [list "$row west" vertical [expr {($arm_left - [$quadrant($row,west) xMax]) / double($dbu)}]]
        lappend channels [list "$row east" vertical [expr {([$quadrant($row,east) xMin] - $arm_right) / double($dbu)}]]
      }

      # horizontal arm, column by column
      set arm_bottom [expr {max([$quadrant(south,west) yMax], [$quadrant(south,east) yMax])}]
      set arm_top [expr {min([$quadrant(north,west) yMin], [$quadrant(north,east) yMin])}]
      lappend arms [format "horizontal %.2f um" [expr {($arm_top - $arm_bottom) / double($dbu)}]]
      foreach column {west east} {
        lappend channels [list "south $column" horizontal [expr {($arm_bottom - [$quadrant(south,$column) yMax]) / double($dbu)}]]
        lappend channels [list "north $column" horizontal [expr {([$quadrant(north,$column) yMin] - $arm_top) / double($dbu)}]]
      }

      set widest 0.0
      foreach channel $channels {
        lassign $channel name arm width
        if {$width > 0} {
          puts [format "figures: plain channel of %.2f um between the %s slice and the %s arm" $width $name $arm]
        }
        set widest [expr {max($widest, $width)}]
      }
      puts "figures: arms [join $arms {, }]"
      result [expr {$widest <= $limit && $arm_right > $arm_left && $arm_top > $arm_bottom}] \
        [format "plain channels between slices at most %.2f um, limit %.0f um" $widest $limit]
    }
  }
}

exit [expr {$failures ? 1 : 0}]
