set stage_input 2_floorplan.odb
source flow/common/load.tcl
set block [ord::get_db_block]

# supplies from the power intent
source flow/pollux_rob/upf.tcl
read_power_intent $power_intent
connect_domains $block
global_connect
check_isolation $block
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# top grid
# Rails on M1 and M2 feed the channel cells and climb straight to the M7 straps, a pair every 5.4 um.
# M8 and M9 carry VDD, VSS and VDD_SW side by side at 7.2 um, each strap as wide as the layer allows
# (2.0 um), since the drop from the bumps to the partitions' centres is mostly in them and in M7.
# VDD_SW is cut back to its rectangle below.
set strap_width 2.0
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -spacing 2.156 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width $strap_width -pitch 7.2 -spacing 0.4 -offset 1.0 -nets {VDD VSS VDD_SW}
add_pdn_stripe -grid top -layer M9 -width $strap_width -pitch 7.2 -spacing 0.4 -offset 1.0 -nets {VDD VSS VDD_SW}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# default via arrays between M8 and M9 break the gds wire rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Every partition brings VDD and VSS on M6. M7 straps over the whole outline, a pair every 2.16 um, join
# them to M8, on the net that the instance's own VDD pin is connected to. The partitions draw most of
# the current, and their centres are the furthest from the straps above.
define_pdn_grid -macro -name partitions -instances $partitions -grid_over_boundary -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -pitch 2.16 -spacing 0.536 -offset 2.0
# default V6 arrays break the via spacing rule
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# the supplies enter at the bumps, so the pins are made there below
pdngen -dont_add_pins

# VDD_SW rectangle
# One rectangle over partitions 4 to 7 and the channels between them. VDD_SW straps and their M8 to M9
# vias outside it are removed, and straps that cross its edge are cut at the edge.
set corners {}
foreach name $switched_partitions {
  set box [[$block findInst $name] getBBox]
  lappend corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set switched_x0 [tcl::mathfunc::min {*}[lmap corner $corners {lindex $corner 0}]]
set switched_y0 [tcl::mathfunc::min {*}[lmap corner $corners {lindex $corner 1}]]
set switched_x1 [tcl::mathfunc::max {*}[lmap corner $corners {lindex $corner 2}]]
set switched_y1 [tcl::mathfunc::max {*}[lmap corner $corners {lindex $corner 3}]]
source flow/pollux_rob/ground_straps.tcl
set ground_pieces [ground_strap_pieces $block VDD_SW $switched_x0 $switched_y0 $switched_x1 $switched_y1]
set switched_net [$block findNet VDD_SW]
foreach swire [$switched_net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getTopLayer] getName] ni {M8 M9}} continue
      lassign [$box getViaXY] via_x via_y
      if {$via_x < $switched_x0 || $via_x > $switched_x1 || $via_y < $switched_y0 || $via_y > $switched_y1} {
        odb::dbSBox_destroy $box
      }
      continue
    }
    set layer [$box getTechLayer]
    if {[$layer getName] ni {M8 M9}} continue
    set x0 [expr {max([$box xMin], $switched_x0)}]
    set y0 [expr {max([$box yMin], $switched_y0)}]
    set x1 [expr {min([$box xMax], $switched_x1)}]
    set y1 [expr {min([$box yMax], $switched_y1)}]
    if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} continue
    set shape_type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    if {$x0 < $x1 && $y0 < $y1} {
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape_type
    }
  }
}

ground_straps_add $block VSS $ground_pieces

# bumps
# Each rail has its own bumps at a 50 um pitch. The bump list and signoff's feed points (every M9 strap of
# the rail under the 16 um pad, one point for each strap width along the pad) are derived from the straps
# as built.
set strap_file $build_dir/m9_straps.txt
set strap_channel [open $strap_file w]
foreach net {VDD VDD_SW VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      puts $strap_channel [format "%s %.3f %.3f %.3f" $net \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
close $strap_channel
set die [$block getDieArea]
exec python3 scripts/bumps.py \
  --die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] \
  --switched {*}[lmap value [list $switched_x0 $switched_y0 $switched_x1 $switched_y1] {ord::dbu_to_microns $value}] \
  --strap-width $strap_width --straps $strap_file --csv $build_dir/bumps.csv --toml $build_dir/power_sources.toml >@ stdout

# one supply pin on M9 on each strap under a pad, the strap's width by the pad's length
set m9 [[ord::get_db_tech] findLayer M9]
set half_strap [expr {[ord::microns_to_dbu $strap_width] / 2}]
set half_pad [expr {[ord::microns_to_dbu 16.0] / 2}]
foreach net_name {VDD VDD_SW VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
}
set bump_channel [open $build_dir/bumps.csv]
gets $bump_channel
while {[gets $bump_channel line] >= 0} {
  lassign [split $line ,] net_name bump_x bump_y strap_x
  set center_x [ord::microns_to_dbu $strap_x]
  set center_y [ord::microns_to_dbu $bump_y]
  set pin [odb::dbBPin_create [$block findBTerm $net_name]]
  odb::dbBox_create $pin $m9 [expr {$center_x - $half_strap}] [expr {$center_y - $half_pad}] \
    [expr {$center_x + $half_strap}] [expr {$center_y + $half_pad}]
  $pin setPlacementStatus FIRM
}
close $bump_channel

# supply checks
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are unconnected"
}
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}

write_db $build_dir/3_pdn.odb
