set ::clock_tree_built 1
set stage_input 6_cts.odb
source flow/common/load.tcl
source flow/$::env(FLOW_LEVEL)/place.tcl
source flow/$::env(FLOW_LEVEL)/route.tcl
source flow/common/isolation.tcl

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment

# global route
# A level may leave the detailed router a few overflowed tiles (route_overflow_limit). The router
# writes its congestion report only when overflow is left, so a missing report means none.
set congestion_report $report_dir/7_route_global.congestion.rpt
file delete -force $congestion_report
if {[info exists route_overflow_limit]} {
  set route_congestion {-allow_congestion}
} else {
  set route_congestion {}
}
# A level may route its clock nets without the tree's non-default rules (route_clock_ndr 0).
if {[info exists route_clock_ndr] && !$route_clock_ndr} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "global route: non-default rule taken off $cleared clock nets"
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion_report {*}$route_congestion
if {[info exists route_overflow_limit]} {
  set overflow 0
  if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $report]] {
      incr overflow $count
    }
    close $report
  }
  puts "global route: $overflow overflow, limit $route_overflow_limit"
  if {$overflow > $route_overflow_limit} {
    error "global route ends with $overflow overflow, above the limit of $route_overflow_limit"
  }
}
estimate_parasitics -global_routing

# repair on routed estimates
# A level whose global route keeps overflow sets route_repair to 0, since its
# wires detour around full channels and timing figures on them say little. It
# can still mend slew and capacitance with route_repair_design.
if {![info exists route_repair]} {
  set route_repair 1
}
if {![info exists route_repair_design]} {
  set route_repair_design $route_repair
}
if {![info exists slew_margin]} {
  set slew_margin 0
}
if {$route_repair_design} {
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/7_route_global.congestion_design.rpt {*}$route_congestion
  estimate_parasitics -global_routing
}
if {$route_repair} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
  repair_timing -hold -hold_margin $hold_margin
  # The hold buffers come after the slew repair above, and on the routed partition of runs/r29 a
  # BUFx2 hold buffer drove a net of two buffers 38 um apart at a slew of 407 ps against 320 ps,
  # so their nets are repaired again.
  if {$route_repair_design} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/7_route_global.congestion_timing.rpt {*}$route_congestion
}

# antennas
# The kit has no antenna diode (GRT-0246), so the repair can add nothing, and on the
# top's overflowed route it left the router without routes (EST-0005). It runs only
# where a library offers a diode.
set diodes 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    }
  }
}
if {$diodes} {
  repair_antennas -iterations 5 -ratio_margin 20
}
check_placement -verbose

estimate_parasitics -global_routing
set stage_name 7_route_global
source flow/common/report.tcl
if {[info exists power_intent]} {
  check_isolation [ord::get_db_block]
}
write_guides $build_dir/7_route_global.guide
write_db $build_dir/7_route_global.odb
