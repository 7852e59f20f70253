Pollux-ROB verification
=======================

Pollux-ROB is verified at its ports. A Python reference model states the
reorder behaviour of the Pollux-ROB interface specification at transaction
level, and a self-checking testbench (``tb/pollux_rob_tb.sv``) drives the top
``pollux_rob`` through ``in_*``, ``out_*``, ``cr_*`` and APB only. Directed
cases are written by the model as data files, so that the expected outcome of
every descriptor in them comes from the model and not from the bench. The
bench is written from the specification and meets the RTL at its ports
only.

Reference model
---------------

The model (``model/rob.py``) holds the eight partitions with their connection
tables, contexts, windows and age counters, the power mask and the seven
counters. It takes one arrival at a time and runs every release to completion
before the next, so a held head slot never makes an arrival wait. The outcome
is the one the specification gives once the waiting arrival is judged again.
An arrival beyond the window that finds held slots behind a missing head slot
skips the gap at once, counts a gap skip and is judged again. One that finds
nothing held re-bases its context to ``psn - WINDOW/2``, is held in its slot
and counts an overrun.
Age ticks are explicit calls. ``settle`` ticks until every context is free and
returns the number of ticks it took.

For every handle the model records its fate (released, duplicate or
no-context) and, for a release, its rank among the releases of its
connection. The model does not describe cycle timing, bank conflicts, credits,
the merges or the pipeline position of a run. It therefore cannot say how a
descriptor at offset 2^23 from a head that a run is still moving is judged,
and no case depends on that.

``python3 -m model.selftest`` runs about 300 checks: the inverse of the key
mix, the window table of the specification, the worked cases of DR-1, DR-2,
DR-3 and of a new connection's second descriptor, table conflicts and
exhaustion, gap expiry at the third tick, flush, handle conservation and
per-connection order on a random stream, and that every committed case file
equals what the generator writes now. It exits with 1 on any failure (an
edited case file is reported as differing from the generator).

Case files
----------

``python3 -m model.cases`` writes ``tests/cases/tables.hex``,
``overrun.hex``, ``backpressure.hex``, ``counters.hex`` and ``murphi.hex``.
Each line is one 168-bit word for ``$readmemh`` with a comment that names the
step and the model's outcome. ``murphi.hex`` replays the counterexamples of
the Murphi models (``tests/cases/murphi_*.txt``) with the connections, PSNs,
stalls and register sequences that they give, on fresh keys where a
connection would otherwise be used again in a later epoch. Two cases are cut
down. The drained-write case runs the new connection at four insert points
(8, 16, 24 and 40) instead of all 33. The egress stop of the stale-head case
starts at a fixed cycle, 15 cycles after PSN 0 enters, two cycles before
PSN 0 shows on ``out_valid`` at the specified latency of 17.

====== ========= ===================================================================
Code   Operation Argument and data
====== ========= ===================================================================
0x01   send      data is the descriptor; argument [3:0] is the fate (0 release,
                 1 duplicate, 3 no-context), [31:16] the rank or 0xFFFF
0x02   idle      argument cycles with ``in_valid`` low
0x03   drain     wait until every accepted descriptor has left, argument is the time-out
0x04   ready     [0] ``out_ready``, [1] ``cr_ready``, [2] and [3] toggle them at random,
                 [31:16] cycles after which both return to 1
0x05   write     APB write of data[31:0] to the argument, data[32] is the expected ``apb_pslverr``
0x06   read      APB read, data[31:0] expected under the mask data[63:32]
0x07   poll      APB read repeated until it matches, data[95:64] reads at most
0x08   left      the handle in data[19:0] has left, between data[63:32] and the
                 argument cycles after it entered
0x00   end
====== ========= ===================================================================

A send is offered in the cycle after the previous operation, so sends in
consecutive lines arrive back to back. The generator keeps age ticks out of
the outcome. Between two settles, no context that holds a gap or that is used
again may be older than two tick periods less 60 cycles by the generator's
own count of cycles, and every no-context outcome is checked against contexts
that could have aged out. A settle waits ``(n + 1) * TICK_PERIOD + 64 * n +
100`` cycles for ``n`` model ticks. Every case sets its own ``TICK_PERIOD``
(128 cycles, and 1 to 0x400 in ``murphi.hex``). Where a Murphi case lets a
gap expire or contexts age out during traffic on purpose, the check is
switched off for that part and the model is ticked after it, because the
outcome does not depend on the cycle of the expiry.

Testbench
---------

