# One resolved mode file read back on the netlist and SPEF of the views

source flow/common.tcl

set mode $env(VIEW_MODE)
set views_dir $build_dir/views
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "views: PASS $text"
  } else {
    puts "views: FAIL $text"
    incr ::failures
  }
}

read_verilog $views_dir/$level.v
link_design $level
read_spef $views_dir/${level}_$corner.spef

set channel [open $views_dir/${level}_$mode.sdc]
set text [read $channel]
close $channel

# The file must stand alone, without the sign-off procedures or the files it
# came from.
set outside [regexp -all -line {^\s*source\s|at_mean_arrival|mean_clock_arrival} $text]
result [expr {$outside == 0}] "$mode sdc: $outside lines that need other files"

# objects
# Every port, pin, cell and library cell that the file names must be loaded.
set named 0
set missing {}
foreach {match kind names} [regexp -all -inline {get_(lib_cells|ports|pins|cells) \{([^\}]*)\}} $text] {
  foreach name $names {
    incr named
    if {[llength [get_$kind -quiet $name]] == 0} {
      lappend missing $name
    }
  }
}
result [expr {[llength $missing] == 0}] "$mode sdc: [llength $missing] of $named named objects missing [lrange $missing 0 4]"

read_sdc $views_dir/${level}_$mode.sdc

set expected [expr {$mode eq "shift" ? {clk} : {clk lite_clk}}]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
result [expr {$clocks eq [lsort $expected]}] "$mode sdc: clocks $clocks"

# parasitics
# A driver whose output has no net, or a net with no load, has no wire
# and needs no parasitics, so it is only listed. Full adders leave their
# unused carry output on such a net.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set dangling {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found} $name] || $name eq ""} {
    continue
  }
  set net [[get_pins $name] net]
  if {$net eq "NULL" || [llength [get_pins -of_objects [get_nets [get_full_name $net]] -filter "direction == input"]] == 0} {
    lappend dangling $name
  } else {
    lappend unannotated $name
  }
}
set reported [regexp {Found \d+ unannotated drivers} $annotation]
result [expr {$reported && [llength $unannotated] == 0}] \
  "$mode spef $corner: [llength $unannotated] unannotated drivers [lrange $unannotated 0 4]"
if {[llength $dangling]} {
  puts "views: note $mode [llength $dangling] drivers without a net or a load, such as [lrange $dangling 0 2]"
}

# slack
# The views time the block as the flow did, so both checks must meet.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
result [expr {$setup >= 0 && $hold >= 0}] [format "%s %s setup WNS %.1f ps, hold WNS %.1f ps on the views" $mode $corner $setup $hold]

exit [expr {$failures ? 1 : 0}]
