r10: the top on the routed partition's views, to its detailed route
===================================================================

The top's run of r09 stopped in its tree stage because the partition views
came from the placed partition, which has no clock insertion delay. This run
writes the views from the routed partition of r09 (``9_final.odb`` with its
SPEF, one corner a session, ``make partition-views``), and builds the top
again from its floorplan with the flow of r09: ten congestion rounds in the
global route, M6 open over the partitions.

Placement and clock tree
------------------------

===================== ========== ============ ========== ==========
Stage                 Setup (ps) TNS (ns)     Hold (ps)  Instances
===================== ========== ============ ========== ==========
global placement      -170.4     -4.62                   49,695
placement             -80.7      -1.46        -9.9       50,621
clock tree            -203.8     -146.50      -167.1     57,586
global route          -413.3     -214.41      -216.3     57,586
===================== ========== ============ ========== ==========

The placement misses by more than in r09 (-40.3 ps), where the views of the
placed partition gave its outputs no clock latency. The worst path now runs
from the clamp register through the clamp of partition 5 to a scan output
port, which the functional modes time with 10% of the cycle outside::

   Startpoint: u_regs.clamp_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[10] (output port clocked by clk)
     u_clamp5.g_bit[0].u_gate/Y (AND2x6_ASAP7_75t_SL)        475.6
     scan_out[10] (out)                                      805.6
                                        -80.7   slack (VIOLATED)

With the routed views the tree stage legalised: the latency balancer
inserted 214 delay buffers, against 2,709 on the placed views, and every cell
found a site. Hold repair stopped at its limit of 5% more cells (2,743
buffers, RSZ-0060) with 18,143 endpoints short at the start.

The stage's own skew report gives register latencies from 333 to 919 ps,
but it takes the early end from the FF corner and the late end from SS. The
same tree, built again from this placement in a scratch session and read
before repair at SS alone, is better balanced than that suggests:

============================== ======== ======== ======== ======== ========
Clock pins at SS (ps)          min      p10      median   p90      max
============================== ======== ======== ======== ======== ========
clk registers (16,016)         743      836      881      925      963
clock gates, CLK (177)         577               765               837
============================== ======== ======== ======== ======== ========

Before repair that tree misses setup by 207.6 ps (3,324 endpoints) and hold
by 194.2 ps (11,131 endpoints). Sorted by where they end:

========================================= ========= ==========
Endpoints (before repair)                 Count     Worst (ps)
========================================= ========= ==========
setup, row merge port buffers, north      1,795     -153.2
setup, row merge port buffers, centre     1,037     -207.6
setup, egress                             241       -152.6
setup, all others                         251       -206.3
hold, scan inputs of the row merges and   7,215     -142.2
of the final merge's row buffers
hold, data inputs of the final merge's    1,630     -92.4
row buffers
hold, all others (596 more scan inputs)   2,286     -135.3
========================================= ========= ==========

The setup misses of the row merges start at one register: the clamp
enable (``u_regs.clamp_reg``, in the top block area) drives the clamps of
partitions 4 to 7 across the die, and their outputs go on into the row
merges, 866 ps of data path on the worst one, with the launching register
193 ps later in the tree than the capturing one::

   Startpoint: u_regs.clamp_reg
   Endpoint: u_row_centre.g_port[2].u_dp_buffer.occupied[7]_reg
     u_regs.clamp_reg/CLK                                    936.6
     u_clamp7.g_bit[28].u_gate/Y (AND2x4_ASAP7_75t_SL)      1307.9
     data arrival time                                      1806.5
                                       -207.6   slack (VIOLATED)

No tree mends that path: it needs a clamp register near each clamp, or a
two-cycle path from the clamp register with the testbench showing that the
clamped outputs are idle whenever the clamp changes. Most hold misses are
scan inputs: the chains were stitched by location alone, so neighbours
often sit on different clock gates' branches, which differ by up to
200 ps.

Scan chains by clock branch
---------------------------

