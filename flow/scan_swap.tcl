# Scan flops: each plain DFFHQN becomes its SDFH twin, enabled by scan_en

source flow/common.tcl

read_db $build_dir/2_2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# swap
# The twin has more pins than the flop, so odb cannot swap the master in
# place. Each flop is rebuilt under its own name with its CLK, D and QN nets,
# and SE joins scan_en. Flops with an asynchronous reset or set (DFFASRHQN)
# have no twin and stay out of the chains, as do the names in the settings.
set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN} $master_name SDFH twin_name]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match {[SI][DC]*} [$master getName]]} {
    incr plain
    puts "scan: not scanned [$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "scan: $level swapped $swapped flops, $excluded excluded by name, $plain other sequential cells"

# The new flops take their supplies from the grid's connection rules.
global_connect

write_db $build_dir/2_3_scan.odb
