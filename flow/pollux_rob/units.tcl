set block [ord::get_db_block]
set die [$block getDieArea]
proc partition_box {name} {
  return [[[ord::get_db_block] findInst $name] getBBox]
}

# channels and margins
# All found from the placed partitions and the keep-out. The top block area is the part of the
# south-middle slot east of the keep-out.
set west_edge [[partition_box u_part0] xMin]
set centre_band [list [[partition_box u_part1] yMax] [[partition_box u_part0] yMin]]
set spine_band [list [[partition_box u_part2] yMax] [[partition_box u_part1] yMin]]
set keepout_east 0
foreach blockage [$block getBlockages] {
  set keepout_east [expr {max($keepout_east, [[$blockage getBBox] xMax])}]
}
# regions keep the row halo clear of the partitions and the keep-out
set clear [ord::microns_to_dbu $macro_halo]

# unit regions
# Regions anchor the control block, which talks to every partition, the ingress and the clamps. They hold
# only named cells (flops and clamp gates), and detailed placement keeps every other cell out of them, so
# each region is sized for its flops at half density and the unit's logic, which synthesis leaves
# unnamed, settles around it.
set members {
  u_ingress {u_ingress.*}
  control {u_apb.* u_regs.* u_reset.*}
  u_clamp4 {u_clamp4.*}
  u_clamp5 {u_clamp5.*}
  u_clamp6 {u_clamp6.*}
  u_clamp7 {u_clamp7.*}
  u_row_centre {u_row_centre.*}
  u_merge {u_merge.*}
  u_row_south {u_row_south.*}
}
set member_insts {}
dict for {name patterns} $members {
  dict set member_insts $name {}
  set area 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict lappend member_insts $name $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  set region_area($name) [expr {2 * $area}]
}

# clamps, in the first rows above the output pins of their partition
set regions {}
set clamp_depth [ord::microns_to_dbu 1.08]
foreach name {u_part4 u_part5 u_part6 u_part7} {
  set box [partition_box $name]
  set pin_x {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  dict set regions u_clamp[string index $name end] [list [tcl::mathfunc::min {*}$pin_x] [expr {[$box yMax] + $clear}] \
    [tcl::mathfunc::max {*}$pin_x] [expr {[$box yMax] + $clear + $clamp_depth}]]
}

# ingress, in the west margin at the centre channel, along its pins
# Its lane logic (the skid muxes, the key mix and the credit counters) is unnamed, and kept out of
# the region it was packed around the flops' band at the channel's mouth. The cells whose every
# load lies in the ingress's flops or in that logic join its group, and the region spans the pins.
set cone {}
set frontier [dict get $member_insts u_ingress]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set other [$driver getInst]
        if {[string match u_* [$other getName]] || [$other isBlock] || [dict exists $cone $other]} continue
        dict set cone $other 1
        lappend next $other
      }
    }
  }
  set frontier $next
}
foreach inst [dict get $member_insts u_ingress] {
  dict set cone $inst 1
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [dict keys $cone] {
    if {[string match u_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set outside [expr {[llength [$net getBTerms]] > 0}]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $cone [$load getInst]]} {
          set outside 1
          break
        }
      }
      if {$outside} {
        dict unset cone $inst
        incr removed
        break
      }
    }
  }
}
foreach inst [dict keys $cone] {
  if {[string match u_* [$inst getName]]} continue
  dict lappend member_insts u_ingress $inst
  set master [$inst getMaster]
  set region_area(u_ingress) [expr {$region_area(u_ingress) + 2 * double([$master getWidth]) * [$master getHeight]}]
}
set x0 [$die xMin]
set x1 [expr {$west_edge - $clear}]
set centre_y [expr {([lindex $centre_band 0] + [lindex $centre_band 1]) / 2}]
set half_height [expr {max(int($region_area(u_ingress) / ($x1 - $x0) / 2), [ord::microns_to_dbu [expr {$ingress_span / 2}]])}]
dict set regions u_ingress [list $x0 [expr {$centre_y - $half_height}] $x1 [expr {$centre_y + $half_height}]]

# control, a band across the middle of the top block area
set x0 [expr {$keepout_east + $clear}]
set x1 [expr {[[partition_box u_part3] xMin] - $clear}]
set centre_y [expr {([$die yMin] + [lindex $spine_band 0]) / 2}]
set half_height [expr {int($region_area(control) / ($x1 - $x0) / 2)}]
dict set regions control [list $x0 [expr {$centre_y - $half_height}] $x1 [expr {$centre_y + $half_height}]]

# the centre row merge, in the centre channel
# The plan puts each row merge in the trunk of its row, and has the spine above the keep-out carry only
# the bus to partition 3 and partition 2's stream. The final merge is too large for the east margin at
# this size and settles in the top block area; unconstrained, the centre row merge followed it down into
# the spine around partition 6, and its nets and those of partition 1's stream crossed the keep-out,
# whose routing blockage covers M1 to M7 (runs/r14, r15). Its band runs the length of the channel at
# the height that its flops take at half density, on the side away from the partition pins, so that the
# clamps and the bus keep the rows along the pins; it has almost no unnamed logic. A region that took
# the whole east margin for the final merge, alone or beside bands for the row merges, left the other
# cells too little room, and global placement did not converge (runs/r15).
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set trunk_x0 $west_edge
set trunk_x1 [[partition_box u_part7] xMax]
set band [expr {int(ceil(double($region_area(u_row_centre)) / ($trunk_x1 - $trunk_x0) / $row_height)) * $row_height}]
set y1 [expr {[lindex $centre_band 1] - $clear}]
set y0 [expr {$y1 - $band}]
if {$y0 < [lindex $centre_band 0] + $clear + $clamp_depth} {
  error "units: the centre row merge needs [ord::dbu_to_microns $band] um of the centre channel above the clamps"
}
dict set regions u_row_centre [list $trunk_x0 $y0 $trunk_x1 $y1]

# the final and south row merges, in the top block area under the spine
# Left free on the routed partition's views, both spread over the spine, the south margin and the
# keep-out, each clock gate of the final merge fed registers across up to 629 um, and the placed top's
# global route ended at 44,233 overflow; in these bands no gate spans more than 169 um and it ends at
# 1,131 (runs/r17). The south row merge sits right under the spine, where partition 2's stream comes
# in, and the final merge under it, below the control block's band where it does not fit above it.
set x0 [expr {$keepout_east + $clear}]
set x1 [expr {[[partition_box u_part3] xMin] - $clear}]
set y1 [lindex $spine_band 0]
lassign [dict get $regions control] - control_y0 - control_y1
foreach name {u_row_south u_merge} {
  set height [expr {int(ceil(double($region_area($name)) / ($x1 - $x0) / $row_height)) * $row_height}]
  if {$y1 - $height < $control_y1 && $y1 > $control_y0} {
    set y1 $control_y0
  }
  if {$y1 - $height < [$die yMin]} {
    error "units: $name does not fit in the top block area"
  }
  dict set regions $name [list $x0 [expr {$y1 - $height}] $x1 $y1]
  set y1 [expr {$y1 - $height}]
}

dict for {name box} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $member_insts $name] {
    $group addInst $inst
  }
  puts [format "region %s: %d cells in %.1f x %.1f um" $name [llength [dict get $member_insts $name]] \
    [ord::dbu_to_microns [expr {[lindex $box 2] - [lindex $box 0]}]] [ord::dbu_to_microns [expr {[lindex $box 3] - [lindex $box 1]}]]]
}
