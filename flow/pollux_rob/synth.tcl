yosys -import

source flow/common/platform.tcl
source flow/$::env(FLOW_LEVEL)/config.tcl

# cells and the partition's SRAMs as black boxes
# The partition itself is a black box from its RTL ports, so the top can be
# synthesized before the partition has a timing view.
set sram_libs {}
foreach cell {fakeram7_128x64 fakeregfile_64x64 fakeram_256x64} {
  lappend sram_libs $lib_dir/$cell.lib
}
foreach lib [concat $lib_files(SS) $sram_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
# Arrays stay flops, since the SRAMs are explicit macros, and any macro model
# among the sources gives way to the Liberty view.
set slang_args [list --top $design --ignore-assertions --no-implicit-memories]
foreach cell $macro_cells {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# bus branches
# Each trunk keeps its own copy of the broadcast registers. Equal registers would otherwise be merged, and
# one copy would drive all three trunks across the die.
setattr -set keep 1 {t:$dff} {n:$driver$u_bcast_*} %i
# The clamp register has a copy beside each clamp of partitions 4 to 7 (the plan, RTL freeze). The copies
# have the same next state, and unkept they were merged into one, u_clamp7's (runs/r20).
setattr -set keep 1 {t:$dff} {n:$driver$u_clamp*} %i

# generic synthesis
# Adders stay generic (no full-adder map), and ABC maps them for delay below.
# No purge here, because the flops are named after the internal wires they drive.
synth -flatten -top $design -noabc
opt

# flops
# Every flop becomes a plain rising-edge flop, then DFFHQN with an inverter
# after QN. That keeps the register name and leaves out DFFHQx4, which has no
# scan twin. The flop must hold the register's own value, as the comparison with
# the RTL pairs them by name (runs/r08). The reset synchronizers keep their
# asynchronous clear and map to DFFASRHQN.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01
yosys rename -wire -suffix _reg t:\$_DFF_P_ t:\$_DFF_PN0_
set flop_map $build_dir/flop_map.v
set map_file [open $flop_map w]
puts $map_file "module \\\$_DFF_P_ (input D, input C, output Q);"
puts $map_file "  wire QN;"
puts $map_file "  DFFHQNx1_ASAP7_75t_$primary_tag _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(QN));"
puts $map_file "  assign Q = ~QN;"
puts $map_file "endmodule"
puts $map_file "module \\\$_DFF_PN0_ (input D, input C, input R, output Q);"
puts $map_file "  wire QN;"
puts $map_file "  DFFASRHQNx1_ASAP7_75t_$primary_tag _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SETN(1'b1), .RESETN(R), .QN(QN));"
puts $map_file "  assign Q = ~QN;"
puts $map_file "endmodule"
close $map_file
techmap -map $flop_map
techmap
opt

# logic mapping
# ABC sees a BUFx2 driver and about four buffer inputs of load on every net.
setundef -zero
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $constraint "set_load 3.898"
close $constraint
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraint_file -D $clock_period]
foreach lib $lib_files(SS) {
  lappend abc_args -liberty $lib
}
foreach pattern $dont_use {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y

# reports
set stat_args {}
foreach lib [concat $lib_files(SS) $sram_libs] {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_check.txt check
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
