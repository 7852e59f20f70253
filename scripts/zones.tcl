# Counts the top's placed cells by unit in each trunk and margin of the floorplan, to see where a
# unit's cells lie against the plan. Unnamed cells count under "other". With ZONES_CONGESTION, it also
# sums the overflow of a global route's congestion report by zone and direction.
#   ZONES_DATABASE=build/pollux_rob/5_place.odb openroad -no_init -no_splash -exit scripts/zones.tcl
# The database holds the technology and the cells' abstracts.
read_db $::env(ZONES_DATABASE)
set block [ord::get_db_block]
proc box_um {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $v }]
}
lassign [box_um u_part2] p2x0 p2y0 p2x1 p2y1
lassign [box_um u_part1] p1x0 p1y0 p1x1 p1y1
lassign [box_um u_part0] p0x0 p0y0 p0x1 p0y1
lassign [box_um u_part3] p3x0 p3y0 p3x1 p3y1
set keepout {}
foreach blockage [$block getBlockages] {
  set b [$blockage getBBox]
  set keepout [lmap v [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] { ord::dbu_to_microns $v }]
}
if {$keepout eq ""} { error "zones: no keep-out blockage in the database" }
lassign $keepout kx0 ky0 kx1 ky1
# zones in order; the first that holds a cell's centre wins
set zones [list \
  north_margin  [list -1e9 $p0y1 1e9 1e9] \
  centre_channel [list -1e9 $p1y1 1e9 $p0y0] \
  spine_over_keepout [list $kx0 $ky1 $kx1 $p1y0] \
  spine [list -1e9 $p2y1 1e9 $p1y0] \
  keepout [list $kx0 $ky0 $kx1 $ky1] \
  block_area [list $kx1 -1e9 $p3x0 $p2y1] \
  west_margin [list -1e9 -1e9 $p0x0 1e9] \
  east_margin [list $p3x1 -1e9 1e9 1e9] \
  other_channels [list -1e9 -1e9 1e9 1e9] \
  over_partitions [list 0 0 0 0]]
# a point over a partition is counted there before the channels
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partition_boxes [box_um [$inst getName]] }
}
proc zone_of {x y} {
  foreach box $::partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return over_partitions }
  }
  foreach {zone box} $::zones {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $zone }
  }
}
set counts [dict create]
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  if {![string match u_* $unit] || $unit eq $name} { set unit other }
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns [expr {$x + [$master getWidth] / 2}]]
  set y [ord::dbu_to_microns [expr {$y + [$master getHeight] / 2}]]
  dict incr counts $unit,[zone_of $x $y]
  if {$unit ni $units} { lappend units $unit }
}
set header [format "%-16s" unit]
foreach {zone box} $zones { append header [format " %9s" [string range $zone 0 8]] }
puts $header
foreach unit [lsort $units] {
  set line [format "%-16s" $unit]
  foreach {zone box} $zones {
    set n 0
    if {[dict exists $counts $unit,$zone]} { set n [dict get $counts $unit,$zone] }
    append line [format " %9d" $n]
  }
  puts $line
}


if {[info exists ::env(ZONES_CONGESTION)]} {
  set report [open $::env(ZONES_CONGESTION)]
  set overflow [dict create]
  set entries 0
  set direction ""
  set amount ""
  while {[gets $report line] >= 0} {
    if {[regexp {violation type: (Horizontal|Vertical) congestion} $line -> direction]} {
      set amount ""
    } elseif {[regexp {overflow:([0-9]+)} $line -> amount]} {
    } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      if {$direction eq "" || $amount eq ""} { error "zones: a congestion entry without its type or overflow before: $line" }
      dict incr overflow [zone_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]],$direction $amount
      incr entries
      set direction ""
      set amount ""
    } elseif {[regexp {^\s*(srcs:|comment:)} $line] || [string trim $line] eq ""} {
    } else {
      error "zones: unread line in the congestion report: $line"
    }
  }
  close $report
  if {$entries == 0} { error "zones: no congestion entry read from $::env(ZONES_CONGESTION)" }
  puts "congestion: $entries entries"
  puts [format "%-20s %10s %10s" zone horizontal vertical]
  foreach {zone box} $zones {
    set h 0
    set v 0
    if {[dict exists $overflow $zone,Horizontal]} { set h [dict get $overflow $zone,Horizontal] }
    if {[dict exists $overflow $zone,Vertical]} { set v [dict get $overflow $zone,Vertical] }
    puts [format "%-20s %10d %10d" $zone $h $v]
  }
}
