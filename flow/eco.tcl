# Routed ECO: setup, hold and limits on extracted wires, rerouted in place

source flow/common.tcl

read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source flow/constants.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# extracted wires
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/5_3_route.spef
read_spef $build_dir/5_3_route.spef
source flow/report.tcl
stage_report route

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# hold delay at the ends of wide input fanouts
# Hold repair puts its buffers right behind an input port where that fixes
# the most ends at once, and so delays every branch of a wide fanout for
# the sake of its shortest ones. Where such a port, one of hold_root_ports,
# has a worst setup slack under hold_trim_setup, the chain of hold buffers
# behind it takes the fast cell hold_root_cell. Each end from the port that then has less than
# hold_margin of hold gets a buffer of hold_leaf_cell on its own branch: at
# the input pin nearest to it on the path whose setup slack is at least
# hold_leaf_setup, so that only paths with room to spare are slowed.
proc hold_chain {port} {
  set chain {}
  set net [get_nets -of_objects $port]
  while 1 {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      break
    }
    set cell [get_cells -of_objects [lindex $loads 0]]
    if {![string match hold* [get_full_name $cell]]} {
      break
    }
    lappend chain [get_full_name $cell]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  return $chain
}

if {[info exists hold_root_cell]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach port [get_ports $hold_root_ports] {
    set path [lindex [find_timing_paths -path_delay max -from $port] 0]
    if {$path eq "" || [get_property $path slack] >= $hold_trim_setup} {
      continue
    }
    set chain [hold_chain $port]
    if {$chain eq ""} {
      continue
    }
    foreach name $chain {
      replace_cell $name $hold_root_cell
    }
    set added 0
    for {set pass 0} {$pass < 4} {incr pass} {
      set before $added
      set ends {}
      foreach end_path [find_timing_paths -path_delay min -from $port -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin] {
        lappend ends [get_property $end_path endpoint]
      }
      foreach end $ends {
        set end_path [lindex [find_timing_paths -path_delay min -from $port -to $end] 0]
        if {$end_path eq "" || [get_property $end_path slack] >= $hold_margin} {
          continue
        }
        foreach point [lreverse [get_property $end_path points]] {
          set pin [get_property $point pin]
          if {[catch {get_property $pin direction} direction] || $direction ne "input"
              || [get_cells -quiet -of_objects $pin] eq ""} {
            continue
          }
          if {[get_property $pin slack_max] < $hold_leaf_setup} {
            continue
          }
          set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
          lassign [$inst getLocation] x y
          insert_buffer -buffer_cell $hold_leaf_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name hold_leaf -net_name hold_leaf
          incr added
          break
        }
      }
      if {$added == $before} {
        break
      }
    }
    set worst [lindex [find_timing_paths -path_delay min -from $port] 0]
    puts [format "eco: %s gave the hold buffers behind %s (%s) the cell %s and %d branches a hold buffer of their own, hold now %.1f ps" \
      $level [get_full_name $port] [join $chain ,] $hold_root_cell $added [get_property $worst slack]]
  }
}

# hold buffers in front of an end that misses setup
# The same holds at an end: hold buffers on the net into a register's pin
# delay its long paths with its short ones. Where an end misses setup and
# such a chain stands in front of it, the chain goes, and its short paths
# get hold buffers on their own branches as above.
proc end_chain {pin} {
  set chain {}
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match hold* [get_full_name $cell]]
        || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      break
    }
    lappend chain [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $chain
}

proc hold_on_branches {from_to object passes} {
  global hold_margin hold_leaf_setup hold_leaf_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set before $added
    foreach path [find_timing_paths -path_delay min $from_to $object -group_path_count 5000 -endpoint_path_count 50 \
        -unique_paths_to_endpoint -slack_max $hold_margin] {
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[catch {get_property $pin direction} direction] || $direction ne "input"
            || [get_cells -quiet -of_objects $pin] eq ""} {
          continue
        }
        if {[get_property $pin slack_max] < $hold_leaf_setup || [get_property $pin slack_min] >= $hold_margin} {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $hold_leaf_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name hold_leaf -net_name hold_leaf
        incr added
        break
      }
    }
    if {$added == $before} {
      break
    }
  }
  return $added
}

