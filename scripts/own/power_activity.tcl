# Standard-cell power of the flat top under one simulated activity

set activity $env(OWN_ACTIVITY)
set vcd $env(OWN_VCD)
set scope $env(OWN_VCD_SCOPE)
set level yarrow_vmu
set mode func
set corner tt
set spef_optional 1
set grade [expr {[info exists env(GRADE)] ? $env(GRADE) : ""}]
set sdc constraints/yarrow_vmu${grade}_func.sdc

proc result {ok text} {
  puts "power: [expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} {
    exit 1
  }
}

foreach file [list $env(OWN_SLICE_NETLIST) $env(OWN_TOP_NETLIST) $vcd $sdc] {
  if {![file exists $file]} {
    puts "power: FAIL $activity no $file"
    exit 1
  }
}

source scripts/own/timing_design.tcl
source $sdc
set_propagated_clock [all_clocks]

# activity and power
read_vcd -scope $scope $vcd
with_output_to_variable text {report_power -digits 6}
puts $text

# Groups of the report: Sequential, Combinational, Clock, Macro, Pad and
# Total, each ending in its total in watts. Standard cells are all but
# macros and pads.
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts($group)]} {
    puts "power: FAIL $activity no $group line in the power report"
    exit 1
  }
}
set cells [expr {$watts(Total) - $watts(Macro) - $watts(Pad)}]
puts [format "power: %s standard cells %.4f mW, macros %.4f mW, total %.4f mW, %s" \
  $activity [expr {$cells * 1e3}] [expr {$watts(Macro) * 1e3}] [expr {$watts(Total) * 1e3}] $wires]
