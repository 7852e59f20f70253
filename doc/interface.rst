Pollux-ROB interface specification
==================================

Pollux-ROB takes sprayed datagram descriptors, one per cycle, and hands them
on in PSN order for each connection. A connection is identified by its tenant
and source. Each connection lives in one of eight partitions, where it holds a
reorder context with a head PSN and a window of ``WINDOW`` slots (16). Runs of
descriptors that are in order leave on the egress port. Duplicates and
descriptors that find no context give their buffer handle back on the
handle-return port. This document gives everything that is seen at the ports
and registers, and the outcome wherever two requests meet on one address or
resource. The plan (Pollux-ROB plan) gives the structure behind it.

All PSN arithmetic is modulo 2^24. Cycle counts are in ``clk`` cycles unless
stated otherwise.

Descriptor
----------

Ingress and egress descriptors have the same 128-bit layout.

========== ========= ===== ==========================================
Field      Bits      Width Use
========== ========= ===== ==========================================
tenant     [127:104] 24    connection key, upper part
source     [103:72]  32    connection key, lower part
psn        [71:48]   24    packet sequence number
handle     [47:28]   20    buffer handle, returned or passed on
length     [27:14]   14    carried unchanged
attributes [13:0]    14    carried unchanged
========== ========= ===== ==========================================

The connection key is ``{tenant, source}`` (56 bits). The released
descriptor carries the key, PSN, handle, length and attributes of the
descriptor that was accepted, bit for bit.

Top-level ports
---------------

Every input is registered at the port and every output leaves a flop. A
valid/ready transfer takes place at a rising clock edge at which both valid
and ready are 1. Once valid is 1 it stays 1, with its data unchanged, until
the transfer.

==================== ===== ====== ======= ===================================
Port                 Dir   Width  Clock   Use
==================== ===== ====== ======= ===================================
``clk``              in    1              core clock, 1.2 GHz
``rst_n``            in    1      async   core reset, active low
``in_valid``         in    1      clk     descriptor offered
``in_ready``         out   1      clk     descriptor taken
``in_data``          in    128    clk     descriptor
``out_valid``        out   1      clk     descriptor released in order
``out_ready``        in    1      clk     egress can take it
``out_data``         out   128    clk     released descriptor
``cr_valid``         out   1      clk     handle returned (duplicate or no context)
``cr_ready``         in    1      clk     handle return can take it
``cr_handle``        out   20     clk     returned handle
``pclk``             in    1              APB clock, 100 MHz, asynchronous
``presetn``          in    1      async   APB reset, active low
``apb_paddr``        in    12     pclk    byte address
``apb_psel``         in    1      pclk    APB select
``apb_penable``      in    1      pclk    APB access phase
``apb_pwrite``       in    1      pclk    write
``apb_pwdata``       in    32     pclk    write data
``apb_prdata``       out   32     pclk    read data
``apb_pready``       out   1      pclk    access complete
``apb_pslverr``      out   1      pclk    access error
``scan_en``          in    1              scan shift enable
``test_mode``        in    1              test mode, opens the clamps
``scan_in``          in    19     clk     scan chain inputs
``scan_out``         out   19     clk     scan chain outputs
==================== ===== ====== ======= ===================================

The handle-return port carries only the handles of duplicates and of arrivals
that find no context. An arrival beyond the window is never returned (see
Window).

Scan chain ``k`` for ``k`` from 0 to 15 is chain ``k mod 2`` of partition
``k / 2``. Chains 16 and 17 hold the top's ``clk`` registers and chain 18 its
``pclk`` registers. The outputs of chains 8 to 15 pass the clamps of
partitions 4 to 7, which ``test_mode`` holds open. In functional modes
``scan_en`` and ``test_mode`` must be 0.

Normal operation
----------------

Partition and key
~~~~~~~~~~~~~~~~~

The ingress computes the mixed key ``m = mix(key)``, where ``mix`` applies
three xor-shift rounds to the 56-bit key, in this order and truncated to 56
bits after each::

   m = key ^ (key >> 29)
   m = m ^ (m << 17)
   m = m ^ (m >> 11)

