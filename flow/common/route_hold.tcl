# The tree stage's hold repair puts its one hold buffer (BUFx2 in RVT) only where the driver's setup
# slack exceeds that buffer's delay, which no input port path has at SS, and threshold swaps alone
# left 27 port paths short at FF (runs/r18). Buffers inserted on the routed database stopped the
# detailed router with DRT-1231 at pins they had not touched, so the buffers are chosen on the routed
# and extracted database, one corner a session as sign-off reads it, and then inserted into the
# global route's database, which is routed again.
set ::clock_tree_built 1
source flow/common/platform.tcl
source flow/$::env(FLOW_LEVEL)/config.tcl
source flow/$::env(FLOW_LEVEL)/route.tcl
source flow/common/port_hold.tcl

# A level without hold buffers goes on with the routed database as it is.
if {![info exists hold_buffers]} {
  set hold_buffers 0
}
if {!$hold_buffers} {
  # file copy keeps the source's date, which would leave the copy older than the stage's stamp
  file copy -force $build_dir/8_route.odb $build_dir/8_hold.odb
  file mtime $build_dir/8_hold.odb [clock seconds]
  puts "hold buffers: none at this level"
  exit
}

# parasitics of the routed database, in a session of their own
if {[info exists ::env(HOLD_EXTRACT)]} {
  set stage_input 8_route.odb
  source flow/common/load.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/8_hold_before.spef
  exit
}
exec env HOLD_EXTRACT=1 openroad -no_init -no_splash -exit flow/common/route_hold.tcl >@ stdout 2>@ stderr

# the port paths timed at SS, TT and FF, one session each
set corners {SS TT FF}
time_corners $corners ECO_STAGE=8_hold $build_dir/logs/8_hold

# the choice for each path
# Only paths that need buffers are changed here, with the flavours that their choice was timed with;
# the ECO chooses the flavours of the other paths, and may change these again.
set results [read_port_tables $build_dir/8_hold $corners]
set paths [read_port_paths $build_dir/8_hold.paths]
if {[dict size $results] != [dict size $paths]} {
  error "hold buffers: [dict size $results] paths timed, [dict size $paths] listed"
}
set chosen {}
set buffer_total 0
set short 0
dict for {pin choices} $results {
  set choice [choose_port_path $choices $hold_buffer_margin]

  # buffers only for hold
  # A path that some choice without buffers gives its hold is left to the ECO, whose swaps need no
  # routing. In runs/r28 one buffer on each of three such inputs, chosen for 1.7 ps of setup, cost a
  # second detailed route and read 22 ps slower once routed.
  if {[buffer_count $choice] > 0} {
    set unbuffered [dict filter $choices script {name slacks} {expr {[buffer_count $name] == 0}}]
    set other [choose_port_path $unbuffered $hold_buffer_margin]
    if {[dict get $unbuffered $other hold] >= $hold_buffer_margin} {
      set choice $other
    }
  }
  set slacks [dict get $choices $choice]
  if {[dict get $slacks hold] < $hold_buffer_margin || [dict get $slacks setup] < $hold_buffer_margin} {
    incr short
  }
  if {[buffer_count $choice] == 0} continue
  incr buffer_total [buffer_count $choice]
  dict set chosen $pin $choice
  puts [format "hold buffers: %s, %s, hold %.1f ps (routed %.1f), setup %.1f ps" $pin $choice \
    [dict get $slacks hold] [dict get $choices none,keep,keep hold] [dict get $slacks setup]]
}
puts "hold buffers: $buffer_total buffers on [dict size $chosen] of [dict size $paths] port paths,\
  $short paths short of the margin of $hold_buffer_margin ps"

# Without buffers the second detailed route would only repeat the first, so the routed database
# goes on as it is, and the ECO chooses every port path's flavours.
if {$buffer_total == 0} {
  file copy -force $build_dir/8_route.odb $build_dir/8_hold.odb
  file mtime $build_dir/8_hold.odb [clock seconds]
  puts "hold buffers: none chosen, the routed database is kept"
  exit
}

# the chosen buffers in the database of the global route
# Every placed cell is locked while the buffers are legalised, so that only they move.
proc route_edits {} {
  global chosen paths hold_buffer_cell
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set inserted {}
  dict for {pin choice} $chosen {
    lassign [dict get $paths $pin] flop data_pin cells
    lassign [split $choice ,] buffers flop_tag path_tag
    foreach {insts tag} [list [list $flop] $flop_tag $cells $path_tag] {
      if {$tag eq "keep"} continue
      foreach name $insts {
        replace_cell [get_cells $name] [flavour [get_property [get_cells $name] ref_name] $tag]
      }
    }
    set box [[$block findInst $flop] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set count 0
    foreach tag [split $buffers :] {
      incr count
      lappend inserted [insert_hold_buffer $flop $data_pin $count [flavour $hold_buffer_cell $tag] -location $location]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[info exists route_overflow_limit]} {
    global_route -end_incremental -allow_congestion
  } else {
    global_route -end_incremental
  }
  foreach name $inserted {
    set box [[$block findInst $name] getBBox]
    puts [format "hold buffers: %s at (%.3f, %.3f)" $name [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}]]
  }
  check_placement -verbose
  puts "hold buffers: [llength $inserted] inserted and legalised"
}

set route_stage_name 8_hold
source flow/common/route_detail.tcl
