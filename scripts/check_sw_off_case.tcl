# In func_sw_off every cell that an output of partitions 4 to 7 reaches must be held at 0, so that no
# path out of those partitions is timed.
#   sta -no_init -exit scripts/check_sw_off_case.tcl
# The partition is a black box unless CASE_PARTITION_LIB gives its timing view, with which the paths
# from its outputs are counted as well.
source flow/common/platform.tcl
source flow/pollux_rob/config.tcl
set netlist [expr {[info exists ::env(CASE_NETLIST)] ? $::env(CASE_NETLIST) : "$build_dir/1_synth.v"}]
set sdc [expr {[info exists ::env(CASE_SDC)] ? $::env(CASE_SDC) : $sdc_files(func_sw_off)}]

# libraries and netlist
foreach lib $lib_files(SS) {
  read_liberty $lib
}
set partition_view [info exists ::env(CASE_PARTITION_LIB)]
if {$partition_view} {
  read_liberty $::env(CASE_PARTITION_LIB)
}
read_verilog $netlist
link_design $design

# constraints
# A pattern that matches nothing would leave a constant out, so any warning stops the check.
sta::redirect_string_begin
read_sdc $sdc
set sdc_messages [sta::redirect_string_end]
if {[regexp -nocase {warning|error} $sdc_messages]} {
  puts $sdc_messages
  error "$sdc was not read cleanly"
}

# switched outputs
# A black box's pins have no direction. Such a pin is taken as an output when nothing else drives its net.
proc partition_output {pin} {
  set direction [get_property $pin direction]
  if {$direction ne "unknown"} {
    return [expr {$direction eq "output"}]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {$other ne $pin && [get_property $other direction] in {output bidirect}} {
      return 0
    }
  }
  return [expr {[get_ports -quiet -of_objects $net -filter "direction == input"] eq ""}]
}

set outputs {}
set loads 0
set open_loads 0
foreach partition $switched_partitions {
  set partition_outputs 0
  foreach pin [get_pins $partition/*] {
    if {![partition_output $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    lappend outputs $pin
    incr partition_outputs
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {$load eq $pin} continue
      incr loads
      set cell [get_cells -of_objects $load]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set value [sta::pin_sim_logic_value $output]
        if {$value ne "0"} {
          puts "open: [get_full_name $pin] reaches [get_full_name $load], whose [get_full_name $output] is $value"
          incr open_loads
        }
      }
    }
  }
  puts "$partition: $partition_outputs outputs"
  if {$partition_outputs == 0} {
    error "no output of $partition found"
  }
}

# paths from the switched outputs, where the partition has a timing view
set timed_paths 0
if {$partition_view} {
  foreach pin $outputs {
    set paths [find_timing_paths -from $pin -path_delay min_max -group_path_count 1]
    if {[llength $paths] > 0} {
      puts "timed: a path from [get_full_name $pin] to [get_full_name [get_property [lindex $paths 0] endpoint]]"
      incr timed_paths
    }
  }
}

set verdict pass
if {$open_loads > 0 || $timed_paths > 0 || $loads == 0} {
  set verdict FAIL
}
puts [format "%s sw_off_case: %d switched outputs, %d loads, %d not held at 0, %s" $verdict \
  [llength $outputs] $loads $open_loads \
  [expr {$partition_view ? "$timed_paths outputs with a timed path" : "paths not counted without the partition's view"}]]
if {$verdict ne "pass"} {
  exit 1
}
