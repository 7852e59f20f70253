r15: the centre row merge held in its trunk, and the top's congestion before the clock tree
===========================================================================================

Why
---

The global route of the new grid's placed top (r14) ended at 53,305
overflow, nearly all of it on routes across the keep-out, while r13 had
ended at 8,334 on the earlier grid. Two questions followed: how much of it
the new grid causes, and whether the placement sends nets across the
keep-out that the plan keeps in other trunks.

How it was measured
-------------------

Every build here is the top's flow through placement, on four threads, on
views of the placed partition of this working window
(``PARTITION_VIEW_SOURCE=5_place.odb``), so that the builds differ only in
the change under test. Two scripts were added to read them:

* ``scripts/route_probe.tcl`` routes a placed database globally with the
  level's own routing layers, adjustment (0.25) and congestion rounds (10)
  from ``flow/pollux_rob/route.tcl``, and writes the congestion report;
* ``scripts/zones.tcl`` counts the placed cells of each unit in each trunk
  and margin of the floorplan and, given a congestion report, sums its
  overflow by zone and direction. It stops on any line of the report that
  it cannot read; a damaged report was seen to stop it.

Zones are taken in this order, the first that holds a point: over a
partition, the north margin, the centre channel, the spine above the
keep-out, the rest of the spine, the keep-out, the top block area east of
the keep-out, the west and east margins, and the remaining channels and the
south margin. The congestion report gives one entry per routing cell with
overflow, summed over layers, so its zone sums are smaller than the
router's total, which counts every layer.

The builds:

==== ========================================================== ===========
Run  Change                                                     Flow
==== ========================================================== ===========
g0   the earlier grid (r13)                                     ``0f9c7e6``
t0   the new grid (r14)                                         ``443e6c6``
b1   t0 with bands for the north and centre row merges in their not kept
     trunks and the final merge in the east margin
m3   t0 with the final merge alone in the east margin           not kept
m4   t0 with the centre row merge alone in a band in the        ``bd7ae63``
     centre channel
==== ========================================================== ===========

Grid against placement
----------------------

On the same placement flow and views, the earlier grid's placed top routes
with 42,114 overflow and the new grid's with 53,305:

============ ======== ======== ======== ======== ======== ======== ========
Run          M2       M3       M4       M5       M6       M7       Total
============ ======== ======== ======== ======== ======== ======== ========
g0           12,218   235      25,108   87       4,444    22       42,114
t0           31,216   398      18,104   176      3,241    170      53,305
m4           5,820    336      1,986    86       877      106      9,211
============ ======== ======== ======== ======== ======== ======== ========

The new grid's
M7 straps every 2.16 um over the partitions take M7's capacity from
3,196,691 to 1,960,267 tracks, and the M2 overflow rises, but the earlier
grid is as congested at this placement. Both put over 10,000 of their
overflow entries in the keep-out, whose routing blockage covers M1 to M7:
g0 10,411 horizontal, t0 12,262. The grid is not the main cause.

Where the cells lie
-------------------

Cells of each unit by zone after global placement of t0 (the west margin
and the cells over a partition's outline before legalisation are left out
of the table):

============== ======== ======== ========== ======== ====== ====== ========
Unit           north    centre   spine over spine    block  east   other
                        channel  keep-out                   margin channels
============== ======== ======== ========== ======== ====== ====== ========
u_row_north    2,271    405      2          3        2      401    645
u_row_centre   0        1,024    309        1,503    248    69     436
u_row_south    0        0        0          0        1,430  186    1,023
u_merge        0        198      0          122      2,346  348    651
============== ======== ======== ========== ======== ====== ====== ========

The final merge settles in the top block area, south of the centre row,
and the centre row merge follows it: more than half of its 3,940 cells lie
in the spine, 309 of them above the keep-out. Partition 1's stream and the
nets from the clamps of partitions 6 and 7 then run along the spine above
the keep-out, which the plan keeps for the bus to partition 3 and
partition 2's stream, and spill across the keep-out. Global placement also
left 306 cells in the keep-out, which the flow moves to its nearest edge.

Changes tried
-------------

* b1, bands for all three merges at half density of their flops (north
  and centre row merges 611.3 x 4.9 um along their trunks, the final merge
  9.2 x 259.6 um in the east margin): every merge cell landed in its band,
  but the last pass of global placement stopped at 8,600 iterations with
  an overflow of 0.63 and a wire length of 1.67e7 um (t0: 0.10 and 1.22e6
  um), left 2,464 cells in the keep-out, and detailed placement's slew
  repair then found 34,575 violations and inserted 156,913 buffers. The
  run was stopped.
* The keep-out's blockage kept through the later passes of global
  placement: the timing-driven pass diverged at its first iteration
  (GPL-0304). A fixed block of the keep-out's size, made in the database,
  crashed the timing-driven pass (the timer had no cell for it); read from
  a LEF it ran, but with the final merge's band the first pass did not
  converge (overflow near 0.7). Neither is kept.
