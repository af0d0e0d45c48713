# Slew at every clock-tree pin against the constraints' clock-path limit

set level $env(OWN_LEVEL)
set mode $env(OWN_MODE)
set corner $env(OWN_CORNER)
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "slew: PASS $text"
  } else {
    puts "slew: FAIL $text"
    incr ::failures
  }
}

# A grade reads its own mode file where it has one, and otherwise the file
# that every grade shares, as the slice's shift mode does.
set grade [expr {[info exists env(GRADE)] ? $env(GRADE) : ""}]
set sdc constraints/${level}${grade}_$mode.sdc
if {$grade ne "" && ![file exists $sdc]} {
  set sdc constraints/${level}_$mode.sdc
  puts "slew: note $level $mode $corner reads $sdc, which every grade shares"
}
foreach file [list $env(OWN_SLICE_NETLIST) $env(OWN_TOP_NETLIST) $sdc] {
  if {![file exists $file]} {
    puts "slew: FAIL $level $mode $corner no $file"
    exit 1
  }
}

source scripts/own/timing_design.tcl

# clock-path limits
# set_max_transition is wrapped while the mode's files are read, so that
# every -clock_path value that they set is kept.
set clock_path_limits {}
rename set_max_transition own_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {![string match -* $word]} {
        lappend ::clock_path_limits $word
        break
      }
    }
  }
  own_set_max_transition {*}$args
}
source $sdc
foreach extra $env(OWN_SLEW_EXTRA_SDC) {
  source $extra
}
rename set_max_transition {}
rename own_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

if {[llength $clock_path_limits] == 0} {
  puts "slew: PASS $level $mode $corner note: no clock-path limit is set, so nothing is measured"
  exit 0
}
set limit [tcl::mathfunc::min {*}$clock_path_limits]

# clock-tree pins
# Every pin that carries a clock: tree buffers and inverters, gates, muxes
# and the clock pins of registers and macros, at both edges.
# The slice copies' own boundary pins are hierarchy, not leaf pins, and
# the timer gives them no clock state. Any other pin that it can't judge
# fails the check.
set pins 0
set over 0
set worst ""
set unjudged {}
foreach pin [get_pins -hierarchical *] {
  if {[catch {sta::is_clock $pin} clocked]} {
    set name [get_full_name $pin]
    if {![regexp {^([^/]+)/[^/]+$} $name -> owner] || $owner ni $slices} {
      lappend unjudged $name
    }
    continue
  }
  if {!$clocked} {
    continue
  }
  incr pins
  set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  if {$worst eq "" || $slew > [lindex $worst 0]} {
    set worst [list $slew [get_full_name $pin]]
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 10} {
      puts [format "slew: %s %.1f ps at %s" $corner $slew [get_full_name $pin]]
    }
  }
}
if {[llength $unjudged]} {
  result 0 "$level $mode $corner [llength $unjudged] pins could not be judged, such as [lindex $unjudged 0]"
}
result [expr {$pins > 0 && $over == 0}] [format "%s %s %s %d of %d clock pins over %.1f ps, worst %.1f ps at %s, %s" \
  $level $mode $corner $over $pins $limit [lindex $worst 0] [lindex $worst 1] $wires]

exit [expr {$failures ? 1 : 0}]
