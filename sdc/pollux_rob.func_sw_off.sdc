set clk_period 833.3
set pclk_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs are tied inactive by the SoC in functional operation
set_case_analysis 0 [get_ports scan_en]
# test_mode also opens the clamps, so it must be 0 for them to act
set_case_analysis 0 [get_ports test_mode]
# VDD_SW is off and the CLAMP register holds 1. Each clamp reads its own copy of the register, and a
# constant does not pass a flop, so the case is set on every copy's QN pin. Every clamp enable is then 0
# and every path out of partitions 4 to 7 ends at a clamp gate.
set_case_analysis 0 [get_pins {u_clamp4.clamp_local_reg/QN u_clamp5.clamp_local_reg/QN \
  u_clamp6.clamp_local_reg/QN u_clamp7.clamp_local_reg/QN}]

# The tester is idle in the functional modes. The scan ports keep a nominal 10% of the cycle on each side
# so that they stay timed.
set scan_share 0.1

source [file join [file dirname [info script]] pollux_rob.common.sdc]