The partition is ``{m[2] & ~mask, m[1:0]}``, where ``mask`` is the effective
power mask (see Power mask). The table set is ``m[9:3]`` and the tag is
``{m[55:10], m[2]}``. Because ``mix`` is invertible, set and tag together
identify the key, so the partition keeps no copy of the key for the lookup.

Contexts
~~~~~~~~

Each partition has 64 contexts and a two-way connection table of 128 sets. A
descriptor whose set and tag match a valid table entry of an allocated context
uses that context. Otherwise a context is allocated: the lowest-numbered free
context, and way 0 of the set if it is free, else way 1. If no context or no
way of the set is free, the handle is returned (no-context) and nothing else
changes.

On allocation the head PSN is set from the first descriptor's PSN:

* ``head = 0`` if ``psn < WINDOW``,
* ``head = psn - WINDOW/2`` otherwise.

The first descriptor is then judged like any other. This lets the first
packets of a new connection arrive out of order (1, 0, 2 are released as 0,
1, 2) and lets a connection that starts afresh far from PSN 0 be accepted.

Window
~~~~~~

Each arrival is judged against the head of its context as it stands after
the previous cycle, however the head moved in that cycle (a cut-through, a
release slot or a gap skip). With ``offset = psn - head``:

=================================== ========================================
Condition                           Outcome
=================================== ========================================
offset >= 2^23                      behind the head: duplicate, handle returned
offset < WINDOW, slot already held  duplicate, handle returned
offset = 0, nothing held            cut-through: released at once, head + 1
offset < WINDOW otherwise           stored in its slot
offset >= WINDOW, head slot held    waits, then is judged again
offset >= WINDOW, head slot missing the gap is skipped at once, and the
and another slot held               arrival waits and is judged again
offset >= WINDOW, nothing held      re-based as at allocation: the head
                                    moves to psn - WINDOW/2 and the arrival
                                    is stored in its slot, no handle is
                                    returned
=================================== ========================================

A waiting arrival stalls its partition until its context's run has moved the
head. The stall backpressures that partition's arrival credits and, through
them, the ingress, so an in-order descriptor is never dropped for lack of
release bandwidth or egress backpressure. Slot ``s`` of a context is held
when a descriptor with ``psn = head + s`` has been stored and not released.

An arrival beyond the window while the head slot is missing shows that the
source has moved on past the missing PSNs, so their gap is skipped as on
expiry rather than waiting for the timer. The skip moves the head to the
first held slot in one step. A context allocated far from PSN 0 starts with
a gap of WINDOW/2 PSNs that were already released before, and this rule lets
an in-order burst longer than WINDOW/2 pass without waiting for that gap to
expire.

An arrival beyond the window that finds nothing held shows that WINDOW or
more consecutive PSNs were lost. The context then starts again from that
arrival as it would at allocation, and the PSNs between the old and the new
head are passed over. The gap of WINDOW/2 PSNs in front of the arrival is
skipped by a later arrival beyond the window or when it expires. A passed-over
PSN that arrives later is behind the head and is returned as a duplicate.

A cut-through needs a release credit and a cycle in which the partition
releases nothing else. Otherwise the arrival is stored and leaves through the
release engine, in order. A handle return (duplicate or no-context)
waits in the window stage until it has a handle-return credit.

Release
~~~~~~~

A context whose head slot is held releases its run of held slots in PSN order,
one slot per cycle, advancing the head by one with each slot. A partition
releases one descriptor per cycle and takes one arrival per cycle, unless the
arrival's bank write and the release's bank read need the same bank (bank
``psn mod (WINDOW/4)``). Then the arrival goes first, except that a release
that has lost twice in a row goes first and the arrival waits one cycle.

Gaps and idle contexts
~~~~~~~~~~~~~~~~~~~~~~

