r21: the ingress's lanes along the west margin, and VSS straps in the VDD_SW slot
=================================================================================

Why
---

Two causes read off the top of r20 (flow of ``d289cd9``, views of r19):

* Congestion at the ingress. Its 128 lanes (port, skid and select
  registers with the skid mux between) had their pins in 16 um of the west
  edge, and its region held only its 564 named cells, at half density, in
  9.7 x 42.2 um of the west margin at the centre channel. Its 779 unnamed
  cells (the skid muxes, the key mix and the credit counters), which
  detailed placement keeps out of a region, packed around it at the
  channel's mouth. Of the 6,033 overflow that the congestion report of the
  global route lists after the tree, 2,871 lay there (x below 25 um,
  y = 150 to 280 um), on the lanes' own nets (``u_ingress.port_data``,
  ``select_data``, ``head_data``) and tiles with a horizontal capacity of 3;
  sign-off's routing checker then found 3,703 of its 20,962 violations in
  the same place.
* The VSS drop. VSS returns the current of both supplies through its own
  72 bumps, and on M8 and M9 it had one strap in three everywhere, while
  outside the ``VDD_SW`` rectangle the ``VDD_SW`` slot of each group stood
  empty. VSS read 1.98% against 1.8%, VDD 1.64%.

Changes
-------

Each has its own reason, and they touch different parts of the flow:

* ``flow/pollux_rob/config.tcl`` and ``pins.tcl``: the ingress pins span
  64 um of the west edge (one lane a row at about half density).
* ``flow/pollux_rob/units.tcl``: the unnamed cells whose every load lies in
  the ingress's flops or in other such cells join the ingress's group, and
  its region spans the pins: 1,343 cells in 9.7 x 64.0 um.
* ``flow/pollux_rob/ground_straps.tcl``, sourced by ``pdn.tcl``: each
  ``VDD_SW`` strap part on M8 and M9 outside the rectangle (and 1 um clear
  of it) becomes a VSS strap, with the grid's own via arrays where it
  crosses a VSS strap on M7, M8 or M9: 188 straps and 11,984 vias. VSS's
  feed points under its pads rise from 1,344 to 2,176, since more of its
  straps now run under each pad.
* ``flow/pollux_rob/route.tcl``: the first run of the tree stage stopped
  with DPL-0036 on four dummy loads that the tree left in the middle of the
  ingress region, out of the legaliser's reach outside it. From the tree
  on, each cell without a group that lies inside a unit region joins that
  region's group before detailed placement (2,784 at the tree's first
  legalisation).

The straps were first judged alone, on a scratch copy of r20's routed
database with the same 188 straps and vias added
(``signoff run signoff/pollux_rob.toml --only power,ir`` with the new feed
points): VSS 1.78% (11.2 mV at partition 5), VDD 1.64%, ``VDD_SW`` 1.46%, so
all three meet 1.8%, VSS with 0.02% to spare. The straps lie on M8 and M9,
above the top's signal layers, and change nothing of its placement or
routing.

Through the global route
------------------------

The flow of ``0cc88c8`` on the views of r19, four threads for placement,
eight for the tree and the global route:

============== ============= ========== ========== ========== ============ =====================
Stage          WNS (ps)      TNS (ns)   Hold (ps)  Instances  Overflow     r20 (same views)
============== ============= ========== ========== ========== ============ =====================
placement      -84.8         -8.23                 50,674                  -91.7 ps, -11.17 ns
clock tree     -238.2        -28.81                57,436                  -278.1 ps, -31.54 ns
global route   -386.1        -67.37     -116.1     57,906     3,386        -384.9 ps, -221.36 ns,
                                                                           6,334
============== ============= ========== ========== ========== ============ =====================

After its congestion rounds the global route ended at 2,898 overflow
(r20: 5,640) and 1.95 million units of demand (2.06), and at 3,386 after the
slew repair's incremental route. The congestion report's overflow by zone,
against r20's:

================================ ========== ==========
Zone                             r20        r21
================================ ========== ==========
ingress (west margin)            2,871      0
top block area and keep-out      2,048      812
corner
north margin                     329        1,192
centre channel                   379        403
spine                            68         64
elsewhere                        338        744
================================ ========== ==========

