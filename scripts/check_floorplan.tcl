set failures 0
set failed {}
set figure ""

proc fail {item text} {
  global failures failed
  puts [format "FAIL %-15s %s" $item $text]
  incr failures
  dict incr failed $item
}

proc finish {} {
  global failures level
  if {$failures > 0} {
    puts "check_floorplan $level: $failures failures"
    exit 1
  }
  puts "check_floorplan $level: pass"
  exit 0
}

# One item is judged per call. An item named as not yet applicable is announced and left out, and an
# error inside an item counts as its failure.
proc item {name body} {
  global not_applicable failed figure
  if {[dict exists $not_applicable $name]} {
    puts [format "n/a  %-15s %s" $name [dict get $not_applicable $name]]
    dict unset not_applicable $name
    return
  }
  set figure ""
  dict set failed $name 0
  if {[catch {uplevel #0 $body} message]} {
    fail $name "not judged: [lindex [split $message \n] 0]"
  }
  if {[dict get $failed $name] == 0} {
    puts [format "pass %-15s %s" $name $figure]
  }
}

proc um {dbu} {
  format %.2f [ord::dbu_to_microns $dbu]
}

proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc placed_boxes {bterm} {
  set boxes {}
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ni {NONE UNPLACED}} {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  return $boxes
}

proc is_flop {master_name} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master_name
}

proc is_repeater {master_name} {
  regexp {^(BUF|HB|INV)} $master_name
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# chain elements fed by a net, through repeaters and the given clamp instance
# Timing repair swaps the inputs of a clamp gate, so the chain may enter it on either input (on the
# placed top of r10 it entered the gates of partitions 4 and 5 on B).
proc chain_loads {net clamp} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list partition $inst $pin]
        }
      } elseif {$pin eq "SI" && [string match SDF* [$master getName]]} {
        lappend found [list flop $inst]
      } elseif {[is_repeater [$master getName]] || ($clamp ne "" && [string match $clamp.* [$inst getName]])} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# port that drives a net, through repeaters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc power_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# invocation
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : ""}]
if {$level ni {rob_partition pollux_rob}} {
  fail settings "FLOW_LEVEL '$level' is neither rob_partition nor pollux_rob"
  finish
}
set database build/$level/5_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
set not_applicable {}
if {[info exists ::env(CHECK_NOT_APPLICABLE)]} {
  set not_applicable $::env(CHECK_NOT_APPLICABLE)
  if {[catch {dict size $not_applicable}] || [llength $not_applicable] == 0} {
    fail settings "CHECK_NOT_APPLICABLE is not a list of items and reasons: $not_applicable"
    finish
  }
  dict for {name reason} $not_applicable {
    if {[string trim $reason] eq ""} {
      fail settings "$name is named as not applicable without a reason"
    }
  }
}

# flow settings
if {[catch {
  source flow/common/platform.tcl
  source flow/$level/config.tcl
  source flow/$level/place.tcl
} message]} {
  fail settings "flow settings of $level not read: $message"
  finish
}
set required {max_layer scan_enable_port scan_in_port scan_out_port scan_exclude power_net ground_net}
if {$level eq "rob_partition"} {
  lappend required scan_chains clock_port
} else {
  lappend required partitions switched_partitions switched_power_net top_chains
}
foreach name $required {
  if {![info exists $name]} {
    fail settings "$name is not set by the $level flow"
  }
}

# routing limits
# The layer limits are read from the locked limits file, so that they are stated once.
set limits_file signoff/$level.limits.toml
set routing_limits {}
if {[catch {open $limits_file} channel]} {
  fail settings "$limits_file not readable"
} else {
  set section ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} continue
    if {$section eq "routing" && [regexp {^\s*(\w+)\s*=\s*"(\w+)"} $line -> key value]} {
      dict set routing_limits $key $value
    }
  }
  close $channel
  foreach key {top_layer top_supply_layer} {
    if {![dict exists $routing_limits $key]} {
      fail settings "$limits_file has no routing $key"
    }
  }
}

