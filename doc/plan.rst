Pollux-ROB plan
===============

Pollux-ROB is the receive reorder engine of a SmartNIC datagram-to-reliable
transport proxy, one per 800 Gb/s port. It takes sprayed descriptors at one
per cycle at 1.2 GHz and hands them on in PSN order for each connection. The
top hashes the connection key to one of eight partitions. Each partition
holds 64 reorder contexts with a window of ``WINDOW`` slots (16), and
in-order runs leave through a row merge per partition row and a final merge
at the egress. Duplicates and descriptors that find no context return their
buffer handle. What is seen at the ports and registers, and the
outcome wherever requests meet, is given in the Pollux-ROB interface
specification.

Figures that come from synthesis or placement (cell counts, standard-cell
area, utilisation and the final outlines) are not repeated here. They are
taken from the runs recorded in the run table in ``runs/``.

Levels and units
----------------

========= ================= ================================ ===========================
Level     Module            Instances                        Macros
========= ================= ================================ ===========================
top       ``pollux_rob``    one                              eight partitions
partition ``rob_partition`` ``u_part0`` to ``u_part7``       seven SRAM macros each
========= ================= ================================ ===========================

The partition is hardened once and placed eight times without a parameter
override. ``WINDOW`` is a package parameter (``rob_pkg``) and may be set from
8 to 32. It sets the bank count (``NUM_BANKS = WINDOW/4``) and the bitmap
size, and everything that depends on the window follows it.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Placed in
     - Work
   * - ``rob_ingress``
     - west margin, at the centre channel
     - port register with skid buffer, key mix, partition select with the
       effective mask, arrival credit counters, bus launch, ingress hold
   * - ``rob_bcast``
     - one per trunk
     - trunk register and branch register, one ``ar_valid`` per partition,
       credit return register
   * - ``rob_row_merge``
     - one per trunk, next to its row
     - release and handle buffers of each partition of the row, credit
       return, round robin onto the row stream
   * - ``rob_merge``
     - east margin
     - release and handle buffers per row stream, round robin, egress and
       handle-return registers
   * - ``rob_clamp``
     - next to the pins of partitions 4 to 7
     - one AND gate per output bit of partitions 4 to 7, and a copy of the
       clamp register
   * - ``rob_apb``, ``rob_regs``
     - top block area
     - APB slave in ``pclk``, handshake crossing, registers and counters in
       ``clk``
   * - ``rob_reset``
     - top block area
     - reset synchronisers and the per-partition reset flops

The rows are served as follows: the north row merge takes partitions 0, 4
and 5, the centre row merge 1, 6 and 7, and the south row merge 2 and 3.