An age tick occurs every ``TICK_PERIOD`` cycles, common to all contexts of a
partition. A context has a gap when its head slot is missing and another slot
is held. Its gap age is cleared when the gap opens and whenever the head
moves, and counts ticks up to 3. At 3 the gap has expired: the head moves in
one step to the first held slot, the run from there is released, and GAP_SKIPS
counts one. With the outputs ready, the first descriptor behind a gap
therefore leaves on ``out_*`` between 2 and 3 tick periods after the
``in_*`` transfer of the descriptor that opened the gap, plus at most 97
cycles when its context is the only one due in its partition. Contexts of
one partition that are due together are served one at a time, and each one
served earlier adds up to 6 cycles and one cycle for each slot it releases.
While another connection's run goes on, a context whose state read is given
up waits for that run again, until its own pick has waited 64 cycles, so
each one served earlier can then add up to 67 cycles.
While the outputs hold the partition's releases back, every step of that
path waits longer. The descriptor that opens the gap waits behind the
partition's earlier arrivals before it is judged, and the gap's age counts
from that judgement. The state read of a due context outside the context
cache waits for cycles in which the window stage has room, and the release
waits for a release credit and for the descriptors queued ahead of it at the
merges. The window stage has room again in the cycle after its oldest
arrival leaves, which takes one release or handle return of the partition at
the merges. The gap is therefore skipped, and its first descriptor leaves,
while the partition's other descriptors keep leaving. No bound in cycles is
given for that case.

A context with an empty window counts idle ticks, cleared by every arrival.
At 3 it is due, and it is freed at the first state read (see the timer sweep
in Where requests meet) at which no lookup of its table set is in flight, no
descriptor of it is between lookup and the partition's release output, and
the table write buffer has room.
Freeing clears the context's allocated bit and invalidates its table entry.
A later descriptor of the same connection allocates a context afresh and is
judged only against that new context. A late copy or a straggler of a freed
context is therefore taken as the start of a new context, so the idle time
(three tick periods) must exceed the largest delay of a duplicate or a
reordered descriptor in the network. Order within a connection holds for
every descriptor that arrives while its context is allocated.

Flow control
~~~~~~~~~~~~

Backpressure on ``out_ready`` or ``cr_ready`` stops the merges, then the
partitions' releases and handle returns, then the arrivals, then
``in_ready``. No descriptor or handle is dropped by backpressure. Order
between different connections is not specified. Order within a connection is
kept from ingress to egress, including across a power-mask change made by
the sequence below.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

With the block idle and the outputs ready, ``out_valid`` rises for an
in-order descriptor at the 17th rising ``clk`` edge after the edge of its
``in_*`` transfer (at most the 20th), so the descriptor can leave at the 18th.
The block takes one descriptor per cycle when descriptors are spread over the
partitions, and each partition takes one arrival and makes one release per
cycle.

Registers
---------

The APB slave is APB3 at ``pclk``. Registers are 32 bits at word offsets. An
access crosses into the core clock domain, and ``apb_pready`` stays low until
the core has answered. Outside a reset, an access has at most six wait states
at the rated clocks. ``pclk`` may be stopped while no APB access is in
progress. Unused offsets read 0 and
ignore writes. No writable field is wider than 16 bits, so
``apb_pwdata[31:16]`` is ignored. Bits outside a register's fields read 0 and
ignore writes. Only a write to a read-only register sets ``apb_pslverr``, and
it changes nothing. Counters are 32 bits, wrap, and are cleared by the core
reset only.

====== ============ ====== ========== =================================================
Offset Name         Access Reset      Fields
====== ============ ====== ========== =================================================
0x000  ID           RO     0x524F4201 identification
0x004  CONTROL      RW     0          [0] INGRESS_HOLD: ``in_ready`` is held at 0
0x008  POWER_MASK   RW     1          [0] MASK: requested mask, partitions 4 to 7 unused
0x00C  CLAMP        RW     1          [0] CLAMP: outputs of partitions 4 to 7 forced to 0
0x010  SOFT_RESET   RW     0xF0       [7:0] reset of each partition
0x014  FLUSH        RW     0          [7:0] flush of each partition
0x018  TICK_PERIOD  RW     0x400      [15:0] cycles per age tick, 0 counts as 1
0x01C  STATUS       RO     see text   [7:0] IDLE, [15:8] INIT_DONE, [16] PATH_EMPTY, [17] MASK_EFFECTIVE
0x020  ACCEPTED     RO     0          descriptors taken on ``in_*``
0x024  RELEASED     RO     0          descriptors sent on ``out_*``
0x028  RETURNED     RO     0          handles sent on ``cr_*``
0x02C  DUPLICATES   RO     0          duplicates returned
0x030  OVERRUNS     RO     0          arrivals beyond the window of a context with
                                      nothing held, each re-basing its context
