r30: the top on the views of r29, to GDS
========================================

Why
---

The routed partition of r29 is the first of the mended RTL (``2e963dc``) with
views for the top. The top had last been built in r27, on the partition RTL of
``4728459``.

The run
-------

``make -k power-sources build/pollux_rob/7_route_global.odb TOP_THREADS=8`` on
``c016639``, with the views of r29 (the top RTL of ``5bf4ad8``, flow of
``4aaeeeb``), to its global route, which was stopped at the end of one
working window; then ``make -k power-sources top-final TOP_THREADS=8`` on
``b684e2f`` (the same flow for the top's stages) from the saved tree stage on.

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
global route        2,880 overflow after the tree (r27: 2,032),    22 min
                    -297.7 ps, hold -235.1 ps
detailed route      54,535 markers after the first pass, 15,320    90 min,
                    after the second (r27: 15,548)                 27.5 GB
hold buffer, ECO,   no hold buffers, no swaps; -327.1 ps, hold     4 min
final, GDS          -238.0 ps; 196,145 instances
=================== ============================================== ==========

The top on this partition starts 27 ps worse at placement and after the tree
than on that of r27, and ends 28 ps worse in setup after the ECO stage. Its
tree stage reaches the same hold buffer limit. A scratch script (not kept)
timed the saved global route again from its guides, with estimates that put
the worst hold at -154.3 ps where the stage itself read -235.1 ps, and sorted
the misses by where they start and end: the partitions' output paths (into
the row merges' buffers) held 2,896 of the 3,843 hold misses, by up to
128 ps, with 130 to 490 ps of setup to spare, and their input paths missed
by at most 17 ps. This led to the partition clock delay of r32 and r33.

Its whole sign-off run was started on the routed top and stopped after 10
minutes, to leave memory for the detailed route of r33; no sign-off figure
of this top was taken.

.. image:: img/pollux_rob_r30_6_cts.png

The routed top, after the final stage:

.. image:: img/pollux_rob_r30_9_final.png
