set ::clock_tree_built 1
set stage_input 8_hold.odb
source flow/common/load.tcl
source flow/$::env(FLOW_LEVEL)/place.tcl
source flow/$::env(FLOW_LEVEL)/route.tcl
source flow/common/port_hold.tcl
source flow/common/isolation.tcl
set block [ord::get_db_block]

# threshold swap on the routed database
# The cells of the three threshold flavours share their outline and pins, so a swap keeps every wire,
# and the stage needs no routing. Setup misses are repaired by swaps alone. An ECO that also
# inserted buffers and rerouted the touched nets made the detailed router's first pass rise to over a
# million markers on the partition, and was stopped (runs/r06); slew and port buffers stay with the
# placement and tree stages.
#
# The stage runs in two sessions. The resizer keeps the global router up to date after each move, and
# the router destroys the wires of every net that a move touched (238 nets in the first run of this
# stage), so a first session of this script (ECO_CHOOSE=1) lets the resizer choose the swaps and only
# writes them down, and this session applies them to the routed database by hand.
#
# Hold on the input port paths is chosen in the first session too. The tree stage's repair leaves
# those paths alone: a port path has its port buffer and nothing else, and its setup slack at SS is
# less than the delay of the hold buffer (BUFx2 in RVT) there, so the repair inserts nothing and
# ends with RSZ-0064. The hold buffer stage before this one puts buffers where threshold flavours
# alone can't give a path its hold (route_hold.tcl), and here each port path, those buffers
# included, takes the flavours of its buffers and its flop that suit it best at SS, TT and FF.
# Hold buffers inserted on the routed database itself stopped the detailed router five times with
# DRT-1231, on SE pins of flops that no buffer touched, and its first pass left 1,386 markers; that
# run was stopped after 55 minutes (runs/r18).

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
set swap_file $build_dir/8_eco.swaps

# A level that sets eco_swaps to 0 keeps every cell as routed, for hold too.
if {![info exists eco_swaps]} {
  set eco_swaps 1
}
if {![info exists eco_hold]} {
  set eco_hold $eco_swaps
}
# Each choice keeps 1 ps of hold and of setup at every corner, in case the register nearest the mean
# clock arrival, from which the port budgets count, changes with the swaps.
set eco_margin 1.0
# rounds of port path choices, each after the clock leaf swaps that the last one called for
set eco_rounds 4

