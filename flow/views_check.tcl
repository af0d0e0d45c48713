# Hand-off views of the top against their netlist, the database and the kit

source flow/common.tcl

set views_dir $build_dir/views
set slice [lindex $block_masters 0]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "views: PASS $text"
  } else {
    puts "views: FAIL $text"
    incr ::failures
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Bit names of the ports that a netlist declares, and the supply ports apart.
proc netlist_ports {file} {
  set bits {}
  set supplies {}
  foreach {match direction range_from range_to name} \
      [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} [read_text $file]] {
    if {$direction eq "inout"} {
      lappend supplies $name
    } elseif {$range_from eq ""} {
      lappend bits $name
    } else {
      set low [expr {min($range_from, $range_to)}]
      set high [expr {max($range_from, $range_to)}]
      for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
      }
    }
  }
  return [list [lsort $bits] [lsort $supplies]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# nominal conditions of each corner, from the kit's RVT flops
proc kit_conditions {platform corner} {
  set text [read_text $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_[string toupper $corner]_nldm_220123.lib]
  regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*([\d.\-]+)} $text -> temperature
  return [list [expr {double($voltage)}] [expr {double($temperature)}]]
}

proc library_conditions {text} {
  if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage]
      || ![regexp {nom_temperature\s*:\s*([\d.\-]+)} $text -> temperature]} {
    return {}
  }
  return [list [expr {double($voltage)}] [expr {double($temperature)}]]
}

# files
set corners {ss tt ff}
set states {func vx_off}
set modes {func vx_off shift}
set view_files [list $views_dir/$level.gds $views_dir/$level.lef $views_dir/$level.v $views_dir/${level}_pg.v \
  $views_dir/$level.upf]
foreach corner $corners {
  lappend view_files $views_dir/${level}_$corner.spef
  foreach state $states {
    lappend view_files $views_dir/${level}_${corner}_$state.lib
  }
}
foreach mode $modes {
  lappend view_files $views_dir/${level}_$mode.sdc
}
lappend view_files $build_root/$slice/$slice.lef
foreach corner $corners {
  lappend view_files $build_root/$slice/${slice}_$corner.lib
}
set absent {}
foreach file $view_files {
  if {![file exists $file] || [file size $file] == 0} {
    lappend absent $file
  }
}
result [expr {[llength $absent] == 0}] "[expr {[llength $view_files] - [llength $absent]}] of [llength $view_files] views written $absent"
if {[llength $absent]} {
  exit 1
}

# netlists
lassign [netlist_ports $views_dir/$level.v] ports plain_supplies
lassign [netlist_ports $views_dir/${level}_pg.v] pg_ports pg_supplies
set supplies [lsort [list $ao_net $vx_net $ground_net]]
result [expr {[llength $ports] > 0 && $plain_supplies eq {}}] "netlist: [llength $ports] signal ports, no supply port"
result [expr {$pg_ports eq $ports && $pg_supplies eq $supplies}] \
  "netlist with supplies: [llength $pg_ports] signal ports and $pg_supplies"

# LEF
set lef_text [read_text $views_dir/$level.lef]
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $lef_text -> die_width die_height
set def_channel [open $build_dir/final.def]
set def_units 1000
set die_ok 0
while {[gets $def_channel line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} {
    set die_ok [expr {abs($width / double($def_units) - $die_width) < 0.001 && abs($height / double($def_units) - $die_height) < 0.001}]
    break
  }
}
close $def_channel
result $die_ok "lef: $level $die_width x $die_height um, as the routed die"

