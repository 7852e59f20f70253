# threads
# Placement runs on four threads beside other work, and the tree, the routing and the ECO on eight.
set_thread_count 8

# clock tree
# A BUFx12 tree with its wires on M5 keeps the insertion delay near 300 ps.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
# Small clusters and equal levels behind the clock gates keep the port flops
# near the mean arrival that the port budgets count from.
set clock_cluster_size 10
set clock_cluster_diameter 30

# the register file's read clock on a leaf of its own
# The tree balances the macros' clock pins against the registers, and put the register file's read
# and write clocks and a table way on one BUFx12 leaf of 84.5 fF. Its read takes 240 ps at SS, and
# its reads into the window stage missed setup by 11.8 ps in runs/r29 with the read clock 56 ps
# after the capturing register's, while its read address had at least 72 ps before its hold
# buffers. Each clock pin listed here is moved to a BUFx12 of its own beside the pin, driven from
# the net that drives its leaf, so that it skips the shared leaf's delay and slew; write paths
# keep their clock.
set own_leaf_clock_pins {u_context.u_rf.u_macro/rclk}
proc clock_pins_own_leaves {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
  set count 0
  foreach name $::own_leaf_clock_pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set pin [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set leaf_net [$pin getNet]
    set leaf [[$leaf_net getFirstOutput] getInst]
    set feed_net ""
    foreach input [$leaf getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set feed_net [$input getNet]
      }
    }
    if {$feed_net eq ""} {
      error "own leaves: [$leaf getName] has no input net"
    }
    set buffer [odb::dbInst_create $block $master clkbuf_own_$count]
    set net [odb::dbNet_create $block clknet_own_$count]
    $net setSigType CLOCK
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} {
        $term connect $feed_net
      } elseif {[$term isOutputSignal]} {
        $term connect $net
      }
    }
    $pin disconnect
    $pin connect $net
    # beside the macro's edge that holds the pin
    set box [$pin getBBox]
    set outline [$inst getBBox]
    if {[$box xMin] + [$box xMax] < [$outline xMin] + [$outline xMax]} {
      set x [expr {[$outline xMin] - [$master getWidth] - 2000}]
    } else {
      set x [expr {[$outline xMax] + 2000}]
    }
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "own leaves: $name from [$leaf getName] ([[$leaf getMaster] getName]) to [$buffer getName], fed from [$feed_net getName]"
    incr count
  }
}

# global route
# The detailed router clears a few dozen overflowed tiles in its first passes. With the
# mended window RTL the global route ended at 42 after its 100 rounds, all on the east
# register block and the channel mouths (runs/r24).
set route_overflow_limit 100
# On the floorplan with the macros raised onto the M4 tracks, the incremental route after the slew
# repair stopped on GRT-0183 (heap underflow in the 3D maze route) with the tree's double-spaced
# rules on 135 clock nets, so the clock nets are routed without them.
set route_clock_ndr 0

# repair after the tree
# The hold margin covers what hold loses between the global route's estimates
# and the extracted route. With 10 ps, the routed partition of r09 still missed
# by up to 9.7 ps (TT) on input-port flops and the first flop of a chain.
set hold_margin 20

# detailed routing
set route_end_iteration 64
set antenna_rounds 3

# hold buffers on the input port paths
# Chosen on the routed database and routed again with the rest (flow/common/route_hold.tcl). The
# margin covers what the port paths move between two detailed routes of one global route; the ECO
# then chooses every port path's threshold flavours on the new route with its own margin of 1 ps.
set hold_buffers 1
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffer_margin 3.0

# clock cells off the rail ends
# A row that starts or ends beside a macro halo has no supply via between its end and the first
# M5 strap inside it, up to 2.7 um away, and its M1 and M2 rails carry the current of the cells
# there. Two clock buffers at such an end dropped VSS by 0.612% in runs/r26, against 0.6%
# elsewhere at most 0.25%. Clock cells draw the most current, so each one that the tree places
# there is moved onto the first strap and legalised again.
proc clock_cells_off_rail_ends {} {
  set block [ord::get_db_block]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        lappend straps [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set clock_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
        dict lappend clock_cells [[$inst getBBox] yMin] $inst
        break
      }
    }
  }

  set moved 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    set row_x0 [$area xMin]
    set row_x1 [$area xMax]
    set site [[$row getSite] getWidth]
    set west_end $row_x0
    set east_end $row_x1
    foreach name {VDD VSS} {
      set first $row_x1
      set last $row_x0
      foreach strap $straps {
        lassign $strap net x0 y0 x1 y1
        if {$net ne $name || $y0 > [$area yMax] || $y1 < [$area yMin] || $x0 < $row_x0 || $x1 > $row_x1} continue
        set first [expr {min($first, $x0)}]
        set last [expr {max($last, $x1)}]
      }
      set west_end [expr {max($west_end, $first)}]
      set east_end [expr {min($east_end, $last)}]
    }
    if {![dict exists $clock_cells [$area yMin]]} continue
    foreach inst [dict get $clock_cells [$area yMin]] {
      set cell [$inst getBBox]
      if {[$cell xMin] < $row_x0 || [$cell xMax] > $row_x1} continue
      set x [$cell xMin]
      if {$x < $west_end} {
        set x [expr {$row_x0 + int(ceil(double($west_end - $row_x0) / $site)) * $site}]
      } elseif {[$cell xMax] > $east_end} {
        set x [expr {$row_x0 + int(floor(double($east_end - [$cell getDX] - $row_x0) / $site)) * $site}]
      } else {
        continue
      }
      puts "rail ends: [$inst getName] from [ord::dbu_to_microns [$cell xMin]] to [ord::dbu_to_microns $x] um at [ord::dbu_to_microns [$cell yMin]] um"
      $inst setLocation $x [$cell yMin]
      incr moved
    }
  }
  puts "rail ends: $moved clock cells moved onto the first strap"
}
