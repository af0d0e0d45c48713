# Placed design checks for CI: constraints, endpoints, macros and supplies

source flow/common.tcl

read_db $build_dir/3_place.odb

set block [ord::get_db_block]
set failures 0
set log_dir $build_dir/logs
if {[info exists env(CI_LOG_DIR)]} {
  set log_dir $env(CI_LOG_DIR)
}

proc verdict {name faults detail} {
  if {$faults} {
    puts "ci: FAIL $name: $detail"
    incr ::failures
  } else {
    puts "ci: PASS $name"
  }
}

# constraints that match nothing
# The SDC is read into a log of its own, so that every warning of a query
# or command that finds no object can be counted.
set sdc_log $log_dir/ci_read_sdc.log
log_begin $sdc_log
read_sdc $env(SDC_FILE)
log_end
set channel [open $sdc_log]
set empty_matches {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {WARNING|ERROR} $line] && [regexp -nocase {not found|keeps nothing|matches nothing|no objects|found nothing|does nothing} $line]} {
    lappend empty_matches $line
  }
}
close $channel
foreach line $empty_matches {
  puts "ci: $line"
}
verdict constraints [llength $empty_matches] "[llength $empty_matches] constraint lines match nothing"

# unconstrained endpoints
source $platform/setRC.tcl
estimate_parasitics -placement
set setup_report $log_dir/ci_check_setup.log
check_setup -verbose -unconstrained_endpoints > $setup_report
set channel [open $setup_report]
set unconstrained [string trim [read $channel]]
close $channel
verdict endpoints [string length $unconstrained] "unconstrained endpoints, see $setup_report"

# macros
# Each macro is placed and fixed, lies inside the core, sits on the
# manufacturing grid and overlaps no other macro.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
}
foreach fault $macro_faults {
  puts "ci: $fault"
}
verdict macros [llength $macro_faults] "[llength $macro_faults] macro faults in [llength $macros] macros"

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "ci: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_supplies
    }
  }
}
set grid_faults 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      puts "ci: [$net getName]: $message"
      incr grid_faults
    }
  }
}
verdict supplies [expr {$open_supplies + $grid_faults}] "$open_supplies supply pins without a net, $grid_faults grids with a fault"

if {$failures} {
  puts "ci: $level FAIL with $failures failed checks"
  exit 1
}
puts "ci: $level PASS"
