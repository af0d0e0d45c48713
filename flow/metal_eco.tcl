# Metal-only change on a routed and filled database, from spare cells

source flow/common.tcl

set base_db $env(ECO_BASE)
set change_file $env(ECO_CHANGES)
set spare_first $env(ECO_GROUPS_FIRST)

read_db $base_db
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source flow/constants.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc eco_fail {text} {
  puts "eco: FAIL $text"
  error "eco: $text"
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name in the base"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# spare groups
# A spare is named spare_GROUP_MASTER_INDEX. It is free while no output
# drives a net and every input sits on one of its group's tie nets.
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+[0-9]*)_(.+)_[0-9]+$} [$inst getName] -> group base]} {
    continue
  }
  if {![dict exists $groups $group]} {
    dict set groups $group {}
  }
  dict lappend groups $group $inst
}
if {[dict size $groups] == 0} {
  eco_fail "the base has no spare cells"
}
foreach group [dict keys $groups] {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [dict get $groups $group] {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength [dict get $groups $group]]
  set group_centre($group) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# The register port's groups come first, nearest first, then every other
# group by distance.
proc take_spare {master_name near_inst} {
  global groups group_centre spare_first
  lassign [centre $near_inst] near_x near_y
  set order {}
  foreach group [dict keys $groups] {
    lassign $group_centre($group) x y
    set rank [expr {[string match $spare_first $group] ? 0 : 1}]
    lappend order [list $rank [expr {hypot($x - $near_x, $y - $near_y)}] $group]
  }
  set passed {}
  foreach entry [lsort -real -index 1 [lsort -integer -index 0 $order]] {
    lassign $entry rank distance group
    foreach inst [lsort -dictionary [lmap cell [dict get $groups $group] {$cell getName}]] {
      set inst [[ord::get_db_block] findInst $inst]
      if {[[$inst getMaster] getName] eq $master_name && [spare_free $inst]} {
        lassign [centre $inst] x y
        return [list $inst $group [expr {hypot($x - $near_x, $y - $near_y)}] $passed]
      }
    }
    lappend passed $group
  }
  eco_fail "no free $master_name in any spare group"
}

proc join_net {iterm net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  return [list $old $net]
}

# the change list
set channel [open $change_file]
set lines [split [read $channel] "\n"]
close $channel

# Timing of the changed paths is reported in sessions of one corner each,
# so this stage only reports the worst slack of each corner.
source flow/report.tcl

global_route -start_incremental

set touched {}
set used {}
set unloaded_reasons {}
set line_number 0
foreach line $lines {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words $line
  if {[catch {llength $words}]} {
    eco_fail "$change_file:$line_number cannot be read"
  }
  set kind [lindex $words 0]
  switch -- $kind {
    spare {
      lassign $words -> master_name near near_name
      if {$near ne "near" || [llength $words] < 5} {
        eco_fail "$change_file:$line_number: spare MASTER near INSTANCE PIN=NET ..."
      }
      set near_inst [$block findInst $near_name]
      if {$near_inst eq "NULL"} {
        eco_fail "$change_file:$line_number: no instance $near_name"
      }
      lassign [take_spare $master_name $near_inst] inst group distance passed
      $inst setDoNotTouch 0
      set joined {}
      foreach pair [lrange $words 4 end] {
        if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $pair -> pin net_name]} {
          eco_fail "$change_file:$line_number: $pair is not PIN=NET"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          eco_fail "$change_file:$line_number: $master_name has no pin $pin"
        }
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
          find_net $net_name
        }
        lassign [join_net $iterm $net_name] old net
        foreach changed [list $old $net] {
          if {$changed ne "NULL"} {
            dict set touched [$changed getName] $changed
          }
        }
        lappend joined "$pin=$net_name"
      }
      # A used spare is plain logic now, which the router may reach.
      lappend used [list [$inst getName] $group]
      set note ""
      if {[llength $passed]} {
        set note ", after groups [join $passed {, }] had none free"
      }
      puts [format "eco: spare %s (%s) from group %s at (%.1f, %.1f) um, %.1f um from %s%s: %s" \
        [$inst getName] $master_name $group {*}[centre $inst] $distance $near_name $note [join $joined " "]]
    }
    move {
      lassign $words -> pin_path net_name
      if {![regexp {^(.+)/([A-Za-z0-9]+)$} $pin_path -> inst_name pin]} {
        eco_fail "$change_file:$line_number: move INSTANCE/PIN NET"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
        eco_fail "$change_file:$line_number: no pin $pin_path"
      }
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        eco_fail "$change_file:$line_number: $pin_path is not an input"
      }
      set net [find_net $net_name]
      lassign [join_net $iterm $net_name] old net
      dict set touched [$old getName] $old
      dict set touched [$net getName] $net
      puts "eco: move $pin_path from [$old getName] to $net_name"
    }
    unloaded {
      lassign $words -> pin_path reason
      if {![regexp {^(.+)/([A-Za-z0-9]+)$} $pin_path -> inst_name pin] || $reason eq ""} {
        eco_fail "$change_file:$line_number: unloaded INSTANCE/PIN REASON"
      }
      if {[$block findInst $inst_name] eq "NULL"} {
        eco_fail "$change_file:$line_number: no instance $inst_name"
      }
      lappend unloaded_reasons [list $inst_name $pin $reason]
    }
    default {
      eco_fail "$change_file:$line_number: unknown entry $kind"
    }
  }
}

# Only the touched nets lose their wires, and the router lays them again.
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted: [join [lsort [dict keys $touched]] { }]"

global_route -end_incremental
global_connect
detailed_route -output_drc $build_dir/logs/eco_drc.rpt -verbose 1

# Every output drives a load, but those that the change list names.
source flow/unloaded_outputs.tcl
set allowed $unloaded_outputs_allowed
foreach entry $unloaded_reasons {
  lassign $entry inst_name pin reason
  lappend allowed [list $inst_name $pin $reason]
}
check_unloaded_outputs $allowed

# spares left
set left {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set free 0
  foreach inst [dict get $groups $group] {
    if {![string match TIE* [[$inst getMaster] getName]] && [spare_free $inst]} {
      incr free
    }
  }
  lappend left "$group $free"
}
puts "eco: [llength $used] spares used, free by group: [join $left {, }]"

# outputs, as the final stage writes them
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $build_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
stage_report final
report_clock_skew