Inputs are driven and outputs sampled at the falling edge of their clock, so
that the bench sees each rising edge exactly as the design does. ``clk`` is
driven from ``+period_ns`` and ``pclk`` has a 10 ns period. Both resets are
asserted at time 0 and released after 68 ``clk`` cycles. Outputs are judged
from cycle 8 on. Every run except ``apb`` and ``power`` then runs the
power-up sequence, because the core reset leaves partitions 4 to 7 masked,
clamped and in reset.

The handle of each descriptor is its index in the scoreboard. The scoreboard
applies these rules in every run.

===================== ===================================================================
Rule                  Check
===================== ===================================================================
conservation          each accepted handle leaves once, on ``out_*`` or ``cr_*``; a run
                      ends only when none is outstanding
data                  a released descriptor equals the accepted one bit for bit
fate                  a descriptor expected to be released is not returned, and the reverse
order                 per connection, each released PSN lies 1 to 2^23 - 1 ahead of the last
rank                  in case runs, each release has the rank that the model gave it
stability             ``out_valid``/``out_data`` and ``cr_valid``/``cr_handle`` hold until
                      the transfer
reset                 ``in_ready``, ``out_valid`` and ``cr_valid`` are 0 from 5 cycles after
                      ``rst_n`` falls until 2 cycles after it rises
hold                  no transfer on ``in_*`` from 4 cycles after INGRESS_HOLD is written
                      until it is cleared
counters              ACCEPTED, RELEASED and RETURNED equal the bench's own counts since
                      the last core reset; DUPLICATES and NO_CONTEXT add up to RETURNED
===================== ===================================================================

The overrun run also books descriptors by cycle for many connections at
once, and a single process drives them onto ``in_*`` in the booked cycles. Each
of these trials judges its own descriptors by the data, fate and order rules
and names itself and its parameters in a failure, so the scoreboard leaves
their handles to it. A trial that did not get its planned spacing at the port
fails as well.

Generated traffic keeps each connection within half a window of its lowest
PSN that has not left, and starts connections at PSN 16 or above, where a new
context takes its head WINDOW/2 below the first PSN. Near the PSN wrap the
random run sends in order and loses nothing, because a context restarted just
after the wrap takes head 0 and would return the last PSNs before the wrap as
duplicates. The random run marks a descriptor as either fate when its burst
spread over more than two tick periods less 30 cycles, because a gap may then
have expired before it arrived. Such a descriptor is also exempt from the
order check. Seed 1 marks none and seed 2 marks two.

``+trace`` prints every transfer. ``+test=case +case=FILE`` runs a single case
file.

``+stall_expiry``, ``+reorder_expiry``, ``+stream_expiry``, ``+entry_expiry``
and ``+overdue_cut`` add the phases described under Runs to the backpressure
run, which then ends with them in that order. Each of these
names given as ``+test=`` runs its phase on a block fresh from reset, with
any other phase that a plusarg asks for, in the same order. The phases ride
on existing runs because the sign-off bench takes at most twelve runs. Each
phase after another is checked against the counters read once every
partition is empty again.

``+masked`` is taken by the workload run only, for the power analysis with
``VDD_SW`` off, and no entry of ``plusargs`` uses it. The run then powers
partitions 4 to 7 down with the sequence of the interface specification
(section Power mask) before its traffic, and sends the same rounds to 256
connections, 64 in each of partitions 0 to 3 and two per table set, half of
them keys that hash to partitions 4 to 7 without the mask. A round is then 256
cycles long, and ``ingress_rate`` and the window figures cover its rounds 2
to 9.

Runs
----

