r13: the top with a clamp register at each clamp, to its global route
=====================================================================

The top was built again from synthesis with the flow and RTL of commit
``baa2e6a``, on the same partition views as r10 and r12. Three changes
against the routed top of r10:

* each ``rob_clamp`` holds its own copy of the clamp register, so the
  636 clamp gates are no longer fed across the die from ``u_regs``;
* the chains are stitched one clock branch after another, nearest branch
  next (the r10 study);
* slew and capacitance are repaired on the global route's estimates
  (``route_repair_design``), while timing repair there stays off.

========================== ========= ========= ========= ========== ==========
Stage                      WNS (ps)  TNS (ns)  Hold (ps) Overflow   Instances
========================== ========= ========= ========= ========== ==========
global placement           -98.7     -2.47                          49,355
placement                  -28.7     -0.27                          50,427
clock tree                 -124.8    -2.44     -73.1                59,632
global route               -910.5    -81.76    -143.0    8,334      60,056
========================== ========= ========= ========= ========== ==========

Against r10 on the same views:

========================== ==================== ====================
Stage                      r10                  r13
========================== ==================== ====================
placement, WNS             -80.7 ps             -28.7 ps
tree, WNS and TNS          -203.8 ps, -146.5 ns -124.8 ps, -2.4 ns
tree, hold                 -167.1 ps            -73.1 ps
global route, TNS          -214.4 ns            -81.8 ns
global route, hold         -216.3 ps            -143.0 ps
global route, overflow     6,779                8,334
========================== ==================== ====================

The clamp paths are gone from the worst list at every stage. At placement
the worst path is now ``cr_ready`` into the handle-return register, within
the -41.7 ps target. After the tree, hold repair again stopped at its limit
of 5% more cells (2,736 buffers).

The global route's worst setup figure comes from three nets whose routes
detour around full tiles, each with a single wire of over 600 ps::

   wire21008/Y (BUFx16f_ASAP7_75t_R)      84.2 fF           1.3964
   place10552/A (BUFx6f_ASAP7_75t_L)      slew 1963.1 ps    2.0490
   u_merge.u_egress.first_data[26]_reg/D                    2.4109
   slack (VIOLATED)                                         -0.9105

The fourth path is at -274.7 ps. Slew repair after the global route found
313 violations and inserted 424 buffers, and the incremental route that
followed raised the overflow from 7,237 to 8,334. Classified by region, the
first route's congestion report puts the overflow over the partitions
(2,855), along the keep-out's edge (2,475), in the centre channel (1,462)
and in the spine above the keep-out (1,107), mostly on horizontal edges.

Decision
--------

The register copies and the stitching by branch are kept: they took the
tree's TNS from -146.5 to -2.4 ns and its hold from -167.1 to -73.1 ps.
The detailed route of this database was not started. It takes about 20 GB
and two and a half hours, and the partition was being routed again at the
same time on the mended grid (r11), which takes as much. The overflow, now
8,334, is what limits the top's detailed route (14,188 markers in r12 with
6,779), and it is the next item for the top.

.. image:: img/pollux_rob_r13_7_route_global.png
