r20: the top routed on the views of the signed-off partition, and judged whole
==============================================================================

Why
---

The partition passes its whole sign-off run since r19, but the routed top of
r17 was built on the partition of r16, so its ``levels`` check read a failing
partition run. r19 took the top on the new views through its global route
(-384.9 ps, 6,334 overflow). This run finishes that build and judges it.

Build
-----

The flow of ``d289cd9``, on the partition of r19 (its GDS identical to the
one that r19's whole run judged), from the global route of r19 on:

========================== =================================== =====================
Stage                      Result                              Time
========================== =================================== =====================
detailed route, pass 1     65,833 markers (r17: 67,439)
detailed route, pass 2     22,240 markers (r17: 22,636)        68 min, 27.0 GB
hold buffer stage          none at the top (database copied)
ECO                        no swaps (``eco_swaps 0``); setup   158 s
                           -332.1 ps, hold -178.6 ps
final                      131,892 fill cells, 189,968         101 s
                           instances, -332.1 ps
GDS                        222 MB                              20 s
========================== =================================== =====================

Sign-off
--------

``signoff run signoff/pollux_rob.toml -j 8 --record`` on this database, with
the partition's whole run of r19 under ``build/signoff/rob_partition``
(53 minutes). It ends ``SIGNOFF FAIL``: 21 checks pass; ``levels`` fails only
because its pending row no longer fails (the partition item passes: the
partition run says PASS on the same GDS and RTL), so that row is removed;
routing, ir, drc, lvs, slack, clocks and electrical stay open. The figures are
in ``runs/signoff.csv``.

================================ =============================== ===============================
Item                             r17 (views of r16)              r20 (views of r19)
================================ =============================== ===============================
setup at SS                      -386.9 ps, 1,966 endpoints      -300.6 ps, 1,588 endpoints
                                                                 (96.9 ns in all)
setup at TT / FF                 -209.4 / -132.9 ps              -149.8 / -75.6 ps
output setup at SS               -148.7 ps, 110 of 204           -119.7 ps, 129 of 204
hold at SS / TT / FF             -260.2 / not given / -271.6 ps  -203.7 / -174.7 / -181.9 ps
                                                                 (577, 684 and 1,273 endpoints)
port skew at SS / TT / FF        91.2 / 99.4 / 103.6 ps          116.1 / 85.0 / 85.6 ps
clock slew at TT                 186.1 ps on 1 pin               194.5 ps on 3 pins
slew at SS                       715 pins, 2.778 ns              900 pins, 1.982 ns
capacitance                      2 pins, 98.4 fF                 3 pins, 98.3 fF
static drop VDD / VDD_SW / VSS   1.63 / 1.46 / 1.98%             1.64 / 1.46 / 1.98%
power                            389.7 mW                        389.5 mW
routing checker                  21,544 violations, 36 of 40     20,962 violations, 37 of 41
                                 items fail                      items fail, 6,461 traced shorts
drc                              22 of 25 items fail             21 of 24 items fail
lvs                              473 shorts                      492 shorts
levels                           fails (partition of r16)        partition item passes
================================ =============================== ===============================

The worst setup path at SS runs from a row buffer of the final merge
(``u_merge.g_row[1].u_rl_buffer.read_slot[3]_reg``) to the egress register;
the worst hold path at SS is the ingress's input port path
(``in_data[0]`` to ``u_ingress.port_data[0]_reg``), at TT and FF a scan
path between the south row merge's buffers. The electrical check now also
fails ``port_buffers``: ten scan inputs reach logic with no buffer between.

Where the checker's 20,962 routing violations lie (by their reported
location): 6,992 in the top block area, 6,547 in the centre channel, 3,703 at
the ingress in the west margin at the centre channel (x below 25 um,
y = 180 to 250 um), 3,270 in the north margin, 238 in the spine and 212
elsewhere.

Own scripts on this database
----------------------------

``make -k -j2 flat-timing check-final scan-sim-partition scan-sim-top
sw-off-sim xreset-sim`` with the scripts of ``d289cd9``:

======================================= ==============================================
Script                                  Result
======================================= ==============================================
flat timing, func and func_sw_off, SS   setup -525.7 ps, hold -242.4 ps (fails)
flat timing, func and func_sw_off, FF   setup -238.0 ps, hold -181.9 ps (fails)
flat timing, shift, SS / FF             setup met (5,282 / 5,539 ps), hold -122.1 /
                                        -125.3 ps (fails)
floorplan and scan check, both levels   pass; the damaged copy of tests/cases/rails_bad
                                        fails as it should
scan shift, partition netlist           pass, 2 chains of 4,496 flops, 1,016 bits each
scan shift, top netlist                 fails: with the scripts of ``d289cd9`` before
                                        shifting (2 scan flops match the clamp
                                        register pattern, where the script expects
                                        one or four); with the script of this commit
                                        all 19 chains shift with their traced length
                                        and polarity, and the clamp-closed phase
                                        fails on chains 8 to 15
four-state simulation, VDD_SW off       pass, 2,400 descriptors in order
four-state reset simulation             pass
======================================= ==============================================

The top's scan shift simulation finds ``u_regs.clamp_reg`` and one copy,
``u_clamp7.clamp_local_reg``: synthesis merged the four clamp copies of
commit ``64ca66f``, which have the same next state, into one, as it did the
broadcast registers before they were kept. The copies were meant to put a
clamp register beside each clamp; the routed top has one, whose QN drives a
single OR2 (``_38651_``, the enable) that feeds all 636 clamp gates, and
that gate's input is the worst slew pin of sign-off's electrical check
(1.982 ns at SS). The script, written for either the block area's register
or four copies, stopped on the count. It now takes the block area's
register with one to four copies, and holds the clamp logic behind each; on
this netlist it then shifts all 19 chains (partition chains 4,476 bits
each, top chains 16 and 17 1,016 bits, chain 18 8,873 bits), and fails its
clamp-closed phase: with the clamp registers held at 1 and ``test_mode``
low, ``scan_out`` of chains 8 to 15 (partitions 4 to 7) still toggles
(20 minutes). The cause was not found in this run and the miss stays
listed. ``flow/pollux_rob/synth.tcl`` now keeps the four copies (a trial
synthesis has ``u_clamp4`` to ``u_clamp7.clamp_local_reg`` and
``u_regs.clamp_reg``); no layout has been built from it yet.

The configuration with ``VDD_SW`` off (``signoff/pollux_rob_sw_off.toml
--only power,ir``) was run again on this database; see the pending row
``pollux_rob_sw_off:ir`` for its figures.

The routed top:

.. image:: img/pollux_rob_r20_9_final.png
