# VSS straps in the VDD_SW slot outside the VDD_SW rectangle
# VSS returns the current of both supplies through its own bumps, as many as VDD's, and had one strap
# of three on M8 and M9 everywhere, while outside the VDD_SW rectangle the third slot stood empty. Its
# static drop was 1.98% against 1.8%, where VDD, carrying less, read 1.63% (runs/r17). Outside the
# rectangle each empty slot now carries a VSS strap, cut back by ground_strap_gap from the rectangle's
# edges, with the vias that the grid uses where it crosses a VSS strap of the layer above or below.
#
# Two steps, sourced by flow/pollux_rob/pdn.tcl with the block and the rectangle at hand:
#   ground_strap_pieces, before VDD_SW is cut back: the parts of its M8 and M9 straps outside the
#     rectangle and its margin, as {layer x0 y0 x1 y1};
#   ground_straps_add, after the cut: those parts as VSS straps, and their vias.

set ground_strap_gap 1.0

proc ground_strap_pieces {block net_name x0 y0 x1 y1} {
  set gap [ord::microns_to_dbu $::ground_strap_gap]
  set min_length [ord::microns_to_dbu 4.0]
  set ex0 [expr {$x0 - $gap}]
  set ey0 [expr {$y0 - $gap}]
  set ex1 [expr {$x1 + $gap}]
  set ey1 [expr {$y1 + $gap}]
  set pieces {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M8 M9}} continue
      set bx0 [$box xMin]
      set by0 [$box yMin]
      set bx1 [$box xMax]
      set by1 [$box yMax]
      if {$bx1 - $bx0 > $by1 - $by0} {
        # horizontal: outside the rectangle's height it is free over its whole length
        if {$by1 <= $ey0 || $by0 >= $ey1} {
          lappend pieces [list $layer $bx0 $by0 $bx1 $by1]
          continue
        }
        if {$by0 < $y0 || $by1 > $y1} continue
        set spans [list [list $bx0 [expr {min($bx1, $ex0)}]] [list [expr {max($bx0, $ex1)}] $bx1]]
        foreach span $spans {
          lassign $span s0 s1
          if {$s1 - $s0 >= $min_length} {
            lappend pieces [list $layer $s0 $by0 $s1 $by1]
          }
        }
      } else {
        if {$bx1 <= $ex0 || $bx0 >= $ex1} {
          lappend pieces [list $layer $bx0 $by0 $bx1 $by1]
          continue
        }
        if {$bx0 < $x0 || $bx1 > $x1} continue
        set spans [list [list $by0 [expr {min($by1, $ey0)}]] [list [expr {max($by0, $ey1)}] $by1]]
        foreach span $spans {
          lassign $span s0 s1
          if {$s1 - $s0 >= $min_length} {
            lappend pieces [list $layer $bx0 $s0 $bx1 $s1]
          }
        }
      }
    }
  }
  return $pieces
}

# the via that the grid uses most between two layers on this net, with its extent about its centre
proc ground_strap_via {swire bottom} {
  set count [dict create]
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set via [$box getBlockVia]
    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $bottom} continue
    dict incr count [$via getName]
    if {![info exists extent([$via getName])]} {
      lassign [$box getViaXY] cx cy
      set extent([$via getName]) [list $via [expr {$cx - [$box xMin]}] [expr {$cy - [$box yMin]}] \
        [expr {[$box xMax] - $cx}] [expr {[$box yMax] - $cy}]]
    }
  }
  if {![dict size $count]} {
    error "ground straps: no via from $bottom on the grid to copy"
  }
  set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  return $extent($name)
}

proc ground_straps_add {block net_name pieces} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set via_m7 [ground_strap_via $swire M7]
  set via_m8 [ground_strap_via $swire M8]
  # the net's straps on M7 to M9 as they stand, then the new ones
  foreach layer {M7 M8 M9} {
    set old($layer) {}
    set new($layer) {}
  }
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    set layer [[$box getTechLayer] getName]
    if {$layer in {M7 M8 M9}} {
      lappend old($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    lappend new([$layer getName]) [list $x0 $y0 $x1 $y1]
  }
  # vias where a new strap crosses one of the net's straps on the next layer, the via inside both
  set vias 0
  foreach {lower upper via} [list M7 M8 $via_m7 M8 M9 $via_m8] {
    lassign $via block_via left below right above
    set pairs {}
    foreach a $new($lower) {
      foreach b [concat $old($upper) $new($upper)] {
        lappend pairs $a $b
      }
    }
    foreach a $old($lower) {
      foreach b $new($upper) {
        lappend pairs $a $b
      }
    }
    foreach {a b} $pairs {
      set ix0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set iy0 [expr {max([lindex $a 1], [lindex $b 1])}]
      set ix1 [expr {min([lindex $a 2], [lindex $b 2])}]
      set iy1 [expr {min([lindex $a 3], [lindex $b 3])}]
      if {$ix1 - $ix0 < $left + $right || $iy1 - $iy0 < $below + $above} continue
      set cx [expr {($ix0 + $ix1) / 2}]
      set cy [expr {($iy0 + $iy1) / 2}]
      odb::dbSBox_create $swire $block_via $cx $cy STRIPE
      incr vias
    }
  }
  puts [format "ground straps: %d VSS straps on M8 and M9 outside the VDD_SW rectangle, %d vias" \
    [llength $pieces] $vias]
}
