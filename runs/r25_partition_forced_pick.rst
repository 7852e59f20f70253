r25: the forced pick of the release engine, and the partition laid out again
============================================================================

Why
---

Under held-back releases and a reordered load the release engine went from
run to run on its cached contexts and never returned to idle, and it took
the timer sweep's pick only while idle. The forced wait after 64 cycles
acted only through that idle take, so a lone gap outside the context cache
stayed open until the load stopped. The pick was also given up, and its wait
cleared, whenever the full window stage's oldest arrival waited for the
engine.

Change
------

Once the pick has waited 64 cycles, the engine leaves its cached contexts at
the end of the present run and takes it, and the forced fetch holds the
first lookup stage, so that the window stage drains (``f542464``). While the
full window stage's oldest arrival waits for the engine, the engine serves
its cached contexts and the pick stays pending. A fetch given up in the
second lookup cycle is made again, because the pick counts as taken only
once its context is in service. Only the pick of a freed context is dropped.

The bench's ``reorder_expiry`` phase sends swapped PSN pairs from 48
connections at one descriptor a cycle with ``out_ready`` at a random 90%,
tick period 94, and six lone gaps (``8ce5432`` and earlier):

==== ============================== ===================================
Seed RTL of f167bc5                 RTL of f542464
==== ============================== ===================================
1    gaps 2 to 5 out after the load  up to 572 cycles past 3 tick periods
     stopped (226 to 354 cycles)
2    274 to 322 cycles after it      up to 524
3    305 to 321 cycles after it      up to 449
==== ============================== ===================================

On the mended RTL each gap's first descriptor leaves while the load runs,
followed by 220 to 521 descriptors of its partition. The in-order
``stall_expiry`` phase is unchanged (335, 269 and 347 cycles). The top's
bench passes 16 of 16.

Synthesis of the partition: 47,432 cells and 10,046.8 um2 (r24: 48,016 and
10,038.9 um2).

Layout
------

Flow of ``5424aa8`` on the floorplan of r23 (macros flipped north to south,
channel feet of 0.75) at placement density 0.62, placement at four threads,
the tree and the routing at eight.

================ ======================= ==================================== ======
Stage            Setup (SS)              Hold (before repair, after)          Cells
================ ======================= ==================================== ======
global placement -35.4 ps, -6.50 ns                                           51,872
placement        -18.3 ps, -0.02 ns                                           52,805
tree             -30.2 ps, -0.03 ns      -44.7 ps over 7,259 endpoints, -5.1  64,237
global route     -20.1 ps, -0.17 ns      -53.1 ps over 1,260 endpoints, -14.4 65,911
================ ======================= ==================================== ======

The global route ended without overflow. On its estimates setup read
-129.7 ps over 1,881 endpoints before repair and -18.8 ps over 22 after it.
Hold repair started from -53.1 ps over 1,260 endpoints, all at the write
data and address pins of the banks and tables, and took 105 minutes: each
buffer it inserts is routed again globally before the next is judged. It
inserted 38 buffers (0.9% of the area), and the stage's report reads hold
-14.4 ps.

The bank clock is late on the global route
------------------------------------------

The tree builder puts the seven macros and the clock gates on a tree of
their own and balances it against the register tree with delay buffers.
On the tree stage's estimates the clock reached bank 1 at 210.8 ps at FF,
52 ps after the register that launches its write data. On the global
route's estimates it reached it at 278.8 ps, because two wires of that tree
grew: the trunk from ``clkbuf_1_0__f_clk`` to ``delaybuf_3_clk`` from 27.8
to 50.8 ps, and the last net, which ``delaybuf_2_clk`` drives to the clock
pins of two banks (58 fF), from 30.4 to 49.4 ps with a slew of 112 ps. With
the macros' hold time of 50 ps the write data paths then need about 110 ps
of delay at FF, which the tree stage's repair had not given them::

   u_banks.g_bank[0].u_bank.write_data[20]_reg to u_banks.g_bank[1].u_bank.u_macro/wd_in[20]
   placement estimates   arrival 289.7 ps, required 268.8 ps, slack +20.9 ps
   global route          arrival 307.4 ps, required 336.8 ps, slack -29.4 ps

Two trials of the tree from the same placement, at four threads, did not
mend it. ``-delay_buffer_derate 0.5`` built the same tree (same slack,
cells and hold buffers), so the delay buffers do not come from that
balance. Macro clusters of 20 um instead of 84 um gave each bank its own
buffer but moved the clock gates' branches: hold on the global route read
-99.1 ps over 1,186 endpoints (TNS -29.3 ns), at scan inputs of the key
rows, against -53.1 ps and -8.1 ns. Neither is committed. Moving the
macros up the tree needs setup margin into the tables, whose write data
had +2.2 ps at SS on the tree stage's estimates.

