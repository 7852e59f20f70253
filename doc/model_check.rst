Pollux-ROB model checking
=========================

The reorder protocol and the partition pipeline are checked with two Murphi
models in ``murphi/``. ``rob_protocol.m`` describes the protocol as messages
between the source, the ingress, two partitions, the merges and the firmware.
``rob_pipeline.m`` describes one partition cycle by cycle, with its tables and
the stalls and bypasses of the specification. Both are checked with Rumur
(Debian package ``rumur``, version 2025.02.02) at the smallest sizes at which
requests collide. Idle fields are undefined, so that they do not multiply the
states.

``make -C murphi model``, which the top-level ``make model`` calls, generates each
verifier, compiles it with ``cc -O2 -mcx16``, runs it with 4 threads and fails
on any error, on a cover that is never reached, or on a run longer than 300 s.
``make -C murphi faults`` builds each fault variant by changing one constant
and fails unless the variant reports its expected error. The models run
outside CI.

Protocol model
--------------

Connection 0 hashes to partition 5 and moves to partition 1 while the mask is
effective. Connection 1 always uses partition 1. The two partitions sit in
different rows, so their releases meet only in the final merge.

=================== ==========================================================
Part                Behaviour in the model
=================== ==========================================================
source and network  sends each connection's PSNs in order. The network
                    reorders (a PSN may overtake at most WINDOW/2 earlier
                    ones), loses any message and duplicates one.
ingress             one register, accepts a descriptor unless INGRESS_HOLD is
                    set and gives it a free handle. It selects the partition
                    with the effective mask and launches on an arrival credit.
partition           arrival FIFO, context lookup and allocation, window
                    judgement, release one slot at a time, gap expiry, idle
                    and flush freeing, table sweep after reset
row merge           one release and one handle buffer per partition
final merge         one release buffer per row stream, the egress register
                    and the handle-return register, any row first
firmware            power-down and power-up sequences, once each, starting at
                    any time
power               partition 5 powered, in reset or off. Its state is
                    undefined while off, and its outputs pass the clamp
=================== ==========================================================

Gap and idle ages are not counted. A gap may expire, and an idle context may
be freed, at any step. An idle context is freed only when no copy of a PSN it
has already stored, released or skipped is still before the lookup, and when
a context is freed the network loses such copies. This is the idle-time rule
(rule 9 below). Register writes and status reads take one step each.

Pipeline model
--------------

Every rule of the pipeline model is one clock cycle. The environment chooses
the arrival of the cycle, whether the egress and handle-return outputs are
taken, and whether an age tick occurs.

============ ===================================================================
Stage        Work in the model
============ ===================================================================
arrival      reads both ways of the table, read data is the table before this
             cycle's write
lookup 1     holds the read data
lookup 2     decision: read data overlaid by the write buffer, hit needs the
             allocated bit, a miss allocates the lowest free context and way
context      cache hit, or a line is filled from the RF (a new context takes
             its initial head), the replaced line is written back to the RF
window       judges against the cached head, stores, cuts through, waits,
             skips a gap, re-bases an empty context or returns the handle
release      one slot per cycle from the running context, one release output
             register standing for the release credit
============ ===================================================================

The tables are the two table ways of one set, the write buffer, the context
cache, the RF (head and table way), the per-context bitmap and slots, and the
gap and idle ages in flops. Due contexts are served by the timer logic, one a
cycle. A cached one with a gap has it skipped at the start of the cycle, before
the window stage judges, as the release engine does. Another one needs the RF
read port in a cycle that the context stage leaves free. A repeat, or a PSN
sent after a later one, is assumed to reach the lookup before its context is
freed (rule 9). The model contains exactly these stalls:

* an arrival whose head slot is held waits in the window stage,
* an arrival that skips a gap waits one cycle in the window stage,
* an arrival whose context's gap is skipped in the same cycle waits one cycle
  and is judged against the new head,
* a handle return waits for the handle-return output,
* an arrival loses the bank to a release that has already lost,
* the context stage waits for a cache line or for a forced due read,
* an allocation waits for a write-buffer entry.

The bypasses are the cached head in the window stage, the write buffer in
the lookup decision, and same-cycle bitmap updates.

Sizes
-----