set lef_signals {}
set supply_pins {}
set misplaced {}
set edge_count {}
set overhang 0.0
set pin ""
set obstruction 0
set blocked {}
foreach line [split $lef_text \n] {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set use ""
    set layer ""
    set layers {}
    continue
  }
  if {$line eq "  OBS"} {
    set obstruction 1
    continue
  }
  if {$obstruction} {
    if {[regexp {^\s*LAYER (M\d) ;} $line -> layer]} {
      lappend blocked $layer
    }
    continue
  }
  if {$pin eq ""} {
    continue
  }
  regexp {^\s*USE (\S+) ;} $line -> use
  regexp {^\s*LAYER (\S+) ;} $line -> layer
  if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
    set overhang [expr {max($overhang, -$y1, $y2 - $die_height, -$x1, $x2 - $die_width)}]
    if {$use eq "SIGNAL"} {
      set edge [expr {[matches_any $pin $north_ports] ? "north" : "south"}]
      set at [expr {$y1 <= 0.0 ? "south" : ($y2 >= $die_height ? "north" : "inside")}]
      dict incr edge_count "$at $layer"
      if {$at ne $edge || $layer ni $edge_pin_layers} {
        lappend misplaced $pin
      }
    } else {
      dict incr layers $layer
    }
  }
  if {$line eq "  END $pin"} {
    if {$use eq "SIGNAL"} {
      lappend lef_signals $pin
    } else {
      dict set supply_pins $pin [list $use $layers]
    }
    set pin ""
  }
}
result [expr {[lsort $lef_signals] eq $ports}] "lef: [llength $lef_signals] signal pins against [llength $ports] netlist ports"
result [expr {[llength $misplaced] == 0}] \
  "lef: signal pins by edge and layer [dict get $edge_count] ([llength $misplaced] off their edge or layer [lrange $misplaced 0 4])"
foreach net [list $ao_net $vx_net $ground_net] {
  if {![dict exists $supply_pins $net]} {
    result 0 "lef: no supply pin $net"
    continue
  }
  lassign [dict get $supply_pins $net] use layers
  set use_ok [expr {$use eq ($net eq $ground_net ? "GROUND" : "POWER")}]
  result [expr {$use_ok && [lsort [dict keys $layers]] eq {M8 M9}}] "lef: supply pin $net $use with straps $layers"
}
result [expr {[dict size $supply_pins] == 3}] "lef: [dict size $supply_pins] supply pins [dict keys $supply_pins]"
set blocked [lsort -dictionary -unique $blocked]
result [expr {$blocked eq {M1 M2 M3 M4 M5 M6 M7 M8 M9}}] "lef: obstructions on $blocked"
puts [format "views: note lef: pin shapes reach %.3f um past the outline" $overhang]

