set block [ord::get_db_block]

# macros by kind, in index order
set table_ways {}
set context_rf {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend table_ways [$inst getName] }
    fakeregfile_64x64 { lappend context_rf [$inst getName] }
    fakeram_256x64 { lappend banks [$inst getName] }
  }
}
set table_ways [lsort -dictionary $table_ways]
set banks [lsort -dictionary $banks]

# groups along the south edge, west to east
# Pins are on the west edge in R0, read outputs at the bottom. Every macro is
# flipped north to south, so that its read outputs lie at the top of its pin
# edge, next to the logic above the macro row. Unflipped, the read-data mux of the
# four banks was placed at their outputs at the foot of one channel, and the
# outputs of the banks in the other channel reached it straight across a bank,
# where M1 to M4 are blocked (runs/r22: 1,084 of 1,443 overflow in its global route). The first
# macro of a pair is also mirrored east to west (R180), so that both pin edges
# face the channel between them. The RF stands alone, with its channel to the
# west.
set groups [list [list R180 [lindex $table_ways 0] MX [lindex $table_ways 1]] [list MX $context_rf]]
foreach {even odd} $banks {
  lappend groups [list R180 $even MX $odd]
}

# spacing
# The outer macros sit on the core edges, and macros that meet back to back
# stand two halos apart. All width left over goes to the channels, which hold
# the flops and drivers at the macro pins and a few hold buffers for each input.
set macro_halo 1.08
set back_gap [expr {2 * $macro_halo}]
set x_grid 0.432
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set macro_width 0.0
foreach group $groups {
  foreach {orientation name} $group {
    set macro_width [expr {$macro_width + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]] + $x_grid}]
  }
}
set back_gaps 0
foreach group [lrange $groups 1 end] {
  if {[lindex $group 0] eq "R180"} {
    incr back_gaps
  }
}
set channel [expr {floor(($core_width - $macro_width - $back_gaps * $back_gap) / [llength $groups] / $x_grid) * $x_grid}]
if {$channel < 4 * $x_grid} {
  error "no room for macro channels in a [format %.2f $core_width] um core"
}

# placement
# Origins are rounded up to 0.432 um, a common multiple of the site width and
# the M5 pitch. The width sum above allows one such step for each macro.
set macro_y [ord::dbu_to_microns [$core yMin]]
set x $core_left
foreach group $groups {
  if {[lindex $group 0] eq "MX"} {
    set x [expr {$x + $channel}]
  } elseif {$x > $core_left} {
    set x [expr {$x + $back_gap}]
  }
  foreach {orientation name} $group {
    set x [expr {$core_left + ceil(($x - $core_left) / $x_grid - 1e-6) * $x_grid}]
    place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation -exact
    set x [expr {$x + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]}]
    if {$orientation eq "R180"} {
      set x [expr {$x + $channel}]
    }
  }
}
puts [format "macro channels %.3f um wide" $channel]

# pins on the M4 tracks
# Flipped north to south, every signal pin of the macros lay half an M4 pitch off the
# tracks (DRT-0418 on each), and the detailed router stopped on 12 of them (DRT-0255,
# runs/r25). Each macro is raised by what puts its pins on the tracks, less than a pitch.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_origin}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set raise [expr {($track_pitch - ($pin_y - $track_origin) % $track_pitch) % $track_pitch}]
  if {$raise == 0} continue
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $raise}]
  $inst setPlacementStatus $status
  puts [format "%s raised by %d nm onto the M4 tracks" [$inst getName] $raise]
}

# channel feet
# Soft blockages keep global placement out of the lower three quarters of each
# channel, which holds only the write, address and clock pins of the flipped
# macros. With the lower 40% kept free, the logic left in the channels still
# overflowed the global route at their mouths (176, all at y = 40 to 46 um);
# legalisation may still put repair buffers into a channel.
set channel_foot 0.75
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
set halo_dbu [ord::microns_to_dbu $macro_halo]
foreach left [lrange $macro_boxes 0 end-1] right [lrange $macro_boxes 1 end] {
  lassign $left l_x0 l_x1 l_y0 l_y1
  lassign $right r_x0 r_x1 r_y0 r_y1
  if {$r_x0 - $l_x1 <= 3 * $halo_dbu} {
    continue
  }
  set height [expr {min($l_y1 - $l_y0, $r_y1 - $r_y0)}]
  set top [expr {min($l_y0, $r_y0) + int($channel_foot * $height)}]
  set blockage [odb::dbBlockage_create $block [expr {$l_x1 + $halo_dbu}] [$core yMin] [expr {$r_x0 - $halo_dbu}] $top]
  $blockage setSoft
  puts [format "channel foot %.2f to %.2f um, up to %.2f um" [ord::dbu_to_microns [expr {$l_x1 + $halo_dbu}]] [ord::dbu_to_microns [expr {$r_x0 - $halo_dbu}]] [ord::dbu_to_microns $top]]
}
