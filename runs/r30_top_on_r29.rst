r30: the top on the views of r29, to its clock tree
===================================================

Why
---

The routed partition of r29 is the first of the mended RTL (``2e963dc``) with
views for the top. The top had last been built in r27, on the partition RTL of
``4728459``.

The run
-------

``make -k power-sources build/pollux_rob/7_route_global.odb TOP_THREADS=8`` on
``c016639``, with the views of r29 (the top RTL of ``5bf4ad8``, flow of
``4aaeeeb``). The global route had not finished when the working window
closed, and the run was stopped there. Neither a detailed route nor a sign-off
run was made.

=================== ============================================== ==========
Stage               Result                                         Time
=================== ============================================== ==========
grid                the bump feed points equal the committed list  281 s
                    (``make power-sources`` passes)
global placement    -130.7 ps                                      588 s
placement           -116.1 ps (r27: -89.0 ps), hold -30.8 ps       840 s
tree                -278.8 ps (r27: -252.2 ps), hold -130.1 ps;    247 s
                    hold repair stopped at its limit of 5% more
                    cells after 2,775 buffers (5,403 endpoints)
=================== ============================================== ==========

The top on this partition starts 27 ps worse at placement and after the tree
than on that of r27. Its tree stage reaches the same hold buffer limit, so the
hold misses of r27 (-225.1 ps at FF, between registers whose clock branches
detour between the north and south channels) are expected again.

.. image:: img/pollux_rob_r30_6_cts.png