The detailed route stops at macro pins
--------------------------------------

The detailed route stopped ten minutes into its first pass, at 20%, on
DRT-0255 (the maze route finds no path between a pin and its access points)
for 12 pins of four macros::

   Failed to find a path between pin u_lookup.g_way\[0\].u_table.u_macro/clk and source aps:
   ( 616 214 3 ) (Idx) / ( 19950 2364 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_17_clk in worker of routeBox ( 15960 0 ) ( 19950 3990 ).

The pins are the clock, write data, mask and read data pins of table way 0,
bank 1 and the context register file. A second start with the gcell grid
shifted by half a gcell (285 nm, ``scripts/trials/route_gcell_shift.tcl``),
which moved every worker box, stopped on
the same macros' pins, so the worker edges are not the cause. (The script
repeats that run's commands with the shift taken from the grid; it was not
run again.) The router
had also warned that no pin of any macro lies on the routing grid (DRT-0418
for 832 pins of the tables and banks, DRT-0419 for the 208 of the
register file). The macro origins sit on the M4 pitch (48 nm), but the M4
tracks start at 12 nm, and with the macros flipped north to south every
signal pin lies half a pitch (24 nm) off them, 16 nm for the register file.
Most pins were still reached off the grid. The routed partitions of r09 to
r19 had the macros unflipped.

Raised in place on the global route's database (24 nm, 8 nm for the
register file, with no other change, by
``scripts/trials/raise_macros_in_place.tcl``, then the route stage's own
script), the macros put every pin on the
tracks, the warnings went, and the first pass ended without DRT-0255 after
37.6 minutes with 16,297 markers (r19's first pass: 26,192). That route was
stopped in its second pass to free the machine, since its database cannot
be rebuilt from the committed flow. The floorplan now raises each macro onto the tracks
and its macro check tests the pins (``298f81e``); that check fails on the
previous placement with seven faults. A layout of this floorplan was not
run in this record.

.. image:: img/rob_partition_r25_7_route_global.png

The new floorplan
-----------------

The partition of ``f542464`` was started again on the floorplan of
``298f81e`` (every macro pin on the M4 tracks; the router's pin access
reports no macro without access points): global placement -67.7 ps
(-1.39 ns), placement -15.6 ps, tree -28.2 ps, 64,303 cells. Its global
route ended without overflow, but the incremental route after the slew
repair stopped on GRT-0183 (heap underflow in the 3D maze route, on a new
buffer net). With the tree's non-default rules taken off the 135 clock nets
before the first global route (``route_clock_ndr 0``, the top's own
practice), the stage passed that route and read setup -39.7 ps over 1,240
endpoints before repair. The stage was still repairing when this record was
written. The tree stage on the new floorplan:

.. image:: img/rob_partition_r25_raised_6_cts.png

The top
-------

The top was built from its synthesis by the flow of ``167b3b4`` (its hold
buffer stage script of ``5424aa8`` does not act at the top) on the views of
the tree stage of r24's density trial, placement at four threads and the
rest at seven:

================ =================== ============================== ======
Stage            Setup (SS)          Other                          Cells
================ =================== ============================== ======
global placement -142.3 ps, -22.6 ns                                50,299
placement        -112.8 ps, -12.7 ns                                51,298
tree             -289.7 ps, -29.7 ns hold repair stopped at +5%     58,134
global route     -301.0 ps, -57.3 ns 849 overflow, 1,000 after the  58,554
                                     slew repair
================ =================== ============================== ======

In r24 the top's global-route stage had stopped in the legalisation after
the slew repair (DPL-0017 on a tree buffer of the merge region). Taking the
failing cell out of its group and trying again (``87be6a9``) met a packed
spot of the centre row band: each retry failed on another register of the
same row merge buffer. Now the cells that joined a group in that call leave
it again, and legalisation is tried once more with a reach of 2,000 sites
and 200 rows (``167b3b4``)::

   [ERROR DPL-0017] cannot place instance u_row_centre.g_port\[2\].u_rl_buffer.g_entry\[7\].stored\[109\]_reg.
   detailed placement: 55 joined cells left their groups, reach 2000 sites and 200 rows

The detailed route was killed by the kernel for lack of memory 30 minutes
into its first pass, at 40% with 13,325 markers (22.6 GB), while the
partition's trial route (19 GB) and a CI run shared the machine's 47 GB.
Two such routes do not fit beside each other with CI. The top's global
route (the partitions as blocks, the keep-out at the south centre):

.. image:: img/pollux_rob_r25_7_route_global.png

Not run
-------

No detailed route, hold buffer stage, ECO, final files, views from the
routed partition or sign-off run of the partition exist for the RTL of
``f542464``. The top of this record is built on views of the tree stage of
r24's density trial (``6_cts.odb``, RTL of ``f167bc5``, whose ports and
pins are the same).