Each run is one entry of the bench's ``plusargs``. The twelve take about 34 s
together on the RTL, 7 s of it in ``tables`` and 6 s in ``overrun``.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Run
     - Checks
     - Covers
   * - ``+test=workload``
     - Back-to-back minimum descriptors over all 512 contexts (64 connections
       per partition, two per table set). Each pair of PSNs is swapped, and
       half the connections run a round out of phase so that releases stay at
       one per cycle. TICK_PERIOD is 300, so every gap lives 512 cycles against
       the 600 that it must last, and no context may age out. Every descriptor
       must leave in rank order with no gap skipped, and ``ingress_rate`` over
       rounds 2 to 9 must be 1.0.
     - requirements, throughput, power activity
   * - ``+test=latency``
     - A single in-order descriptor into each partition of an idle block, then
       24 back to back to one connection of each partition, which must all
       leave at the single descriptor's latency, then streams into every
       partition at once. ``latency_max`` must be at most 20. Then four new
       connections per partition take the four entries of its context cache.
       In each of them PSN 3 enters in the cycle that the cut-through of PSN 1
       moves the head, and must wait for PSN 2.
     - DR-2
   * - ``+test=random`` ``+seed=1``
     - Bursts of one to four PSNs per connection over 168 connections (21 per
       partition, starting at random PSNs, one per partition just before the
       wrap), shuffled, 5% with one PSN lost and 12% with one repeated, at
       TICK_PERIOD 64 with ``out_ready`` and ``cr_ready`` random. Lost PSNs are
       skipped, repeats returned and the rest released in order.
     - DR-1, DR-3, cases 1, 2
   * - ``+test=burst``
     - Three short phases come first. At TICK_PERIOD 1024, every context of
       partitions 0 and 5 receives one descriptor at PSN 6 behind a gap, and a
       copy sent one tick period after the descriptor has left must be
       returned, since idle time counts only while the window is empty. In
       partitions 2 and 6, a new connection installs into way 1 of a set
       behind one to three other new connections, and a copy from the older
       connection in way 0, sent 0 to 4 cycles later, must hit its own
       context. At TICK_PERIOD 64 in partitions 1, 3, 4 and 7, a context ages
       out while new connections allocate every other cycle, and a connection
       that then takes the freed set and way must send in order for eight
       tick periods with no gap skipped. Then, at TICK_PERIOD 32 in partitions 2, 6 and 7 in turn, 64 contexts
       are allocated. One connection then streams without a break, so that
       the other connection of its table set ages out but cannot be freed,
       and another sends every 16 cycles, so that its context stays in use.
       The other idle contexts must still be freed, and 40 new connections
       sent during the streams must all be released. Then, at TICK_PERIOD
       128, in the same partitions in turn, 64 contexts are allocated, then 16
       connections send one arrival per cycle into the partition, and a further
       connection loses PSN 2 one tick into the burst. The rate must be 1.0
       before any age tick, the gap skip must show on GAP_SKIPS between 2 tick
       periods and 3 tick periods plus 230 cycles after PSN 3 enters (150 of
       them for the APB reads),
       and 40 new connections must then find the contexts freed by age.
       Last, at TICK_PERIOD 24 once every context is free, each partition
       gets a lone descriptor in every slot of the window: PSN 1 to 15 of
       new connections behind a head of 0, and PSN 16 to 30 of connections
       that first sent PSN 0 to 14, so that the skip finds nothing held
       above the head and wraps to the lowest held slot. Every one must be
       released by its gap's expiry, and GAP_SKIPS must rise by 240.
     - DR-5, DR-8, DR-11
   * - ``+test=backpressure`` ``+stall_expiry`` ``+reorder_expiry``
       ``+stream_expiry`` ``+entry_expiry`` ``+overdue_cut``
     - In-order streams held by ``out_ready`` (40 descriptors to one connection
       for 150 cycles, 64 to a connection of partition 4 for 200 cycles that
       send PSN 0 after 1 to 15, so that they are stored and wait beyond the
       window, then one connection in every partition for 200 cycles), which
       must all be released. Eight runs of four slots started behind other
       releases while egress is stopped or toggles, with a repeat of the second
       slot sent 0 to 7 cycles after the first, which must be returned while
       PSN base + 17 is released. Three contexts of partition 4 whose runs of
       PSN 0 to 3 start one cycle apart and end on a gap at PSN 4, so that the
       engine moves to the next context on a run's last slot, and every gap must
       still expire. Then 40 returns held by ``cr_ready``, and both ports
       toggling over mixed traffic. Last, once every context is free, 48
       connections (six in each partition) send in order from PSN 0, one
       descriptor a cycle for 2,432 cycles at TICK_PERIOD 67, while
       ``out_ready`` is high on 90% of cycles. At cycles 268, 485, 627, 1,015,
       1,308 and 1,471 a new connection in partition 3, 6, 5, 1, 4 and 6 sends
       PSN 1 alone, which makes it the only due context of its partition. Each
       PSN 1 must leave no earlier than two tick periods after it entered and
       before the load stops, and at least one other descriptor of its
       partition must leave after it during the load. No cycle bound is
       checked, because the interface specification gives none while the
       outputs hold releases back. GAP_SKIPS must rise by six. The reorder
       phase repeats this at TICK_PERIOD 94 for 5,390 cycles with swapped PSN
       pairs (1, 0, 3, 2 and so on), with the lone gaps at cycles 378, 863,
       1,230, 1,756, 2,217 and 2,620 in partitions 0, 3, 1, 6, 6 and 7. The
       stream phase loads a single partition with one connection that sends
       swapped pairs, one descriptor a cycle, so that its context always has a
       run for the release engine, and three new connections of that partition
       send PSN 1 alone. With both outputs ready, at TICK_PERIOD 115 in
       partition 5 for 3,582 cycles with the lone gaps at cycles 462, 1,109
       and 1,642, each PSN 1 must leave between two tick periods and three
       tick periods plus 97 cycles after it entered (plus 6 for the second and
       third, because the previous gap's context can come due for freeing
       with them). Then, at
       TICK_PERIOD 88 in partition 2 for 2,659 cycles with ``out_ready`` at
       90% and the lone gaps at cycles 354, 753 and 1,223, the checks are
       those of the stall phase. GAP_SKIPS must rise by three each time.
       The entry phase repeats a shorter stream (TICK_PERIOD 40, 900
       cycles, outputs ready) in every partition four times. Before each
       repeat the partition's contexts are left to be freed by age, and 0 to
       3 new connections send PSN 0, so that the streaming connection's
       context is filled into a different cache entry each time. Nine lone
       gaps at cycles 200 to 216 and 500 to 512, four cycles apart, push
       each other out of the four-entry context cache, so that the release
       engine cuts the stream for both cached and uncached picks. Each PSN 1
       must leave no earlier than two tick periods after it entered and
       before the load stops, with other descriptors of its partition
       leaving after it, and GAP_SKIPS must rise by nine each time.
       The overdue cut phase runs nine trials in partition 1 at TICK_PERIOD
       100. An idle context whose state has left the context cache comes due
       while ``out_ready`` is low and the release engine waits on a run with
       its head held, so that its pick cuts the run after 64 cycles. Around
       the cut an arrival beyond the window waits for its gap's skip, and
       arrivals of two other cached contexts fill the window stage and the
       context stage, so that the cache entry of the context cut off is the
       only one that they leave free. The trials send those two arrivals one
       cycle apart, so that one of them meets the cut. Once ``out_ready`` is
       high again every descriptor must leave in order within 692 cycles, and
       GAP_SKIPS must rise by one in each trial.
     - DR-1, case 1, gap expiry under backpressure and beside a busy context,
       a cut for an overdue pick against a full window stage
   * - ``+test=resets``
     - Core reset in mid-traffic with an APB read in flight and a descriptor
       offered during it: the read completes with the old or the reset
       TICK_PERIOD, and the descriptor is taken after the table sweep. APB
       reset during a write: no completion after 3 ``pclk`` cycles of reset,
       TICK_PERIOD holds the old or the new value, and the next access
       completes. Soft reset of partition 3 with INIT_DONE[3] low and back.
       Traffic elsewhere loses nothing.
     - resets
   * - ``+test=power``
     - Traffic from the reset state (masked), the first power-up, a mask
       request ignored under traffic and with the path full, power-down,
       partitions 0 to 3 releasing with 4 to 7 clamped (their STATUS fields
       read 0), and power-up again, with per-connection order checked across
       every mask change.
     - DR-4, cases 3, 4
   * - ``+test=tables``
     - Three connections in one set, 65 in one partition, reuse of freed
       contexts and ways, a freed context's old connection allocating afresh, a
       new connection's second descriptor 0 to 6 cycles behind its first with
       one way left, first PSNs 1, 0, 2 and far from 0. Then ages at
       TICK_PERIOD 0 with three connections sharing one set in every partition,
       where only order, data and conservation are judged, and two of each
       three must find a way once all are freed. Last, six connections per
       partition, each in its own set, send with ``out_ready`` low for 10 to 59
       cycles at a time and high for 1 to 12, at TICK_PERIOD 0 and then with
       FLUSH set for every partition. Contexts are freed and allocated again,
       often by another connection, while their releases wait at the egress,
       and every descriptor must leave with the key it entered with. Still
       under the flush, in every partition in turn and with ``out_ready`` low,
       a new connection streams 12 to 26 descriptors from PSN 0, with and
       without an idle cycle after the first, so that in some of these trials
       its last descriptor is the first without a release credit. A further
       new connection follows 6 cycles later, and neither may take the other's
       key.
     - DR-3, cases 2, 5
   * - ``+test=overrun``
     - Offset 16 with nothing held (the context is re-based and a PSN it
       passed over comes back as a duplicate), an arrival beyond the window
       behind a gap (the gap is skipped at once and the arrival stored, and the
       skipped PSNs come back as duplicates), both in every partition from
       a different head slot, the early skip from head slot 8 in four trials per
       partition (head 24 with PSN 32 held, then PSN 40, in two trials behind a
       duplicate), where PSN 32 must leave within one tick period and not on
       expiry, back-to-back arrivals out of order to one context
       of every partition, offsets 2^23 - 1 and 2^23, duplicates behind the
       head, a window across 2^24 with an early skip and a re-base across it,
       and in-order cut-through over the wrap. Then three sets of timed
       trials. In the skip on arrival, a new connection holds P at slot 8, P + 8
       follows in the next cycle and P - 2 comes s cycles after that, for s from
       1 to 41, one trial per partition at a time at TICK_PERIOD 0xFFFF. P - 2
       must be returned as a duplicate, P must leave before P + 1 is sent 60
       cycles later, and P to P + 16 must leave in order. In the skip on expiry,
       a new connection holds PSN 10 behind the gap 0 to 9 and sends PSN 4 d
       cycles later, for every d from two tick periods less 10 to three tick
       periods plus 110, at TICK_PERIOD 16, 23 and 30. Trials start one tick
       period apart in each of four partitions, so each partition sees one phase
       of its age tick. PSN 4 must leave as PSN 4 before PSN 10 or be returned.
       In the burst loss, at TICK_PERIOD 256, a connection in each partition
       sends PSN 0 to 39 one every 8 cycles, loses L PSNs (L from 17 to 32) and
       sends 384 more. Every later descriptor must leave in order, the first
       within three tick periods plus 100 cycles of its arrival, and OVERRUNS
       must rise by one for each loss.
     - re-base, early skip, gap skip timing, burst loss, PSN wrap
   * - ``+test=apb``
     - The reset value of every register, every read-write field with its width
       and side effect (INGRESS_HOLD on ``in_ready``, mask, clamp on STATUS,
       soft reset on INIT_DONE), writes to read-only registers (pslverr, no
       effect), unused and aliased offsets, exact counters from
       ``counters.hex``, counters kept over an APB reset, and a core reset that
       clears them while an APB read started in it is held until it ends. Then
       a core reset 0 to 93 cycles (in steps of 3) after an APB read starts,
       which sweeps the reset over the read's clock crossing. ``apb_pready``
       must stay low from two ``pclk`` periods after ``rst_n`` falls until
       ``rst_n`` rises, and the read must then complete.
     - registers
   * - ``+test=murphi``
     - The fourteen Murphi counterexamples: initial head, PSN after the wrap,
       stale head for cut-through and for a duplicate (delays 1 to 8, egress
       stops of 0 to 3 cycles), split lookup, overrun under backpressure, burst
       loss behind an empty window, flush with duplicates queued, resumed connection far from 0, freed context,
       gap with no later arrival, mask change with a descriptor in the final
       merge, clamp opened in reset, and idle contexts freed during a burst
       with a new connection inserted.
     - DR-1, DR-2, DR-3, DR-5, cases 1 to 5
   * - ``+test=random`` ``+seed=2``
     - As seed 1, at TICK_PERIOD 32 with more backpressure.
     - as seed 1

