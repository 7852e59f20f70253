source sdc/pollux_rob.func.sdc
# the CLAMP register's own QN pin, which reaches only the D pins of the clamps' copies and the read-back
set_case_analysis 0 [get_pins u_regs.clamp_reg/QN]
