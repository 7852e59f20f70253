# threads
# Placement runs on four threads beside other work, and the tree, the routing and the ECO on eight.
set_thread_count 8

# clock tree
# A BUFx12 tree with its wires on M5 keeps the insertion delay near 300 ps.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
# Small clusters and equal levels behind the clock gates keep the port flops
# near the mean arrival that the port budgets count from.
set clock_cluster_size 10
set clock_cluster_diameter 30

# global route
# The detailed router clears a few dozen overflowed tiles in its first passes. With the
# mended window RTL the global route ended at 42 after its 100 rounds, all on the east
# register block and the channel mouths (runs/r24).
set route_overflow_limit 100
# On the floorplan with the macros raised onto the M4 tracks, the incremental route after the slew
# repair stopped on GRT-0183 (heap underflow in the 3D maze route) with the tree's double-spaced
# rules on 135 clock nets, so the clock nets are routed without them.
set route_clock_ndr 0

# repair after the tree
# The hold margin covers what hold loses between the global route's estimates
# and the extracted route. With 10 ps, the routed partition of r09 still missed
# by up to 9.7 ps (TT) on input-port flops and the first flop of a chain.
set hold_margin 20

# detailed routing
set route_end_iteration 64
set antenna_rounds 3

# hold buffers on the input port paths
# Chosen on the routed database and routed again with the rest (flow/common/route_hold.tcl). The
# margin covers what the port paths move between two detailed routes of one global route; the ECO
# then chooses every port path's threshold flavours on the new route with its own margin of 1 ps.
set hold_buffers 1
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffer_margin 3.0
