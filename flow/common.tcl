# Kit views, level settings and libraries for every layout stage

set level $env(LEVEL)
# A release build keeps its levels under a folder of its own.
set build_root build
if {[info exists env(BUILD_ROOT)]} {
  set build_root $env(BUILD_ROOT)
}
set build_dir $build_root/$level
set platform $env(FLOW_HOME)/platforms/asap7
set corner ss
if {[info exists env(CORNER)]} {
  set corner $env(CORNER)
}

# Stages from the clock tree on time SS and FF together, so that hold is
# repaired at the fast corner too. Every other stage loads one corner.
set corners [list $corner]
if {[info exists env(CORNERS)]} {
  set corners $env(CORNERS)
}

# sizes that the RTL package fixes, such as the scan chain counts
proc package_value {name} {
  set channel [open rtl/vmu_pkg.sv]
  set text [read $channel]
  close $channel
  if {![regexp "localparam int $name = (\[0-9\]+);" $text -> value]} {
    error "flow: rtl/vmu_pkg.sv has no $name"
  }
  return $value
}

# A speed grade's settings file reads the shared one and changes what
# differs, such as the outline and the Vt plan.
set grade ""
if {[info exists env(GRADE)]} {
  set grade $env(GRADE)
}
source flow/settings/$level$grade.tcl

set_thread_count $env(NUM_THREADS)

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_masters {
  read_lef $build_root/$block/$block.lef
}

# timing views of each corner
# The SRAM views are typical only and serve every corner.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $view_corner]
  }
  set lib_corner [string toupper $view_corner]
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$corner_option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_2*.lib.gz]
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${lib_corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
  foreach block $block_masters {
    read_liberty {*}$corner_option $build_root/$block/${block}_$view_corner.lib
  }
}

set_dont_use $dont_use_cells
