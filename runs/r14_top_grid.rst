r14: the top's power grid sized for the static drop, and its congestion at global route
=======================================================================================

Why
---

The first whole run of the top (r12) read a static drop of 4.67% on VDD,
5.43% on VDD_SW and 4.05% on VSS, against the limit of 1.8% at the peak
workload's power (3% at 1.25 times that power), each worst near a
partition's centre. Its drc check also counted 49,864 V6 spacing markers
(V6.S.1-2-3), all in the via stacks from the top's M2 rails up to its M7
straps, where pdngen's default arrays stood 34 nm apart against the kit's
45 nm.

Grid study
----------

The study ran on the placed top of r13. Each candidate grid was built in
place of the r13 grid on the same database, and the drop was read with the
sign-off command's own analysis script run again on it, with each partition
drawing its 45.0 mW of r12 and the top's cells 29.3 mW spread by area; on
the r13 grid this read 4.66% on VDD against the command's 4.68%. The study's
scripts were scratch files outside the repository and were lost with the
machine that ran them, so its figures are estimates for the choice of grid
and are not reproducible from this commit; the sign-off figures of the new
grid come from the next whole run of the top.

Feed points first. A bump's 16 um pad lands on the straps of its rail under
it for the pad's whole length, while the r12 sources were one point a strap
at the bump's centre. Points along the pad took VDD from 4.66% to 4.07%,
VSS to 2.92% and VDD_SW to 3.72% on the r13 grid.

With points along the pad, where the VDD drop lies (each layer set lossless
in turn, the worst node always ``u_part0``'s centre):

=============================== ==========
Lossless                        VDD drop
=============================== ==========
none (r13 grid)                 4.07%
M1 to M5                        3.91%
vias V6 to V9                   3.73%
M7 with V6 and V7               3.49%
M6                              3.10%
M8 and M9                       2.63%
M6 to M9                        1.78%
=============================== ==========

So the current's path from the bumps across M9 and M8 to the M7 straps
above each partition, and along the partition's own M6, carries most of
the drop; the cells' rails carry little. The candidates:

======= =========================================== ======== ======== ========
Grid    Change against r13                          VDD      VSS      VDD_SW
======= =========================================== ======== ======== ========
r13     M7 pairs every 10.8 um, M8 and M9 1.6 um    4.07%    2.92%    3.72%
g5      M7 every 5.4 um outside the partitions      4.06%
g1      M7 every 5.4 um everywhere                  2.96%
g2      M8 and M9 2.0 um, 0.4 um apart              3.72%
g3      g1 and g2                                   2.63%
g7      g5, M7 every 3.6 um over partitions, g2     2.13%
g6      g5, M7 every 2.7 um over partitions, g2     1.92%    2.10%    1.63%
g8      g5, M7 every 2.16 um over partitions, g2    1.61%    1.97%    1.43%
======= =========================================== ======== ======== ========

2.0 um is the widest strap that M8 and M9 allow (PDN-0107 on anything
wider), so a wider VSS strap alone is not possible.

Decision
--------

The top's grid is now g8 (``flow/pollux_rob/pdn.tcl``):

* M7 straps 0.544 um wide, a VDD and VSS pair every 5.4 um over the
  channels and every 2.16 um over the partitions;
* M8 and M9 straps 2.0 um wide, 0.4 um apart, VDD, VSS and VDD_SW at a
  7.2 um pitch;
* each bump's pin drawn on each strap under its pad, the strap's width by
  the pad's 16 um, and one feed point for each strap width along it
  (``scripts/bumps.py``);
* the vias from the M2 rails up to M7 at a 0.078 um cut pitch, 46 nm apart,
  as the partitions' macro grid already had.

VSS carries all eight partitions' return current and stays over the limit
in the study (1.97% against 1.8%). VDD_SW's M8 and M9 slots outside its
rectangle stand empty; joining them to VSS there is the next step for VSS,
and is not done.

The power grid stage of the new build (this commit's flow, on views of the
placed partition) made 44 VDD bumps with 832 feed points, 28 VDD_SW bumps
with 544 and 72 VSS bumps with 1,344, and ``flow/pollux_rob/power_sources.toml``
is the list that it wrote.

The top's floorplan stage now waits for the partition's views: its stamp
listed them as inputs but make did not build them first, so a clean build
of the top stopped with a missing input.

Placement on the new grid
-------------------------

The new grid's build ran through placement on views of the placed
partition (not of a routed one, as r13 used), so its timing is not
comparable with r13's:

========================== ========= ========= ==========
Stage                      WNS (ps)  TNS (ns)  Instances
========================== ========= ========= ==========
placement                  -156.6    -7.42     53,794
========================== ========= ========= ==========

Congestion at global route
--------------------------

A global route of this placed top (layer adjustment 0.25 on M2 to M7, 100
congestion rounds, from a scratch script that was lost with the machine,
so these figures are a diagnosis and not a flow result) ended with 53,305
overflow: 31,216 on M2, 18,104 on M4 and 3,241 on M6. Its congestion report
had 13,301 horizontal and 718 vertical entries, of which 12,430 and 409 lie
in the keep-out, 456 and 279 over the partitions, 331 horizontal in the
spine, 73 in the north margin and 11 in the centre channel. A second route
with M4 to M7 at 0.15 adjustment still ended at 48,466.

No cell is inside the keep-out, and its routing blockage covers M1 to M7,
so every route across it is overflow. About 520 nets cross the keep-out's
span below the centre row, and the spine above the keep-out (7.2 um, from
109.44 to 116.64 um) holds about 290 of them. Traced at x = 275 um, the
crossing nets are the expected ones (partition 2's stream to the south row
merge, 108; the bus to partition 3, 42) and many of the centre row's, which
belong in the centre channel: the clamp of partition 6 into the centre row
merge's buffers (22), the centre row merge into the final merge's row
buffers (18), the scan enable of those buffers (30) and the centre row
merge's own nets. The centre row merge and the final merge's row buffers
are spread down into the spine around partition 6.

Global placement runs with the keep-out's placement blockage lifted (it
diverges with it, runs/r07), and cells that it leaves in the keep-out are
moved to the nearest edge, which for most of them is the spine above it.
The plan puts each row merge in its own trunk and the final merge in the
east margin, and has the spine above the keep-out carry only the bus to
partition 3 and partition 2's stream, while the placement constrains only
the ingress, the control block and the clamps. That is the next change
for the top's routing (runs/r15).

.. image:: img/pollux_rob_r14_5_place_grid.png
