set design pollux_rob
set build_dir build/pollux_rob
set report_dir $build_dir/reports
file mkdir $report_dir

# partitions as hard macros, from the partition flow's abstract and timing views
set partition_dir build/rob_partition
set partition_lef $partition_dir/rob_partition.lef
set partition_lib $partition_dir/rob_partition_slow.lib
if {[info exists ::env(PARTITION_LEF)]} { set partition_lef $::env(PARTITION_LEF) }
if {[info exists ::env(PARTITION_LIB)]} { set partition_lib $::env(PARTITION_LIB) }
set macro_cells {rob_partition}
set macro_lefs [list $partition_lef]
set macro_libs [list $partition_lib]
set macro_fast_libs [list $partition_dir/rob_partition_fast.lib]
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set switched_partitions {u_part4 u_part5 u_part6 u_part7}

# rows stop this far from every partition, which keeps cells off its edges and leaves room at its pins
set macro_halo 1.08

# ingress
# The ingress's 128 lanes each run from a pin through the port, skid and select registers. Pins in
# 16 um of the west edge packed its 561 flops and their muxes into 10.8 x 42 um of the west margin,
# and the global route after the tree left 2,624 of its 6,033 overflow there, on the lanes' own
# wires (r19's top, flow of d289cd9). At one lane a row the lanes take about 64 um of the margin.
set ingress_span 64.0

# supplies
set power_net VDD
set switched_power_net VDD_SW
set ground_net VSS
set power_intent upf/pollux_rob.upf

# clocks
set clock_port clk
set clock_period 833.3

# scan
# The partition chains pass the top untouched. The top's own flops form chains 16 and 17 in clk and
# chain 18 in pclk. The reset synchronizers stay off the chains.
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {u_reset.u_*_sync.*}
set top_chains {clk {16 17} pclk {18}}

# constraints by mode
set sdc_files(func) sdc/pollux_rob.func.sdc
set sdc_files(func_sw_off) sdc/pollux_rob.func_sw_off.sdc
set sdc_files(shift) sdc/pollux_rob.shift.sdc
