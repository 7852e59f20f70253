r32 and r33: a delay at each partition's clock pin at the top
=============================================================

Why
---

In r30 (the top on the views of r29) the partitions' output paths, into the
row merges' buffers, held most of the top's hold misses at the global route
(2,896 of 3,843 endpoints, by up to 128 ps) with 130 to 490 ps of setup to
spare, while their input paths missed hold by at most 17 ps. The registers of
the top that capture the partitions' outputs are clocked behind chains of up
to 16 delay buffers that the tree builder adds, later than the partitions
launch them. The tree stage's hold repair stops at its limit of 5% more cells
in every run, so what it leaves reaches sign-off. A delay in front of a
partition's clock pin moves the hold of its outputs up and that of its inputs
down by the same amount, and the inputs are fewer endpoints, each without the
fanout into eight buffer entries that an output has.

Changes
-------

* ``a8a6de6`` (r32): after the tree and before repair, each partition takes
  BUFx4 buffers in front of its clock pin until the delay added at FF
  reaches half the difference between the worst hold of its inputs and of
  its outputs, less what keeps the setup margin on its outputs.
* ``771dd81`` (r33): buffers are added one at a time while the worst hold of
  the partition's outputs is below that of its inputs and its outputs keep
  the setup margin. In r32 the delay was measured at FF, while the worst
  hold is partly at SS, where the buffers are about twice as slow.

Both start from the placed top of r30 (the top RTL of ``5bf4ad8``, the views
of r29), at seven threads, and run the tree stage and the global route by
hand with the flow's stage scripts; r33 then goes on to GDS the same way.

Tree stage
----------

=========== ============================================ ============================
Run         Delays (buffers, ps added at FF)             After repair
=========== ============================================ ============================
r30         none                                         -278.8 ps; hold misses on
                                                         2,297 endpoints, 74.2 ns
r32         3 to 8 buffers a partition, 32.8 to          -278.8 ps; 1,015 endpoints,
            109.9 ps                                     38.8 ns
r33         2 to 6 buffers, 19.2 to 83.3 ps              -278.8 ps; 818 endpoints,
                                                         36.4 ns
=========== ============================================ ============================

The stage's hold repair stops at its limit of 5% more cells in all three
(2,775 to 2,777 buffers). The hold counts are from a scratch script (not
kept) that timed each saved database with placement estimates and sorted the
misses by where they start and end; in r30 the partitions' outputs held
1,281 of them (27.9 ns), in r32 none and in r33 18. Most of what is left in
r33 lies between top registers (621 endpoints, 21.3 ns, worst -130.0 ps, the
same as in r30) and on input ports (131 endpoints, 15.0 ns).

Global route
------------

=========== ========== ========== ========== =====================================
Run         Overflow   Setup      Hold       Hold misses (scratch script)
=========== ========== ========== ========== =====================================
r30         2,880      -297.7 ps  -235.1 ps  3,843 endpoints, 94.3 ns, worst
                                             -154.3 ps
r32         2,496      -299.6 ps  -270.1 ps  2,030 endpoints, 59.1 ns, worst
                                             -132.7 ps (partitions' inputs -29
                                             to -133 ps, outputs +16 to +83 ps)
r33         2,618      -322.1 ps  -247.3 ps  1,974 endpoints, 49.7 ns, worst
                                             -92.1 ps
=========== ========== ========== ========== =====================================

Setup and hold are the stages' own worst slacks. The scratch script timed
the saved routes again from their guides, with estimates that differ from
the stage's own by up to 150 ps on hold: by its counts and totals both
trials halve the hold misses, while the stages' own worst hold is 12 to
35 ps worse than in r30. Which of the two holds after the detailed route is
for the extracted database to show. The worst setup path of r33 at the
global route, into partition 3's ``ar_data[85]``, loses 614 ps on one wire
(1.84 ns of slew) that detours round full tiles; in r30 the worst was an
input port path.

The global route of r32 (the first rule), whose inputs' hold misses led to
the rule of r33:

