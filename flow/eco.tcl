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