================================ ============== ==================================
Parameter                        Design         Model
================================ ============== ==================================
WINDOW, banks                    16, 4          2, 1
PSN range                        2^24           8
partitions                       8              2 (protocol), 1 (pipeline)
contexts per partition           64             1 (protocol), 2 (pipeline)
table                            128 sets x 2   1 set x 2 (pipeline)
write buffer                     4              2
context cache lines              4              1, and 2 in a second run
arrival FIFO, merge buffers      12, 8, 10      1 each (protocol)
connections, PSNs sent           any            2, with 4 and 2 PSNs
handles in use                   any            3
duplicates                       any            1
gap and idle age limit           3 ticks        1 tick (pipeline)
release losses before it wins    2              1
due read forced after            64 cycles      2 cycles
================================ ============== ==================================

The loss limit is 1 in the model because two losses need a fourth handle. With
one cache line only the running context is cached, so the bank rule is reached
only in the run with two lines. With two lines and two contexts no line is
ever replaced, which is why both runs are made.

Connection 0 sends four PSNs so that a re-base can be reached under the
window rule of the specification. A re-base needs an arrival WINDOW or more
past a head with nothing held. With WINDOW 2 this takes PSN 0 released, PSN 1
lost and PSN 3 arriving ahead of PSN 2. With three PSNs no re-base is
reachable, and the re-base cover fails the run.

Properties
----------

================= ==============================================================
Property          Check
================= ==============================================================
ownership         at most one allocated context per connection, over both
                  partitions. A lookup hit lands on an allocated context of the
                  same connection (DR-3). No second context is allocated for a
                  live connection (split lookup).
data              every handle leaves exactly once, on egress or handle return.
                  A release carries the PSN and key it was sent with. No
                  arrival beyond the window is returned. The fault variants
                  that return one fail when it comes from a full window, when
                  it is in order (its earlier PSNs have all been stored,
                  released or skipped) or when its context holds nothing,
                  which is the case after a loss of WINDOW or more PSNs. In
                  the protocol model a soft reset never
                  finds a held descriptor, and a duplicate return is a copy of a
                  PSN already stored, released or skipped.
order             per connection, each egress PSN follows the previous one
                  (modulo the PSN range), across the mask change.
head              the window stage judges against the head as it stands after
                  the previous cycle (DR-1, DR-2).
due read          a due context waits at most the forced-read limit (DR-5).
messages          an arrival to a full FIFO or a partition not running, a credit
                  to a full counter, a release or handle lost in a closed clamp
                  and an unpowered partition behind an open clamp are errors.
deadlock          protocol: every state with no enabled rule is fully drained.
                  Every rule moves a descriptor on or spends a bounded budget,
                  so the state graph has no cycle. Pipeline: at most 15 cycles
                  in a row with no arrival, a tick and both outputs taken may
                  pass with handles held and none leaving.
================= ==============================================================

Rumur's own liveness check did not finish within 25 minutes on a larger
configuration of the pipeline model, which is why the drain check counts
cycles instead. Covers in both models fail the run if a collision is never
reached, for example the cut-through, the head-slot wait, a gap skipped by an
arrival (and such a gap of PSNs already released), the bank rule, a hit in the
write buffer, a write drained under a lookup, a full write buffer, a cache
line written back, an arrival waiting behind a skip of its context, freeing by
flush and by idle expiry, and the mask change.

Results
-------

Runs on one thread (``THREADS=1``), with the compile and generation steps
excluded.

======================== =========== =============== ========
Run                      States      Rules fired     Time (s)
======================== =========== =============== ========
rob_protocol             12,927,169  66,110,930      756
rob_pipeline (1 line)    3,583,728   26,330,296      850
rob_pipeline (2 lines)   1,849,219   13,823,342      472
======================== =========== =============== ========

Each fix was disabled in turn. ``protocol_wrap`` and ``pipeline_drained``
keep the specified rule and show where it fails. The two ``early_skip``
variants and the two ``rebase`` variants bring back earlier window rules. Every variant fails with the
error below, and each counterexample is a directed test in ``tests/cases/``.

