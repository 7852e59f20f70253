include = ["signoff/pollux_rob.limits.toml", "flow/pollux_rob/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/pollux_rob/1_synth.v"
odb = "build/pollux_rob/9_final.odb"
gds = "build/pollux_rob/9_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/pollux_rob.func.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["sdc/pollux_rob.func_sw_off.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pollux_rob.shift.sdc"]

[[macro]]
name = "rob_partition"
lef = "build/rob_partition/rob_partition.lef"
gds = "build/rob_partition/9_final.gds"
lib = { slow = "build/rob_partition/rob_partition_slow.lib", fast = "build/rob_partition/rob_partition_fast.lib", typical = "build/rob_partition/rob_partition_typical.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained on the netlist after floorplan"

# boundary cells for every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the tester keeps 10% of the cycle in the functional modes, 40% in shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.0833]
output_ns = [0.0, 0.0833]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# shift keeps the functional budgets on the other ports
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["out_*", "cr_*"]
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# clock-domain crossings
# A register access is a four-phase handshake: the request rises in pclk, the
# acknowledge answers in clk, and each level reaches the other domain through a
# two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_regs.acknowledge_reg"]
reason = "request and acknowledge levels of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address[*]_reg", "u_apb.request_write_reg", "u_apb.request_data[*]_reg"]
to = ["u_regs.access_address[*]_reg", "u_regs.access_write_reg", "u_regs.access_data[*]_reg"]
reason = "held from before the request rises until the acknowledge falls, and taken in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data[*]_reg", "u_regs.response_error_reg"]
to = ["u_apb.apb_prdata[*]_reg", "u_apb.apb_pslverr_reg"]
reason = "held while the acknowledge is high, and taken in pclk only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.*", "u_reset.u_core_flag_sync.*"]
reason = "core reset pin, applied at once to the core synchronizer and to the synchronizer of the pclk flag, and released through them"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.*"]
reason = "APB reset pin, applied at once to its pclk synchronizer and released through it"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_sync.sync_rst_n_reg"]
reason = "the core reset, released in clk, is released again through a pclk synchronizer so that the APB side waits for the core"

# unused port bits
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field is wider than 16 bits, so the upper half of the APB write data is ignored"
