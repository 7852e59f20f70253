r26: the cut of an endless run, and the partition routed on the raised macros
==============================================================================

Why
---

A connection that sends one descriptor a cycle in swapped pairs stays ahead
of its head, so its head slot is always held and the release engine's run on
its context never ended. The engine took the timer sweep's pick only at the
end of a run, so a lone gap in the same partition stayed open for as long as
that connection sent, with both outputs ready. The scheduler's pick could also
stand on the streaming context itself, picked in a cycle between two of its
runs, and then no other due context of the partition could be picked.

Change
------

Once the present pick has waited 64 cycles, the engine cuts the run after its
next slot (``ca56a05``). A cached pick is taken in the same cycle, an uncached
one through the state fetch. The context cut off keeps its ready bit in the
context cache and in the timers, so it is served again. A pick whose context
is already in service counts as taken, and the scheduler picks again. The
forced state that a sweep holds no longer cuts runs, it only prefers the pick
at a run's end, and while it holds and no pick is made yet the engine waits
the two cycles for the next pick instead of starting a run (``4728459``).

The testbench's ``stream_expiry`` phase has the stream and three lone gaps in
one partition (``46359cc``), and the ``entry_expiry`` phase repeats a shorter
stream in every partition with the stream in each cache entry (``dfabb64``).

==================================== ======================= =========================
PSN 1 of the lone gaps, cycles       RTL of f542464          RTL of 4728459
past three tick periods
==================================== ======================= =========================
outputs ready (bound 97, +6)         2,808, 2,165 and 1,636, 20, 64 and -10
                                     all after the stream
                                     stopped
``out_ready`` at 90%                 after the stream        28, 67 and 37
                                     stopped
==================================== ======================= =========================

The first version of the cut (``ca56a05``) left the second gap at 278 cycles:
the context freed at the cut and the gap context came due on the same tick,
and the engine took the stream back in the cycle before the next pick was
made, so the gap waited 64 cycles more. The wait for the next pick mends it.
A cut on the forced state of a sweep instead of the pick's own wait cut every
run after one slot and stalled the reorder phase's arrivals for over 200
cycles, which is why only a pick's own wait cuts.

The bench figures that the specification states did not move: ingress rate
1.0, latency 17 edges, burst rate 1.0 and 0.9428 over the whole burst, gap
expiry 381 cycles. The top's mutant check caught 25 of 30 at first, with a
new survivor in the cut's cache ready bit, and 26 of 30 and 19 of 20 with the
entry phase (verification plan, Mutant check). ``.ci/run`` passed on a clean
clone of ``3afc59e`` in 24 minutes beside the layout.

Synthesis of the partition: 47,151 cells and 10,032.9 um2 (r25: 47,432 and
10,046.8 um2).

Layout
------

Flow of ``3afc59e`` on the floorplan of ``298f81e`` (every macro raised onto
the M4 tracks), placement density 0.62, the clock nets globally routed
without their non-default rules, eight threads a stage. The ECO and the
stages after it come from ``533734f``.

================ ======================= ==================================== ======
Stage            Setup (SS)              Hold (before repair, after)          Cells
================ ======================= ==================================== ======
global placement -77.4 ps, -4.97 ns                                           51,785
placement        -18.6 ps, -0.02 ns                                           52,739
tree             -23.8 ps, -0.02 ns      -33.3 ps over 7,327 endpoints, +1.7  64,227
global route     -37.1 ps, -0.54 ns      -31.0 ps over 1,073 endpoints, -7.8  65,332
detailed route   0 markers
================ ======================= ==================================== ======

Times: global placement 3.7 minutes, placement 2.7, tree 3.5, global route 50
(hold repair about 37 of them), detailed route 44.6 (peak 21.0 GB).

The global route ended without overflow, and its setup repair left -21.6 ps.
Hold repair started at the tables' address pins and inserted 10 buffers, two
of them on the write path into bank 0's chip enable, which the stage's report
then reads at -37.1 ps. The detailed route converged to 0 markers in its
eighth pass, with no stop on the macro pins. The hold buffer stage timed the
147 input port paths one corner a session and chose no buffer (one path short
of the 3 ps margin), so the routed database went on as it was.

.. image:: img/rob_partition_r26_8_route.png

The register file's reads
-------------------------

The first ECO (230 threshold swaps) and sign-off's whole run on its final
database left setup at -19.0 ps at SS on five endpoints, all from the
register file's read data to the window stage's held offsets, whose cells
were already SLVT, and -3.3 ps on the ``st_init_done`` output. Hold passed at
every corner. The register file shares its clock leaf with both tables
(``clkbuf_leaf_17_clk``, BUFx12 driving 105 fF), which reached it at 294.6 ps
against 241 ps at the capturing registers::

   clkbuf_leaf_17_clk/Y (BUFx12_ASAP7_75t_L)   slew 133 ps   130.5 ps   269.6
   u_context.u_rf.u_macro/rclk                               25.0 ps   294.6
   u_context.u_rf.u_macro/rdata_out[0]                      239.8 ps   534.4
   ...
   u_window.held_offset[23]_reg/D                                     1036.8
   slack (VIOLATED)                                                    -19.0

