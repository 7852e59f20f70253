r12: the top's final database and its first whole sign-off run
==============================================================

The detailed route of r10 (``8_route.odb``, two router passes, 14,188
markers) was taken through the top's ECO and final stages and written to
GDS, with the flow of commit ``a059bc0``. The placement under it is that of
commit ``1764f0e``, before the chains were stitched by clock branch, and the
RTL is that of ``e1dfc89``, before the clamp register copies. ``signoff run``
was then run whole on it from a checkout of ``a059bc0``, with eight jobs.

Final stages
------------

========================= ==================================================
Stage                     Result
========================= ==================================================
ECO (250 s)               setup -294.6 ps, hold -216.8 ps on OpenROAD's
                          extraction; the top swaps no cell
final (168 s)             131,726 fill cells, 189,312 instances
GDS (30 s)                195 MB, no orphan cell
floorplan check           passes: die 632.88 x 328.32 um, keep-out empty,
                          channels up to 10.80 um, 7.5% SLVT, 19 chains
                          each on one rail
========================= ==================================================

The partition's routed database fails the floorplan check's utilisation
item at 58.0% against the 53% of RTL freeze. That figure is the target of the
placed partition, which CI holds, and the routed partition carries its tree,
hold and port buffers on top of it, so ``check-final`` now measures it
without judging it.

Sign-off
--------

The run took 193 minutes. The verdict is SIGNOFF FAIL. The failing and
open checks:

============ ====================================================================
Check        Result
============ ====================================================================
slack        setup -294.6 ps at SS on 3,644 of 33,393 endpoints (-100.9 ps at TT,
             -8.6 ps at FF), hold -216.8 ps at SS on 10,062 endpoints; output
             setup -74.7 ps from ``u_regs.clamp_reg`` to ``scan_out[11]``
electrical   1,480 pins over the slew limit at SS (1.118 ns at worst), two
             drivers over the capacitance limit (96.3 fF against 92.2 fF)
clocks       port skew 87.2 ps at SS against 41.7 ps (152 of 292 port
             registers over), clock slew 325 ps at TT on 241 of 16,016 pins
routing      37 of 41 rule items fail (1,924 M2 end-of-line keep-outs, 465 V3
             cut spacings among them)
drc          22 of 25 rule items fail on the 423 windows sampled (7,272 of
             M4.W.3, 652 of M4.S.2 among them)
lvs          409 shorts where the router left markers
ir           VDD 4.67%, VDD_SW 5.43%, VSS 4.05% against 1.8%, each worst at a
             partition's supply pins
crossings    71 crossings with no entry in the configuration
structure    ``apb_pwdata[31:16]`` unread and not listed
levels       the partition's whole run (r10) says FAIL
record       no row in ``runs/signoff.csv``, since the run was not made with
             ``--record``
============ ====================================================================

Lock, size, design, bench, coverage, mutants and goals pass. Placement,
equiv, rtl, gatesim, macros, grid, power, corners, parasitics, sdc,
constrained and exceptions pass too, and fail only because their pending
rows (written before the top had a final database) were still listed.
Frozen, antenna, rebuilt and faults are N/A.

The static drop is worst on the vertical centre line of a partition on
every rail. The command draws each partition's current (71.4 mA on VDD) at
the midpoint of each of its 17 M6 pin shapes, and those pins are 0.288 um
wide, so much of the drop is their own run from the nearest M7 strap to the
midpoint. OpenROAD's ``analyze_power_grid`` with only the partitions loaded
matches sign-off within 0.2 mV, and with one level made lossless at a time:

==================== ========== ========== ==========
Level made lossless  VDD (mV)   VDD_SW     VSS
==================== ========== ========== ==========
none                 29.2       34.2       25.4
M6 partition pins    3.7        7.9        6.9
M8                   18.1       22.8       11.5
M9                   22.3       19.3       14.4
M7                   26.3       29.4       20.5
==================== ========== ========== ==========