* m3, the final merge's band alone: the first pass of global placement did
  not converge (overflow 0.68 to 0.80, wire length 1.4e7 um), and the run
  was stopped. At this size the final merge (3,763 cells, 1,231 um2 of
  flops) and its unnamed logic do not fit the 9.7 um east margin; the band
  takes the margin's whole width and leaves its own logic no room.
* m4, the centre row merge alone in a band at the top of the centre
  channel (611.3 x 4.9 um, above the clamp rows), kept.

m4
--

========================== ========= ========= ========== ============
Stage                      WNS (ps)  TNS (ns)  Instances  Overflow
========================== ========= ========= ========== ============
t0 global placement        -95.8     -2.39     49,382
t0 placement               -156.6    -7.42     53,794     53,305
m4 global placement        -58.8     -0.90     49,483
m4 placement               -120.3    -11.63    52,268     9,211
========================== ========= ========= ========== ============

Global placement converged (976 iterations, overflow 0.098, 1.05e6 um)
and left 129 cells in the keep-out. The probe's global route ended at 9,211
overflow against 53,305, with 1,388,663 um of wire against 1,611,520 um.
By zone (horizontal / vertical):

==================== ============ ============
Zone                 t0           m4
==================== ============ ============
keep-out             12,262 / 171 6,162 / 172
spine above keep-out 324 / 0      1,066 / 1
rest of the spine    175 / 255    531 / 184
over the partitions  456 / 279    804 / 168
centre channel       11 / 3       95 / 2
north margin         73 / 0       26 / 0
==================== ============ ============

Half the keep-out's overflow is gone, and what remains lies on the spine
above it and across it: the final merge (1,166 cells) and the south row
merge (1,514) now fill the spine, 453 of them above the keep-out, with 781
unnamed cells. The next step is to keep those two out of the spine above
the keep-out without taking a whole margin, for example a band for the
south row merge in the top block area. The TNS at placement is worse than
t0's (-11.6 against -7.4 ns, WNS better); these views carry no clock
latency, so the timing is judged again on the routed partition's views.

A further build, m5, kept m4's band and put the final merge and the south
row merge in bands of their own in the top block area, at half density of
their flops under the spine (85.8 x 31.9 um and, under the control block's
band, 85.8 x 22.7 um). Global placement converged (overflow 0.099, 8.85e5
um), every merge cell landed in its band, and the spine above the keep-out
kept only 149 cells. Placement timing improved to -50.4 ps (TNS -2.09 ns,
50,653 instances) and the probe's wire to 1,165,693 um, but its overflow
rose to 14,455 (M4 11,585), 9,759 of it horizontal in the keep-out with 12
in the spine above it. The keep-out's entries come from 68 nets, nearly
all from placement's repair buffers on partition 2's stream into the south
row merge: partition 2's pins lie at y = 105.84 um, below the keep-out's
top at 109.44 um, so the straight path to the block area crosses the
keep-out, and the router's ten rounds leave those nets there rather than
lifting them into the spine. A last build, m6, swapped the two bands (the south row
merge directly under the spine, the final merge under the control block's
band): placement -122.7 ps (TNS -13.04 ns, 51,499 instances), probe
overflow 10,537 (M2 5,183, M4 4,034, M6 1,244) and 1,326,674 um of wire.
Neither m5 nor m6 beats m4 on overflow, and both are recorded here and not
kept; the flow keeps m4.

m4 on the routed partition's views
----------------------------------

The flow of ``bd7ae63`` was then run through its global route on the
views of the routed partition of r16 (``make
build/pollux_rob/7_route_global.odb``, four threads, the tree and route
on eight):

========================== ========= ========= ========= ========== ============
Stage                      WNS (ps)  TNS (ns)  Hold (ps) Instances  Overflow
========================== ========= ========= ========= ========== ============
global placement           -41.1     -0.75               49,492
placement                  -295.6    -27.07              53,563
clock tree                 -398.9    -149.61   -155.7    61,009
global route               -719.9    -260.48             61,707     61,185
========================== ========= ========= ========= ========== ============

The worst placement path is inside the final merge, from a row buffer's
read slot through the select's buffer tree to an egress data register
(1,074.7 ps of arrival against 779.1 ps), with the merge spread over the
spine, the top block area and the east margin. The tree's hold repair
inserted 2,906 buffers and the tree's skew reached 465.5 ps between a row
buffer's registers and its clock gate, as in r10. The global route after
the tree ended at 61,185 (M2 31,754, M4 15,758, M6 11,117); by zone,
8,947 / 975 in the keep-out, 1,897 / 712 over the partitions, 763 / 4 on
the spine above the keep-out and 492 / 794 on the rest of the spine. So
the probe's 9,211 before the tree does not hold once the tree, its hold
buffers and the routed partition's views are in: the top is not ready for
a detailed route, and r13's 8,334 on its views and grid is not reached.
Which of the three (the grid, the views or the tree) adds the most was not
separated in this working window.

Routing usage of that global route (``make
build/pollux_rob/reports/7_route_global.png``; the keep-out is the dark
block at the south; the partitions, whose M1 to M6 the top cannot use,
show as full):

.. image:: img/pollux_rob_r15_7_route_global_congestion.png

The placement of m4 on the placed partition's views:

.. image:: img/pollux_rob_r15_5_place.png
