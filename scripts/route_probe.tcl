# Global route of a placed database with the level's own routing settings, to judge congestion before the
# clock tree: the layers, the adjustment and the rounds of flow/<level>/route.tcl. It writes nothing but
# its congestion report.
#   FLOW_LEVEL=pollux_rob FLOW_THREADS=4 PROBE_STAGE=5_place.odb PROBE_REPORT=build/probe.rpt \
#     openroad -no_init -no_splash -exit scripts/route_probe.tcl
set stage_input $::env(PROBE_STAGE)
source flow/common/load.tcl
source flow/$::env(FLOW_LEVEL)/place.tcl
source flow/$::env(FLOW_LEVEL)/route.tcl
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
pin_access
global_route -congestion_report_file $::env(PROBE_REPORT)