The ingress no longer overflows. The north margin now holds most of what is
left, on the north row merge's nets and the bus to partitions 4 and 5;
the worst path is still the bus from ``u_bcast_north`` into partition 5,
which loses 766 ps on one wire there. Setup TNS falls to a third; the worst
slack does not move.

Detailed route and final stages
-------------------------------

The same flow (``0cc88c8``) took this global route on, with the two passes
that the top's router is given:

========================== ================================== ====================
Stage                      r21                                r20
========================== ================================== ====================
detailed route, pass 1     55,436 markers                     65,833
detailed route, pass 2     14,875 markers; 71 min, 28.1 GB    22,240; 68 min
ECO and final              setup -289.1 ps, TNS -64.8 ns,     -332.1 ps, -106.3 ns,
                           192,229 instances                  189,968
GDS                        215 MB                             222 MB
========================== ================================== ====================

The bump feed points that this grid writes (VSS at 2,176 points) are
committed in ``94e78ea``, which the sign-off configuration includes.

Sign-off
--------

``signoff run signoff/pollux_rob.toml -j 12 --record`` on this database,
with the configuration of ``fce0014`` and the partition's whole run of r19
(started at once after the final stages; the figures below were read from
its report as each check ended):

================================ =============================== ===============================
Item                             r20                             r21
================================ =============================== ===============================
setup at SS / TT / FF            -300.6 / -149.8 / -75.6 ps      -289.1 / -157.7 / -89.5 ps
setup endpoints at SS            1,588 (96.9 ns in all)          781 (62.3 ns in all)
output setup at SS               -119.7 ps, 129 of 204           -157.2 ps, 56 of 204
hold at SS / TT / FF             -203.7 / -174.7 / -181.9 ps     -108.0 / -108.9 / -107.9 ps
port skew at SS                  116.1 ps, 186 of 292            68.0 ps, 3 of 292
clock slew at TT                 194.5 ps on 3 pins              79.6 ps on 3 pins
slew at SS                       900 pins                        607 pins
static drop VDD / VDD_SW / VSS   1.64 / 1.46 / 1.98%             1.63 / 1.47 / 1.78%
routing checker                  20,962 violations,              13,806 violations,
                                 37 of 41 items fail             32 of 36 items fail
lvs                              492 shorts                      318 shorts
drc                              21 of 24 items fail             17 of 20 items fail
levels                           partition item passes           passes
================================ =============================== ===============================

The run (51 minutes) ends ``SIGNOFF FAIL``: 22 checks pass, levels among
them; ir failed only because its pending row no longer fails (removed);
routing, drc, lvs, slack, clocks and electrical stay open. Its figures
replace r20's in ``runs/signoff.csv``.

The ir check passes its three drops for the first time, so its pending row
is removed. The worst setup path is the bus from
``u_bcast_north.ar_data[17]_reg`` into partition 5, on a wire that detours
through the north margin; the worst slew pin is the input of the one clamp
enable gate that all 636 clamp gates share since synthesis merged the
clamp register copies (3.093 ns at SS), which the synthesis of ``fce0014``
no longer does. By location the routing violations lie in the centre
channel (6,022), the north margin (3,910), the top block area (3,329), the
spine (281), at the ingress (90) and elsewhere (174).

The configuration with ``VDD_SW`` off (``signoff run
signoff/pollux_rob_sw_off.toml -j 8 --only power,ir``, 16 minutes) on this
database reads VDD 1.64%, VSS 1.78% and ``VDD_SW`` 1.46%, all within 1.8%,
and fails only because its pending row no longer fails. The run charges
every partition instance with the 45.23 mW of the partition's own run
(391.1 mW in all), in which eight partitions share the traffic. In the
masked workload each of partitions 0 to 3 takes a quarter of it, so the
VDD figure is not a bound of the drop with the rail off, and the row
stays in ``signoff/pending`` as not measured.

The routed top:

.. image:: img/pollux_rob_r21_9_final.png
