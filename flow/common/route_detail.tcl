set ::clock_tree_built 1
# The hold buffer stage (route_hold.tcl) sources this file with its own stage name and its edits
# (the procedure route_edits).
if {![info exists route_stage_name]} {
  set route_stage_name 8_route
}
set stage_input 7_route_global.odb
source flow/common/load.tcl
source flow/$::env(FLOW_LEVEL)/place.tcl
source flow/$::env(FLOW_LEVEL)/route.tcl
source flow/common/isolation.tcl

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
if {[info commands route_edits] ne ""} {
  route_edits
}

# detailed route
# The guides of the global route are kept in the database.
set route_arguments [list -output_drc $report_dir/$route_stage_name.drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_arguments

# antennas
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file $report_dir/$route_stage_name.antenna.rpt

if {[info exists power_intent]} {
  check_isolation [ord::get_db_block]
}
write_db $build_dir/$route_stage_name.odb
