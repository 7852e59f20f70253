# Flat timing of pollux_rob: both netlists, the top's SPEF and the partition's SPEF under each copy,
# the top's constraints of one mode, one corner a session.
#   FLAT_MODE=func|func_sw_off|shift FLAT_CORNER=SS|FF sta -no_init -exit scripts/flat_timing.tcl
source flow/common/platform.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir [expr {[info exists ::env(FLAT_TOP_DIR)] ? $::env(FLAT_TOP_DIR) : "build/pollux_rob"}]
set partition_dir [expr {[info exists ::env(FLAT_PARTITION_DIR)] ? $::env(FLAT_PARTITION_DIR) : "build/rob_partition"}]
set partition_spef [expr {[info exists ::env(FLAT_PARTITION_SPEF)] ? $::env(FLAT_PARTITION_SPEF) : "$partition_dir/9_final.spef"}]
set out_dir build/flat_timing
file mkdir $out_dir
set report $out_dir/$mode.$corner.rpt

# libraries and netlists
foreach lib $lib_files($corner) {
  read_liberty $lib
}
foreach cell {fakeram7_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $lib_dir/$cell.lib
}
read_verilog $partition_dir/9_final.v
read_verilog $top_dir/9_final.v
link_design pollux_rob

# constraints
set ::clock_tree_built 1
read_sdc sdc/pollux_rob.$mode.sdc
set_propagated_clock [all_clocks]

# parasitics
read_spef $top_dir/9_final.spef
foreach index {0 1 2 3 4 5 6 7} {
  read_spef -path u_part$index $partition_spef
}

# every net with a load must carry parasitics
# The report lists drivers without parasitics, unused macro outputs and ports among them, so
# each listed driver counts only if its net reaches a load.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $annotation -> listed names partial]} {
  error "parasitic annotation report not read"
}
set unannotated $partial
set drivers 0
foreach name [split [string trim $names] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  incr drivers
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] > 0 || [llength $outputs] > 0} {
    incr unannotated
    puts "unannotated net with loads: $name"
  }
}
if {$drivers != $listed} {
  error "read $drivers unannotated drivers, the report counts $listed"
}

# slack
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set file [open $report w]
puts $file [format "mode %s corner %s" $mode $corner]
puts $file [format "setup worst %.1f ps, total %.1f ps" [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns]]
puts $file [format "hold worst %.1f ps" [sta::time_sta_ui $hold]]
puts $file "unannotated nets $unannotated"
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

set verdict pass
if {$setup < 0 || $hold < 0 || $unannotated > 0} {
  set verdict FAIL
}
puts [format "%s flat_timing %s %s: setup %.1f ps, hold %.1f ps, %d unannotated nets" $verdict $mode $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $unannotated]
if {$verdict ne "pass"} {
  exit 1
}