The top's two clk chains were stitched by location alone, in bands of
sixteen rows. The stitching now keeps the flops behind one clock gate
together, and the free flops of one band: 15,911 flops in 240 branch runs,
so a chain changes branch 239 times. Two orders of the branches were tried,
each in a scratch build from the same grid database on four threads,
through the global route: each branch entered where the serpentine first
meets one of its flops, and each next branch the one whose first or last
flop lies nearest to where the chain stands (read backwards if its last
flop is the nearer):

========================== ============= ============= =============
At SS                      by location   by branch,    by branch,
                                         entry order   nearest next
========================== ============= ============= =============
global placement WNS (ps)  -170.4        -136.7        -115.2
placement WNS (ps)         -80.7         -21.9         -54.1
placement TNS (ns)         -1.46         -0.13         -0.45
hold misses at the start   18,143        4,411         6,246
of hold repair
tree, after repair: WNS    -203.8        -151.7        -150.2
TNS (ns)                   -146.50       -13.63        -24.22
hold (ps)                  -167.1        -87.6         -110.3
global route estimate: WNS -413.3        -309.5        -309.7
TNS (ns)                   -214.41       -62.66        -60.22
hold (ps)                  -216.3        -142.8        -130.1
global route overflow      6,779         10,986        9,724
scan input wire (HPWL,     85,277        111,495       106,874
database units)
========================== ============= ============= =============

Hold repair stopped at its 5% limit in all three (2,743 to 2,748 buffers),
but from a quarter to a third of the misses. The placement moved as well,
since the chain's wires pull the flops of one branch together; how much of
the gain comes from that was not separated. The price is scan wire (25%
more) and overflow (9,724 against 6,779; more of it over the partitions and
in the spine). The flow now stitches by branch in the nearest-next order;
the routed top of this record was built before that.

The floorplan check, run on the placed top, then failed on the chains of
partitions 4 and 5 (``chain 8 ends after u_part4 without reaching a
scan_out port``, and 9 to 11), on the old stitching as well: timing repair
had swapped the inputs of their clamp gates, so that each chain entered its
gate on B, and the check followed it on A only. It now follows the chain
into either input of the partition's own clamp gate, and passes on both
placed databases.

Global route
------------

Ten congestion rounds, from the new placement, took 18 minutes and ended at
a total overflow of 6,779, against 40,254 after three rounds on the tree of
r08 (runs/r09):

======= ========== ========== =========
Layer   r09, 3     r10, 10    Usage
        rounds     rounds
======= ========== ========== =========
M2      14,992     3,004      31.4%
M3      1,294      613        21.2%
M4      14,587     1,178      33.1%
M5      583        228        10.3%
M6      8,539      1,637      18.7%
M7      259        119        6.0%
total   40,254     6,779      17.5%
======= ========== ========== =========

The 3,808 overflowed tile edges of the congestion report by where they lie
(6,730 of the overflow; the rest lies on via edges that the report does not
place):

================================ ========== ==========
Region                           Edges      Overflow
================================ ========== ==========
keep-out, horizontal             1,691      2,207
over the partitions, horizontal  649        1,256
centre channel, horizontal       424        1,118
spine, horizontal                392        1,069
keep-out, vertical               374        505
over the partitions, vertical    129        389
north margin, horizontal         116        130
other                            33         56
================================ ========== ==========

The keep-out still carries two fifths of it: the router moves most, but not
all, wires around it within ten rounds. The spine and the centre channel,
which carry the bus and the release streams, are the next.

The congestion map (the same route run again for the picture, which shows
the partitions dark since M2 to M5 are blocked over them):

.. image:: img/pollux_rob_r10_congestion.png

Detailed route
--------------

The top's detailed route was first held to three passes. Its first pass
took 72 minutes at eight threads (after 10 minutes of pin access) and left
47,799 markers; the second had done a fifth of the die after 17 minutes at
42,028, so three passes would have ended too late for the GDS and sign-off
to follow in the same working window, and the run was stopped:

=============== ====== ====== ====== ====== ====== ====== ======
Markers, pass 1 M2     M3     M4     M5     M6     M7     cuts
=============== ====== ====== ====== ====== ====== ====== ======
short           4,626  2,084  1,680  487    876    157    624
end of line     8,642  2,256  4,274  927    939    169
spacing         927    1,761  500    287    1,118  40     2,156
recheck         5,879  4,908  1,619  594    118    7
=============== ====== ====== ====== ====== ====== ====== ======

