set stage_input 5_place.odb
source flow/common/load.tcl
source flow/$::env(FLOW_LEVEL)/place.tcl
source flow/$::env(FLOW_LEVEL)/route.tcl
source flow/common/isolation.tcl

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment

# clock tree
# The wires of the tree are estimated on M5, where it is routed.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -root_buf $clock_root_buffer -buf_list $clock_buffers
if {[llength [info procs clock_pins_own_leaves]]} {
  clock_pins_own_leaves
}
set_propagated_clock [all_clocks]
detailed_placement
if {[llength [info procs clock_cells_off_rail_ends]]} {
  clock_cells_off_rail_ends
  detailed_placement
}
estimate_parasitics -placement

# port budgets against the built tree
# The SDC places the port delays at the mean clock arrival at the registers,
# which is known only now, so it is read again.
set ::clock_tree_built 1
read_sdc $sdc_files(func)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock delays that a level chooses against the built tree
if {[llength [info procs partition_clock_delays]]} {
  partition_clock_delays
  detailed_placement
  estimate_parasitics -placement
}

# timing repair
# Hold repair may not take back what setup repair gained, so the port flops,
# which need both, keep their setup.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew >> $report_dir/6_cts.skew
report_clock_latency >> $report_dir/6_cts.skew
set stage_name 6_cts
source flow/common/report.tcl
if {[info exists power_intent]} {
  check_isolation [ord::get_db_block]
}
write_db $build_dir/6_cts.odb