# Liberty
# Late clock-to-output arcs are the rising_edge groups without an sdf_cond,
# since the early ones carry it.
foreach corner $corners {
  set kit [kit_conditions $platform $corner]
  foreach state $states {
    set file $views_dir/${level}_${corner}_$state.lib
    set text [read_text $file]
    set name_ok [regexp "library \\(${level}_${corner}_$state\\)" $text]
    set cell_ok [regexp "cell \\(\"$level\"\\)" $text]
    set conditions [library_conditions $text]
    result [expr {$name_ok && $cell_ok && $conditions eq $kit}] \
      "lib $corner $state: library ${level}_${corner}_$state, cell $level, [lindex $conditions 0] V and [lindex $conditions 1] C (kit $kit)"

    set pg_pins [lsort [lmap {match pin} [regexp -all -inline {pg_pin\("([^"]+)"\)} $text] {set pin}]]
    result [expr {$pg_pins eq $supplies}] "lib $corner $state: supply pins $pg_pins"

    set starts [regexp -all -inline -indices {\n    pin\("[^"]+"\)} $text]
    set lib_pins {}
    set directions {}
    set arcs {}
    set delays {}
    for {set i 0} {$i < [llength $starts]} {incr i} {
      set from [lindex $starts $i 0]
      set to [expr {$i + 1 < [llength $starts] ? [lindex $starts [expr {$i + 1}] 0] : [string length $text]}]
      set body [string range $text $from $to]
      regexp {pin\("([^"]+)"\)} $body -> pin
      lappend lib_pins $pin
      regexp {direction : (\w+)} $body -> direction
      dict set directions $pin $direction
      dict set arcs $pin [regexp -all {timing_type :} $body]
      foreach {match delay} [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(\S+\) \{\s*values\("([\d.]+)} $body] {
        lappend delays $delay
      }
    }
    result [expr {[lsort $lib_pins] eq $ports}] "lib $corner $state: [llength $lib_pins] pins against [llength $ports] netlist ports"

    # Lane, command and slice scan ports have arcs with both rails on and
    # none with VDD_VX off.
    set watched {}
    foreach pin $lib_pins {
      if {[matches_any $pin $north_ports] && [dict get $directions $pin] eq "input"} {
        lappend watched $pin
      } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $pin -> kind chain] && $chain < [package_value SLICES] * [package_value SLICE_CHAINS]} {
        lappend watched $pin
      }
    }
    set timed 0
    foreach pin $watched {
      if {[dict get $arcs $pin] > 0} {
        incr timed
      }
    }
    set expected [expr {$state eq "func" ? [llength $watched] : 0}]
    result [expr {[llength $watched] > 0 && $timed == $expected}] \
      "lib $corner $state: $timed of [llength $watched] lane, command and slice scan ports with arcs, $expected expected"

    set mean_delay [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 0.0}]
    dict set clock_to_output $state $corner $mean_delay
    if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(\S+\) \{\s*values\("([\d.]+)} $text -> latest]
        && [regexp {timing_type : min_clock_tree_path;\s*cell_rise\(\S+\) \{\s*values\("([\d.]+)} $text -> earliest]} {
      puts [format "views: note lib %s %s: clock tree %.1f to %.1f ps, clock to output %.1f ps on average over %d arcs" \
        $corner $state $earliest $latest $mean_delay [llength $delays]]
    }
  }
}
foreach state $states {
  set ss [dict get $clock_to_output $state ss]
  set tt [dict get $clock_to_output $state tt]
  set ff [dict get $clock_to_output $state ff]
  result [expr {$ss > $tt && $tt > $ff}] [format "lib %s: clock to output %.1f ps SS, %.1f ps TT, %.1f ps FF" $state $ss $tt $ff]
}

# SPEF
# ASAP7 has one set of extraction rules, so the corners must give the same
# nets with the same total capacitance. Extraction is not repeatable in the
# last digits of a few nets, so 0.1 % is allowed.
foreach corner $corners {
  set text [read_text $views_dir/${level}_$corner.spef]
  set totals {}
  foreach {match net total} [regexp -all -inline -line {^\*D_NET (\S+) (\S+)$} $text] {
    dict set totals $net $total
  }
  result [expr {[regexp "\n\\*DESIGN \"$level\"\n" $text] && [dict size $totals] > 0}] \
    "spef $corner: $level with [dict size $totals] nets"
  if {$corner eq [lindex $corners 0]} {
    set reference $totals
    continue
  }
  set spread 0.0
  set changed 0
  set same_nets [expr {[lsort [dict keys $totals]] eq [lsort [dict keys $reference]]}]
  if {$same_nets} {
    dict for {net total} $totals {
      set base [dict get $reference $net]
      if {$total != $base} {
        incr changed
        set spread [expr {max($spread, abs($total - $base) / max(abs($base), 1e-9))}]
      }
    }
  }
  result [expr {$same_nets && $spread <= 1e-3}] [format "spef %s against %s: the same nets, %d totals differ, by at most %.4f %%" \
    $corner [lindex $corners 0] $changed [expr {100.0 * $spread}]]
}
unset text reference totals

# UPF
result [expr {[read_text $views_dir/$level.upf] eq [read_text upf/$level.upf]}] "upf: the same as upf/$level.upf"

# slice views
set text [read_text $build_root/$slice/$slice.lef]
result [regexp "MACRO $slice\n" $text] "slice lef: MACRO $slice"
foreach corner $corners {
  set conditions [library_conditions [read_text $build_root/$slice/${slice}_$corner.lib]]
  result [expr {$conditions eq [kit_conditions $platform $corner]}] "slice lib $corner: [lindex $conditions 0] V and [lindex $conditions 1] C"
}

exit [expr {$failures ? 1 : 0}]
