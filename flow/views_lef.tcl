# LEF abstract of the routed top

source flow/common.tcl

read_db $build_dir/final.odb
set block [ord::get_db_block]

# supply pins
# The grid stage makes pins of the M9 straps and of every strap and rail end
# that meets the die edge, so the abstract would give M8 only as 40 nm stubs
# at the edges, and M1, M2, M6 and M7 stubs beside them. The chip reaches the
# supplies through M8 and M9 alone, so each supply pin is rebuilt here from
# the whole M8 and M9 straps of its net. The database is not written back.
foreach net_name [list $ao_net $vx_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  $pin setPlacementStatus FIRM
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] in {M8 M9}} {
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