===================== ============================ ============================================ ===================================
Variant               Constant                     Error                                        Case
===================== ============================ ============================================ ===================================
protocol_overrun      WAIT_FOR_HEAD_SLOT           overrun returned from a full window          murphi_overrun_backpressure.txt
protocol_early_skip   EARLY_SKIP                   in-order descriptor returned as an overrun   murphi_resume_fake_gap.txt
protocol_rebase       REBASE_BEYOND_WINDOW         arrival after a burst loss returned as an    murphi_burst_loss.txt
                                                   overrun
protocol_initial_head INITIAL_HEAD_RULE            new descriptor returned as a duplicate       murphi_initial_head.txt
protocol_clamp        CLAMP_OPEN_IN_RESET          deadlock                                     murphi_power_up_clamp.txt
protocol_mask         MASK_WAITS_FOR_EMPTY_PATH    egress PSNs out of order                     murphi_mask_final_merge.txt
protocol_flush        FLUSH_AFTER_INGRESS_DRAINS   egress PSNs out of order                     murphi_flush_duplicate.txt
protocol_wrap         FIRST_PSN = 7                new descriptor returned as a duplicate       murphi_wrap_first_psn.txt
pipeline_lookup       DRAINED_WRITE_RULE = 0       two contexts for one connection              murphi_split_lookup.txt
pipeline_drained      DRAINED_WRITE_RULE = 1       descriptors do not drain                     murphi_drained_write_deadlock.txt
pipeline_head         HEAD_AFTER_PREVIOUS_CYCLE    window stage judged against a stale head     murphi_stale_head_cut_through.txt,
                                                                                                murphi_stale_head_duplicate.txt
pipeline_freed        HIT_NEEDS_ALLOCATED          lookup hit a context of another connection   murphi_freed_context.txt
pipeline_ages         AGES_IN_FLOPS                descriptors do not drain                     murphi_gap_without_arrivals.txt
pipeline_overrun      WAIT_FOR_HEAD_SLOT           overrun returned from a full window          murphi_overrun_backpressure.txt
pipeline_early_skip   EARLY_SKIP                   in-order descriptor returned as an overrun   murphi_resume_fake_gap.txt
pipeline_rebase       REBASE_BEYOND_WINDOW         arrival after a burst loss returned as an    murphi_burst_loss.txt
                                                   overrun
===================== ============================ ============================================ ===================================

Findings
--------

Five results bear on the specification itself rather than on one fix.

The specified fix for the split lookup deadlocks. If a drained write keeps its
buffer entry until the older lookups have decided, a lookup that needs an entry
for its install waits for the entries, and the entries wait for that lookup.
The model reached this with two idle contexts freed while a new connection was
looked up. At full size it takes four frees during a burst that keeps the table
read every cycle. Holding drained writes outside the buffer does not help,
because frees keep draining while a lookup is stalled behind egress
backpressure. The rule below writes the drained word into the read data of the
lookups in flight instead, which needs no storage.

A flush can release a PSN twice. A duplicate that is still in the ingress path
or the arrival FIFO when the flush frees its context allocates a new context
and is released again. Both parts of the flush rule below are needed: with
either one alone the model finds the same fault.

The initial head rule loses a descriptor when a context is allocated by a PSN
below WINDOW while a PSN from just below the wrap is still on its way. That PSN
is returned as a duplicate (``murphi_wrap_first_psn.txt``). The models accept
this as specified, and ``protocol_wrap`` shows it.

A context allocated far from PSN 0, for example after an idle free or a mask
change, starts with a gap of WINDOW/2 PSNs that were already released. Under
the earlier window rule every arrival beyond the window with the head slot
missing was an overrun, so a burst of more than WINDOW/2 descriptors lost the
rest until that gap expired (``murphi_resume_fake_gap.txt``). The revised rule
skips the gap as soon as such an arrival finds another slot held, and both
models pass with it. With ``EARLY_SKIP`` false both find the case again. In the
protocol model PSN 0 cuts through, the context is freed while idle, PSN 1
allocates it again with head 0 and is stored behind a gap at PSN 0, and PSN 2
is returned as an overrun. The pipeline model reaches the same sequence with
the idle free taking place while PSN 1 is in the lookup.

