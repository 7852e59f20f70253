include = "signoff/rob_partition.limits.toml"
design = "designs/rob_partition.json"

[files]
synth = "build/rob_partition/1_synth.v"
odb = "build/rob_partition/9_final.odb"
gds = "build/rob_partition/9_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/rob_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rob_partition.shift.sdc"]

# the kit ships no model for this macro and the wrong ports for the register file
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

# The partition's own bench runs the workload alone, since gatesim repeats each run on eight copies
# of the partition's netlist. The top's other runs count for coverage and mutants here too.
[[extra_bench]]
top = "pollux_rob_tb"
files = ["rtl/rob_sync.sv", "rtl/rob_reset_sync.sv", "rtl/rob_fifo.sv", "rtl/rob_rr_arbiter.sv", "rtl/rob_output_register.sv", "rtl/rob_ingress.sv", "rtl/rob_bcast.sv", "rtl/rob_row_merge.sv", "rtl/rob_merge.sv", "rtl/rob_clamp.sv", "rtl/rob_apb.sv", "rtl/rob_regs.sv", "rtl/rob_reset.sv", "rtl/pollux_rob.sv", "tb/rob_tb_pkg.sv", "tb/pollux_rob_tb.sv"]
plusargs = ["+test=latency", "+test=random +seed=1", "+test=burst", "+test=backpressure", "+test=resets", "+test=power", "+test=tables", "+test=overrun", "+test=apb", "+test=murphi", "+test=random +seed=2", "+test=stall_expiry +reorder_expiry +stream_expiry +entry_expiry +overdue_cut"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained on the netlist after floorplan"

# the partition keeps 150 ps of each cycle at its edge, the top takes the rest, and every
# input comes from a flop of the top, so it changes no sooner than 20 ps after the edge
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.6833]
output_ns = [0.0, 0.6833]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The partition's clock gates open on scan_en. test_mode acts only in the top, where it opens the clamps
# of partitions 4 to 7, and stays on the partition's ports so that every copy has the same interface.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates open on scan_en, and test_mode is used only by the top's clamps"
