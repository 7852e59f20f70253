# Trial of runs/r25: raises the macros of a routed-globally partition onto the M4 tracks in place.
#   TRIAL_INPUT=build/rob_partition/7_route_global.odb TRIAL_OUTPUT=... openroad -exit scripts/trials/raise_macros_in_place.tcl
# The detailed route of the output then runs with flow/common/route_detail.tcl. Not part of the flow.
read_db $::env(TRIAL_INPUT)
set block [ord::get_db_block]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set origin [lindex $m4_tracks 0]
set pitch [expr {[lindex $m4_tracks 1] - $origin}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set raise [expr {($pitch - (([$box yMin] + [$box yMax]) / 2 - $origin) % $pitch) % $pitch}]
    break
  }
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $raise}]
  $inst setPlacementStatus $status
  puts "[$inst getName] raised by $raise nm"
}
write_db $::env(TRIAL_OUTPUT)