An arrival beyond the window of a context with nothing held was once returned
as an overrun, and the head stayed on the first missing PSN. After a loss of
WINDOW or more consecutive PSNs no gap opened and no timer ran, and every
arrival cleared the idle age, so the connection had every later descriptor
returned for as long as it kept sending (``murphi_burst_loss.txt``). Such an
arrival now re-bases the context as at allocation, which opens a gap of
WINDOW/2 PSNs that the existing skip on arrival or on expiry moves past, and
both models pass with it. With ``REBASE_BEYOND_WINDOW`` false both find the
return again. In the protocol model PSN 0 cuts through, PSN 1 is lost and
PSN 3 overtakes PSN 2 and is returned.

Rules for the specification
---------------------------

These rules were needed to complete the models. The interface specification
should state them.

#. When the write buffer writes an entry into the table, the written word also
   replaces the read data of every lookup of that set that has read the table
   and not yet decided. This replaces the rule that a drained entry stays
   searchable.
#. Firmware sets FLUSH only after INGRESS_HOLD is set and PATH_EMPTY has then
   read 1. Power-down step 2 becomes: wait until PATH_EMPTY is 1, set
   FLUSH[4:7], wait until IDLE[4:7] and PATH_EMPTY are 1. Power-up step 4
   changes the same way.
#. Under FLUSH a partition frees a context only while its arrival FIFO is empty
   and no descriptor of the context is between lookup and window.
#. An arrival at offset 0 with nothing held cuts through only if the partition
   has a release credit and its release engine does not release in that cycle.
   Otherwise it is stored and released by its run.
#. An arrival whose outcome is a handle return (duplicate, no context)
   waits in the window stage while the partition has no handle-return credit.
#. A no-context outcome is carried with the descriptor to the window stage and
   returned from there, so that handles leave the partition from one place.
#. A context stays in the context cache while it has a descriptor in the
   context or window stage, is being released, or holds its head slot. An
   arrival whose context misses the cache when every line is held this way
   waits in the context stage.
#. Freeing waits while the write buffer is full, and the context stays due
   until a later state read frees it.
#. The idle time (two to three tick periods) must exceed the largest delay of
   a duplicate or of a reordered descriptor behind the descriptor it follows,
   up to the window stage and including any stall in the block. A descriptor
   that reaches the lookup after its context was freed, by idle expiry or by a
   flush, is judged afresh, so a copy of a PSN already released leaves again.
   For the same reason order across a mask change holds only for descriptors
   whose PSN the old partition had not yet released or skipped.
#. An arrival at offset WINDOW or more whose head slot is missing, while
   another slot of its context is held, skips the gap at once as on expiry and
   waits to be judged again against the new head.
#. An arrival at offset WINDOW or more that finds nothing held re-bases its
   context as at allocation (head ``psn - WINDOW/2``, arrival stored). The PSNs
   that the head passes over count as skipped.

Not checked
-----------

* The forced due read after 64 cycles never acts in the models. Starving a
  due read needs more active contexts than cache lines plus the due one, which
  multiplies the states. ``murphi_gap_without_arrivals.txt`` gives the case
  for the testbench.
* The pipeline model's release engine keeps a run until its head slot is
  empty and skips a due gap of a cached context beside it, so the cut of a
  run by a pick that has waited 64 cycles is not modelled. The testbench's
  ``stream_expiry`` phase drives a run that never ends beside lone gaps.
* The window stage holds one arrival and the outputs never hold releases
  back, so the stage is never full behind a waiting arrival. The due read's
  wait for room in the window stage, and the release engine's service of its
  cached contexts while the waiting arrival needs it (timer sweep against
  arrivals, in the interface specification), are not modelled. The
  testbench's ``stall_expiry`` and ``reorder_expiry`` phases drive that case
  with in-order and reordered loads.
* The no-context outcome is reached only in the protocol model, where each
  partition has one context. In the pipeline model two connections never
  exhaust two contexts and two ways.
* Age counts, TICK_PERIOD and the 128-cycle table sweep are abstracted. The
  pipeline model starts after the sweep.
* The sources never reorder a PSN by more than WINDOW/2. A PSN that arrives
  later still can find its gap already skipped by an arrival WINDOW past the
  head, or passed over by a re-base, and is then returned as a duplicate.
* Credit loops deeper than one entry, the other six partitions and the
  round-robin pointers are left out. The merges pick any non-empty input.
* Core reset, APB timing, the clock crossing, scan and the event counters are
  not modelled. Soft reset and the rail are modelled for partition 5 only.
