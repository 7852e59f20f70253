r31: the partition with the register file's read clock on its own leaf
======================================================================

Why
---

The routed partition of r29 (RTL of ``2e963dc``) missed setup by 11.8 ps at
SS on three reads of the register file into the window stage, and broke the
slew limit on five pins behind hold buffers of the route stage. The register
file's read and write clocks and a table way hung on one BUFx12 leaf of
84.5 fF, which clocked the register file 56 ps after the capturing register;
the read itself takes 240 ps at SS. Timed again on r29's routed database, the
register file's read address inputs had at least 72 ps of setup before their
hold buffers, while its write data had as little as 33 ps, so only the read
clock could move earlier.

Changes
-------

* ``1fe8901``: after the tree, each clock pin listed in
  ``own_leaf_clock_pins`` (the register file's read clock alone) is moved to
  a BUFx12 of its own beside the macro, fed from the net that feeds its leaf.
  The route stage repairs slew and capacitance again after its hold repair.
* ``ba01b64``: the ECO's choosing session reads the SDC again once the
  extracted parasitics are loaded, and paths from input ports through logic
  join its setup swaps (see the second ECO below).

Two trials of the tree builder's own settings came first, each on a copy of
r29's placed database at two threads: ``-delay_buffer_derate 0`` and ``0.5``
gave the same tree and the same 10,281 hold buffers as r29 (the macros' delay
buffers stayed), and ``-macro_clustering_size 1`` stopped the tree builder
with a crash. Neither was kept.

The run
-------

``make partition-final partition-views`` on ``1fe8901`` (six threads to the
global route, eight from the detailed route on), from r29's placed database,
whose stage inputs were unchanged; then the ECO, final and view stages again
on ``ba01b64``. Sign-off: ``signoff run signoff/rob_partition.toml -j 6``,
with ``--record`` for the whole run, and ``--only slack,electrical`` between.

=================== ================================================ ==========
Stage               Result                                           Time
=================== ================================================ ==========
tree                -0.8 ps; the read clock on ``clkbuf_own_0``,     192 s
                    236 ps at the tree stage against 295 ps in r29;
                    hold repair added 8,734 buffers (r29: 10,281)
global route        0 overflow; -6.3 ps after setup repair, -18.4 ps  39 min
                    at the stage's end after hold repair and the
                    new slew repair (13 nets), on the egress's
                    release counter into ``rl_data`` (r29: -55.2 ps
                    at the stage's end)
detailed route      0 markers after 5 passes                         35 min,
                                                                     21.1 GB
hold buffer stage   no buffer chosen, the routed database kept       2 min
ECO (first)         139 setup swaps and 347 port path swaps; the     4 min
                    flow's report +4.3 ps
ECO (second)        190 setup swaps, 246 port path swaps (439 in     5 min
                    all); the flow's report -2.2 ps (see below)
=================== ================================================ ==========

Sign-off on the first final database: electrical passed (no pin over the
slew limit), and slack failed by 10.7 ps at SS on ``cfg_flush`` to
``flush_reg``, 2.3 ps on ``rl_credit`` and 1.6 ps on ``dp_credit``: each
reaches its register through an AND gate, so it is no port path in the
ECO's sense (buffers alone), and the ECO's setup swaps took only paths
between registers. The ECO's choosing session had also read the SDC before
the parasitics, so its port budgets counted from another register than
sign-off's (``u_arrival.entries[1062]_reg`` rather than one at 298 ps),
and the flow's report read +4.3 ps where sign-off read -10.7 ps. The
register file's reads met.

After ``ba01b64`` the ECO read -36.6 ps before its swaps with sign-off's
budgets, and the three paths +1.9, +0.5 and +1.2 ps after them. The later
sessions of the ECO and final stages still read the SDC before their
parasitics, so their reports (-2.2 ps) count from the other register.

Sign-off
--------

The whole run with ``--record`` (27 minutes at six jobs, beside the top's
detailed route) ends ``SIGNOFF PASS``: all 27 applicable checks pass, and
``runs/signoff.csv`` holds its figures. The rows ``rob_partition:slack`` and
``rob_partition:electrical`` are removed from ``signoff/pending``. The
partition's scan shift simulation (``make scan-sim-partition``, 12 minutes)
and the floorplan check on the routed database pass (9.0% SLVT).

=========== ================================================================
Check       Result
=========== ================================================================
slack       setup +0.5 ps at SS (``rl_credit`` to ``release_credit_reg``),
            +28.3 ps at TT, +45.1 ps at FF; output setup +19.7 ps; hold
            +3.3 ps at SS, +4.0 ps at TT, +3.5 ps at FF (``ar_data[2]``)
electrical  no pin over the slew limit (worst ``_48345_/A`` at 267 ps
            against 320 ps), no capacitance over
ir          VDD 0.361%, VSS 0.322% against the 0.6% share
mutants     27 of 30, 20 of 20 in control logic (43.3% by the
            partition's own workload run alone)
power       45.1 mW on the workload run at SS
=========== ================================================================

The slack is thin: the worst setup path has 0.5 ps, and the port budgets
count from the register nearest the mean clock arrival, which a new route
can move by several ps (as in r19).

.. image:: img/rob_partition_r31_9_final.png