proc master_outline {master} {
  return [list [$master getWidth] [$master getHeight]]
}
proc flavour_swap {old new} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} [$new getName] {} new_cell
  return [expr {$old_cell eq $new_cell && [master_outline $old] eq [master_outline $new]}]
}
proc wired_nets {block} {
  set wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  return $wired
}
proc worst_slacks {} {
  return [format "worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
proc pins_slack {pins side} {
  set slack INF
  foreach object $pins {
    set slack [expr {min($slack, [get_property $object slack_$side])}]
  }
  return $slack
}
proc pin_slack {pin side} {
  set slack INF
  foreach object [get_pins $pin] {
    set slack [expr {min($slack, [get_property $object slack_$side])}]
  }
  return $slack
}

if {[info exists ::env(ECO_CHOOSE)]} {
  # first session: parasitics of the routed design, and the swaps that the resizer chooses
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/8_eco_before.spef
  read_spef $build_dir/8_eco_before.spef
  # The port budgets count from the register nearest the mean clock arrival, which the SDC chooses
  # when it is read. Read before the parasitics, it chose another register than sign-off, and the
  # budgets moved by about 10 ps (runs/r31), so it is read again on the extracted design.
  read_sdc $sdc_files(func)
  set_propagated_clock [all_clocks]
  puts "eco: before, [worst_slacks]"

  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [$inst getMaster]
  }
  # A swap marks the cell's nets for the global router, which must therefore be set up.
  if {$eco_swaps} {
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 -max_passes 200 \
      -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
  }

  # The resizer also sizes a few cells up on the way, which would change their outline and need
  # placement and routing, so only the swaps between flavours of one cell are kept, and the size
  # changes are taken back in this session too.
  set dropped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
      error "eco: $name was added, which would need routing"
    }
    set old $before($name)
    if {[$inst getMaster] ne $old && ![flavour_swap $old [$inst getMaster]]} {
      replace_cell [get_cells $name] [$old getName]
      incr dropped
    }
  }

  # clock leaves of the macros
  # The tree builder gives the macros leaves of their own, so a leaf's delay moves the macros' read
  # paths against their write paths. On the partition of r26 the leaf of both tables and the register
  # file made the register file's reads miss by 19 ps at SS while its writes had time to spare. Each
  # such leaf takes the flavour that gives the best setup slack at its macros' pins, over the paths
  # into and out of them, provided that hold there stays within the margin or no worse than routed.
  if {$eco_swaps} {
    set macro_leaves {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        dict lappend macro_leaves [[$driver getInst] getName] [$inst getName]
      }
    }
    dict for {leaf macros} $macro_leaves {
      set macro_pins [get_pins -of_objects [get_cells [lsort -unique $macros]]]
      set floor [expr {min([pins_slack $macro_pins min], $eco_margin)}]
      set cell [get_property [get_cells $leaf] ref_name]
      set best $cell
      set best_setup [pins_slack $macro_pins max]
      set routed_setup $best_setup
      foreach tag {L R SL} {
        set trial [flavour $cell $tag]
        if {$trial eq $cell} continue
        replace_cell [get_cells $leaf] $trial
        if {[pins_slack $macro_pins max] > $best_setup && [pins_slack $macro_pins min] >= $floor} {
          set best $trial
          set best_setup [pins_slack $macro_pins max]
        }
      }
      replace_cell [get_cells $leaf] $best
      puts [format "eco: clock leaf %s of %s, %s, setup slack at the macros %.1f ps (routed %.1f)" $leaf \
        [join [lsort -unique $macros] ", "] $best $best_setup $routed_setup]
    }
  }

  # setup between registers after the resizer
  # With its size changes taken back, the resizer leaves paths between registers open (r16:
  # rl_data[122]_reg at -1.2 ps). Each cell of such a path goes to SLVT while that gains setup and
  # keeps the hold through the cell. Port paths are left to the hold step, which reads their budgets
  # as sign-off does. A path from an input port through logic is no port path (port_hold.tcl), and
  # is repaired here: cfg_flush reaches flush_reg through an AND gate, and missed setup by 10.7 ps
  # at SS in sign-off's run on r31 while neither step looked at it.
  if {$eco_swaps} {
    set port_path_pins {}
    foreach path [port_paths $block] {
      lappend port_path_pins [string map {\\ {}} [lindex $path 0]/[lindex $path 1]]
    }
    set open_ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $eco_margin] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      if {[$end is_top_level_port]} continue
      if {[$start is_top_level_port] && [string map {\\ {}} [get_full_name $end]] in $port_path_pins} continue
      lappend open_ends [get_full_name $end]
    }
    foreach end $open_ends {
      set cells {}
      set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $end]] 0]
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        if {![regexp {^(SDF|DFF|ICG)} [get_property $inst ref_name]]} {
          lappend cells [get_full_name $inst]
        }
      }
      foreach inst $cells {
        if {[pin_slack $end max] >= $eco_margin} break
        set cell [get_property [get_cells $inst] ref_name]
        set fast [flavour $cell SL]
        if {$fast eq $cell} continue
        set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
        set setup [pin_slack $end max]
        set hold [pin_slack $outputs min]
        replace_cell [get_cells $inst] $fast
        if {[pin_slack $end max] <= $setup || [pin_slack $outputs min] < min($hold, $eco_margin)} {
          replace_cell [get_cells $inst] $cell
        }
      }
      # The register at the end of a path from a port takes a faster flavour too, for its setup time,
      # where that keeps the hold at its data pin and the setup and hold of the paths that it starts.
      if {[pin_slack $end max] < $eco_margin} {
        set flop [get_cells -of_objects [get_pins $end]]
        set cell [get_property $flop ref_name]
        set outputs [get_pins -of_objects $flop -filter "direction == output"]
        foreach tag {L SL} {
          set fast [flavour $cell $tag]
          if {$fast eq $cell || [pin_slack $end max] >= $eco_margin} continue
          set flop_slacks [list [pin_slack $end max] [pin_slack $end min] [pins_slack $outputs max] [pins_slack $outputs min]]
          set current [get_property $flop ref_name]
          replace_cell $flop $fast
          lassign $flop_slacks setup hold out_setup out_hold
          if {[pin_slack $end max] <= $setup || [pin_slack $end min] < min($hold, $eco_margin)
              || [pins_slack $outputs max] < min($out_setup, $eco_margin)
              || [pins_slack $outputs min] < min($out_hold, $eco_margin)} {
            replace_cell $flop $current
          }
        }
      }
      puts [format "eco: %s, setup slack %.1f ps" $end [pin_slack $end max]]
    }
  }

  set swaps [open $swap_file w]
  set kept 0
  foreach inst [$block getInsts] {
    set old $before([$inst getName])
    set new [$inst getMaster]
    if {$old ne $new} {
      puts $swaps [list [$inst getName] [$old getName] [$new getName]]
      incr kept
    }
  }
  close $swaps
  puts "eco: $kept threshold swaps chosen, $dropped size changes left out"

  # hold of the port paths, one session for each corner
  # Each round times every port path in every flavour, with the swaps chosen so far, and appends its
  # choices to the swap file and applies them here, so that the next round starts from them.
  proc port_hold_round {round} {
    global build_dir swap_file eco_margin block corners paths
    time_corners $corners ECO_STAGE=8_eco $build_dir/logs/8_eco_hold_$round
    set results [read_port_tables $build_dir/8_eco_hold $corners]
    set paths [read_port_paths $build_dir/8_eco_hold.paths]

    # the choice for each path
    # A path that holds the margin as routed is kept. The others take the flavours that keep setup,
    # and the flop's own outputs, within the margin or no worse than routed; among those, the widest
    # margin on both sides where hold is met, else the best hold (choose_port_path).
    set swaps [open $swap_file a]
    set hold_swaps 0
    set short 0
    set late_paths {}
    dict for {pin choices} $results {
      set routed [dict get $choices none,keep,keep]
      if {[dict get $routed hold] >= $eco_margin && [dict get $routed setup] >= $eco_margin} continue
      set best [choose_port_path $choices $eco_margin]
      lassign [split $best ,] buffers flop_tag path_tag
      set hold [dict get $choices $best hold]
      set setup [dict get $choices $best setup]
      if {$hold < $eco_margin || $setup < $eco_margin} {
        incr short
      }
      if {$hold >= $eco_margin && $setup < $eco_margin} {
        lappend late_paths $pin
      }
      puts [format "eco: round %d, %s, %s flop, %s path, hold %.1f ps (routed %.1f), setup %.1f ps (routed %.1f)" \
        $round $pin $flop_tag $path_tag $hold [dict get $routed hold] $setup [dict get $routed setup]]

      lassign [dict get $paths $pin] flop data_pin cells
      foreach {insts tag} [list [list $flop] $flop_tag $cells $path_tag] {
        if {$tag eq "keep"} continue
        foreach name $insts {
          set old [[$block findInst $name] getMaster]
          set new [[ord::get_db] findMaster [flavour [$old getName] $tag]]
          if {$new ne $old} {
            puts $swaps [list $name [$old getName] [$new getName]]
            replace_cell [get_cells $name] [$new getName]
            incr hold_swaps
          }
        }
      }
    }
    close $swaps
    puts "eco: round $round, hold of the port paths, $hold_swaps threshold swaps chosen, $short paths short of the margin"
    return $late_paths
  }

  if {$eco_hold} {
    set corners {SS TT FF}
    set late_paths [port_hold_round 1]
    set swapped_leaves {}
    for {set round 2} {$round <= $eco_rounds && [llength $late_paths]} {incr round} {
      # clock leaves of the paths still short of setup
      # A register whose port path keeps setup short with hold to spare can take its clock later: its
      # leaf buffer goes to a slower flavour where that keeps every pin of the leaf's registers within
      # the margin at every corner. A leaf can move the register nearest the mean arrival, and with it
      # every port budget (runs/r18, r19), so the port paths are chosen again after a leaf swap.
      set leaves {}
      foreach pin $late_paths {
        set flop [lindex [dict get $paths $pin] 0]
        set clock_net [get_nets -of_objects [get_pins $flop/CLK]]
        set driver [get_pins -of_objects $clock_net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set leaf [get_full_name [get_cells -of_objects $driver]]
        if {$leaf ni $swapped_leaves} {
          dict set leaves $leaf 1
        }
      }
      set leaf_swaps 0
      if {[dict size $leaves]} {
        set listing [open $build_dir/8_eco_leaves w]
        puts $listing [join [dict keys $leaves] \n]
        close $listing
        time_corners $corners "ECO_STAGE=8_eco ECO_LEAVES=1" $build_dir/logs/8_eco_leaves_$round
        set timed {}
        foreach corner $corners {
          set table [open $build_dir/8_eco_leaves.$corner.tsv]
          while {[gets $table line] >= 0} {
            lassign [split $line \t] leaf tag setup hold
            foreach {name value} [list setup $setup hold $hold] {
              if {![dict exists $timed $leaf $tag $name] || $value < [dict get $timed $leaf $tag $name]} {
                dict set timed $leaf $tag $name $value
              }
            }
          }
          close $table
        }
        set swaps [open $swap_file a]
        dict for {leaf tags} $timed {
          set best keep
          set best_score -Inf
          dict for {tag slacks} $tags {
            set score [expr {min([dict get $slacks setup], [dict get $slacks hold])}]
            if {$score >= $eco_margin && $score > $best_score} {
              set best $tag
              set best_score $score
            }
          }
          puts [format "eco: clock leaf %s, %s flavour, worst slack of its registers %s" $leaf $best \
            [expr {$best_score eq "-Inf" ? "below the margin in every flavour" : [format "%.1f ps" $best_score]}]]
          if {$best ne "keep"} {
            set cell [get_property [get_cells $leaf] ref_name]
            puts $swaps [list $leaf $cell [flavour $cell $best]]
            replace_cell [get_cells $leaf] [flavour $cell $best]
            lappend swapped_leaves $leaf
            incr leaf_swaps
          }
        }
        close $swaps
      }
      if {!$leaf_swaps} break
      set late_paths [port_hold_round $round]
    }
  }
  exit
}