if {![file isfile $database]} {
  fail database "$database does not exist"
}
if {$failures > 0} {
  finish
}
if {[catch {read_db $database} message]} {
  fail database "$database not read: $message"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan $level: $database"

item routing_layers {
  set limit [dict get $routing_limits top_layer]
  set limit_level [[$tech findLayer $limit] getRoutingLevel]
  set setting_layer [$tech findLayer $max_layer]
  if {$setting_layer eq "NULL"} {
    fail routing_layers "max_layer setting '$max_layer' is no layer"
  } elseif {[$setting_layer getRoutingLevel] > $limit_level} {
    fail routing_layers "max_layer setting $max_layer is above $limit"
  }
  set stored_level [$block getMaxRoutingLayer]
  if {$stored_level <= 0} {
    fail routing_layers "no signal layer range stored in the database"
  } elseif {$stored_level > $limit_level} {
    fail routing_layers "signal layers up to [[$tech findRoutingLayer $stored_level] getName] stored in the database, above $limit"
  }
  set highest_pin 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set pin_level [[$box getTechLayer] getRoutingLevel]
        set highest_pin [expr {max($highest_pin, $pin_level)}]
        if {$pin_level > $limit_level} {
          fail routing_layers "[$bterm getName] pin on [[$box getTechLayer] getName], above $limit"
        }
      }
    }
  }
  set stored_range [lmap layer_level [list [$block getMinRoutingLayer] $stored_level] { [$tech findRoutingLayer $layer_level] getName }]
  set highest_name [expr {$highest_pin > 0 ? [[$tech findRoutingLayer $highest_pin] getName] : "none"}]
  set figure "max_layer $max_layer, database [join $stored_range -], signal pins up to $highest_name (limit $limit)"
}