(end of line adds the EOL and eolKeepOut classes; cuts are the via layers,
spacing and shorts; M1 held 96 spacing and 48 recheck markers.)

The run was started again to stop after its first pass
(``-droute_end_iter 1``). It repeated the first pass exactly (47,799
markers), but the router reads that number as the last pass to run, not as
a count, and went on into a second pass, which ended at 14,188 markers after
about 78 minutes. The routed database was written, but its ECO, fill,
extraction and GDS stages were not run before this record, so the top has
no GDS or sign-off run yet.

The top at its global route (cells, partitions, keep-out and unit regions)
and after the second pass of its detailed route (signal wiring; M6 runs east
to west over the partitions, M7 north to south, and the keep-out stays
empty):

.. image:: img/pollux_rob_r10_7_route_global.png

.. image:: img/pollux_rob_r10_8_route.png


Partition sign-off
------------------

``signoff run signoff/rob_partition.toml`` whole, seven jobs, on the routed
partition of r09 (2 h 20 min):

=========== ======= ===================================================
Check       Result  Note
=========== ======= ===================================================
rtl         fail    1,721 of 8,798 registers' next states and the four
                    banks' write enables differ from the RTL; 225
                    registers of the RTL and 195 of the netlist find no
                    partner, and every difference comes through them
slack       open    setup +6.4 ps; hold -8.8 ps at SS, -9.7 ps at TT,
                    -9.3 ps at FF (16, 9 and 32 endpoints)
ir          open    VSS 1.36% against 0.6%, worst at delaybuf_1_clk
                    (45.4, 24.8 um); VDD passes
mutants     pass    46.7% of all and 40.0% of control mutants killed by
                    the partition's own bench alone
drc         pass    28,664 markers in 12 rules that stock blocks break
                    too, on 40 of 200 windows
record      pass    figures within 2% of ``runs/signoff.csv``
=========== ======= ===================================================

Lock, design, size, structure, placement, grid, parasitics, electrical,
corners, lvs, equiv, exceptions, constrained, clocks, sdc, bench, crossings,
routing, macros, gatesim, coverage and power pass as well. The ``rtl``
check had failed in the run of r09 too; that record took its failure for
its open item, whose row was then removed, and the row is back. The rtl
check's points file shows bits that synthesis merged or dropped
(``u_banks.pending_psn[3:0]``) and registers named after a net of the
partition level without their module (``return_event[0]_reg``) among the
registers without a partner; which of them breaks the proof is not yet
found. The drop on VSS is three times what OpenROAD's own analysis of the
placed partition read for this grid (0.41%, r08); the cause is not yet
found either.

Partition hold ECO, trial
-------------------------

The partition's only open timing item is hold: -8.8 ps at SS, -9.7 ps at TT
and -9.3 ps at FF in sign-off, on 16, 9 and 32 endpoints (r09). Its ECO stage
swaps threshold flavours only, since the rerouting ECO of r06 let every cell
move and its router's first pass stood at over a million markers. A trial
outside the flow (a scratch copy of ``8_eco.odb``) inserted hold buffers with
every existing cell locked, so that only the new cells were placed, destroyed
the wires of the nets whose pins changed, and routed them again:

* sign-off's SPEF read into OpenROAD gave the same worst hold as the flow's
  own extraction (-7.8 ps at SS and FF; the flow does not time TT);
* with a 15 ps margin the resizer found 1,840 endpoints under it and inserted
  1,691 buffers, so 3,379 nets were routed again;
* the router's first pass kept to the existing wiring: 2,540 markers at 90%
  of the die after 41 minutes on four threads, against 1,036,205 at 70% in
  r06. The trial was stopped there, before the pass ended, to give its
  18.7 GB of memory to the top's detailed route.

A margin of a few ps over sign-off's worst (about 3 ps) would touch a few
dozen endpoints instead; that run, and the ECO stage that would carry it,
are still to come.