Printed figures
---------------

========================== =====================================================================================
Figure                     Meaning
========================== =====================================================================================
ingress_rate               accepted descriptors per cycle over rounds 2 to 9 of the workload
window_start_ns            start of that window, for the power analysis
window_end_ns              end of that window
cycles                     cycles of the workload run
latency_max                largest count of ``clk`` edges from an ``in_*`` transfer to the rise of ``out_valid``
burst_rate                 arrivals per cycle into one partition before the first age tick, lowest of three
burst_rate_overall         arrivals per cycle over a whole burst, reads for due contexts included
gap_expiry_cycles          cycles from the arrival behind a lost PSN to the skip seen on GAP_SKIPS, longest
stall_expiry_cycles        edges from the ``in_*`` to the ``out_*`` transfer of a lone PSN 1 in the stall
                           phase, less three tick periods, longest of six
reorder_expiry_cycles      the same for the reorder phase
stream_expiry_cycles       the same for the stream phase with the outputs ready, longest of three
stream_stall_expiry_cycles the same with ``out_ready`` at 90%, longest of three
random_*                   descriptors, lost PSNs, repeats, descriptors of either fate and gap
                           skips of a random run
========================== =====================================================================================

Not covered
-----------

The bench cannot turn ``VDD_SW`` off or put unknown values on the outputs of
partitions 4 to 7. The clamps are checked only through STATUS, and the
four-state simulation with the rail off is a separate run. Scan is not
exercised (``scan_en`` and ``test_mode`` stay 0). Counter wrap at 2^32,
TICK_PERIOD values above 0x1234 in operation, and the number of gap skips
that a flush counts are not checked. The exact cycle of bank-conflict
arbitration is not visible at the ports and is judged only through
throughput. The 17-cycle latency of the specification is printed, and only
the bound of 20 fails a run.