if {$level eq "rob_partition"} {

  item utilisation {
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
      }
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set utilisation [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy] - $macro_area)}]
    set figure [format "%.1f%% of the core outside the macros" $utilisation]
    # the routed partition adds its tree, hold and port buffers to the 53% that the outline is
    # derived from at placement, so a final database is only measured
    if {[info exists ::env(CHECK_UTILISATION_LIMIT)] && $::env(CHECK_UTILISATION_LIMIT) eq "measure"} {
      append figure " (not judged on a routed database, target 53% at placement)"
    } elseif {![info exists ::env(CHECK_UTILISATION_LIMIT)] || ![string is double -strict $::env(CHECK_UTILISATION_LIMIT)]} {
      fail utilisation "$figure, no limit given in CHECK_UTILISATION_LIMIT (percent or measure)"
    } elseif {$utilisation > $::env(CHECK_UTILISATION_LIMIT)} {
      fail utilisation "$figure, above the limit of $::env(CHECK_UTILISATION_LIMIT)%"
    } else {
      append figure " (limit $::env(CHECK_UTILISATION_LIMIT)%, target 53% at RTL freeze)"
    }
  }

  item pin_sides {
    set pin_count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set boxes [placed_boxes $bterm]
      if {[llength $boxes] == 0} {
        fail pin_sides "[$bterm getName] has no placed pin"
      }
      foreach box $boxes {
        set side [edge_of $box]
        if {$side ne "north"} {
          fail pin_sides "[$bterm getName] on the $side edge at x [um [$box xMin]] um, y [um [$box yMin]] um"
        }
      }
      incr pin_count
    }
    set figure "$pin_count signal pins on the north edge"
  }

  item macros {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set table_ways {}
    set context_rf {}
    set banks {}
    set macros {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      lappend macros $inst
      switch [[$inst getMaster] getName] {
        fakeram7_128x64 { lappend table_ways $inst }
        fakeregfile_64x64 { lappend context_rf $inst }
        fakeram_256x64 { lappend banks $inst }
        default { fail macros "[$inst getName] is an unknown macro [[$inst getMaster] getName]" }
      }
    }
    set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
    set table_ways [lsort -command $by_name $table_ways]
    set banks [lsort -command $by_name $banks]
    if {[llength $table_ways] != 2 || [llength $context_rf] != 1 || [llength $banks] < 2 || [llength $banks] % 2} {
      fail macros "[llength $table_ways] table ways, [llength $context_rf] context RF, [llength $banks] banks"
    }

    # placement
    foreach inst $macros {
      set box [$inst getBBox]
      if {![$inst isFixed]} {
        fail macros "[$inst getName] is [$inst getPlacementStatus], not fixed"
      }
      if {[$box yMin] < [$core yMin] || [$box yMin] >= [$core yMin] + $row_height} {
        fail macros "[$inst getName] at y [um [$box yMin]] um, off the south edge of the core at [um [$core yMin]] um"
      }
      if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "[$inst getName] leaves the core"
      }
      foreach other $macros {
        set other_box [$other getBBox]
        if {[string compare [$other getName] [$inst getName]] > 0 && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
          fail macros "[$inst getName] overlaps [$other getName]"
        }
      }
    }

    # pin side of every macro, from its placed signal pins
    set pin_side {}
    foreach inst $macros {
      set box [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set west 0
      set east 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        if {[$pin_box xMax] <= $centre} {
          incr west
        } elseif {[$pin_box xMin] >= $centre} {
          incr east
        }
      }
      dict set pin_side [$inst getName] [expr {$east == 0 ? "west" : $west == 0 ? "east" : "both"}]
    }

    # mirrored pairs
    set pairs [list $table_ways]
    foreach {even odd} $banks {
      lappend pairs [list $even $odd]
    }
    set channels {}
    foreach pair $pairs {
      if {[llength $pair] != 2} continue
      lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair] west_inst east_inst
      set orientations [lsort [list [$west_inst getOrient] [$east_inst getOrient]]]
      if {$orientations ni {{MY R0} {MX R180}}} {
        fail macros "[$west_inst getName] [$west_inst getOrient] and [$east_inst getName] [$east_inst getOrient], a pair needs R0 and MY, or MX and R180"
      }
      if {[dict get $pin_side [$west_inst getName]] ne "east"} {
        fail macros "[$west_inst getName] ([$west_inst getOrient]) has its pins on the [dict get $pin_side [$west_inst getName]] side, away from [$east_inst getName]"
      }
      if {[dict get $pin_side [$east_inst getName]] ne "west"} {
        fail macros "[$east_inst getName] ([$east_inst getOrient]) has its pins on the [dict get $pin_side [$east_inst getName]] side, away from [$west_inst getName]"
      }
      set channel_x0 [[$west_inst getBBox] xMax]
      set channel_x1 [[$east_inst getBBox] xMin]
      foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $west_inst && $other ne $east_inst && [$other_box xMax] > $channel_x0 && [$other_box xMin] < $channel_x1} {
          fail macros "[$other getName] sits in the channel of [$west_inst getName] and [$east_inst getName]"
        }
      }
      lappend channels [expr {$channel_x1 - $channel_x0}]
    }

    # the register file alone, with open space on its pin side
    foreach inst $context_rf {
      set box [$inst getBBox]
      set side [dict get $pin_side [$inst getName]]
      if {$side eq "west"} {
        set space [expr {[$box xMin] - [$core xMin]}]
        foreach other $macros {
          if {[[$other getBBox] xMax] <= [$box xMin]} {
            set space [expr {min($space, [$box xMin] - [[$other getBBox] xMax])}]
          }
        }
      } elseif {$side eq "east"} {
        set space [expr {[$core xMax] - [$box xMax]}]
        foreach other $macros {
          if {[[$other getBBox] xMin] >= [$box xMax]} {
            set space [expr {min($space, [[$other getBBox] xMin] - [$box xMax])}]
          }
        }
      } else {
        fail macros "[$inst getName] has pins on both sides"
        continue
      }
      if {[llength $channels] > 0 && $space < [tcl::mathfunc::min {*}$channels]} {
        fail macros "[$inst getName] has [um $space] um clear on its $side pin side, less than the pair channels"
      }
    }

    set channel_figures [lmap channel $channels { um $channel }]
    set figure "[llength $macros] fixed on the south edge, [llength $pairs] mirrored pairs, channels $channel_figures um"
  }

  item supply_pins {
    set limit [dict get $routing_limits top_supply_layer]
    set limit_level [[$tech findLayer $limit] getRoutingLevel]
    set counts {}
    foreach net_name [list $power_net $ground_net] {
      set bterm [$block findBTerm $net_name]
      set count 0
      if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
              fail supply_pins "$net_name pin on [[$box getTechLayer] getName], above $limit"
            }
            incr count
          }
        }
      }
      if {$count == 0} {
        fail supply_pins "$net_name has no pin"
      }
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $limit_level} {
              fail supply_pins "$net_name grid on [[$box getTechLayer] getName], above $limit"
            }
          }
        }
      }
      lappend counts "$net_name $count"
    }
    set figure "[join $counts {, }] pin shapes, none above $limit"
  }

} else {

  set die_width [$die dx]
  set die_height [$die dy]
  set keepout [list [expr {[$die xMin] + $die_width / 3}] [$die yMin] \
    [expr {[$die xMin] + $die_width / 3 + $die_width / 5}] [expr {[$die yMin] + $die_height / 3}]]

  item die_aspect {
    set aspect [expr {double($die_width) / $die_height}]
    set figure [format "%s x %s um, aspect %.2f (1.7 to 2.3)" [um $die_width] [um $die_height] $aspect]
    if {$aspect < 1.7 || $aspect > 2.3} {
      fail die_aspect $figure
    }
  }

  item keepout {
    lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 + 1 && [$box yMin] <= $keepout_y0 + 1
          && [$box xMax] >= $keepout_x1 - 1 && [$box yMax] >= $keepout_y1 - 1} {
        set covered 1
      }
    }
    if {!$covered} {
      fail keepout "no hard placement blockage covers x [um $keepout_x0] to [um $keepout_x1] um, y [um $keepout_y0] to [um $keepout_y1] um"
    }
    set inside {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < $keepout_x1 && [$box xMax] > $keepout_x0 && [$box yMin] < $keepout_y1 && [$box yMax] > $keepout_y0} {
        lappend inside [$inst getName]
      }
    }
    if {[llength $inside] > 0} {
      fail keepout "[llength $inside] instances inside the keep-out, first [lrange $inside 0 4]"
    }
    set figure "x [um $keepout_x0] to [um $keepout_x1] um, y [um $keepout_y0] to [um $keepout_y1] um, blocked and empty"
  }

  # slots by column from the west and row from the south
  set slots {
    u_part0 {0 2} u_part4 {1 2} u_part5 {2 2}
    u_part1 {0 1} u_part6 {1 1} u_part7 {2 1}
    u_part2 {0 0} u_part3 {2 0}
  }
  set column_names {west middle east}
  set row_names {south centre north}

  item partition_slots {
    foreach name $partitions {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $slots $name]} {
        fail partition_slots "$name missing or without a slot"
        continue
      }
      lassign [dict get $slots $name] column row
      set box [$inst getBBox]
      set placed_column [expr {int(3 * (([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $die_width)}]
      set placed_row [expr {int(3 * (([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $die_height)}]
      if {$placed_column != $column || $placed_row != $row} {
        fail partition_slots "$name in the [lindex $column_names $placed_column] [lindex $row_names $placed_row] slot, not [lindex $column_names $column] [lindex $row_names $row]"
      }
      if {[$inst getOrient] ne "R0"} {
        fail partition_slots "$name is [$inst getOrient], not R0"
      }
      if {![$inst isFixed]} {
        fail partition_slots "$name is [$inst getPlacementStatus], not fixed"
      }
    }
    set figure "[llength $partitions] partitions, R0 and fixed, each in its slot"
  }

  item channels {
    set widest 0
    set slot_owner {}
    dict for {name slot} $slots {
      dict set slot_owner $slot $name
    }
    set gaps {}
    dict for {name slot} $slots {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail channels "$name missing"
        continue
      }
      set box [$inst getBBox]
      lassign $slot column row
      if {[dict exists $slot_owner [list [expr {$column + 1}] $row]]} {
        set neighbour [dict get $slot_owner [list [expr {$column + 1}] $row]]
        lappend gaps "$name to $neighbour" [expr {[[[$block findInst $neighbour] getBBox] xMin] - [$box xMax]}]
      }
      if {[dict exists $slot_owner [list $column [expr {$row + 1}]]]} {
        set neighbour [dict get $slot_owner [list $column [expr {$row + 1}]]]
        lappend gaps "$name to $neighbour" [expr {[[[$block findInst $neighbour] getBBox] yMin] - [$box yMax]}]
      }
      if {$column == 0} { lappend gaps "$name to the west edge" [expr {[$box xMin] - [$die xMin]}] }
      if {$column == 2} { lappend gaps "$name to the east edge" [expr {[$die xMax] - [$box xMax]}] }
      if {$row == 0} { lappend gaps "$name to the south edge" [expr {[$box yMin] - [$die yMin]}] }
      if {$row == 2} { lappend gaps "$name to the north edge" [expr {[$die yMax] - [$box yMax]}] }
    }
    set limit [ord::microns_to_dbu 12.0]
    foreach {between gap} $gaps {
      if {$gap < 0} {
        fail channels "$between: overlap of [um [expr {-$gap}]] um"
      } elseif {$gap > $limit} {
        fail channels "$between: [um $gap] um, more than 12 um"
      }
      set widest [expr {max($widest, $gap)}]
    }
    set figure "[expr {[llength $gaps] / 2}] channels and margins, widest [um $widest] um (12 um at most)"
  }

  item pin_sides {
    set rules {
      in_* west  out_* east  cr_* east
      apb_* north  pclk north  presetn north  clk north  rst_n north
      scan_* south  test_mode south
    }
    lassign $keepout keepout_x0 - keepout_x1
    set counts {west 0 east 0 north 0 south 0}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      set wanted ""
      foreach {pattern side} $rules {
        if {[string match $pattern $name]} {
          set wanted $side
          break
        }
      }
      if {$wanted eq ""} {
        fail pin_sides "$name has no side rule"
        continue
      }
      set boxes [placed_boxes $bterm]
      if {[llength $boxes] == 0} {
        fail pin_sides "$name has no placed pin"
      }
      foreach box $boxes {
        set side [edge_of $box]
        if {$side ne $wanted} {
          fail pin_sides "$name on the $side edge at x [um [$box xMin]] um, y [um [$box yMin]] um, not $wanted"
        } elseif {$side eq "south" && [$box xMin] < $keepout_x1 && [$box xMax] > $keepout_x0} {
          fail pin_sides "$name at x [um [$box xMin]] um, within the keep-out span"
        }
      }
      dict incr counts $wanted
    }
    set figure [join [lmap {side count} $counts { list $count $side }] ", "]
    append figure ", south pins clear of the keep-out"
  }

  item power_straps {
    set limit [dict get $routing_limits top_supply_layer]
    set limit_level [[$tech findLayer $limit] getRoutingLevel]
    foreach net_name [list $power_net $ground_net $switched_power_net] {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        fail power_straps "$net_name missing"
        continue
      }
      set layers {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} continue
          set layer [$box getTechLayer]
          dict set layers [$layer getName] 1
          if {[$layer getRoutingLevel] > $limit_level} {
            fail power_straps "$net_name strap on [$layer getName], above $limit"
          }
        }
      }
      foreach layer_name {M8 M9} {
        if {![dict exists $layers $layer_name]} {
          fail power_straps "$net_name has no strap on $layer_name"
        }
      }
    }
    set figure "$power_net, $ground_net and $switched_power_net strapped on M8 and M9, none above $limit"
  }
}

