read_db build/rob_partition/4_place_global.odb
set block [ord::get_db_block]

# bank 0 given the orientation of bank 1
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set bank [$block findInst [lindex $banks 0]]
set partner [$block findInst [lindex $banks 1]]
set status [$bank getPlacementStatus]
set x [[$bank getBBox] xMin]
set y [[$bank getBBox] yMin]
$bank setPlacementStatus PLACED
$bank setOrient [$partner getOrient]
$bank setLocation $x $y
$bank setPlacementStatus $status
puts "[$bank getName] turned [$bank getOrient] at [[$bank getBBox] xMin] [[$bank getBBox] yMin]"

# release valid moved from the north edge to the south edge
set pin [lindex [[$block findBTerm rl_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set depth [$box getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm rl_valid]]
odb::dbBox_create $pin $layer $x0 0 $x1 $depth
$pin setPlacementStatus FIRM
puts "rl_valid moved to x [ord::dbu_to_microns $x0] y 0"

# every logic cell that has an SLVT twin swapped to it
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem] && ![string match TAPCELL* $name]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "$swapped cells swapped to SLVT"

file mkdir build/check_floorplan
write_db build/check_floorplan/5_place_bad.odb