if {[info exists hold_root_cell]} {
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set end [get_property $path endpoint]
    set chain [end_chain $end]
    if {$chain eq ""} {
      continue
    }
    remove_buffers {*}$chain
    set added [hold_on_branches -to $end 8]
    set worst [lindex [find_timing_paths -path_delay min -to $end] 0]
    set late [lindex [find_timing_paths -path_delay max -to $end] 0]
    puts [format "eco: %s took the hold buffers in front of %s (%s) out and gave %d branches a hold buffer of their own, setup now %.1f ps, hold %.1f ps" \
      $level [get_full_name $end] [join $chain ,] $added [get_property $late slack] [get_property $worst slack]]
  }
}

# hold buffers on paths that miss setup
# Hold repair adds whole buffers, so an input with a narrow window between
# its hold and setup checks can end up with more delay than its hold
# needs. On the worst path to each endpoint under hold_trim_setup, a hold
# buffer goes where the hold slack of every path through it, over both
# corners, is at least its late delay on this path plus hold_trim_hold,
# and otherwise takes a faster Vt if that hold slack stays at least
# hold_trim_hold.
proc trim_by_flavour {name pin_name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  set faster [dict get {_R {_L _SL} _L {_SL} _SL {}} [regsub {^.*(_R|_L|_SL)$} $master {\1}]]
  foreach flavour $faster {
    set candidate [regsub {(_R|_L|_SL)$} $master $flavour]
    if {[[ord::get_db] findMaster $candidate] eq "NULL"} {
      continue
    }
    replace_cell $name $candidate
    if {[get_property [get_pins $pin_name] slack_min] >= $::hold_trim_hold} {
      return 1
    }
    replace_cell $name $master
  }
  return 0
}

# Up to three passes, since a pass changes one buffer on each path.
if {[info exists hold_trim_setup]} {
  set trimmed 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set before $trimmed
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_trim_setup] {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach endpoint $endpoints {
      # An endpoint is a register pin or an output port.
      set to [get_pins -quiet $endpoint]
      if {$to eq ""} {
        set to [get_ports $endpoint]
      }
      set path [lindex [find_timing_paths -path_delay max -to $to] 0]
      if {$path eq "" || [get_property $path slack] >= $hold_trim_setup} {
        continue
      }
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[get_property $pin direction] eq "output" && [string match hold* $name] && $previous ne ""} {
          set delay [expr {$arrival - $previous}]
          if {[get_property $pin slack_min] >= $delay + $hold_trim_hold} {
            remove_buffers $name
            incr trimmed
            puts [format "eco: %s took out hold buffer %s (%.1f ps) on the path to %s" $level $name $delay $endpoint]
            break
          }
          # Where it must stay, a faster flavour of the same buffer may do,
          # if every path through it keeps hold_trim_hold of hold slack.
          if {[trim_by_flavour $name [get_full_name $pin]]} {
            incr trimmed
            puts [format "eco: %s made hold buffer %s %s on the path to %s" $level $name \
              [[[[ord::get_db_block] findInst $name] getMaster] getName] $endpoint]
            break
          }
        }
        set previous $arrival
      }
    }
    if {$trimmed == $before} {
      break
    }
  }
  puts "eco: $level changed $trimmed hold buffers on paths under $hold_trim_setup ps of setup"
}

detailed_placement
global_route -end_incremental
check_placement
global_connect

# reroute
detailed_route -output_drc $build_dir/logs/5_3_eco_drc.rpt -verbose 1

extract_parasitics -ext_model_file $rules
write_spef $build_dir/5_3_eco.spef
read_spef $build_dir/5_3_eco.spef
stage_report eco

write_db $build_dir/5_3_eco.odb