Partition pipeline
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - arrival
     - pin flops, arrival FIFO (``AR_FIFO_DEPTH`` entries), key mix, read of
       both table ways at the set
   * - lookup
     - two cycles: the table words are captured, then both tags are compared,
       the pending-write buffer is searched and a hit or an allocation is
       decided (a hit needs the context's allocated bit)
   * - context
     - four-entry write-back cache of head PSN and table pointer, filled
       from the context RF on a miss
   * - window
     - offset against the head as it stands after the previous cycle,
       bitmap update, bank write, cut-through, handle return, and a
       re-based head (``psn - WINDOW/2``) for an arrival beyond the window
       of a context with nothing held
   * - release
     - runs of held slots from the head, one slot per cycle, head advanced
       in the cache with each slot, gap skip to the first held slot in one
       step, flush

Per-context flags, ages and bitmaps are flops so that they can be read and
written in the cycle that decides them. The connection key of each context
is held in flops, written at allocation and read only at release, with one
clock gate per context row.

Memories
~~~~~~~~

======================= ========= ==================== ========================================
Macro                   Count     Wrapper              Use
======================= ========= ==================== ========================================
``fakeram7_128x64``     2         ``rob_table_ram``    connection table, one way each
``fakeregfile_64x64``   1         ``rob_context_rf``   head PSN and table pointer per context
``fakeram_256x64``      4         ``rob_bank_ram``     window slots, interleaved by PSN
======================= ========= ==================== ========================================

The kit provides a typical view only for these macros, so figures that rest
on their timing or power are estimates. Behavioural models with the
kit's pin names are kept with the RTL because ``fakeram7_128x64`` ships none.

Clocks, modes and resets
------------------------

========== ================================== ============================ =======
Clock      Reaches                            ``func`` and ``func_sw_off`` ``shift``
========== ================================== ============================ =======
``clk``    top registers, all partitions      833.3 ps (1.2 GHz)           10 ns
``pclk``   ``rob_apb``, APB side of crossing  10 ns, asynchronous to clk   10 ns
========== ================================== ============================ =======

Timing is closed at SS, 0.63 V, 100 C with OCV, and hold is also closed at
FF. Clock uncertainty is 25 ps for setup and 8 ps for hold in every mode.

=============== ============= =========== ====================================
Mode            ``test_mode`` ``scan_en`` Clamp enable of partitions 4 to 7
=============== ============= =========== ====================================
``func``        0             0           follows CLAMP
``func_sw_off`` 0             0           held at 0, outputs of 4 to 7 not timed
``shift``       1             1           held at 1 by ``test_mode``
=============== ============= =========== ====================================

``clk`` enters on the north edge at the middle of the die. The top's clock
tree feeds the top registers and the eight partition ``clk`` pins, and each
partition carries its own tree from its pin. Because the partition timing
model hides that tree, timing across the boundary is checked on the flat
design as well. ``pclk`` reaches only the control block.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Synchroniser
     - Drives
   * - ``rst_n``
     - two flops in ``clk`` (``rob_reset_sync``), asserted asynchronously,
       released synchronously
     - the top registers in ``clk``, the partition reset flops, and a flag
       synchronised into ``pclk`` that keeps ``apb_pready`` low while the
       core is in reset
   * - ``presetn``
     - two flops in ``pclk`` (``rob_reset_sync``), same scheme
     - ``rob_apb`` and its side of the crossing
   * - partition ``p``
     - a flop in ``rob_reset`` holding ``~(core reset | SOFT_RESET[p])``
     - ``rst_n`` of ``u_partp`` (registered again at its pin), the row-merge
       buffers of ``p``, and the arrival credit counter and bus valid bits of
       ``p``

The synchroniser flops are the only flops with an asynchronous reset and the
only ones left out of scan. ASAP7 scan flops have no asynchronous reset, so
the other registers are reset synchronously. Only control state is reset.
Data registers are qualified by their valid bits.

After its reset a partition clears both table ways in a 128-cycle sweep,
raises ``st_init_done`` and then returns ``AR_FIFO_DEPTH`` arrival credits,
one per cycle. The top's credit counter for that partition is held at 0
while the partition is in reset, so descriptors for it wait at the ingress
until the credits arrive.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The APB slave hands each access to ``rob_regs`` with a request and
acknowledge pair, each through a two-flop synchroniser (``rob_sync``).
The handshake is four-phase. Address, write data and read data are held
stable by it and cross without synchronisers. The constraints bound these
paths with a maximum delay and do not cut them. The core-reset flag enters
``pclk`` through a reset synchroniser. Because ``rst_n`` clears it between
``pclk`` edges, ``rob_apb`` takes it into one register, and its other
registers read only that copy.

Clock gates
~~~~~~~~~~~

Clock gating is done only through ``rob_clock_gate``, which wraps
``ICGx1_ASAP7_75t_R``. A partition gates each of its 64 rows of key flops
with the row's write. The top gates its buffer entries and wide data
registers. ``scan_en`` drives the SE pin of the gates, so that shift clocks
all flops.

Floorplan
---------

The die is a rectangle near 2:1 with the partitions in a 3 x 3 grid of slots.
Each gap between partitions, and between a partition and the die edge, is a
channel of width ``c`` of at most 12 um. The flow uses ``c`` = 10.8 um, five
steps of the 2.16 um grid on which the partition outline, rows and the M4 and
M5 tracks line up. The spine above the keep-out is only ``2c/3`` wide (see
Sizes and margins). With a partition of ``w`` x ``h``::

   W = 3*w + 4*c
   H = 3*h + 4*c

The outline is fixed at RTL freeze (see RTL freeze below): a partition of
196.56 x 99.36 um and a die of 632.88 x 341.28 um (1.85:1).

Slots
~~~~~

Column ``i`` (0 west, 2 east) starts at ``x = c + i*(w + c)`` and row ``j``
(0 south, 2 north) at ``y = c + j*(h + c)``. All partitions are placed R0
with their pins on their north edge.

============== === === ========= ======= ===========================
Slot           i   j   Partition Rail    Pins face
============== === === ========= ======= ===========================
west north     0   2   0         VDD     north margin
middle north   1   2   4         VDD_SW  north margin
east north     2   2   5         VDD_SW  north margin
west centre    0   1   1         VDD     centre channel
middle centre  1   1   6         VDD_SW  centre channel
east centre    2   1   7         VDD_SW  centre channel
west south     0   0   2         VDD     spine
middle south   1   0   (none)    VDD     keep-out and top block area
east south     2   0   3         VDD     spine
============== === === ========= ======= ===========================

Keep-out
~~~~~~~~

The process monitor takes a keep-out on the south edge, from ``x = W/3`` to
``x = W/3 + W/5`` and from ``y = 0`` to ``y = H/3``. It is a placement
blockage and a signal routing blockage. Power straps cross it.

With equal channels the keep-out clears partition 2 by ``c/3`` and
partition 3 by ``0.4*w + 0.87*c`` (88 um at the frozen outline), and its
top edge lies ``2c/3`` below the centre row. The space between the keep-out
and partition 3 is the top block area, which holds ``rob_apb``,
``rob_regs`` and ``rob_reset``.

Trunks
~~~~~~

M7, the top's highest signal layer, is vertical. The partitions route their
own signals on M1 to M5 and keep M6 for their supply straps, so east-west top
wiring runs in three horizontal trunks and on M6 over the partition rows,
between the straps. Each trunk serves one partition row with its bus branch
and row merge. Vertical wires (the bus between trunks, control, scan) use M7
over the partitions.

.. list-table::
   :header-rows: 1
   :widths: 16 22 44 18

   * - Trunk
     - Position
     - Carries
     - Signals at the busiest point
   * - north margin
     - above the north row
     - bus branch to 0, 4 and 5, release and handle streams of 0, 4 and 5,
       the north row stream to the final merge, control of 0, 4 and 5
     - 458
   * - centre channel
     - between the north and centre rows
     - the same for partitions 1, 6 and 7 and the centre row stream
     - 458
   * - spine
     - between the centre and south rows
     - bus branch to 2 and 3, streams of 2 and 3, the south row stream,
       control of 2 and 3
     - 306 above the keep-out

The north and centre row merges sit above partitions 4 and 6, so the busiest
point of those trunks is above partitions 5 and 7, where the bus, that
partition's stream, the row stream and control share the channel. The south
row merge sits east of the keep-out. Above the keep-out the spine carries
only the bus to partition 3 and the streams and control of partition 2.
The ingress sits in the west margin at the centre channel, and the bus
climbs and drops from there to the north margin and the spine on vertical
layers. The final merge, egress and handle return sit in the east margin.
The channels, margins and trunks are all on VDD.

As built (runs/r15), the centre row merge is held in a band along the top
of the centre channel by a placement region, since unconstrained it
followed the final merge down into the spine and its nets crossed the
keep-out. The final merge does not fit the east margin at this size (3,763
cells, 1,231 um2 of flops, in a margin 9.7 um wide): a region that holds it
there leaves its own logic no room and global placement does not converge,
so it settles in the top block area and the spine, with the egress and
handle return pins still on the east edge. The south row merge sits in the
spine and the top block area.

Pins
~~~~

================================ ====== =====================================================
Interface                        Edge   Position
================================ ====== =====================================================
``in_*``                         west   at the centre channel
``out_*``, ``cr_*``              east   next to the final merge
``apb_*``, ``pclk``, ``presetn`` north  over the top block area, dropped on M7
``clk``, ``rst_n``               north  middle of the die
``scan_*``, ``test_mode``        south  below each partition column, clear of the keep-out
================================ ====== =====================================================

Each partition has 313 signal pins on its north edge. The arrival and test
pins are in its west part, configuration and status in the middle, and the
release and handle-return pins in its east part.

RTL freeze
~~~~~~~~~~

The RTL is frozen with ``WINDOW`` = 16, the partition at commit 8923c4e
(the one-step gap skip and the re-base beyond an empty window) and the top
at commit 5bf4ad8. Each clamp has its own copy of the clamp register (see
Power), and ``rob_apb`` takes the core-reset flag through a register of its
own (see Clock-domain crossings). The outline follows from the placed
partition of that RTL, whose cells (scan flops, clock gates, taps and the
buffers of placement repair) cover 7,582 um2. The seven macros cover
3,765 um2. The macro row fixes the width, and the height is the step of the
2.16 um grid that comes nearest to 53% without passing it:

======================== ============================== ===================
Quantity                 Derivation                     Value
======================== ============================== ===================
partition ``w`` x ``h``  width of the macro row         196.56 x 99.36 um
partition core           ``w`` and ``h`` less 2 x 2.16  192.24 x 95.04 um
core outside the macros  18,270 - 3,765                 14,505 um2
utilisation at placement 7,582 / 14,505                 52.3%
die ``W`` x ``H``        ``3*w + 4*c`` by ``3*h + 4*c`` 632.88 x 341.28 um
keep-out, x              ``W/3`` to ``W/3 + W/5``       210.96 to 337.54 um
keep-out, y              0 to ``H/3``                   0 to 113.76 um
spine above the keep-out ``2c/3``                       7.2 um
top block area, x        keep-out to partition 3        337.54 to 425.52 um
======================== ============================== ===================

The next step down (97.20 um) placed the first netlist of the mend at 53.3%. The clock
tree, hold repair and routing repair add cells after placement, so the
routed utilisation is higher (see the run records).

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The seven macros line the south edge of the partition and the logic fills the
band up to the pins on the north edge. The signal pins of these macros are all
on their west edge (M4), with the read outputs in the lower part of it, so the
macros are placed in mirrored pairs whose pins face a common channel between
them, and every macro is flipped north to south, so that its read outputs lie
next to the logic above the macro row. Unflipped (R0 and MY), the read-data
mux of the four banks was placed at their outputs at the foot of one channel
and the outputs of the other pair reached it across a bank, where M1 to M4 are
blocked (runs/r22). The lower three quarters of each channel are a soft
placement blockage (runs/r23).

======== ============================== ==========================
Group    Macros                          Orientation
======== ============================== ==========================
banks    bank 0 and bank 1               R180, MX
banks    bank 2 and bank 3               R180, MX
table    way 0 and way 1                 R180, MX
RF       context RF                      MX, pins toward its channel
======== ============================== ==========================

The macros block M1 to M4 only, so the logic reaches their pins from the
channel and over them on M5. The partition routes its signals on M1 to M5,
and M6 carries only its supply straps, between which the top may cross.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Partitions bring VDD and VSS pins on M6. The top grid uses M8 and M9 and
reaches the partition pins through M7. The VDD_SW grid covers the slots of
partitions 4 to 7 as one rectangle, from ``x = w + 2c`` to ``x = 3w + 3c``
and from ``y = h + 2c`` to ``y = 3h + 3c``, with its own bumps. VDD straps
cross it to feed the top cells in the channels inside it, which stay on VDD.
Bumps are placed at 50 um pitch on each rail, and VSS is common to both
domains.

The top's grid is sized for the static drop limit of the specification
(Electrical targets), and the drop is largest at the partitions' centres,
which are furthest from the straps above them:

- M7 straps, 0.544 um wide, a VDD and VSS pair every 5.4 um over the
  channels and every 2.16 um over the partitions, where they meet the
  partitions' M6 straps and carry the partitions' current, which is most of
  the block's.
- M8 and M9 straps 2.0 um wide (the widest that the layers allow) with
  0.4 um between them, VDD, VSS and VDD_SW side by side at a 7.2 um pitch.
- Each bump's 16 um pad lands on the straps of its rail under it for the
  pad's whole length, so the supply enters along that length and not at one
  point: the feed points step one strap width along each strap over the pad.
- The vias from M2 and M6 up to M7 stand 0.078 um apart, which keeps their
  cuts 46 nm apart against the kit's 45 nm.

A grid study on the placed top of r13, with this grid rebuilt in place of
the earlier one (M7 pairs every 10.8 um, 1.6 um M8 and M9 straps, one feed
point a bump), is recorded in runs/r14; the sign-off figure of this grid
comes from the next whole run of the top.

Power
-----

=========== ========== ============================================================
Domain      Supply     Contents
=========== ========== ============================================================
PD_TOP      VDD        the top's logic, clamps and control, ``u_part0`` to ``u_part3``
PD_SW       VDD_SW     ``u_part4`` to ``u_part7``
=========== ========== ============================================================

Both supplies have the same voltage, so no level shifters are needed. The
library has no isolation cells, so ``rob_clamp`` isolates PD_SW with ordinary
AND gates on VDD: ``out = in & enable`` for every output bit of partitions 4
to 7, with ``enable = ~CLAMP | test_mode``. That is 159 outputs per partition
and 636 gates. The CLAMP register is on VDD. Each clamp reads its own copy of
CLAMP, a register placed beside its gates, because the one register in the
block area fed 636 gates across the die and missed the cycle by 250 ps at
global route (runs/r10). The clamps therefore follow CLAMP one ``clk`` cycle
late, which the power sequences absorb, since their register writes are many
cycles apart. ``test_mode`` opens the clamps
so that the scan chains of partitions 4 to 7 reach their ports. Inputs of
partitions 4 to 7 are driven from the powered top and need no isolation. The
UPF declares both domains and the clamp strategy. No other cell may sit
between an output of partitions 4 to 7 and its clamp gate, because it would be
on VDD with a floating input while VDD_SW is off, so repair is kept off those
nets in every stage.

Power sequences
~~~~~~~~~~~~~~~

VDD_SW is turned off at light load while the power mask keeps the hash on
partitions 0 to 3. A connection that moves between partitions starts afresh
in its new one, so a mask change is made only with the ingress held, the
losing partitions flushed and the whole top path empty. The effective mask
copies the POWER_MASK register only while INGRESS_HOLD is set and
PATH_EMPTY is 1, which covers the ingress pipeline, the bus, the row-merge
and final-merge buffers and the egress and handle-return registers.

Power-down holds the ingress, flushes partitions 4 to 7 until they and the
path are empty, applies the mask, clears the flush, releases the ingress,
sets the clamp and then the soft reset of 4 to 7, and turns the rail off.
Power-up turns the rail on with the soft reset still asserted and ``clk``
running, clears the clamp while the reset is still held, and then releases
the reset. The order matters because INIT_DONE and the arrival credits of
partitions 4 to 7 pass through the clamps, so they can only be seen with the
clamp open. The ingress is then held, partitions 0 to 3 are flushed, the
mask is cleared, and the flush is cleared before the ingress is released. A
partition under flush skips the gaps of new connections and frees their
contexts, so a late PSN of a connection let in before the flush ends could
leave after a later one. The register steps are listed in the Pollux-ROB
interface specification, Power mask.

Flow control
------------

Paths that cross the die are flow-controlled by credits. The sender
keeps a counter of free entries in the receiver's buffer, spends one per
transfer and gets one back for each entry freed. The loop of a buffer is the
number of registers from the counter round to the counter, each register
counted once. Each buffer is the loop plus two entries deep, so that one
transfer per cycle is sustained with two entries to spare.

.. list-table::
   :header-rows: 1
   :widths: 20 56 8 16

   * - Buffer
     - Registers, counter to counter
     - Loop
     - Depth
   * - arrival FIFO, in ``rob_partition``
     - launch register (``rob_ingress``), trunk and branch registers
       (``rob_bcast``), ``ar_*`` pin flop, FIFO entry, ``ar_credit`` pin flop
       (``rob_partition``), credit return register (``rob_bcast``), credit
       counter (``rob_ingress``)
     - 8
     - 12
   * - release buffer, per partition in ``rob_row_merge``
     - release issue register and ``rl_*`` pin flop (``rob_partition``),
       buffer entry and ``rl_credit`` register (``rob_row_merge``),
       ``rl_credit`` pin flop and release credit counter (``rob_partition``)
     - 6
     - 8
   * - handle buffer, per partition in ``rob_row_merge``
     - handle-return register and ``dp_*`` pin flop (``rob_partition``),
       buffer entry and ``dp_credit`` register (``rob_row_merge``),
       ``dp_credit`` pin flop and handle credit counter (``rob_partition``)
     - 6
     - 8
   * - row buffers, release and handle per row in ``rob_merge``
     - row credit counter and grant register (``rob_row_merge``), row output
       register (``rob_row_merge``), buffer entry and credit register
       (``rob_merge``)
     - 5
     - 7

The depths are ``AR_FIFO_DEPTH``, ``RL_BUFFER_DEPTH``, ``DP_BUFFER_DEPTH`` and
``ROW_BUFFER_DEPTH`` in ``rob_pkg``. The arrival FIFO keeps 12 entries, two
more than its loop needs, so that a second credit return register can be
added across the die without a change of depth. The partition counts in the first three
loops are its pin flops plus one register between its credit check and its
pin. A register added to a loop in either level adds one entry to its
buffer.

The arrival credit counters start at 0 and count the credits that each
partition returns after its reset sweep. The release and handle credit
counters in the partition reset to their buffer depths, and the top clears
those buffers together with the partition's reset. A descriptor whose
partition has no credit waits at the head of the ingress, and ``in_ready``
falls when the skid buffer is full. Backpressure on ``out_ready`` or
``cr_ready`` stalls the merges and, through the credits, the partitions and
the ingress. Nothing is dropped.

Latency
-------

An in-order descriptor on the cut-through path of an idle block passes the
18 registers below. The port register takes it at the edge of its ``in_*``
transfer, so ``out_valid`` rises 17 edges later, against the 20 allowed, and
the descriptor can leave on ``out_*`` at the 18th.
Both merges steer their wide multiplexers from a registered one-hot grant,
which costs one cycle in each merge.

.. list-table::
   :header-rows: 1
   :widths: 55 30 15

   * - Registers
     - Unit
     - Cycles
   * - port register, select register (key mix), launch register (credit
       check)
     - ``rob_ingress``
     - 3
   * - trunk register, branch register
     - ``rob_bcast``
     - 2
   * - ``ar_*`` pin flop, two lookup cycles, context, window, release issue
       register (cut-through), ``rl_*`` pin flop
     - ``rob_partition``
     - 7
   * - release buffer entry
     - ``rob_row_merge``
     - 1
   * - row grant register
     - ``rob_row_merge``
     - 1
   * - row output register, row buffer entry
     - ``rob_row_merge``, ``rob_merge``
     - 2
   * - final grant register
     - ``rob_merge``
     - 1
   * - egress register
     - ``rob_merge``
     - 1
   * - total
     -
     - 18

The three spare cycles are available for a further trunk stage if placed
timing needs one.

Gap expiry
~~~~~~~~~~

The expiry bound of the interface specification (Gaps and idle contexts)
counts from the edge of the ``in_*`` transfer of the descriptor that opens
the gap to the edge at which the first descriptor behind it leaves on
``out_*``, with the outputs ready. For a context that is the only one due in
its partition, the longest path is an uncached context read under a
continuous stream of lookups:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - ingress, bus, ``ar_*`` pin flop, two lookup cycles, context and window,
       up to the edge that sets the gap-open bit and clears the gap age
     - 10
   * - third counted tick
     - at most 3 tick periods
   * - due register and pick register of the timers
     - 2
   * - wait for a free first lookup stage, then the forced slot
     - 64 + 1
   * - context read through the second lookup cycle and the context stage
     - 3
   * - skip of the gap to the first held slot
     - 1
   * - bank read request and data registers, ``rl_*`` pin flop
     - 3
   * - release buffer, row grant, row output, row buffer, final grant and
       egress registers, and the ``out_*`` transfer
     - 7
   * - a bank read that loses to arrivals twice
     - 2
   * - round robin in the row merge and the final merge
     - 4
   * - total beyond 3 tick periods
     - 97

A cached context is taken at the pick without the wait and the read, which
gives 24 cycles, unless another context's run goes on. That run is cut after
its next slot once the pick has waited 64 cycles, and the cached context is
taken in the same cycle. When several contexts of a partition are due, the
engine serves them one at a time. Each costs the forced slot, the context
read, the skip and the cycle that ends its run (6), and one cycle for each
slot it releases. The forced state stays while any context is due on its
timer. A later pick is therefore taken at the end of the run before it, and
the 64-cycle wait is paid once, provided that the pick has been made by then
(two cycles after the pick before it was taken) and its state read is not
given up. The read is given up when the full window stage's oldest arrival
belongs to another connection whose run goes on (the timer sweep in Where
requests meet of the interface specification). The engine, idle with its
pick blocked, then takes that connection's context again, and only a pick
that has itself waited 64 cycles cuts a run, so the later pick is taken at
most 2 + 64 + 1 = 67 cycles after the one before it. A pick that needs a
state read is dropped while the window stage is full, and the window stage
stays full while its cut-through waits for release room, so none of this
holds while the merges hold back the partition's releases.

Sizes and margins
-----------------

Window and banks
~~~~~~~~~~~~~~~~

Slot ``psn`` of a context goes to bank ``psn mod NUM_BANKS`` at address
``{context, psn / NUM_BANKS mod 4}``. With four slots of each context per
bank, a bank holds 64 x 4 = 256 words, which is the depth of
``fakeram_256x64`` for any accepted window (two banks at 8, four at 16,
eight at 32). A slot holds handle, length and attributes (48 of 64 bits),
and the PSN is rebuilt from the head on release. Interleaving by PSN lets a
run release one slot per cycle while in-order arrivals write other banks.

========== =============== =====
Field      Bank word bits  Width
========== =============== =====
handle     [47:28]         20
length     [27:14]         14
attributes [13:0]          14
(zero)     [63:48]         16
========== =============== =====

Context state in flops
~~~~~~~~~~~~~~~~~~~~~~

====================================== ================== =========
State                                  Size               Flops
====================================== ================== =========
receive bitmaps                        64 x ``WINDOW``    1,024
connection keys                        64 x 56            3,584
allocated and gap-open bits            64 x 2             128
gap and idle ages                      64 x (2 + 2)       256
arrival FIFO                           10 x 128           1,280
port flops                             306 port bits      306
total                                                     6,578
====================================== ================== =========

As ``SDFHx1`` scan flops (0.3645 um² each) these take 2,398 um² before any
pipeline register, cache or logic is counted.

Connection table and tag
~~~~~~~~~~~~~~~~~~~~~~~~

The mixed key ``m`` is an invertible function of the 56-bit key, so ``m``
identifies the key. Bits ``m[1:0]`` are fixed by the partition. Bit ``m[2]``
selects partitions 4 to 7 when the mask is clear, but a partition 0 to 3
holds both values while the mask is set, so it stays in the tag. The set is
``m[9:3]`` (128 sets) and the tag is the remaining 56 - 2 - 7 = 47 bits,
``{m[55:10], m[2]}``. Because {tag, set} within a partition identifies the
key, no key compare is made on a hit, provided entries are cleared by the
reset sweep and invalidated when their context is freed.

============ =================== ======
Field        Table word bits     Width
============ =================== ======
valid        [63]                1
context      [62:57]             6
(zero)       [56:47]             10
tag          [46:0]              47
============ =================== ======

Two ways of 128 sets give 256 entries for 64 contexts. With 64 live
connections hashed at random (0.5 per set on average), about two find both
ways of their set taken and are refused with NO_CONTEXT while contexts are
still free. Tests that need all 64 contexts choose keys that spread over the
sets.

Context RF word
~~~~~~~~~~~~~~~

The RF holds what a context needs only when it enters the cache or is freed.
Gap and idle timing lives in flops so that a context can become due without
an RF read.

============ =================== ======
Field        RF word bits        Width
============ =================== ======
head PSN     [23:0]              24
table way    [24]                1
table set    [31:25]             7
(zero)       [63:32]             32
============ =================== ======

Partition outline
~~~~~~~~~~~~~~~~~

Utilisation is the standard-cell area divided by the partition area less the
macro area, and it is 53% at RTL freeze::

   A_partition = A_macro + A_cells / 0.53

================================ ====== =================== ==============
Macro                            Count  Size (um)           Area (um²)
================================ ====== =================== ==============
``fakeram_256x64``               4      16.72 x 42.0        2,808.96
``fakeram7_128x64``              2      16.72 x 21.6        722.30
``fakeregfile_64x64``            1      8.36 x 28.0         234.08
total                            7                          3,765.34
================================ ====== =================== ==============

``A_cells`` is the standard-cell area of the placed partition with scan
flops, taken from its run (see RTL freeze). The macro row
is 6 x 16.72 + 8.36 = 108.68 um wide, leaving the rest of the width for the
four pin channels and spacing. The banks stand 42 um deep, so the outline
keeps a logic band of about the same depth above them. Turning the macros so
that their pins face north would need 4 x 42 + 2 x 21.6 + 28 = 239.2 um of
edge, which does not fit.

Top buffers
~~~~~~~~~~~

The row merges hold 8 x (8 x 128 + 8 x 20) = 9,472 buffer flops and the
final merge 3 x 6 x (128 + 20) = 2,664, so 12,136 in all (4,424 um² as
scan flops). With the read multiplexers of these buffers, the top's own
instance count will be well above the early estimate of 14,000. The final
merge's buffers take 971 um², 27% of a 12 um east margin 300 um long,
before the egress and handle-return registers.

Spine above the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~

The keep-out reaches ``H/3 = h + 4c/3`` and the centre row starts at
``h + 2c``, so the spine above the keep-out is ``2c/3`` wide, 8 um at
``c = 12``. The horizontal layers M2, M4 and M6 (36, 48 and 64 nm pitch)
give 64.2 tracks per um, so 514 tracks. It carries 306 signals: the bus to
partition 3 (128 data, one valid, one credit) and partition 2's release and
handle streams with their credits (152) and control (24). That is 60% of the
tracks with M2 included and more than the M4 and M6 tracks alone (292), so
no cells are placed in that strip and M2 stays free for routing. A 12 um
trunk gives 771 tracks, and the busiest point of the north and centre trunks
(458 signals) uses 59%.

These counts leave out the router's derating (about 25%), the rails, the vias
of the M7 straps and the top's own cells in the channels, whose local wiring
takes much of M2 and M4. On the frozen outline the trunks alone ended the
top's global route with a total overflow of 306,093 (runs/r08). The partitions
therefore leave M6 to the top. Over a partition, M6 carries only the VDD and
VSS straps (0.288 um each, 0.096 um apart, every 5.4 um), which with their
spacing block about 13 of the 84 tracks of each period, so a partition row
95 um tall adds about 1,250 east-west tracks to its trunk. The routed
partition of r06 used 8,762 um of M6 wiring, 3% of the layer, which moves to M5.

Port timing budgets
~~~~~~~~~~~~~~~~~~~

Inside budgets are the period less the outside budget and the 25 ps setup
uncertainty.

====================== ========= ============= ===============
Interface              Period    Outside       Inside
====================== ========= ============= ===============
``in_*``               833.3 ps  330 ps        478 ps
``out_*``, ``cr_*``    833.3 ps  420 ps        388 ps
``apb_*``              10 ns     4 ns          5.975 ns
partition pin          833.3 ps  683.3 ps      125 ps
====================== ========= ============= ===============

A partition keeps 150 ps of each cycle at its edge, so its constraints place
inputs 683.3 ps after the clock and require outputs 683.3 ps before the next
one. The partition side then has 125 ps for the wire and buffer between its
pin and its pin flop, and the top has 683.3 ps from its register to the
partition pin or back. The flat timing check covers the clock skew between
the top's tree and the partition's.

Lookup timing
~~~~~~~~~~~~~

A table macro has 218 ps clock-to-output and 50 ps setup. One cycle leaves
808.3 ps after uncertainty. A single-cycle lookup with a key check would need
the table read, a 64:1 read of the key flops and a 56-bit compare, about
940 ps at SS. The lookup therefore has no key compare and takes two cycles.
In the first, the two table words go straight from the macros into flops. In
the second, both 47-bit tags are compared, the allocated bits of both
candidate contexts are read, the four pending-write entries are searched and
the hit or allocation is decided. Macro inputs (address, write data) must
arrive by 758 ps after the clock.

IR drop
~~~~~~~

The requirement is 3% static IR drop on each rail at 1.25 times peak
workload power. Static drop scales with current, so this is 2.4% at the
workload's own power, and it is split between the levels because their
drops add.

============ ========== ==================
Level        Share      At 0.63 V (SS)
============ ========== ==================
top          1.8%       11.3 mV
partition    0.6%       3.8 mV
total        2.4%       15.1 mV
============ ========== ==================

The macros of one partition draw 4 x 1.8 + 3 x 0.9 = 9.9 mW, and those of
the four partitions on each rail 39.6 mW. Standard-cell power comes from the workload run's activity. VDD is
analysed a second time with VDD_SW off, under the workload of the masked
run.

Test
----

Scan flops replace all flops except the reset synchronisers. There are
``SCAN_CHAINS`` = 19 chains and no chain crosses a rail or a clock domain.

=========== ==================== ===================================
Chains      Registers            Notes
=========== ==================== ===================================
0 to 15     partition ``p``,     chain ``k = 2p + c``, chains 8 to
            chain ``c``          15 leave through the clamps
16, 17      top, ``clk``         on VDD
18          top, ``pclk``        on VDD
=========== ==================== ===================================

The top chains are stitched on the netlist, and ``scan_out`` is tied to 0
for them in the RTL. Within a top chain the flops behind one clock gate
follow each other, as do the free flops of one band of rows, so that
neighbours share a clock branch and a chain changes branch once for each
branch; each next branch is the one that starts or ends nearest to where
the chain stands. Shift runs at 100 MHz on both clocks. Chain lengths
come from the scan insertion of each level.