0x034  NO_CONTEXT   RO     0          arrivals that found no context or way
0x038  GAP_SKIPS    RO     0          gaps skipped, on expiry, by an arrival or by a flush
====== ============ ====== ========== =================================================

A new TICK_PERIOD applies at once. The next tick comes when TICK_PERIOD
cycles have passed since the previous tick, or at once if they already have.

STATUS fields:

* IDLE[p] is 1 when partition ``p`` holds no context, its pipeline is empty
  and its buffers in the row merge are empty. It reads 0 while partition
  ``p`` is in reset.
* INIT_DONE[p] is 1 once partition ``p`` has cleared its table after reset.
* PATH_EMPTY is 1 when the ingress pipeline, the bus, every row-merge and
  final-merge buffer and the egress and handle-return registers are empty.
* MASK_EFFECTIVE is the mask that the ingress applies.

IDLE and INIT_DONE of partitions 4 to 7 read 0 while CLAMP is 1, because they
come through the clamps. DUPLICATES, OVERRUNS, NO_CONTEXT and GAP_SKIPS of a
clamped partition are not counted.

Where requests meet
-------------------

========================================== ===================================================
Case                                       Outcome
========================================== ===================================================
back-to-back arrivals to one context       the second is judged against the head and slots
                                           left by the first, so an in-order stream cuts
                                           through at constant latency while its partition
                                           writes nothing to its table. Each install or
                                           invalidate can delay an arrival by one cycle
arrival and release on one bank            arrival first; a release that lost twice goes first
                                           and the arrival waits one cycle
arrival while its context is releasing     judged against the head as moved by the release
                                           slot of the previous cycle; a duplicate of a
                                           released PSN is returned
arrival while its context's gap is skipped the skip (on expiry, by another arrival or by
                                           a flush) goes first; the arrival waits one cycle
                                           and is judged against the new head, so a PSN of
                                           the skipped gap is returned as a duplicate
two descriptors of a new connection        the second finds the first's table install, even
back to back                               when the install is written to the table between
                                           the second's table read and its decision; both use
                                           one context
install against lookup on one set          as above; an install waits for a free entry of the
                                           four-entry write buffer, and the arrival waits with it
invalidate against lookup                  a lookup that read the entry before the invalidate
                                           was written still sees the invalidate, so a freed
                                           context is never used by its old connection
timer sweep against arrivals               a context due for gap expiry or freeing reads its
                                           state in a cycle without an arrival or with a cache
                                           hit. After 64 cycles of waiting the release engine
                                           takes it ahead of cached contexts that are ready,
                                           after the slot that the engine is releasing, so a
                                           run that would go on is cut there. The context cut
                                           off stays ready and is served again. The state read
                                           takes the next cycle in which the window stage has
                                           room, while arrivals wait in the first lookup
                                           stage. While the window stage is full and its
                                           oldest arrival waits for the release engine, the
                                           engine serves its cached contexts and the read
                                           waits; a read caught in the second lookup cycle
                                           then is given up and made again
freeing against an arrival in flight       a context is not freed while a lookup of its table
                                           set or a descriptor of it is in flight (see Gaps
                                           and idle contexts). It stays due and is freed at a
                                           later state read
flush against traffic                      arrivals during a flush are handled normally; the
                                           flush releases what is held, skipping gaps, and
                                           frees every context whose descriptors have all left
                                           the arrival FIFO and the lookup; IDLE rises when
                                           nothing is left. Firmware sets FLUSH only with
                                           INGRESS_HOLD set and PATH_EMPTY read as 1, so that
                                           no copy of a released PSN is still on its way in