Mutant check
------------

The mutant check of the sign-off draws 30 mutants over all modules, with a bar
of 26 caught, and 20 in control logic, with a bar of 14. The runs above were
extended for the survivors of the first draw on this RTL, as this table shows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench
     - All modules
     - Control logic
   * - before the extensions
     - 22 of 30 (73.3%)
     - 15 of 20 (75%)
   * - with the extensions
     - 26 of 30 (86.7%)
     - 15 of 20 (75%)

The survivors of the first draw and the runs that now catch them are listed
below.

=========================================================== ==========================================
Survivor                                                    Caught by
=========================================================== ==========================================
core reset flag of the APB side stuck at 1                  ``apb``, core reset during a read
cut-through guard of the egress (partition 4)               ``tables``, flush behind the last credit
due pointer of the timers (partition 6)                     ``burst``, context pinned by its set
ready bit of context 29 stuck at 1 (partition 7)            ``burst``, context kept in use
=========================================================== ==========================================

The partition's own draw (its bench gives the workload run, and the other
eleven runs count as an extra bench) left eight survivors of 30. The first
three phases of ``burst`` were added for them, and in runs of the mutated
partition they catch five: the gap-open write of the timers, the way match of
the pending-write search, two bits of the context state's empty-row test and
the lowest free context. The full check was not run again after them. The
ready bit of a freed cache entry is read only with its valid bit, so that
survivor is most likely equivalent, and the two with the flush term of the
timers change only which context the release engine serves first, for which
the specification gives no order.

