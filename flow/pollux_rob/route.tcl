# clock tree
# A BUFx12 tree with its wires on M5 keeps the insertion delay near 300 ps.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
# Small clusters and equal levels behind the clock gates keep the port flops
# near the mean arrival that the port budgets count from.
set clock_cluster_size 10
set clock_cluster_diameter 30

# repair after the tree
# The hold margin covers the few ps that a partition loses in flat timing.
set hold_margin 10

# detailed routing
# The kit has no antenna diode, so repair_antennas can add nothing, and each antenna round would be
# another pass of the router over the whole top. What remains is reported by the antenna check.
# The router stops after its second pass: the number is the last pass, counted from 0. The first
# pass took 72 minutes on the top at eight threads and left 47,799 markers, and the second ran at
# about the same pace (runs/r10): the global route still ends with overflow, which no pass mends, so the routed
# database, its GDS and sign-off come in one working window, and what the passes leave is counted
# by sign-off's drc and routing checks.
set route_end_iteration 1
set antenna_rounds 0

# repair after the global route
# On the overflowed route of r08, setup repair read -727 ps over 4,967 endpoints and hold repair
# -463 ps over 12,693, and neither ended its first pass after 6 and 30 minutes. The misses after the
# tree come from the tree and the row merge's select (r07, r08), which buffers cannot mend, so the
# top leaves repair to the placement and tree stages until its tree is rebuilt.
set route_repair 0
# Without any repair after the global route, the routed top of r10 had 1,480 pins over the slew
# limit at SS (1.1 ns at worst) on wires that detour around full channels, so slew and capacitance
# are still repaired on the routed estimates.
set route_repair_design 1

# threshold swaps on the routed database
# The top's misses are hundreds of ps, from its tree and the row merge's select, which swaps cannot
# recover, and every swap to SLVT costs leakage and SLVT share, so the top keeps its cells as routed.
set eco_swaps 0

# threads
# Placement runs on four threads beside other work, and the tree, the routing and the ECO on seven,
# so that they share the machine with the partition's stages on eight.
set_thread_count 7

# hold repair
# The tree builder puts the 177 clock gates on a macro tree of their own, with the partitions, and
# balances that tree against the register tree at the gates' clock pins, so the registers behind a
# gate come out later by the tree below it. On 5_place the register latency at SS spread from 370
# to 912 ps, and hold repair stopped the stage at its buffer limit (RSZ-0060) after 11,741 buffers,
# with 12,759 endpoints short by up to 291 ps, most of them scan inputs between gated and free
# registers. Feeding the partitions apart from the tree left the same spread among the registers
# (163 ps at the partition pins, up to 927 ps at the registers; runs/r07). Until the tree is built
# to the gates' own depth, hold repair in every stage from the tree on stops at 5% more cells, and
# what it leaves is a miss of the tree that sign-off lists.
set hold_buffer_percent 5