# threshold flavours
# Fill and decap cells are left out of the count, since they switch nothing.
item slvt_share {
  set counted 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    incr counted
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / max($counted, 1)}]
  set figure [format "%.1f%% SLVT of %d instances" $share $counted]
  if {$share > 35.0} {
    fail slvt_share "$figure, above the limit of 35%"
  }
}

# scan chains
# Every chain is traced from its scan_in port through repeaters to the matching scan_out port. At the
# top a partition chain passes its partition and, for the switched partitions, that partition's clamp.
set chain_elements {}
item scan_chains {
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_flop [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] $inst
    }
  }
  set scan_ports 0
  foreach bterm [$block getBTerms] {
    if {[string match "$scan_in_port\\\[*" [$bterm getName]]} {
      incr scan_ports
    }
  }
  if {$level eq "rob_partition"} {
    set partition_chains 0
    set chains_per_partition 0
    set chain_count $scan_chains
  } else {
    set master [[$block findInst [lindex $partitions 0]] getMaster]
    set chains_per_partition 0
    foreach mterm [$master getMTerms] {
      if {[string match "$scan_in_port\\\[*" [$mterm getName]]} {
        incr chains_per_partition
      }
    }
    set partition_chains [expr {[llength $partitions] * $chains_per_partition}]
    set chain_count [expr {$partition_chains + [llength [concat {*}[dict values $top_chains]]]}]
  }
  if {$scan_ports != $chain_count} {
    fail scan_chains "$scan_ports scan_in ports for $chain_count chains"
  }

  # tracing
  set chain_of {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      fail scan_chains "$scan_in_port\[$chain\] missing or unconnected"
      continue
    }
    set net [$in_port getNet]
    set clamp ""
    set elements {}
    set last "$scan_in_port\[$chain\]"
    while 1 {
      set loads [chain_loads $net $clamp]
      if {[llength $loads] != 1} {
        set names [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]} }]
        fail scan_chains [expr {[llength $loads] == 0 ? "chain $chain ends after $last without reaching a scan_out port"
                                : "chain $chain forks after $last into [lrange $names 0 3]"}]
        break
      }
      lassign [lindex $loads 0] kind target pin
      if {$kind eq "port"} {
        if {$target ne "$scan_out_port\[$chain\]"} {
          fail scan_chains "chain $chain leaves on $target"
        }
        break
      }
      set name [$target getName]
      if {[lsearch -exact $elements $target] >= 0} {
        fail scan_chains "chain $chain loops at $name"
        break
      }
      lappend elements $target
      dict lappend chain_of $name $chain
      set last $name
      if {$kind eq "flop"} {
        set clamp ""
        set net [output_net $target]
      } else {
        regexp {\[(\d+)\]} $pin -> partition_chain
        set clamp [string map {u_part u_clamp} $name]
        set net [[$target findITerm "$scan_out_port\[$partition_chain\]"] getNet]
        set expected [expr {$chain < $partition_chains ? [lindex $partitions [expr {$chain / $chains_per_partition}]] : ""}]
        if {$name ne $expected || $partition_chain != $chain % $chains_per_partition} {
          fail scan_chains "chain $chain passes $name $pin"
        }
      }
      if {$net eq "NULL"} {
        fail scan_chains "chain $chain ends at $name, whose scan output is unconnected"
        break
      }
    }
    dict set chain_elements $chain $elements
    if {$chain < $partition_chains && ([llength $elements] != 1 || ![[[lindex $elements 0] getMaster] isBlock])} {
      fail scan_chains "chain $chain holds [llength $elements] elements, not its partition alone"
    }
  }

  # coverage
  set synchronisers 0
  set off_chain {}
  set on_several {}
  set unscanned {}
  set loose_enable {}
  dict for {name inst} $flops {
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]]} {
      set excluded 0
      foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
          set excluded 1
        }
      }
      if {$excluded && ([$master findMTerm SETN] ne "NULL" || [$master findMTerm RESETN] ne "NULL")} {
        incr synchronisers
      } else {
        lappend unscanned $name
      }
      continue
    }
    set count [expr {[dict exists $chain_of $name] ? [llength [dict get $chain_of $name]] : 0}]
    if {$count == 0} {
      lappend off_chain $name
    } elseif {$count > 1} {
      lappend on_several $name
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL" || [source_port [$enable getNet]] ne $scan_enable_port} {
      lappend loose_enable $name
    }
  }
  foreach {names text} [list $unscanned "flops are neither scan flops nor reset synchronisers" \
      $off_chain "scan flops are on no chain" $on_several "scan flops are on more than one chain" \
      $loose_enable "scan flops have SE not driven from $scan_enable_port"] {
    if {[llength $names] > 0} {
      fail scan_chains "[llength $names] $text, first [lrange $names 0 2]"
    }
  }

  # chain ends
  dict for {chain elements} $chain_elements {
    set last [lindex $elements end]
    if {$last ne "" && [string match *first_stage_reg* [$last getName]]} {
      fail scan_chains "chain $chain ends on synchroniser first stage [$last getName]"
    }
  }

  # clocks and balance
  if {$level eq "rob_partition"} {
    set groups [list $clock_port {}]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      dict lappend groups $clock_port $chain
    }
  } else {
    set groups $top_chains
  }
  set lengths {}
  dict for {clock chains} $groups {
    set sizes {}
    foreach chain $chains {
      set elements [expr {[dict exists $chain_elements $chain] ? [dict get $chain_elements $chain] : {}}]
      lappend sizes [llength $elements]
      lappend lengths "[llength $elements] (chain $chain)"
      if {$level eq "rob_partition"} continue
      set other_clock {}
      foreach inst $elements {
        if {[[$inst getMaster] isBlock]} continue
        set port [source_port [[$inst findITerm CLK] getNet]]
        if {$port ne $clock} {
          lappend other_clock "[$inst getName] ($port)"
        }
      }
      if {[llength $other_clock] > 0} {
        fail scan_chains "chain $chain of $clock has [llength $other_clock] flops of another clock, first [lrange $other_clock 0 1]"
      }
    }
    if {[llength $sizes] > 1} {
      set longest [tcl::mathfunc::max {*}$sizes]
      set shortest [tcl::mathfunc::min {*}$sizes]
      if {$longest == 0 || $longest - $shortest > 0.1 * $longest} {
        fail scan_chains "$clock chains $chains hold $sizes flops, not within 10%"
      }
    }
  }
  set figure "[dict size $flops] flops, chains of [join $lengths {, }] flops, $synchronisers reset synchroniser flops unscanned"
  if {$partition_chains > 0} {
    set figure "$partition_chains partition chains each through its partition, $figure"
  }
}