A later run of the top's check left four survivors in control logic besides
the four of the top's draw described below. The ``overrun`` and
``backpressure`` runs were extended for them, and the check then caught 26 of
30 (86.7%) and 19 of 20 (95%).

=========================================================== ==========================================
Survivor                                                    Caught by
=========================================================== ==========================================
inside flag of hold entry 0 stuck at 1 (partition 4)        ``overrun``, early skip from head slot 8,
                                                            and ``backpressure``, stream behind PSN 0
others-held of the release engine inverted (partition 4)    ``backpressure``, runs that end on a gap
head slot bit 3 for hold entry 0 stuck at 0 (partition 7)   ``overrun``, early skip from head slot 8
=========================================================== ==========================================

The fourth, the handle-return term of the egress's empty flag (partition 6),
is equivalent at the ports. It raises the partition's idle flag one cycle
early, in the cycle after the egress hands a returned handle to the row merge.
IDLE is that flag taken together with the row merge's empty flag for the
partition, which is 0 in that cycle because the row merge then holds the
handle. Only a clamp that opens in exactly that cycle on a running partition
would show the difference, and the power-up sequence opens the clamps only
while the partitions are in reset.

The draw on the present RTL left six survivors. The last phase of the
``latency`` run was added for one of them, the offset-one flag of cache
entry 3 in partition 3 (``psn == head`` stuck at 1), and runs of the
sign-off's mutated netlist fail on it. The full check has not been run on
this bench. The flag is used when an arrival enters the window stage in the
cycle that the head of its context moves by one. Stuck at 1, it makes PSN 3,
entering behind the cut-through of PSN 1, look like the new head, so PSN 3
cuts through ahead of PSN 2 and PSN 2 is returned as a duplicate.

The draw on the RTL that cuts a run for a pick that has waited 64 cycles
left five survivors of 30 at first. One was new: the cut context's ready bit
for cache entry 2 of partition 4, stuck at 0. The timers' ready bit brings
such a context back through the scheduler's pick, so the loss shows only
where the next pick needs a state read that an arrival of the cut
connection blocks, and the engine then has nothing left to serve and stops.
The ``entry_expiry`` phase was added for it, and the check then caught 26 of
30 (86.7%) and 19 of 20 (95%). With the bit of entry 1 or 3 lost instead,
the phase still passes, because partition 4 cuts no stream in entry 1 in it
and its cuts in entry 3 meet no blocked pick. The other four survivors of that
draw are the four described below, and the handle-return term of the
egress's empty flag is the one survivor in control logic.

On the RTL before it, the other five had no test. The handle-return term of the egress's empty
flag (partition 6) is equivalent at the ports, as described above. The four
others are these.

* The watch of pending-write entry 1 (partition 1), with its second-lookup
  term stuck at 1, keeps that entry after it is drained until a lookup next
  leaves the second lookup stage. The entry holds the word just written to the
  table, so every search gives the same result, and the only change is one
  free entry less. That can hold one arrival at issue for a cycle, in the
  cycle that a freeze ends after the entry was drained during it, which the
  specification allows for each install or invalidate.
