Pollux-ROB design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. Sixteen faults were
reported, four of them twice, which leaves the twelve findings below. Each
fix is part of the plan, and each finding is covered by the named bench run
(``+test=...``), Murphi model (protocol or pipeline) or flow run.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A context with head 100 holds 101 to 103 and PSN 100 arrives. The run
       releases 100 and 101 while the RF still says head 100, because it was
       written only at the end of the run and ``out_ready`` fell mid-run. A
       duplicate of 101 finds its bit clear, is stored and later leaves as
       PSN 117.
     - serious
     - The head advances in the context cache with each released slot, and
       the window stage judges against the cached head.
     - ``+test=backpressure``, pipeline model
   * - DR-2
     - PSNs 0, 1 and 2 arrive back to back. PSN 1 reads the head in the
       cycle in which the cut-through of PSN 0 moves it, is judged against
       head 0 and banked, and the connection drains through the banks from
       then on.
     - serious
     - Every arrival is judged against the head as it stands after the
       previous cycle, taken from the context cache.
     - ``+test=latency`` (constant cut-through latency), pipeline model
   * - DR-3
     - A context freed after its idle time kept its table entry and key, so
       its old connection hit it while it sat on the free list. A new
       connection was then given the same context, and a held descriptor
       left with the new key. A set whose two ways had once been used
       refused every later connection.
     - serious
     - A hit needs the context's allocated bit. Freeing queues an
       invalidate of the entry through the table pointer in the RF, and a
       context is not freed while one of its descriptors is between lookup
       and window.
     - ``+test=tables``, pipeline model
   * - DR-4
     - Connection X lives in partition 5, and its PSN 300 waits in the merge
       behind releases of other connections when the mask takes effect. PSN
       301 goes to partition 1, cuts through and leaves first. Clearing the
       mask splits connections with ``m[2] = 1`` in the same way.
     - serious
     - The mask is changed only with the ingress held and the losing
       partitions flushed and empty, and a moved connection starts afresh.
       R2-4 completes this fix.
     - ``+test=power``, protocol model
   * - DR-5
     - Partition 2 takes an arrival of connection B every cycle while
       connection A in the same partition has lost PSN 10 and holds 11. The
       RF is read for arrivals every cycle, so A's gap deadline is never
       examined and no idle context is freed.
     - serious
     - Gap and idle ages are kept in flops and make a context due. A due
       context's RF read takes a free cycle, and after 64 cycles of waiting
       it takes the next cycle while the arrival waits.
     - ``+test=burst``
   * - DR-6
     - The clamp register sits on a top scan chain. During shift it takes a
       new bit every cycle, and whenever that bit clamps, the ``scan_out``
       of partitions 4 to 7 reads 0.
     - serious
     - The clamp enable is ``~CLAMP | test_mode``, so the clamps are open in
       test.
     - scan shift simulation through every chain
   * - DR-7
     - One release per cycle from every partition into a central merge with
       a 9-cycle credit loop needed 8 x 9 x 148 = 10,656 buffer flops,
       about 26,000 top instances and 85% of the block area east of the
       keep-out.
     - serious
     - A row merge per partition row, placed in its trunk, keeps the
       per-partition loops short and moves their buffers out of the block
       area. The final merge buffers only three row streams. The top's size
       is taken from its first synthesis.
     - first synthesis count of the top (run table)
   * - DR-8
     - The ingress credit loop through two bus stages, the pin flop, the
       FIFO and two return stages was 9 cycles, so an 8-entry arrival FIFO
       limited a partition to 8/9 descriptor per cycle with nothing left for
       a bank-conflict stall.
     - serious
     - Each buffer is its written credit loop plus two entries deep
       (Pollux-ROB plan, Flow control).
     - ``+test=burst`` (one arrival per cycle into one partition)
   * - DR-9
     - With five partitions' pins on the spine, the strip above the
       keep-out had to carry about 440 signals, 151% of its tracks.
     - serious
     - Every partition faces north, each of three trunks serves one row with
       its own row merge, and above the keep-out the spine carries only the
       bus to partition 3 and the streams of partition 2. The trunks alone
       were still short (a total overflow of 306,093, runs/r08), so the
       partitions route their signals on M1 to M5 and leave M6 between their
       supply straps to the top.
     - global route of the top, with its congestion map (runs/r08, r09).
   * - DR-10
     - The table's 218 ps clock-to-output, a 64:1 read of the key flops and
       a 56-bit compare add up to about 940 ps at SS, against 808 ps after
       uncertainty.
     - serious
     - The key compare is dropped because {tag, set} identifies the key once
       entries are cleared at reset and invalidated when freed. The tag
       compare takes a second cycle within the latency budget.
     - placed timing of the partition at SS
   * - DR-11
     - At one arrival per cycle the RF was read every cycle and a
       cut-through wrote the head back every cycle, so a gap start or an
       allocation in the same cycle needed a second write port.
     - serious
     - A four-entry write-back context cache leaves the RF at most one read
       and one write per cycle, and the timers are in flops (DR-5).
     - pipeline model, ``+test=burst`` with gaps opening in other contexts
   * - DR-12
     - Turned so that their pins face the logic, the seven macros need
       239 um of edge in a partition about 170 um wide. Unturned, they
       stand 42 um deep in a partition about 80 um tall.
     - minor
     - The macros sit on the south edge in mirrored pairs (MY and R0) around
       common pin channels, and the partition's aspect allows for their
       depth.
     - floorplan check (macro orientation), partition floorplan picture

Second round
------------

