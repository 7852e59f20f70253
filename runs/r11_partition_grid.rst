r11: the partition's VSS drop above the lookup RAMs
===================================================

The whole sign-off run of the routed partition of r09 (runs/r10) read a
static drop of 1.36% on VSS against the partition's 0.6% share, while VDD
passed at 0.36%. The drop is one local spot, on the row rail at y = 24.84 um
from about x = 41 to 48 um::

   drop/VSS  1.3643 % (at most 0.6), 8.6 mV at delaybuf_1_clk (45.414, 24.84)
   drop/VDD  0.3627 % (at most 0.6), 2.28 mV at u_context.u_rf.u_macro (78.052, 16.08)
   Average IR drop (VSS): 0.09 mV

This run read the routed database in OpenROAD and repeated the grid stage.

Cause
-----

The rail at y = 24.84 um has no via stack to the M5 straps between x = 34.86
and 56.46 um, 21.6 um over ``u_lookup.g_way[1]`` (fakeram7_128x64, top edge
at 23.76 um). The macro grid's halo was 1.08 um, so its edge fell exactly on
that rail (23.76 + 1.08 = 24.84), and pdngen leaves out every core via stack
that touches a macro grid's halo. The rows below stop at the placement halo,
so the rail feeds only the row above it, whose ground current over the macro
leaves through the two stacks at the ends of the gap. Sign-off's current file
shows 43.9 uA and 57.8 uA in those two stacks, against 0.5 to 10 uA in other
VSS stacks nearby. The VDD rail of the same row has a stack at every strap
and reads 0.82 mV under the same cells.

Running the grid stage again with ``-failed_via_report`` reproduces the
built grid and lists 62 stacks left out, all on VSS:

================================================= ====== ===================
Place                                             Stacks Halo edge
================================================= ====== ===================
rail y = 24.84 over both lookup RAMs              14     top, 24.84 um
strap x = 72.55 um, rails y = 3.23 to 25.91 um    31     register file, west
strap x = 83.35 um, rails y = 31.31 to 43.73 um   17     bank 0, west
================================================= ====== ===================

The clock tree's delay buffers are not the cause: only one of the 18
(``delaybuf_1_clk``) sits on the gap, and five side by side at x = 152 to
157 um read 0.38 to 0.61 mV on a complete grid.

Fix
---

The macro grid's halo is now 0.54 um, half the placement halo, which stays
at 1.08 um, so rows and sites do not change and no rail lies inside the grid
halo. The grid stage then adds the 62 stacks (248 shapes), removes nothing,
reports no failed via, and both nets pass ``check_power_grid``.

OpenROAD's ``analyze_power_grid`` on the routed database, with the new
shapes added in memory (SS, 0.63 V, default activity, which draws 104 mW
against sign-off's 45 mW, so only the comparison counts):

================== ================= ================ =============
Database           VSS worst, before VSS worst, after  VDD worst
================== ================= ================ =============
routed (9_final)   2.32%             0.52%            0.48%
clock tree (6_cts) 2.31%             0.54%            0.48%
================== ================= ================ =============

On the rail itself the drop falls from 14.65 to 0.98 mV. In sign-off's own
results the worst VSS node away from the spot read 0.27%, so the rebuilt
partition should land near that, but the partition has not been rebuilt on
the new grid and sign-off has not judged it.

Why the placed partition read 0.41% in r08
------------------------------------------

``global_connect`` runs only in the grid and final stages, so the cells that
placement repair and the tree add (4,488 in ``5_place``, 9,503 in
``6_cts``) have no supply net in those databases, and OpenROAD's analysis
leaves their current out without a warning. With the connections made in
memory, the placed partition reads 0.73% at the same spot. The flow still
writes those databases without the connections; the routed database and
sign-off are not affected, because the final stage connects every cell.

The partition built again
-------------------------

The partition was built again from its grid stage with the flow of commit
``a85aaab``: the 0.54 um macro grid halo, and hold repaired to 20 ps instead
of 10 ps in the tree and global-route stages.

====================== ============== ================ ===============
Stage                  r09            this build       Note
====================== ============== ================ ===============
placement, WNS         -0.3 ps        -0.3 ps
tree, WNS / hold       -6.7 / -7.5 ps -6.7 / -7.5 ps   estimates
tree, hold buffers     3,681          9,275
tree, utilisation      57.5%          60.7%
global route, WNS      -13.4 ps       -14.1 ps
global route, hold     -8.0 ps        -6.9 ps          estimates
global route, util.    58.0%          61.2%
router markers, passes 22,762, 4,178, 26,239, 6,130,
0 to 3                 3,515, 174     5,250, 537
====================== ============== ================ ===============

The wider hold margin nearly tripled the hold buffers without moving the
worst hold estimate (-7.46 ps after the tree in both builds), so the
endpoints that missed in r09 are ones that hold repair does not mend, and
the margin costs three points of utilisation and a slower route. The
detailed route had reached 3 markers in its eighth pass when the working
window ended, so this build has no routed database, and the margin is to be
judged again on its routed timing before it stays.

.. image:: img/rob_partition_r11_5_place.png

The placed partition of this build: the lookup RAMs are the two short
macros at the west end of the south edge, and the rail at y = 24.84 um runs
along their top edges.

Not checked
-----------

No placement, tree, routing or sign-off run on the new grid; no DRC on the
new stacks (the nearest is 1.06 um from a macro); the top's grid was not
examined for the same halo edge.