* The ready clear of the release engine's fetch state (partition 2) is lost
  when state bit 0 is inverted in the compare with FETCH, so a fetch no longer
  clears the ready bits of the cache entry and of the timers. The first slot
  that the engine releases from the fetched context clears them again. They
  stay set only for a context that was fetched while ready and left on its
  only slot with the next context taken in the same cycle, because the
  registered clear then names the next context. That context gets one more
  visit of the engine, in which its head slot is empty. This moves later
  releases by a few cycles at most, and the specification gives no cycle count
  that it breaks.
* The guard of the bank read stage (partition 7) matters only when the engine
  is on a context in the cycle that the data of its last release read is
  valid, with no read pending. The engine leaves a context one cycle after
  its last read request at the earliest, while that read is still pending.
  It can come back through the context's ready bit, which only a new store
  sets and which then blocks the free. On earlier RTL it could also come back
  through a pick of the context that the scheduler made before the engine
  took the context through its ready bit, with the read having lost exactly
  one bank conflict and the release waiting in the egress queue for a credit
  or behind another context's release. Random egress stops under a flush
  reached this only rarely in trials. A pick of the context that the engine
  is serving now counts as taken at once, which closes that route, so the
  guard may be redundant on the present RTL. No proof was made, and no run
  reaches it.
* The allocated bit in the table hit (partition 1) is redundant. A table word
  can name a context that is not allocated only between the free of that
  context and the table write of its invalidate. A context is freed only with
  no lookup of its set in flight, its invalidate enters the pending-write
  buffer on the edge of the free, the buffer is not drained in a cycle that
  issues a lookup, and a drained entry stays searchable for every lookup that
  read the table before the drain. The entry therefore overrides the stale
  word at the decision of every lookup that read it, and a later install to
  the same set and way replaces the entry with a word whose tag does not match
  either. No proof was made, because the argument spans the lookup, the
  pending-write buffer, the table RAMs and the context state, and the
  sign-off's own proof left the mutant undecided.

The partition's draw on the present RTL, with the top's other runs as an extra
bench, left five survivors of 30 (25 caught) and one of 20 in control logic.
Three trials were added for them, and the check then caught 27 of 30 (90%) and
20 of 20.

=========================================================== ==========================================
Survivor                                                    Caught by
=========================================================== ==========================================
room test of the lookup for an invalidate stuck at 1        ``tables``, freeing among installs
watch of pending-write entry 3 not updated while it drains  ``tables``, copy behind a stalled install
flush term of the first-class set for context 1 stuck at 0  ``power``, flush beside a stream
=========================================================== ==========================================

* Freeing among installs. In partitions 1 and 6, eight connections age out
  together while 24 new connections install back to back, and a copy of each
  new connection's first descriptor, sent well within two tick periods, must
  come back as a duplicate. With the room test stuck, a freed context's
  invalidate takes the buffer entry that a lookup in flight kept for its
  install, the install is lost, and the copy starts a second context.
* Copy behind a stalled install. With the egress stopped for 80 cycles, a new
  connection's install waits in the last entry of the table write buffer while
  another connection streams 12 to 32 descriptors, and a copy of the new
  connection's first descriptor is the last arrival. In the trial where the
  window stage fills as the copy enters the second lookup cycle, the install
  is drained to the table while the copy waits there, and the copy must still
  find it.
* Flush beside a stream. Partition 3 is flushed while one connection streams
  into it and three others each hold a descriptor behind a gap. The held
  descriptors must leave before the stream ends. With context 1 out of the
  first class, the scheduler picks the streaming context every time and
  context 1 waits until the stream stops.

The three other survivors have no test.

* The re-base term of the timers' head-moved input, stuck at 0, is equivalent.
  A re-base stores its arrival beyond the window with nothing held, so it also
  opens a gap, and the gap age is cleared on an opening gap unless the
  gap-open bit is already set. That bit is set only together with a held slot
  (a store, or a run that ends or leaves with another slot held), and the
  release of the last held slot writes it to 0 on the same edge, so it is
  never set while the window is empty. No proof was made. A probe in all 13
  runs saw no re-base with the bit set, and with the mutant they print the
  same figures and trial results.
* The live test in the release engine's cut, stuck at 1, lets a pick of a
  context that has been freed since the pick was made cut a run once it has
  waited 64 cycles. Such a pick arises after a forced pick of a cached idle
  context, because the scheduler makes its next pick from the due contexts of
  the cycle before, while the engine frees the context and takes the cut
  stream back. Without the mutant the stale pick stays until the run ends (137
  cycles in ``entry_expiry`` in partitions 2 and 5) and is then dropped. The
  mutant only idles the engine for two or three cycles in the middle of the
  run, which made the last four lone gaps of those two phases leave 3 cycles
  later, and the specification gives no release timing of a context that is
  not due.
