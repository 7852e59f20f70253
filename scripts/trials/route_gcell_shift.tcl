# Trial of runs/r25: the first detailed route pass with the gcell grid shifted by half a gcell, so that
# every worker box of the router moves. Run from the project root with FLOW_LEVEL=rob_partition.
# Not part of the flow.
set ::clock_tree_built 1
set stage_input 7_route_global.odb
source flow/common/load.tcl
source flow/$::env(FLOW_LEVEL)/place.tcl
source flow/$::env(FLOW_LEVEL)/route.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set block [ord::get_db_block]
set grid [$block getGCellGrid]
set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set shift [expr {$step / 2}]
set die [$block getDieArea]
$grid resetGrid
$grid addGridPatternX $shift [expr {([$die xMax] - $shift) / $step}] $step
$grid addGridPatternY $shift [expr {([$die yMax] - $shift) / $step}] $step
detailed_route -droute_end_iter 1 -verbose 1
