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
buffers, RSZ-0060) with 18,143 endpoints short at the start. The register
latency at SS again spreads from 333 to 919 ps (604 to 919 ps in r08), and
the enable of a clock gate is checked at its CLK pin 355 ps into the tree
while the register that sets it is clocked at 874 ps::

    873.91 source latency u_row_centre.g_port[0].u_rl_buffer.write_slot[1]_reg/CLK ^
   -355.52 target latency u_row_centre.g_port[0].u_rl_buffer.g_entry[1].u_clock_gate.u_icg/CLK ^
    533.16 setup skew

The worst setup path after the tree is the clamp register again, now into
the handle-return buffer of the centre row merge, with 866 ps of data path
(the clamp enable fans out to four partitions' outputs across the die) and
the launching register 194 ps later in the tree than the capturing one::

   Startpoint: u_regs.clamp_reg
   Endpoint: u_row_centre.g_port[2].u_dp_buffer.occupied[7]_reg
     u_regs.clamp_reg/CLK                                    936.6
     u_clamp7.g_bit[28].u_gate/Y (AND2x4_ASAP7_75t_SL)      1305.6
     data arrival time                                      1802.6
                                       -203.8   slack (VIOLATED)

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
