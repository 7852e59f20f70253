r24: the due read under held-back releases, and the partition laid out again
============================================================================

Why
---

While the merges held a partition's releases back, its window stage was full
on most cycles, and the release engine dropped every pick of a due context
outside the context cache whenever the stage was full. A drop counted as
taken, which also cleared the wait that forces a read after 64 cycles, so a
lone gap stayed open until the load stopped. The bench's ``stall_expiry``
phase drives that load: one descriptor a cycle from 48 connections,
``out_ready`` at a random 90%, TICK_PERIOD 67, and six lone gaps.

Change
------

The pick of an uncached due context now waits while the window stage is
full, and the wait forces the read after 64 cycles as it does behind
arrivals (``f167bc5``). The fetch is accepted, and moves from the second
lookup cycle to the context stage, only in a cycle in which the window
stage has room. The pick is dropped, and a fetch already in the second
lookup cycle given up, only while the full stage's oldest arrival waits for
the release engine (``fetch_yield``, from a register, so that the judgement
does not reach the fetch path), since the fetch would then hold the engine
that the arrival waits for.

=========================== ================ =============================
Lone gap (seed 1)           RTL of 10e14e8   RTL of f167bc5
=========================== ================ =============================
3 (partition 1, in at 1015) out at 2610      out at 1443
4 (partition 4, in at 1308) out at 2609      out at 1808
5 (partition 6, in at 1471) out at 2613      out at 2007
largest lateness            1,394 cycles     335 cycles (347 with seed 3)
=========================== ================ =============================

Lateness counts from three tick periods after the ``in_*`` transfer. On the
earlier RTL the three gaps were held until the load stopped at cycle 2432.
On the mended RTL they leave while the load runs, with 111, 71 and 48 of
their partition's descriptors leaving after them. A probe of the mended RTL
found the forced read after 64 cycles every time. The rest of the delay is
the descriptor's own wait behind the partition's earlier arrivals before it
is judged (its pick came at 290 and 328 cycles after ``in_*`` for gaps 4
and 5), about 40 cycles for a release credit and about 90 in the merges. The
specification now says that no cycle bound holds under held-back releases.

Synthesis of the partition: 48,016 cells and 10,038.9 um2 (r22: 47,029 and
10,003.1 um2).

Layout
------

Flow of ``4d056a5`` and later, on the floorplan of r23 (macros flipped,
channel feet of 0.75), placement at four threads, the tree and the routing
at eight.

================ ================== ========= ======================
Stage            Setup (SS)         Hold      Other
================ ================== ========= ======================
global placement -69.0 ps, -21.4 ns
placement        -14.4 ps           -1.9 ps
tree             -33.1 ps, -0.26 ns -16.5 ps
global route     see below
================ ================== ========= ======================

The first global route ended with 42 overflow after its 100 rounds and the
stage stopped (GRT-0116). The overflow lay on the east register block
(x = 160 to 180 um, y = 86 to 96 um, horizontal, 26 of the 42) and at the
mouths of the macro channels (y = 40 to 50 um). The partition's route stage
now leaves up to 100 overflowed tiles to the detailed router, which clears
such counts in its first passes, and stops above that. The limit's check
was seen to fail on this route's report with a limit of 10.

Output ports on the global route
--------------------------------

On the tree database of r23 the global route took the 12 um net from the
inverter after ``rl_data[88]_reg`` to its port buffer down M5 to y = 50 um
and back, about 100 um, around the congested rows near the north edge. The
inverter then drove 24.2 fF with a 271 ps slew, and the port path read
-169.6 ps on the routed estimates against -13.8 ps after placement. A global
route with 10% of the nets routed as critical ran for over 50 minutes
without ending and was stopped.

The top of r23
--------------

The top built on views of r22's tree stage (flow of ``10e14e8``, the same
top netlist as the present RTL's) reached its final stage after the record
of r23 was written:

===================== =====================================
Stage                 Result
===================== =====================================
placement             -112.6 ps (``rst_n`` input)
tree                  -275.8 ps, hold -77.4 ps
global route          2,201 overflow, -384.3 ps
detailed route        48,524 and 11,057 markers (two passes)
final                 -357.2 ps (TNS -151.1 ns), hold -139.3 ps
===================== =====================================

The final database holds 59,152 cells and blocks and 141,493 fillers. No
sign-off run was made on it, since the partition of its views was never
routed.

.. image:: img/pollux_rob_r23_9_final.png

Not run
-------

Setup repair on the global route's estimates took over 90 minutes and
ended at -365.5 ps over 1,910 endpoints (TNS -48.0 ns), worst
``u_egress.release_entry[124]_reg`` through the bank-read mux. Hold repair
then started from -201.6 ps over 1,401 endpoints (bank write-data pins
among them) and had not ended when this record was written, so the
partition has no detailed route, hold buffer stage, ECO, final files or
sign-off run of the present RTL. A trial at a placement density of 0.62
(against 0.70), from the same floorplan, spreads the east register block:

================== ==================== ====================
Stage              density 0.70         density 0.62
================== ==================== ====================
global placement   -69.0 ps, -21.4 ns   -86.4 ps, -19.4 ns
placement          -14.4 ps             -19.6 ps
tree               -33.1 ps, -0.26 ns   -39.3 ps, -0.08 ns
global route       42 overflow, 33 min  0 overflow, 10 min
before repair      -612.6 ps, 2,101     -107.8 ps, 1,754
                   endpoints, -76.9 ns  endpoints, -12.7 ns
================== ==================== ====================

At 0.70 (tree stage) the east third packs solid, and at 0.62 it is spread
as far as the macro row:

.. image:: img/rob_partition_r24_6_cts.png

.. image:: img/rob_partition_r24_density62_6_cts.png

The trial ran the flow of ``1037bdf`` with only the density changed, which
is the flow of ``f606d42``. The 0.62 density is committed with this record (its placement passes the
floorplan check at 50.1% and sign-off's early checks), and the partition's
layout starts again from global placement. Its repair and later stages had
not ended. The top was started again on views of this run's tree stage
(flow of ``1037bdf``, tree and routing at seven threads) and had not passed
its placement. ``make probe-flush`` on this RTL fails as before (229 of 364
trials).