* The flush term of the timers' timed set for context 51, stuck at 1, keeps
  the release engine's forced state on while context 51 waits with a run to
  release, as well as while contexts are due on their timers. This changes
  only which context is served first and may add cycles between picks, for
  which the specification gives no order or count. With it, every one of the
  13 runs prints the same figures and trial results as without it.

Checks outside the bench
------------------------

These checks cover what the bench and the sign-off command do not. Each has
a damaged input that it must reject.

=============================== ================================================ ==========================================
Check                           What it shows                                    Failing case
=============================== ================================================ ==========================================
``make xreset-sim``             Icarus, RTL: no control output and no            ``tests/cases/xreset_bad.txt``, one reset
                                ``scan_out`` bit is unknown after both resets,    taken out of a copy of the RTL
                                and two APB reads return known data
``make apb-split``              SymbiYosys, RTL of ``rob_apb``, with each        ``tests/cases/apb_split_bad.sv``, the
                                register taking a core-reset flag that falls     slave reading the flag without its copy
                                between edges as 0 or 1 on its own: the core
                                carries out only the access in progress, and
                                an access completes only once carried out and
                                with fewer than 16 wait states while the flag
                                is up
``make scan-sim-partition``     Verilator, netlist: every chain, traced from      ``tests/cases/scan_swap_si.txt``, two SI
``make scan-sim-top``           ``scan_in`` to ``scan_out``, returns a            pins swapped; ``scan_tie_se.txt``;
                                pseudo-random sequence after exactly its length   ``scan_test_mode_low.txt`` (clamps shut)
                                and polarity; the top's chains 8 to 15 pass the
                                clamps with the clamp register at its reset
                                value (DR-6)
``make sw-off-sim``             Icarus, top netlist with the partitions as RTL:   ``tests/cases/sw_off_clamp_open.txt``, one
                                outputs of partitions 4 to 7 forced unknown       clamp enable tied to the partition output
                                after the power-down sequence; nothing unknown
                                at a top output or past a clamp, partitions 0
                                to 3 release in order, power-up with reset held
                                restores 4 to 7
``make flat-timing``            OpenSTA on both netlists and both SPEFs, every    a missing or unreadable SPEF
                                mode at SS and FF
floorplan check                 utilisation, keep-out, pin sides, macro           ``tests/cases/floorplan_bad``
(``make check-floorplan``)      orientation, channels, chains, routing layers,
                                SLVT share
power intent (``make upf-bad``, every output of the switched domain reaches      ``tests/cases/upf_bad``, partition 3 put
``make isolation-bad``)         only clamp gates, in the grid stage and before    in the switched domain;
                                every stage from placement to the final           ``tests/cases/isolation_bad``, a buffer
                                database writes                                   between ``u_part4/rl_valid`` and its
                                                                                  clamp gate
``make check-sw-off-case``      OpenSTA, top netlist from synthesis with the      ``tests/cases/sw_off_case_bad.sdc``, the
                                partition as a black box: in ``func_sw_off``      constant on the CLAMP register alone
                                every cell that an output of partitions 4 to 7
                                reaches is held at 0
``make probe-flush``            Verilator, RTL, a top of its own: partition 0 is ``make probe-flush-bad``, the first
                                flushed while a connection with an empty window  descriptor's length altered, then its
                                has a copy of a released PSN and two new PSNs    handle dropped, in the checker's copy of
                                waiting in its arrival FIFO, at 91 offsets and   its expectation
                                four FIFO positions; every handle leaves once,
                                with its data and the fate of the context that
                                is still allocated (fails on the present RTL)
=============================== ================================================ ==========================================

The APB proof steps once a ``pclk`` period. A core reset may begin and end
anywhere inside a step, and the core answers a request within the step, as
it does at the rated clocks.

The scan shift simulation gives every storage cell a 50 ps clock-to-output
delay in its run-time copy of the cell models, because zero-delay flops
behind clock gates race in Verilator. Verilator did not finish building the
top with eight partition netlists, so the top's run models each partition by
the chains traced from the partition netlist, whose own run covers its
cells. Verilator has no unknown values, so the scan runs cannot see them.
The ``VDD_SW``-off simulation has no delays and corrupts no state inside
partitions 4 to 7, so their power-up is gentler than on silicon. Both
simulations rewrite two part-selects of ``rob_window`` in a run-time copy
that Icarus cannot parse.