# second session: the chosen swaps applied to the routed database
exec env ECO_CHOOSE=1 openroad -no_init -no_splash -exit flow/common/eco.tcl >@ stdout 2>@ stderr
read_spef $build_dir/8_eco_before.spef
puts "eco: routed database, [worst_slacks]"

# threshold swaps
set wired_before [wired_nets $block]
global_route -start_incremental
set swapped 0
set swaps [open $swap_file]
while {[gets $swaps line] >= 0} {
  lassign $line name old_name new_name
  set inst [$block findInst $name]
  set old [[ord::get_db] findMaster $old_name]
  set new [[ord::get_db] findMaster $new_name]
  if {$inst eq "NULL" || $old eq "NULL" || $new eq "NULL" || [$inst getMaster] ne $old
      || ![flavour_swap $old $new]} {
    error "eco: swap not applicable: $line"
  }
  $inst swapMaster $new
  incr swapped
}
close $swaps

# no wire may be lost, and every cell keeps its outline
if {[wired_nets $block] != $wired_before} {
  error "eco: [expr {$wired_before - [wired_nets $block]}] nets lost their wires"
}
puts "eco: $swapped cells swapped to another threshold flavour, [worst_slacks]"

set stage_name 8_eco
source flow/common/report.tcl
if {[info exists power_intent]} {
  check_isolation [ord::get_db_block]
}
write_db $build_dir/8_eco.odb