.. image:: img/pollux_rob_r32_7_route_global.png

Detailed route and later stages (r33)
-------------------------------------

The first detailed route of r33 was killed by the kernel for memory after
40 minutes (25.3 GB, 33,261 markers at 80% of its first pass), while the
partition's whole sign-off run of r31 and its scan shift simulation ran
beside it. It was started again from the saved global route, with the views
and GDS of r31's partition in place of r29's for the later stages; the
outlines and pins of the two partitions are the same (their LEFs differ only
in the obstruction rectangles).

=================== ============================================== ==========
Stage               Result                                         Time
=================== ============================================== ==========
detailed route      54,174 markers after the first pass, 14,221    93 min,
                    after the second (r30: 54,535 and 15,320;      27.5 GB
                    r21: 14,875)
hold buffer, ECO,   no hold buffers, no swaps; -362.7 ps (TNS      5 min
final, GDS          -75.1 ns), hold -234.4 ps in the flow's
                    report (r30: -327.1 ps, -86.6 ns, -238.0 ps);
                    196,245 instances
=================== ============================================== ==========

The floorplan check on the routed database passes, its ``switched_rails``
item included.

.. image:: img/pollux_rob_r33_9_final.png

Sign-off (r33)
--------------

``signoff run signoff/pollux_rob.toml -j 6 --only slack,clocks,electrical``
on the routed top, with r31's views (8 minutes). A second run of routing,
lvs, power, ir and levels, a run of drc, the scan shift and ``VDD_SW``-off
simulations and the flat timing of the other modes were started beside it;
what had finished when the working window closed is in the README.

=========== ==================================================== ===========================
Check       r33                                                  r27 / r21
=========== ==================================================== ===========================
setup       -362.7 ps at SS on 689 endpoints (68.4 ns in all),    -299.1 ps on 1,122
            -90.7 ps at FF; output setup -158.3 ps on 130 of      (70.2 ns) / -289.1 ps
            204 ports
hold        -234.4 ps at SS on 1,194 endpoints (35.5 ns),         -209.1 ps on 3,389,
            -232.2 ps at FF on 2,886 (110.9 ns); shift met        -225.1 ps on 4,519 /
                                                                  -108.0, -107.9 ps
port skew   105.3 ps at SS (137 of 295 port registers over)      85.7 ps / 68.0 ps
clock slew  140.4 ps at TT on 9 pins                             202.9 ps on 2 / 79.6 ps
electrical  733 pins over the slew limit at SS (worst 3.72 ns)   555 (4.50 ns) / 607
=========== ==================================================== ===========================

The hold misses fell to a third at SS and by a third at FF against r27,
whose partition had no delays (how many still start or end at a partition
was not counted); the worst hold lies inside the top, between the south row merge's buffer entries
and its output register (``u_row_south.g_port[0].u_rl_buffer`` to
``row_rl_data``). The worst figures are worse than r27's and far from r21's: the worst setup
path starts at the reset block's ``partition_rst_n[7]`` register, and the
port skew and slew misses grew. Flat timing across both netlists on r33
(func and func_sw_off at SS): setup -433.7 ps, hold -234.4 ps (r27:
-470.0 ps and -209.1 ps); func_sw_off at FF -155.1 ps and -232.2 ps,
shift at SS hold -169.5 ps; the run of func at FF was killed for memory.

A second sign-off run (routing, lvs, power, ir, levels) beside it: lvs finds
295 shorts (r27: 356, r21: 318), routing finds 12,971 violations in all 31
of its rule items and 4,229 traced shorts (r27: 14,058; r21: 13,806), levels
passes on r31's partition, power and ir pass (each partition counted
at the 45.09 mW of its own run). The four-state simulation with ``VDD_SW``
off (``make sw-off-sim``) passes. The top's scan shift simulation (``make
scan-sim-top`` with the final databases taken as made, 18 minutes) passes
through all 19 chains, and the floorplan check passes.

