r16: the partition on the mended grid, routed and judged whole
==============================================================

Why
---

The build of r11 (the macro grid's halo at 0.54 um, and a 20 ps hold
margin in the tree and route stages) had reached 3 router markers when its
working window ended, so the partition's VSS drop and hold misses of r09
were still the sign-off figures. This run is that build, from the flow of
commit ``0f9c7e6``, taken to GDS and through a whole sign-off run with
``--record`` (``signoff run signoff/rob_partition.toml -j 8 --record``).

Build
-----

========================== ========= ========= ========== ==============
Stage                      WNS (ps)  TNS (ns)  Instances  Time
========================== ========= ========= ========== ==============
global placement           -47.0     -0.70     48,726     341 s
placement                  -0.3      0.00      49,687     271 s
clock tree                 -6.7      -0.01     60,719     135 s
global route               -14.1     -0.01     61,316     1,083 s
detailed route             0 markers                      5,049 s, 20 GB
ECO (87 threshold swaps)   -1.3      -0.003    61,316     135 s
final                      -1.3      -0.003    114,087    68 s
========================== ========= ========= ========== ==============

Figures are OpenROAD's at SS on its own extraction. The tree stage's hold
repair inserted 9,275 buffers and the global route's 331 more; both
stopped with RSZ-0064 (not every hold check within the margin), the global
route's at -6.8 ps on ``arrival_data[99]_reg/D``. The detailed router ended
with no marker after its passes. The final count includes fill and taps.

Sign-off
--------

The whole run took 954 s and ended ``SIGNOFF FAIL``: 25 groups pass, slack
is open, and ir fails only because its pending row no longer has anything
to hold::

   FAIL  ir           2 of 3 items passed, 923 s
           fail pending/*: nothing fails under the pending row rob_partition:ir: remove the row
   drop/VDD  0.3627 % (at most 0.6), 2.28 mV at u_context.u_rf.u_macro (78.052, 16.08)
   drop/VSS  0.26889 % (at most 0.6), 1.69 mV at delaybuf_14_clk (103.41, 37.8)

   OPEN  slack        29 of 36 items passed, 134 s
           fail setup/func/SS: -0.00124 ns (at least 0), u_egress.release_read[0]_reg/QN to rl_data[122]_reg/D; 1 of 18450 endpoints miss
           fail hold/func/SS: -0.014297 ns (at least 0), scan_in[1] to u_keys.g_row[56].row[35]_reg/SI; 70 of 18452 endpoints miss
           fail hold/func/TT: -0.011183 ns (at least 0), ...; 22 of 18452 endpoints miss
           fail hold/func/FF: -0.012352 ns (at least 0), ...; 96 of 18452 endpoints miss

(the shift mode gives the same hold figures). The rtl check, which had
failed inside the whole run of r10, passes in this one (6 of 6 items), as
do routing, drc, lvs, equiv, electrical, clocks, power (45.18 mW) and
mutants.

So the VSS drop is closed: 0.27% against 1.36% on r09's partition, with
VDD unchanged at 0.36%. The wider hold margin did not mend the hold
misses; they are worse than r09's (-14.3 against -8.8 ps at SS) and lie on
the same kind of path. The worst is ``scan_in[1]`` into the first flop of
a chain: sign-off launches the port's data at the clock arrival of another
port register (``u_keys.g_row[21].row[20]_reg``, 250 ps into the tree),
while the capturing flop sits behind a later clock gate branch (309 ps),
and the data path is one buffer. The others are input port flops behind their port buffers. The
flow's own hold repair saw these endpoints (-6.8 ps in its estimate) and
did not mend them within its margin; why it stops short on them is not yet
found. Setup misses by 1.24 ps on one endpoint, which the ECO's swaps did
not reach.

``runs/signoff.csv`` holds this run's figures.

.. image:: img/rob_partition_r16_9_final.png