Timed on the final database, one corner a session as sign-off reads it, with
that leaf in other cells:

==================== ============== ============= ==========
Leaf cell            SS setup       SS TNS        hold SS/FF
==================== ============== ============= ==========
BUFx12, LVT (routed) -19.0 ps       -66.8 ps      1.5/3.0
BUFx12, RVT          -52.4 ps       -688.5 ps     1.5/-0.8
BUFx12, SLVT         -6.5 ps        -36.1 ps      1.5/3.0
BUFx16f, LVT         -5.4 ps        -29.5 ps      1.5/3.0
BUFx24, LVT          -5.8 ps        -25.5 ps      1.5/3.0
==================== ============== ============= ==========

The larger cells would need placement and routing, the SLVT flavour keeps
every wire, and the tables' write paths then become the worst (-5.4 ps at
``wd_in[43]``), which the ECO's own swaps reach. The ECO's choosing session
now tries the flavours of every leaf that clocks a macro and keeps the best
setup slack at its macros with their hold kept (``533734f``). It took SLVT
for that leaf (-19.0 to -0.5 ps at the macros in its session) and kept the
banks' two leaves, whose macro pins read no finite slack in that session, so
those leaves were not judged. That is a weakness of the step.

Sign-off
--------

The whole run with ``--record`` on the final database of ``533734f``, with
the configuration of ``3afc59e`` (``signoff run signoff/rob_partition.toml
-j 8 --record``, 24 minutes) ended ``SIGNOFF FAIL``: 23 checks pass, among
them routing's rule items, drc (on 40 of 200 windows), lvs, equiv, rtl,
gatesim, crossings, clocks, electrical and power (45.0 mW), and four fail::

   FAIL  slack    setup/func/SS: -0.001271 ns, cfg_flush to flush_reg/D; 2 of 18468 endpoints miss
                  output_setup/func/SS: -0.003349 ns, st_init_done_reg/QN to st_init_done
   FAIL  ir       drop/VSS: 0.61222 % (at most 0.6), 3.86 mV at clkbuf_leaf_16_clk (157.896, 2.7)
   FAIL  mutants  all: 24 of 30 caught (at least 26), with the top's runs as an extra bench
   FAIL  routing  pending/*: nothing fails under the pending row rob_partition:routing: remove the row

Hold is met at every corner (+1.5 ps). The routing row was removed from
``signoff/pending``, and rows for slack, ir and mutants were added. One of
the partition draw's six survivors, a node of the skip slot's lowest-slot
tree, survived lone descriptors in every slot behind a head of 0 and was
caught once the burst run also sent them behind a head of 15, where the
skip wraps (``signoff run --only mutants``: 25 of 30).

The slack misses are on port paths, whose budgets count from the register
nearest the mean clock arrival. A further ECO step was tried on a scratch
copy of the routed database: with the constraints read again on the routed
parasitics, each cell of a port path short of the margin to SLVT, then a
faster flavour of the output register's clock leaf. In its own session it
read -1.6 ps at ``flush_reg`` and -3.0 ps at ``st_init_done``, no better,
and found no single leaf for ``st_init_done_reg``; it was not kept. The
first version of that step stopped the session with a segmentation fault
in ``PathExpanded::expand``, from a path object read after a swap.

The top on its views
--------------------

The partition's views were written one corner a session from the final
database, and the top was built on them to its global route with the flow
of ``1509059``, four threads a stage. Its floorplan stage first stopped on
its macro check, which tested every macro pin in y against the M4 tracks;
the partitions' pins are M5 rectangles on their north edge and lie on the
top's M5 tracks, so the check now tests each pin on its own layer's tracks.

================ ======================= ================ ========= ======
Stage            Setup (SS)              Hold             Overflow  Cells
================ ======================= ================ ========= ======
global placement -149.9 ps, -21.45 ns                               50,289
placement        -89.0 ps, -12.49 ns                                51,305
tree             -252.2 ps, -39.59 ns                               58,220
global route     -296.4 ps, -104.54 ns   -240.3 ps        2,032     58,659
================ ======================= ================ ========= ======

The global route ends with 2,032 overflow, 2,519 after the slew repair
(r25 on the tree-stage views of r24: 849 and 1,000), most of it on M2, M4
and M6. Its detailed route, final stages and sign-off were not run. The
congestion map of the global route (partitions and the keep-out read as
full, since their layers are blocked) shows the load in the channels, the
north margin and the top block area east of the keep-out:

.. image:: img/pollux_rob_r26_7_route_global.png

Not run on this partition: the top's detailed route, flat timing, the scan
shift and four-state simulations of routed netlists, and the configuration
with ``VDD_SW`` off.