# partition clock delay
# The partitions' outputs reach top registers that the tree clocks later than the partitions launch
# them, behind chains of up to 16 delay buffers: after the tree of r30 (views of r29, global route)
# the partitions' output paths missed hold by 40 to 128 ps over 2,896 endpoints with 130 to 490 ps
# of setup to spare, while their input paths missed hold by at most 17 ps. A delay at a partition's
# clock pin moves both sides the other way. Clock buffers go in front of each partition's pin, one at
# a time, while the worst hold of its outputs is below that of its inputs and its outputs keep
# setup_margin, so that hold repair then mends both sides together. A first trial chose the delay
# from the slacks and measured it at FF, where the worst hold is partly at SS, whose buffers are
# twice as slow: at the global route every partition's inputs then held worst (-29 to -133 ps) and
# its outputs had 16 to 83 ps to spare.
set partition_clock_buffer BUFx4_ASAP7_75t_L
set partition_clock_limit 16
proc partition_boundary {name} {
  set clock_pin [get_pins $name/clk]
  set out_hold INF
  set out_setup INF
  foreach pin [get_pins $name/* -filter "direction == output"] {
    set out_hold [expr {min($out_hold, [get_property $pin slack_min])}]
    set out_setup [expr {min($out_setup, [get_property $pin slack_max])}]
  }
  set in_hold INF
  foreach pin [get_pins $name/* -filter "direction == input"] {
    if {$pin eq $clock_pin} continue
    set in_hold [expr {min($in_hold, [get_property $pin slack_min])}]
  }
  return [list $out_hold $in_hold $out_setup]
}
proc partition_clock_delays {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_pin [get_pins $name/clk]
    regsub -all {[^A-Za-z0-9]} $name _ tag
    lassign [partition_boundary $name] out_hold in_hold out_setup
    set before [format "output hold %.1f ps, input hold %.1f ps, output setup %.1f ps" $out_hold $in_hold $out_setup]
    set start [get_property $clock_pin arrival_min_rise]
    set count 0
    while {$out_hold < $in_hold && $out_setup > $::setup_margin && $count < $::partition_clock_limit} {
      insert_buffer -buffer_cell $::partition_clock_buffer -load_pins $clock_pin \
        -buffer_name partition_clock_${tag}_${count}_ -net_name partition_clock_${tag}_${count}_net_
      incr count
      lassign [partition_boundary $name] out_hold in_hold out_setup
    }
    puts [format "partition clock: %s, %s; %d buffers, %.1f ps added at FF; output hold %.1f ps, input hold %.1f ps, output setup %.1f ps" \
      $name $before $count [expr {[get_property $clock_pin arrival_min_rise] - $start}] $out_hold $in_hold $out_setup]
  }
}

# Each stage from the tree on sources this file once, so the command is wrapped once a session.
if {[info commands repair_timing_of_openroad] eq ""} {
  rename repair_timing repair_timing_of_openroad
}
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [repair_timing_of_openroad {*}$args]
  }
  if {[catch {repair_timing_of_openroad {*}$args -max_buffer_percent $::hold_buffer_percent} message]} {
    if {![string match "*RSZ-0060*" $message] && ![string match "*Max buffer count*" $message]} {
      error $message
    }
    puts "hold repair stopped at its limit of $::hold_buffer_percent% more cells"
  }
}


# global route
# The first global route of the top ran its maze router for over 35 minutes without finishing on
# the channels between the partitions, and a second, of 20 congestion rounds, spent 18 minutes mostly
# estimating parasitics for the slack of critical nets (runs/r07). It routes without critical nets
# and stops after its congestion rounds, keeping what overflow is left for the detailed router.
#
# After each batch of rounds that leaves overflow, the router takes the non-default rule off the
# congested clock nets and starts another batch (GRT-0273), four batches of 20 in r07 without an
# end, so the tree's nets lose their rule before the first global route. With the channels alone,
# no number of rounds could remove the overflow (306,093 after three, runs/r08). With M6 open over
# the partitions three rounds left 40,254, most of it on wires between the west and the top block
# area straight across the keep-out, and each further round took two to three minutes (runs/r09).
set congestion_rounds 10
if {[info commands global_route_of_openroad] eq ""} {
  rename global_route global_route_of_openroad
}
proc global_route {args} {
  set at [lsearch -exact $args -congestion_iterations]
  if {$at >= 0} {
    set args [lreplace $args $at $at+1]
  }
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
      }
    }
    puts "global route: non-default rule taken off $cleared clock nets"
  }
  if {"-start_incremental" ni $args} {
    lappend args -congestion_iterations $::congestion_rounds -allow_congestion -critical_nets_percentage 0 -verbose
  }
  return [global_route_of_openroad {*}$args]
}

# legalisation inside the unit regions
# Detailed placement keeps every cell that is not a member out of a region. The clock tree's buffers
# and dummy loads and the repair buffers join no group, and four dummy loads that the tree left in the
# middle of the ingress region, 64 um along the west margin, found no site within reach outside it
# (DPL-0036). From the tree on, each such cell that lands inside a region joins the region's group
# before legalisation.
if {[info commands detailed_placement_of_openroad] eq ""} {
  rename detailed_placement detailed_placement_of_openroad
}
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set areas {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend areas [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  set joined_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach area $areas {
      lassign $area group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        lappend joined_cells $inst
        incr joined
        break
      }
    }
  }
  if {$joined} {
    puts "detailed placement: $joined cells inside a unit region joined its group"
  }

  # After the slew repair of the global route, legalisation inside the centre row band found no
  # site for registers of a row merge's buffer (DPL-0017), with the band 59% full but packed around
  # that buffer, and taking the failing cells out of the group one at a time did not end it. On such
  # a failure the cells that joined a group in this call leave it again, and legalisation is tried
  # once more with a reach of 2,000 sites and 200 rows.
  utl::teeStringBegin
  set failed [catch {detailed_placement_of_openroad {*}$args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![string match "*DPL-0017*" $text]} {
    error $message
  }
  foreach inst $joined_cells {
    [$inst getGroup] removeInst $inst
  }
  puts "detailed placement: [llength $joined_cells] joined cells left their groups, reach 2000 sites and 200 rows"
  return [detailed_placement_of_openroad -max_displacement {2000 200}]
}
