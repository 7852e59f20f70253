r27: make signoff from a clean checkout, with the bump list of the present die
==============================================================================

Why
---

``make signoff`` on a clean checkout of ``279a564`` stopped at ``make
power-sources``: the committed bump feed points
(``flow/pollux_rob/power_sources.toml``) were those of the die of
632.88 x 328.32 um, while the top's floorplan on the partition outline of
196.56 x 99.36 um builds a die of 632.88 x 341.28 um, whose grid stage writes
other feed points. So the top had no sign-off run, and the top's figures in
``runs/signoff.csv`` (r21) could not be made again from the repository.

Change
------

``4aaeeeb`` commits the feed points that the top's grid stage writes for the
present die (VDD 1,184, ``VDD_SW`` 408 and VSS 2,176 points, from 63, 21 and
72 bumps; the old file had 832, 544 and 2,176) and has ``signoff-top`` and
``signoff-sw-off`` reach ``power-sources`` before ``top-final``, so that a
serial make compares the two right after the top's grid stage. ``make
power-sources`` fails on the old file with the message of the failing run and
passes on the new one.

The file was first written by the top's grid stage on views of the placed
partition (``PARTITION_VIEW_SOURCE=5_place.odb``, 16 minutes from RTL); the
grid stage of the run below, on the routed partition's views, wrote the same
file byte for byte.

The run
-------

``make -k -j3 signoff FLOW_THREADS=8 TOP_THREADS=8`` in a clean clone of
``4aaeeeb`` (the partition's stages were started on a clone of ``279a564``,
whose flow is the same, and the make was started again with three jobs once
the partition's views were written, so that the top's stages did not wait
for the partition's sign-off run and scan simulation; every stage kept its
database, as the stamps follow content).

=========================== ======================================= ==========
Stage                       Result                                  Time
=========================== ======================================= ==========
partition, synthesis to GDS the figures of r26 at every stage           75 min
                            (47,144 cells; placement -18.6 ps,
                            global route 0 overflow, -37.1 ps;
                            0 markers after the detailed route)
partition, views            LEF and one Liberty view a corner           1 min
top, synthesis to global    placement -89.0 ps, tree -252.2 ps,         55 min
route                       2,032 overflow, -296.4 ps, hold
                            -240.3 ps (as in r26)
top, detailed route         55,264 markers after the first pass,        95 min,
                            15,548 after the second                     28.2 GB
top, hold buffer, ECO,      no hold buffers, no swaps; -299.1 ps,       4 min
final, GDS                  hold -223.9 ps; 196,078 instances
=========================== ======================================= ==========

Verdicts
--------

============================== ===================================================
Step                           Result
============================== ===================================================
``power-sources``              passes: the grid stage on the routed partition's
                               views wrote the committed file byte for byte
partition, whole run           ``SIGNOFF OPEN``: 25 pass; slack (-1.3 ps and
                               -3.3 ps at SS), ir (VSS 0.612%) and mutants (25 of
                               30) fail under their pending rows, with the figures
                               of r26 and the bench of ``dfabb64``
top, whole run                 ``SIGNOFF FAIL``: 22 pass; routing, drc, lvs,
                               slack, clocks, electrical and levels fail under
                               their pending rows; record fails (die and core
                               area 4% over the figures of r21 in
                               ``runs/signoff.csv``, hold -225.1 against
                               -108.9 ps, four bench figures not recorded)
``VDD_SW``-off configuration   drops pass (VDD 1.50%, ``VDD_SW`` 1.62%, VSS 1.70%
(power and ir)                 against 1.8%); the run fails only because its
                               pending row names nothing that fails, and the row
                               is removed
flat timing                    fails in every mode: func and func_sw_off setup
                               -470.0 ps and hold -209.1 ps at SS, -189.7 ps and
                               -225.1 ps at FF; shift hold -209.1 and -204.1 ps;
                               no net unannotated
floorplan check, both levels   passes (top: die 632.88 x 341.28 um, channels of
                               10.80 um, 9.5% SLVT, switched rails); its damaged
                               copy fails as it must
scan shift simulation          passes at both levels (2 chains in the partition,
                               19 at the top, the clamps closed on ``scan_out``
                               [15:8])
four-state reset simulation    passes
``VDD_SW``-off simulation      passes (2,400 descriptors released in order)
``make`` exit status           2, from the top's whole run, the ``VDD_SW``-off
                               run and the six flat timing runs
============================== ===================================================

The top's figures against r21 (older partition, die 632.88 x 328.32 um):

========================= ========================== ==========================
Figure                    r27                        r21
========================= ========================== ==========================
setup at SS               -299.1 ps, 1,122 endpoints -289.1 ps, 781
hold at SS / FF           -209.1 / -225.1 ps         -108.0 / -107.9 ps
output setup at SS        -142.8 ps, 101 of 204      -157.2 ps, 56 of 204
routing violations        14,058 (32 of 36 items)    13,806 (32 of 36)
lvs shorts                356                        318
port skew at SS           85.7 ps                    68.0 ps
pins over slew at SS      555                        607
power (workload)          386.5 mW                   388.3 mW
========================= ========================== ==========================

By location, 6,036 of the routing violations lie in the north channel, 3,399
in the north margin, 2,512 in the top block area and 1,506 in the south
channel. The worst setup path runs from ``u_bcast_north.ar_data[88]_reg`` into
``u_part5``, as in r21; the worst hold endpoints are between scan neighbours
of the south row merge and on its release buffer's stored data.

.. image:: img/pollux_rob_r27_9_final.png

``signoff run signoff/pollux_rob.toml -j 8 --record`` on the same databases,
with the partition's run of this make under ``build/signoff/rob_partition``
(68 minutes), ended ``SIGNOFF OPEN`` with the same 22 checks passing and
every failing check under its pending row, and wrote the top's figures into
``runs/signoff.csv`` (the partition's rows, from r26, equal this make's
partition run).

Report excerpt (``build/signoff/pollux_rob/report.json`` of the top's run)::

    FAIL  record       21 of 28 items passed
    SIGNOFF FAIL pollux_rob (not signed off): 22 passed; failed: record;
      open: routing, drc, lvs, slack, clocks, electrical, levels;
      not applicable: frozen, antenna, rebuilt, faults

and of the run with ``--record``::

    SIGNOFF OPEN pollux_rob (not signed off): 22 passed; open: routing, drc,
      lvs, slack, clocks, electrical, levels; not applicable: frozen,
      antenna, rebuilt, faults, record
