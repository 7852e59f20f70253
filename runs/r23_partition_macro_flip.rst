r23: flipped macros and channel feet in the partition
=====================================================

Why
---

The global route of r22 stopped with 1,443 overflow, 1,084 of it on tiles
over the banks, where M1 to M4 are blocked. The read-data mux of the four
banks was placed at their outputs at the foot of the channel between bank 0
and bank 1, and the outputs of bank 2 and bank 3 reached it straight across
bank 1 (for example ``_53475_/Y`` at x = 157.5 um driving ``_53477_/A2`` at
x = 116.7 um, both at y = 12 um).

Changes
-------

Every macro is flipped north to south (pairs R180 and MX, the RF MX), so that
the read outputs lie at the top of each pin edge, next to the logic above the
macro row. Soft placement blockages cover the lower part of each channel
(``channel_foot`` in ``flow/rob_partition/macros.tcl``). The floorplan
check accepts pairs of R0 and MY or of MX and R180 and still requires both
pin edges to face the channel; its failing case turns bank 0 to the
orientation of bank 1 and is reported.

Trials
------

Partition RTL of ``8923c4e``, outline 196.56 x 99.36 um, trials at four
threads (the 0.4 foot at six):

=================== =================== ========= ======== ============================
Trial               Global placement    Placement Tree     Global route
=================== =================== ========= ======== ============================
r22 (unflipped)     -76.7 ps, -46.9 ns  -13.5 ps  -15.4 ps 1,443 overflow
flipped             -141.4 ps, -37.6 ns -3.5 ps   -17.1 ps 2,638 overflow
flipped, foot 0.4   -89.8 ps, -8.2 ns   -1.9 ps   -18.9 ps 176 overflow (y = 40-46 um)
flipped, foot 0.75  -94.8 ps, -13.6 ns  +7.9 ps   -24.3 ps first route without overflow
flipped, foot 1.0   -136.5 ps, -22.8 ns +9.9 ps   -22.4 ps first route without overflow
unflipped, foot 1.0 -159.3 ps, -95.4 ns +5.1 ps   -34.2 ps not ended
=================== =================== ========= ======== ============================

Flipped alone, the channel between bank 0 and bank 1 still filled with logic
down to y = 15 um, and the overflow doubled. With the lower 40% of each channel
kept free the overflow fell to 176, all at the channels' mouths. With 75% or
all of it kept free the first global route ended without overflow. The 0.75
foot is committed.

On the 0.75 foot the global route's repair read setup -353.3 ps on the output
port ``rl_data[87]`` before repair and -148.9 ps after it (112 endpoints,
-1.98 ns), and hold repair ended at -8.6 ps. The incremental global route
after repair was still running its congestion rounds, with the clock nets'
non-default rules taken off, when this record was written, so the stage has
no end figures, and the cause of the output-port miss was not traced.

.. image:: img/rob_partition_r23_4_place_global.png

Flipped alone, and with the 0.4 foot (global placement):

.. image:: img/rob_partition_r23_flip_4_place_global.png

.. image:: img/rob_partition_r23_foot40_4_place_global.png

Not run
-------

No trial reached the end of its global route stage, so the partition has
no detailed route, hold buffer stage, ECO, final files or sign-off run of the
present RTL. The top was built on views of r22's tree stage (flow of this
commit's parent, views from ``6_cts.odb``): placement -112.6 ps on the
``rst_n`` input, tree -275.8 ps, global route -384.3 ps with 2,201 overflow,
and the first two passes of its detailed route leave 48,524 and 11,057
markers; its final stages and sign-off did not run.
