r22: the mended window on a taller partition
============================================

Why
---

Two faults of the window were mended in the partition's RTL (commit
``8bab169``). A gap skip had moved the head one slot per cycle, so arrivals
judged during the walk saw intermediate heads, and a late PSN could be
stored in the slot that the walk was leaving and leave with the PSN of
``head + WINDOW``. A skip now moves the head to the first held slot in one
step, and an arrival of the context being skipped waits a cycle and is
judged against the new head. An arrival beyond the window of a context with
nothing held had been returned as an overrun without moving the head, so a
loss of ``WINDOW`` or more consecutive PSNs returned every later descriptor
of the connection. Such an arrival now re-bases its context as at
allocation (head ``psn - WINDOW/2``, the arrival stored). The testbench's
overrun run and the Murphi cases fail on the earlier RTL and pass on this
one (see the commit messages of ``fac0bc8`` and ``4f014c8``).

The partition had been placed at 52.9% on its frozen outline of 196.56 x
95.04 um (r09). The mended RTL does not fit that outline.

Synthesis and placement
-----------------------

Every figure is from the flow of the partition as committed, at eight
threads. The partition's synthesis of the earlier RTL comes from the flow
of ``e8c9eeb`` on this machine, built for the study of the isolation
checks.

============================ ============ =========== ============ ==================== ====================
RTL and outline height       Cells, synth Area, synth Global place Placement            Placed cells
============================ ============ =========== ============ ==================== ====================
earlier RTL, 95.04 um        46,466       9,894 um2   51.3%        52.9%, -0.3 ps       49,687
mend, 95.04 um               46,869       10,004 um2  53.3%        55.0%, +9.0 ps       52,099
mend reworked, 95.04 um      47,350       10,074 um2  54.0%        55.6%, -8.2 ps       52,749
mend, 97.20 um               46,869       10,004 um2  51.7%        53.3%, -6.7 ps       52,038
mend, 99.36 um               46,869       10,004 um2  50.3%        51.8%, +8.8 ps       52,187
mend as committed, 99.36 um  47,029       10,003 um2  50.7%        52.3%, -13.5 ps      53,058    
============================ ============ =========== ============ ==================== ====================

The mend costs 1.1% of synthesised area, and timing-driven global
placement turns it into 2 points of utilisation: its design repair
inserts 4,627 buffers and removes 3,449 of synthesis's (+234 um2), where
on the earlier RTL it inserted 3,525 and removed 4,302 (+63 um2). The
buffers are spread thinly over the netlist (no source net carries more
than 141 of them), so no single net of the mend is the cause.

On the frozen outline the floorplan check fails::

   FAIL utilisation     53.3% of the core outside the macros, above the limit of 53%

The plan's rule for the outline (the 2.16 um step of height that comes
nearest to 53% at placement without passing it) then gives 99.36 um:
97.20 um places the same netlist at 53.3%. The die grows from 328.32 to
341.28 um in height, and every other dimension of the plan follows from
its formulas.

A rework of the window stage (``8378442``) computed the re-based head when
an arrival is loaded and judged the skip of each held arrival before the
pointer selects it. It shortened the window pointer's paths on the
synthesis netlist with ideal wires (1,119 to 955 ps and 1,184 to 1,029 ps),
but placed worse: global placement -86.2 ps with a TNS of -63.0 ns, against
-46.2 ps and -0.9 ns, and placement -8.2 ps. It was withdrawn (``0bba553``).

On the committed outline global placement reads -76.7 ps (TNS -46.9 ns),
on the release engine's skip into the cached heads, and placement repair
takes it to one port path::

   4_place_global: worst setup slack -76.7 ps, tns -46886.0 ps, 52116 instances, utilisation 50.7%
   Startpoint: engine_entry[1]_reg ... Endpoint: cache_head[91]_reg
   5_place: worst setup slack -13.5 ps, tns -13.5 ps, 53058 instances, utilisation 52.3%
   Startpoint: st_init_done_reg ... Endpoint: st_init_done (output port clocked by clk)

The floorplan check passes on both databases (50.7% and 52.3%, 7.0% and
8.0% SLVT).

The placed partition on its new outline:

.. image:: img/rob_partition_r22_5_place.png

Clock tree and global route
---------------------------

The tree stage reads setup -15.4 ps (TNS -33.4 ps, the same port path)
and hold -10.6 ps after its hold repair (TNS -0.28 ns, worst on
``arrival_data[13]_reg``), at 64,790 instances and 59.9%.

The global route stops::

   [ERROR GRT-0116] Global routing finished with congestion.

Its congestion report lists 1,378 tiles with 1,443 overflow (1,204
horizontal, 239 vertical), all in the south half between x = 80 and
140 um:

============================ ========
Zone (x, y in um)            Overflow
============================ ========
120 to 140, 0 to 20          406
120 to 140, 20 to 40         284
80 to 100, 0 to 20           252
80 to 100, 20 to 40          225
100 to 120, 40 to 60         149
elsewhere in 80 to 140       127
============================ ========

That is the register file and the banks on either side of the channel
between x = 102 and 121 um, into which placement pushed a tongue of
logic down to the south edge (see the picture). The macros block M1 to
M4, so a cell deep in that channel reaches anything east or west of it
only through the channel's own horizontal tracks. Keeping logic out of
the lower part of the macro channels, except for the cells that serve
the macro pins there, is the next change to try; it was not run.

Not run
-------

The partition has not been routed in detail, so its hold buffer stage,
ECO, final stages, views and sign-off have not run on the mended RTL, and
the top has not been built on it. The tree and global route stages ran on
the flow of ``8923c4e``, as did the placement.
