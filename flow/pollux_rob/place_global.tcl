set stage_input 3_pdn.odb
source flow/common/load.tcl
source flow/pollux_rob/place.tcl
source flow/common/isolation.tcl
set block [ord::get_db_block]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
source flow/pollux_rob/units.tcl

# keep-out during global placement
# global_placement charges the keep-out's blockage against every region and then diverges, so the
# blockage is lifted here and put back below, and cells left inside the keep-out are moved to its edge.
set keepout_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# global placement
# A first pass gives the locations that the top chains are stitched by and the scan enable is split
# by. A timing-driven second pass then places the chain nets and the tile buffers with the rest, and a
# routability-driven third pass spreads the channels. Timing-driven alone, the second pass left 10 um
# bins of the channels at up to 3.6 times their row area and 794 cells on the keep-out's edge, and
# detailed placement searched for over ten minutes without finishing. Timing-driven with routability
# in one pass it diverged (GPL-0307) on the frozen outline, and routability-driven alone it left setup
# at -257 ps after two rounds of repair, against -148 ps for these three passes (runs/r07).
global_placement -density $place_density
source flow/pollux_rob/scan_stitch.tcl
source flow/pollux_rob/scan_enable.tcl
global_placement -density $place_density -skip_initial_place -timing_driven
global_placement -density $place_density -skip_initial_place -routability_driven

# cells left in the keep-out or cut off behind it
# The keep-out reaches the south edge, so the south margin and the channel west of it, below the spine,
# lead nowhere east. Global placement does not see the keep-out and left final merge cells there and
# inside it, and their nets then crossed the keep-out low down in the global route (runs/r17). Each cell
# inside the keep-out goes to the edge nearest the cells that it connects to outside it, and each cell
# behind it whose connections lie east of it goes to its east edge.
set moved_out 0
foreach box $keepout_boxes {
  lassign $box keepout_x0 keepout_y0 keepout_x1 keepout_y1
  set cut_off_y1 [[[$block findInst u_part2] getBBox] yMax]
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] >= $keepout_x1 || [$cell yMin] >= $cut_off_y1} continue
    if {[$cell xMax] > $keepout_x0} {
      if {[$cell yMin] >= $keepout_y1} continue
      dict set inside $inst 1
    } else {
      dict set inside $inst 0
    }
  }
  set moves {}
  foreach inst [dict keys $inside] {
    set cell [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 30} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [dict exists $inside $other_inst]} continue
        set other_box [$other_inst getBBox]
        if {[$other_inst isBlock]} {
          set other_box [$other getBBox]
        }
        set sum_x [expr {$sum_x + ([$other_box xMin] + [$other_box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$other_box yMin] + [$other_box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count} {
      set to_x [expr {$sum_x / $count}]
      set to_y [expr {$sum_y / $count}]
    } else {
      set to_x [expr {([$cell xMin] + [$cell xMax]) / 2.0}]
      set to_y [expr {([$cell yMin] + [$cell yMax]) / 2.0}]
    }
    set to_west [expr {abs($to_x - $keepout_x0)}]
    set to_east [expr {abs($keepout_x1 - $to_x)}]
    set to_north [expr {abs($keepout_y1 - $to_y)}]
    if {$to_x < $keepout_x0} {
      set to_west 0
    } elseif {$to_x > $keepout_x1} {
      set to_east 0
    }
    lassign [$inst getLocation] x y
    if {![dict get $inside $inst]} {
      if {$count && $to_x > $keepout_x1} {
        lappend moves $inst $keepout_x1 $y
      }
      continue
    }
    if {$to_north < min($to_west, $to_east)} {
      lappend moves $inst $x $keepout_y1
    } elseif {$to_west <= $to_east} {
      lappend moves $inst [expr {$keepout_x0 - [$cell getDX]}] $y
    } else {
      lappend moves $inst $keepout_x1 $y
    }
  }
  foreach {inst x y} $moves {
    $inst setLocation $x $y
    incr moved_out
  }
  odb::dbBlockage_create $block {*}$box
}
puts "keep-out: $moved_out cells moved to its edge"

set stage_name 4_place_global
source flow/common/report.tcl
check_isolation $block
write_db $build_dir/4_place_global.odb