mask change against traffic                MASK_EFFECTIVE follows POWER_MASK only while
                                           INGRESS_HOLD is 1 and PATH_EMPTY is 1; otherwise the
                                           old mask stays in force
two partitions releasing to one row stream round robin between the partitions of the row; each
                                           partition's own order is kept
three row streams into the egress          round robin between rows
========================================== ===================================================

Power mask
----------

Partitions 4 to 7 are on ``VDD_SW``, which can be turned off. The mask moves
the connections of partitions 4 to 7 onto partitions 0 to 3. A connection
that moves starts afresh in its new partition, so its descriptors still held
in the old partition must have left before the first descriptor reaches the
new one. Firmware changes the mask with this sequence.

Power down:

#. Set INGRESS_HOLD. Wait until PATH_EMPTY is 1.
#. Set FLUSH[4:7]. Wait until IDLE[4:7] and PATH_EMPTY are 1.
#. Set MASK. Wait until MASK_EFFECTIVE is 1.
#. Clear FLUSH, then INGRESS_HOLD.
#. Set CLAMP, then SOFT_RESET[4:7].
#. Turn ``VDD_SW`` off.

Power up:

#. With SOFT_RESET[4:7] and CLAMP set and ``clk`` running, turn ``VDD_SW`` on
   and wait for the rail.
#. Clear CLAMP while the partitions are still in reset.
#. Clear SOFT_RESET[4:7]. Wait until INIT_DONE[4:7] is 1. The top's arrival
   credits for partitions 4 to 7 were held at zero during their reset and now
   count the credits that the partitions return after their table sweep.
#. Set INGRESS_HOLD. Wait until PATH_EMPTY is 1.
#. Set FLUSH[0:3]. Wait until IDLE[0:3] and PATH_EMPTY are 1.
#. Clear MASK. Wait until MASK_EFFECTIVE is 0.
#. Clear FLUSH, then INGRESS_HOLD.

With CLAMP set, every output of partitions 4 to 7 reads 0 at the top, so
nothing unknown from an unpowered partition reaches the top's logic. The
clamps close and open one ``clk`` cycle after the register changes.

The core reset leaves partitions 4 to 7 masked, clamped and in reset
(POWER_MASK, CLAMP and MASK_EFFECTIVE are 1 and SOFT_RESET is 0xF0), because
``VDD_SW`` may be off when the reset is applied. The block then works on
partitions 0 to 3. To use all eight partitions, firmware runs the power-up
sequence once after reset. Its flush of partitions 0 to 3 finds them empty if
no traffic has been sent yet.

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time, each alone. Each is
applied asynchronously to its synchronizer and reaches the rest of its clock
domain within three cycles of that clock. Its release is synchronized, so the
domain leaves reset two to four cycles after the pin rises.

Core reset alone
   Every core register returns to its reset value, held descriptors and
   handles are lost, and the counters clear. ``in_ready``, ``out_valid`` and
   ``cr_valid`` are 0 during reset and in the first cycle after it. Each
   partition then clears its table (128 cycles) before it returns arrival
   credits, so descriptors offered in the first cycles after reset wait at
   the ingress. An APB access during a core reset is held with
   ``apb_pready`` low and completes once the core is out of reset. An
   access that the core answered before the reset may still complete at one
   of the first three ``pclk`` edges after ``rst_n`` falls.

APB reset alone
   The APB slave and its side of the clock crossing return to idle. An access
   in flight is abandoned, except that a write that had already reached the
   core domain takes effect. The first access after the reset waits with
   ``apb_pready`` low until the crossing is idle, then completes normally.
   Traffic on the core ports is not affected.

Partition soft reset
   SOFT_RESET[p] resets partition ``p``, its buffers in its row merge and the
   top's arrival credits for it. Descriptors hashed to ``p`` wait at the
   ingress until the partition has cleared its table and returned credits.
   Descriptors held in ``p``, in its row-merge buffers or already launched to
   it are lost, so firmware flushes a partition before resetting it.