if {$level eq "pollux_rob"} {
  item rail_crossing {
    if {[dict size $chain_elements] == 0} {
      fail rail_crossing "no chain was traced"
    }
    set rails {}
    dict for {chain elements} $chain_elements {
      if {[llength $elements] == 0} {
        fail rail_crossing "chain $chain: nothing traced"
        continue
      }
      set chain_rails {}
      foreach inst $elements {
        set rail [power_net_of $inst]
        if {$rail eq ""} {
          fail rail_crossing "chain $chain: [$inst getName] has no supply"
        }
        dict set chain_rails $rail 1
      }
      if {[dict size $chain_rails] > 1} {
        fail rail_crossing "chain $chain runs on [join [dict keys $chain_rails] { and }]"
      }
      dict set rails [join [dict keys $chain_rails]] 1
    }
    set figure "[dict size $chain_elements] chains, each on one rail ([join [dict keys $rails] {, }])"
  }

  # Only the switched partitions draw from the switched rail, so the drop of the always-on rail with
  # that rail off carries the current of no switched partition.
  item switched_rails {
    set on_rail {}
    foreach inst [$block getInsts] {
      set rail [power_net_of $inst]
      set name [$inst getName]
      set switched [expr {$name in $switched_partitions}]
      if {$switched && $rail ne $switched_power_net} {
        fail switched_rails "$name on '$rail', not $switched_power_net"
      } elseif {!$switched && $rail eq $switched_power_net} {
        fail switched_rails "$name on $switched_power_net"
      }
      if {[[$inst getMaster] isBlock]} {
        dict lappend on_rail $rail $name
      }
    }
    set figure [join [lmap {rail names} $on_rail { string cat [join $names { }] " on " $rail }] ", "]
    append figure ", every other instance off $switched_power_net"
  }
}

# names that match no item
dict for {name reason} $not_applicable {
  fail settings "$name is named as not applicable but is no item of $level"
}
finish