The via arrays take under 3 mV together. VSS loses most in M8 and M9,
since it carries the current of all eight partitions. A pair of M7 straps on
each partition's centre line would lower the figures to 2.85%, 3.64% and
3.63% in the same analysis, still above the limit, and mainly answers the
single-point model, so it was not taken into the flow. Whether the point
model overstates the drop needs an analysis with each partition's current
spread along its pins, which has not been written.

The configuration with ``VDD_SW`` off (power and ir only, 52 minutes) reads
389.4 mW, against 386.9 mW in the whole run, and VDD at 4.68%. The command
charges every ``rob_partition`` instance with its own run's 45 mW, so
partitions 4 to 7 still draw power in it, and its ``VDD_SW`` and VSS figures
(5.43% and 4.05%) are those of the rail on.

The worst setup path runs inside the final merge, from a row's read slot to
the egress register, where two repeaters on detoured wires take 211 and
236 ps::

   u_merge.g_row[0].u_rl_buffer.read_slot[4]_reg/QN (SDFHx4_ASAP7_75t_SL)   1.0011
   place14241/Y (BUFx6f_ASAP7_75t_SL)                                       1.2928
   place10303/Y (BUFx6f_ASAP7_75t_L)                                        1.8058
   u_merge.u_egress.first_data[46]_reg/D (SDFHx1_ASAP7_75t_L)               1.8666
   slack (VIOLATED)                                                         -0.2946

The worst hold path is a scan input between neighbouring entries of a row
buffer in the final merge, on different clock branches, which the stitching
by clock branch (r10 study) addresses.

The crossings and the unread data bits were missing from the configuration,
not from the design: the register handshake's request and acknowledge are
now listed as synchronisers, the held address, data and response as
qualified by them, the reset pins and the core reset as resets, and
``apb_pwdata[31:16]`` as unread (no writable field is wider than 16 bits).
With those entries, ``signoff run --only structure,crossings`` on the same
database passes both.
The slew misses follow from the top skipping all repair after its global
route; the flow now repairs slew and capacitance there (r13).

Flat timing
-----------

Flat timing across both netlists with each level's SPEF (``make
flat-timing``) could not read its own annotation report on its first run on
real data, and was mended. Its results on this database:

============ ============= ============== ============
Mode         Corner        Setup (ps)     Hold (ps)
============ ============= ============== ============
func         SS            -413.6         -216.8
func         FF            -111.1         -189.4
func_sw_off  SS            -413.6         -216.8
func_sw_off  FF            -111.1         -189.4
shift        SS            +5,325.5       -112.1
shift        FF            +5,476.5       -72.5
============ ============= ============== ============

No net with a load lacks parasitics. The flat worst setup path is the
broadcast into partition 5 (``u_bcast_north.ar_data[50]_reg`` to
``u_part5/arrival_data[50]_reg``), whose wire the global route estimated at
736 ps in r10; sign-off's top run, which sees the partition through its
Liberty view, stops that path at the partition pin.

.. image:: img/pollux_rob_r12_9_final.png

Own simulations
---------------

=============================== ========================================================
Run                             Result
=============================== ========================================================
scan shift (``scan-sim-top``)   passes: all 19 chains shift with their traced length and
                                polarity, partitions as their traced chains, and
                                ``scan_out[15:8]`` read 0 with CLAMP 1 and test_mode 0
                                (2,956 s); the case with test_mode low fails (485 s)
``VDD_SW`` off (``sw-off-sim``) passes: 2,400 descriptors released in order, nothing
                                unknown past a clamp with the rail off, 1,500 of 1,500
                                from partitions 0 to 3 while it was off (362 s)
=============================== ========================================================

The scan run first stopped on chains 8 to 11, whose data entered the clamp
gates on pin B after placement repair had swapped the gates' inputs, and
then on the clamp register, whose only load was a repair buffer. The script
now follows either input and holds the register's logic loads behind its
repeaters.