A later round reviewed the revised plan in the same way and found five
more faults.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - ``out_ready`` is held low, so a context's run pauses for lack of
       release credits and its head stays put. The source keeps sending in
       order, and the arrival at offset ``WINDOW`` is judged an overrun and
       its handle returned. In-order packets are dropped under ordinary
       backpressure.
     - serious
     - An arrival with offset ``WINDOW`` or more waits in the window stage
       while its context's head slot is held, stalling the partition and,
       through the credits, the ingress. It is judged again against the
       moved head. With the head slot missing and another slot held, the
       gap is skipped at once and the arrival waits the same way. An
       arrival beyond the window of an empty context re-bases the context
       as at allocation.
     - ``+test=backpressure``, ``+test=overrun``, protocol model, pipeline
       model
   * - R2-2
     - The plan gave no head PSN for a new context. With the first PSN as
       head, arrivals 1, 0, 2 lose PSN 0 as a duplicate. With head 0, a
       connection that starts far from PSN 0, or resumes after its context
       was freed, overruns.
     - serious
     - On allocation the head is 0 if ``psn < WINDOW`` and
       ``psn - WINDOW/2`` otherwise. The arrival is then judged as usual.
       The gap left in front of it is skipped when it expires, or at once
       when a later arrival lands beyond the window (see F-3).
     - ``+test=tables``, ``+test=murphi``, protocol model
   * - R2-3
     - Power-up released the soft reset of partitions 4 to 7 and waited for
       INIT_DONE with CLAMP still set. The clamp holds ``st_init_done`` at 0,
       so the wait never ends, and it also swallows the ``ar_credit`` pulses
       returned after the sweep, which would leave those partitions without
       credits at the ingress.
     - serious
     - CLAMP is cleared while the soft reset is still held, and the reset is
       released afterwards. The top's credit counters of partitions 4 to 7
       are held at 0 during their reset and count the returned pulses.
     - ``+test=power``
   * - R2-4
     - IDLE covers a partition and its row-merge buffers only. A release of
       connection X from partition 5 can still wait in the final merge's
       north row buffer, or a descriptor of X in the ingress pipeline or on
       the bus, when the mask takes effect. X's next PSN goes to partition 1
       and leaves first on the centre row stream.
     - serious
     - The effective mask copies POWER_MASK only while INGRESS_HOLD is set
       and the whole top path is empty (PATH_EMPTY), and firmware waits for
       MASK_EFFECTIVE.
     - ``+test=power``, protocol model
   * - R2-5
     - The second descriptor of a new connection reads the table before the
       first one's install is written. The install then drains from the
       pending-write buffer before the second lookup decides, so the second
       descriptor misses both and allocates another context. The connection
       ends up with two contexts.
     - serious
     - A drained entry of the pending-write buffer stays searchable until
       every lookup that read the table before the drain has decided. A
       lookup waits before its table read while the buffer has no free
       entry for it, so that a drained entry never waits on the lookup that
       still needs it (F-1).
     - ``+test=tables``, ``+test=murphi``, pipeline model

Findings of the design work
---------------------------

The models, the testbench and the RTL work found these further faults in the
revised plan. Each is fixed in the specification and the RTL unless its row
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - With R2-5's fix as first written, freeing contexts fill the
       pending-write buffer with invalidates while a lookup that needs an
       entry waits in its decision cycle, and the drained entries kept for
       that lookup never leave. The partition deadlocks.
     - serious
     - A lookup is issued to the table only when the buffer has a free
       entry for every lookup in flight.
     - pipeline model (fault variant ``pipeline_drained``), ``+test=tables``
   * - F-2
     - A duplicate still in the ingress path or the arrival FIFO when a
       flush frees its context is judged afresh and released a second time.
     - serious
     - Firmware sets FLUSH only after INGRESS_HOLD with PATH_EMPTY read as 1,
       and a flush frees a context only when none of its descriptors is in
       the arrival FIFO or the lookup.
     - protocol model (``protocol_flush``), ``+test=power``; no directed
       test holds a duplicate in the arrival FIFO during a flush
   * - F-3
     - A context allocated at PSN 5000 gets head 4992 (R2-2). PSNs 4992 to
       4999 were released before the context was freed and never come, so
       an in-order burst from 5008 on is returned as overruns until the gap
       expires, two to three tick periods later.
     - serious
     - An arrival beyond the window with the head slot missing and another
       slot held skips the gap at once and waits.
     - protocol and pipeline models (``*_early_skip``), ``+test=murphi``,
       ``+test=overrun``
   * - F-4
     - The core reset cleared CLAMP, POWER_MASK and SOFT_RESET, which opens
       the clamps onto partitions 4 to 7 and sends traffic to them while
       ``VDD_SW`` may still be off.
     - serious
     - The core reset leaves partitions 4 to 7 masked, clamped and in
       reset; firmware runs the power-up sequence to use them.
     - ``+test=apb`` (reset values), ``+test=power``
   * - F-5
     - A straggler or late duplicate that arrives after its context was
       freed, by idle expiry or by a flush, allocates a new context and can
       leave after higher PSNs of its connection that were already released.
     - minor
     - None in the design: a freed context keeps no state. The
       specification requires the idle time (three tick periods) to exceed
       the network's largest reordering delay, and states that order across
       a mask change holds only for PSNs not yet released or skipped.
     - stated in the interface specification; not tested
   * - F-6
     - At full size the partition synthesizes to 46,060 cells against the
       estimate of 24,000, and the top's own logic to 34,301 against 14,000.
       No window depth from 8 to 32 brings the partition near its estimate.
     - minor
     - Open. Both are within the size limits. The key store and the
       per-context state dominate the partition, the merge buffers the top.
     - first synthesis record in ``runs/``

