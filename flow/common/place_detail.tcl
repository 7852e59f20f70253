set stage_input 4_place_global.odb
source flow/common/load.tcl
source flow/$::env(FLOW_LEVEL)/place.tcl
source flow/common/isolation.tcl

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
estimate_parasitics -placement

# port registers at their pins, where the level asks for it
if {[llength [info procs port_registers_to_pins]]} {
  port_registers_to_pins
}

# port buffers
if {![info exists port_buffers]} {
  set port_buffers 0
}
if {$port_buffers} {
  buffer_ports -inputs -outputs
}

# electrical repair
# repair_design leaves a net under case analysis alone, so the scan enable is
# released while it runs. Its tree is needed in shift, where every flop loads it.
# A level may keep a margin on slew and capacitance for what routed wires add.
if {![info exists slew_margin]} {
  set slew_margin 0
}
if {$repair_scan_enable} {
  unset_case_analysis [get_ports $scan_enable_port]
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]

# setup repair
# The default pass limit stops far short at this size, and each round is
# legalised before the next one sees its slack.
for {set round 1} {$round <= $repair_rounds} {incr round} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
  detailed_placement
  estimate_parasitics -placement
  if {[sta::worst_slack_cmd max] >= 0} {
    break
  }
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set stage_name 5_place
source flow/common/report.tcl
if {[info exists power_intent]} {
  check_isolation [ord::get_db_block]
}
write_db $build_dir/5_place.odb
