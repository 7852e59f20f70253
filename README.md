# Pollux-ROB

Pollux-ROB is the receive reorder engine of a SmartNIC datagram-to-reliable
transport proxy, in ASAP7 at 1.2 GHz. Sprayed descriptors enter at one per
cycle, are hashed by connection to one of eight hardened `rob_partition`
copies, and leave in PSN order for each connection through a row merge per
partition row and a final merge. Each partition holds 64 reorder contexts
with a window of `WINDOW` slots (16) in four SRAM banks, a two-way connection
table in two SRAMs and the context state in a register file. Duplicates and
descriptors that find no context return their buffer handle.
Partitions 4 to 7 sit on a switchable rail, `VDD_SW`, behind clamps.

![routed top, r20](runs/img/pollux_rob_r20_9_final.png)

The design is **not signed off**. The partition RTL of `2e963dc`, which
mends a stop of the release engine after a run cut, was laid out from RTL
to GDS twice and judged whole by `signoff run` (runs/r28, r29). The second
layout (r29), with every port register placed at its pin, meets every port
path and passes 25 checks of its whole run, routing, drc, lvs, ir (VSS
0.318%) and mutants (27 of 30) among them. It misses slack by 11.8 ps at
SS on three register file reads into the window stage, whose macro clock
leaf is overloaded, and electrical on five pins over the slew limit behind
hold buffers (rows `rob_partition:slack` and `rob_partition:electrical`).
The first (r28) had passed ir and mutants too, and missed slack by 27.3 ps
on input ports whose registers lay far from their pins.

The top has not been laid out on a partition of this RTL: on the views
of r29 it was built to its clock tree only (runs/r30: placement -116.1 ps,
tree -278.8 ps against -89.0 and -252.2 ps in r27, hold repair at its limit),
and the bump feed points of its grid equal the committed list. The last
finished top layout is that of r27 (`make -k signoff` on a clean clone of
`4aaeeeb`), built on the views of the routed partition of RTL `4728459`,
the partition RTL before the mend, with top RTL `5bf4ad8`. Its whole run
ends `SIGNOFF OPEN` with 22 checks passing. Routing (14,058 violations),
drc (18 of 21 rule items), lvs (356 shorts), slack (setup -299.1 ps, hold
-225.1 ps), clocks (port skew 85.7 ps), electrical (555 slew pins) and
levels are open, and flat timing fails in every mode. In routing, drc,
lvs, setup, hold, port skew and flat hold these figures are worse than
those of the top of r21 on the signed-off partition of r19 (flat timing:
r20).

Since the routed tops of r20 and r21, the RTL, constraints and flow were
mended: a gap skip moves a context's head to its first held slot in one
step, and an arrival beyond the window of a context with nothing held
re-bases that context instead of being returned (partition RTL of
`8bab169`), the APB slave takes the core-reset flag through a `pclk`
register of its own (`5bf4ad8`), the `func_sw_off` constraints hold each
clamp's own register copy (`e8c9eeb`), the top flow keeps repair off the
nets from partitions 4 to 7 to their clamps and checks isolation up to the
final database (`b7343c4`), a due context outside the context cache waits
for room in the window stage instead of being dropped from the timer
sweep's pick (`f167bc5`), once its pick has waited 64 cycles the release
engine takes it whatever cached contexts are ready (`f542464`), a run that
would not end, because its connection stays ahead of its head, is cut
after its next slot for such a pick (`ca56a05`, `4728459`), and the
engine's take of the entry that such a cut leaves ready is held back only
by a cache fill that is under way (`2e963dc`, the present partition RTL).

The earlier layouts stand for the RTL of `e1dfc89` (partition) and
`64ca66f` (top) only. Their partition was signed off (runs/r19: `SIGNOFF
PASS`, setup +2.2 ps at SS, hold +1.0 ps at FF), and the top built on it
(runs/r21, flow of `0cc88c8`) passed 22 checks of its whole run with
`--record`, with routing, drc, lvs, slack, clocks and electrical open
(setup -289.1 ps, hold -108.0 ps at SS, 13,806 routing violations). The
open items are listed below and in `signoff/pending`.
## Targets and results

Figures are from the runs recorded in `runs/`. Those of r31 come from the
partition RTL of `2e963dc` with the flow of `1fe8901` to its hold buffer
stage and of `ba01b64` for its ECO, final and view stages, judged whole by
`signoff run --record` with the configuration and bench of `7a90c1e`. Those of r32 and r33 come from the placed top
of r30 (top RTL `5bf4ad8`, views of r29) with the flows of `0d1267e` (r32,
to its global route) and `113d200` (r33), each stage run by hand with the
flow's stage scripts; r33's stages from the detailed route on read the views
and GDS of r31. Those of r30 come from `c016639` to the tree stage and from
`b684e2f` from the global route on. Those of r28 come from the
partition RTL of `2e963dc` with the flow of `a7c4e45`, judged whole by
`signoff run --record` with the configuration and bench of `aed0384`;
those of r29 from the same RTL with the flow of `4446454`, judged by the
same configuration and bench. Those of r27 come from
`make -k -j3 signoff` on a clean clone of `4aaeeeb` (RTL, bench, flow and
configuration of that commit). Those of r26 come from the
partition RTL of `4728459` with the flow of `3afc59e` to the hold buffer
stage and of `533734f` for the ECO and final stages, judged whole by
`signoff run --record` with the configuration of `3afc59e`; the bench and
mutant figures of r26 from the testbench of `dfabb64`. Those of r25 come from the
partition RTL of `f542464` with the flow of `5424aa8` (its trials by the
scripts in `scripts/trials`, outside the build and CI, and the tree
settings that the record names), the run on the
new floorplan from the flow of `298f81e` to its tree and of `ecfc3e9` for
its global route, the top of the flow of `167b3b4`, and the bench figures from the testbench of
`8ce5432` (seeds 1 to 3) and the mutant figures from that of `4b54e28`.
Those of r24 come from the
partition RTL of `f167bc5` with the flow of `99d8ea8` and the testbench of
`5d21fde` (bench figures of the stall run from seeds 1 to 3); its trial at
placement density 0.62 from the flow of `f606d42`. Those of r23 come from the
partition RTL of `8923c4e` with the flow of `5a01c9d` (trials at four threads). Those of r22 are on the
window-mended RTL before the due-read change (partition `8923c4e`, top `5bf4ad8`), built by the flow of
`8923c4e` on the outline of 99.36 um; the bench, mutant and coverage
figures of the mended RTL come from the CI runs on `285b74a` and `ded1265`.
All others are on the RTL of commit `e1dfc89`
unless a row names r13 (RTL of `64ca66f`). The routed partition of r09 comes
from the flow of commit `f5ba24c` (its synthesis, floorplan and grid from that
of `9ae9bfe`, r08) and was judged whole in r10; the earlier routed partition
from the flow of commit `224e486` (r04, r06). The top's placement of r09 comes
from the flow of commit `252544d`; its build on the routed partition's views
(r10) from the flow of commit `1764f0e` through its global route and of
`674dd81` for the detailed route; that routed top's final stages, GDS and
whole sign-off run (r12) from the flow and configuration of `a059bc0`, with
flat timing and the own simulations run by the scripts of `cc3075d`. The top
of r13 comes from the flow of commit `baa2e6a`, the partition's grid analysis
of r11 from that of `a29ff05`. The top's grid of r14, and its placement on views of the placed
partition, come from the flow of `443e6c6` (the grid
study's own figures are estimates from scripts that were not kept). The
placement study of r15 comes from the flows of `0f9c7e6` (g0), `443e6c6`
(t0) and `bd7ae63` (m4, and its build on the routed partition's views),
with the probe and zone scripts of `bd7ae63`. The partition of r16 comes from the flow of
`0f9c7e6`, judged whole by `signoff run` with `--record`. The top of r17 comes from the flow of `ef200ff`, on
the views of the partition of r16, and its sign-off groups were run with the configuration of `7b940d6`, its whole sign-off run with `--record` and the floorplan check's `switched_rails` item with those of `df637cb` and of this commit; the partition's ECO of r18 and its whole sign-off run with `--record` come from commit `4f1a055`; the partition of r19 (its hold buffer stage, ECO, final stages and whole sign-off run with `--record`) from the flow and configuration of commit `f3dc8a7`, on the routed partition of r16 (the ECO stage, run again with that commit's code, chose the same 176 swaps). The top of r20 comes from the flow of `d289cd9` on the views of the partition of r19, through its detailed route, final stages and GDS; its whole sign-off run with `--record`, the `VDD_SW`-off configuration and the own scripts (flat timing, floorplan check, scan shift, four-state simulations) were run with the configuration and scripts of that commit. The top of r21 comes from the flow of `0cc88c8` on the same partition views, and the strap study of r21 from a scratch copy of r20's routed database with the same straps added. The bench, coverage and mutant figures come
from the testbench of commit `3dc4101` (top mutants and coverage from that of
`a18b028`, r12's run from that of `a059bc0`). Timing is at SS (0.63 V, 100 C)
with 5% derates, 25 ps setup uncertainty and 8 ps hold uncertainty; hold is
also judged at FF. The SRAMs have a typical view only, so timing through them
is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| ingress rate, workload run | at least 1.0 per cycle | 1.0 | bench `+test=workload` |
| latency of an in-order descriptor | at most 20 cycles | 17 edges to `out_valid`, so it leaves at the 18th | bench `+test=latency` |
| one arrival and one release per partition per cycle | 1.0 | 1.0 arrivals in the burst window, 0.945 over the whole burst run | bench `+test=burst` |
| partition setup at placement | WNS within 5% of 833 ps | +7.4 ps on the present RTL (r28, r29); -18.6 ps on the RTL of `4728459` (r26); -18.3 ps on the RTL of `f542464` (r25); -14.4 ps on the RTL of `f167bc5` (r24); -13.5 ps before the due-read change (r22); -0.3 ps on the earlier RTL (r09) | runs/r25, r24, r22, r09 |
| top setup at placement | WNS within 5% of 833 ps (-41.7 ps) | -40.3 ps on the views of the placed partition (r09); -80.7 ps on the routed partition's views, whose outputs carry the partition's clock latency (r10); -28.7 ps with a clamp register at each clamp and the chains stitched by clock branch (r13); -89.1 ps with the merges in the top block area, on the views of r16 (r17) | runs/r09, r10, r13, r17 |
| partition setup and hold, routed and extracted | 0 at SS and FF | met on the present RTL: setup +0.5 ps at SS (`rl_credit`), +45.1 ps at FF, hold +3.3, +4.0 and +3.5 ps at SS, TT and FF in the whole run of r31 (`SIGNOFF PASS`); before it, setup -27.3 ps at SS on 9 input endpoints in the whole run of r28, and -11.8 ps at SS on 3 register file reads with every port path met in that of r29; on the RTL of `4728459` setup -1.3 ps at SS (2 endpoints), output setup -3.3 ps (`st_init_done`), hold +1.5 ps in the whole run of r26, and the same in `make signoff` (r27); on the RTL of `e1dfc89` met: setup +2.2 ps at SS, hold +5.6, +2.5 and +1.0 ps at SS, TT and FF in the whole run of r19 (r18: hold -8.6 ps at FF on 26 input port endpoints; r16: setup -1.24 ps, hold -14.3 ps) | sign-off (r31, r19; r29, r28, r18, r16) |
| top setup and hold after the clock tree | 0 at SS and FF | setup -278.8 ps, hold -130.1 ps on the views of r29, with or without the partition clock delays (r30, r32, r33); setup -203.8 ps, hold -167.1 ps after repair (r10); -124.8 ps (TNS -2.4 ns against -146.5 ns) and -73.1 ps with the clamp registers and the chains by branch (r13); -297.1 ps (TNS -26.9 ns) and -110.1 ps on the views of r16 (r17) | runs/r30, r32, r10, r13, r17 |
| top setup and hold, routed and extracted | 0 at SS and FF | sign-off's slack check on the routed top of r33 (partition clock delays; the present RTL, r31's partition): setup -362.7 ps at SS (689 endpoints), -90.7 ps at FF; hold -234.4 ps at SS (1,194 endpoints), -232.2 ps at FF (2,886); flat timing on r33: setup -433.7 ps and hold -234.4 ps at SS (func and func_sw_off); sign-off's whole run on the routed top of r27 (`make signoff`, partition RTL of `4728459`): setup -299.1 ps at SS (1,122 endpoints), -36.1 ps at FF; hold -209.1 ps at SS (3,389 endpoints), -225.1 ps at FF (4,519); flat timing on r27: setup -470.0 ps and hold -209.1 ps at SS, -189.7 ps and -225.1 ps at FF (func); sign-off's whole run on the routed top of r21 (ingress lanes along the west margin): setup -289.1 ps at SS (781 endpoints), -89.5 ps at FF; hold -108.0 ps at SS, -107.9 ps at FF; whole run on the routed top of r20 (views of r19): setup -300.6 ps at SS (1,588 endpoints), -75.6 ps at FF; hold -203.7 ps at SS (577 endpoints), -181.9 ps at FF; flat timing on r20: setup -525.7 ps and hold -242.4 ps at SS, -238.0 ps and -181.9 ps at FF (func); whole run on the routed top of r17: setup -386.9 ps at SS (1,966 endpoints), -132.9 ps at FF; hold -260.2 ps at SS (1,712 endpoints), -271.6 ps at FF; whole run on the routed top of r10: setup -294.6 ps at SS (3,644 endpoints), -8.6 ps at FF, hold -216.8 ps at SS (10,062 endpoints); flat timing across both netlists (r12): setup -413.6 ps and hold -216.8 ps at SS, -111.1 ps and -189.4 ps at FF (func) | sign-off (r33, r27, r21, r20, r17, r12), flat timing (r33, r27, r20, r12) |
| partition size | about 24,000 instances | 47,305 synthesized cells as sign-off counts them in the whole runs of r28 and r29 (44,431 without buffers and ties); 47,144 in `make signoff` (r27); 47,151 at synthesis in the flow's report (r26); 47,432 on the RTL of `f542464` (r25); 48,016 on the RTL of `f167bc5` (r24); 47,029 at synthesis, 53,058 placed (r22); the earlier RTL 46,466 at synthesis, 55,458 routed without fill (r08, r09) | runs/r25, r24, r22, r08, r09 |
| top's own size | about 14,000 instances | 33,882 synthesized cells and 47,098 placed as sign-off counts them (r27); 33,778 at synthesis, 50,621 placed (r09) | runs/r27, r09 |
| partition utilisation at RTL freeze | 53% | 52.3% placed on the outline of 99.36 um (r22); the earlier RTL 52.9% placed and 58.0% routed on that of 95.04 um (r09) | runs/r22, r09 |
| SLVT share | at most 35% | 9.0% in the routed partition of r31, 12.1% in that of r19, 8.8% in the routed top of r17 | floorplan check (r19, r17) |
| channels between partitions | at most 12 um | 10.8 um | floorplan check |
| routing of the partition | no marker | 0 router markers, signals on M1 to M5; sign-off's routing, drc and lvs checks pass on the present RTL (r28, r29, r31) and on that of `4728459` (r26) | runs/r26, r09, sign-off |
| RTL coverage | 90% of lines and branches | pass (`signoff run --only coverage`) | make ci |
| mutants | 26 of 30, 14 of 20 in control | top: 26 of 30, 19 of 20 on the RTL of `2e963dc` with the bench of `4446454` (CI run), and on the RTL of `4728459` with the bench of `dfabb64` (25 of 30 before its `entry_expiry` phase; survivors listed below); partition: 27 of 30, 20 of 20 with the top's other eleven runs as an extra bench in the whole runs of r28 and r31 (the bench of `aed0384`; 24 of 30 in the whole run of r26; 26 of 30, 18 of 20 on earlier RTL), 14 of 30 and 8 of 20 with its own workload run alone, which is what binds at a release (earlier RTL, r08) | `signoff run --only mutants`, whole run (r26) |
| static IR drop | 3% at 1.25 x workload power (0.6% share in the partition, 1.8% at the top) | partition: VDD 0.361%, VSS 0.322% in the whole run of r31, and VSS 0.318% in those of r28 and r29, with the clock cells off the rail ends; VSS 0.612% against its 0.6% share at a clock buffer at the foot of a macro channel in the whole run of r26; VDD 0.36%, VSS 0.27% in the sign-off of r16 and 0.36% at worst in that of r19, within the 0.6% share (VSS was 1.36% on r09's partition, from via stacks left out at the macro grid's halo edge, r11); top: VDD 1.50%, VDD_SW 1.62%, VSS 1.70% on the present die and bump list (sign-off's whole run on the routed top of r27); VDD 1.63%, VDD_SW 1.47%, VSS 1.78% with VSS straps in the VDD_SW slot (sign-off's whole run on the routed top of r21); VDD 1.64%, VDD_SW 1.46%, VSS 1.98% on the grid of r14 (sign-off's whole runs on the routed tops of r20 and r17; a study had estimated 1.61%, 1.43% and 1.97%), VDD 4.67%, VDD_SW 5.43%, VSS 4.05% on the earlier grid (r12) | sign-off (r16, r27, r21, r20, r17, r12), runs/r11, r14 |
| partition and top against their RTL | every register's next state | partition: passes in the whole runs of r16 and r19 (6 of 6 items), after failing inside the loaded whole run of r10 (1,721 of 8,798) and passing alone on r09's database; top: rtl and equiv pass (r12) | sign-off `rtl`, `equiv` |
| top routing, DRC, LVS | clean | not clean: the detailed route stopped after two passes with 14,188 markers on a global route with 6,779 overflow (r10); sign-off fails 37 of 41 routing rule items and 22 of 25 DRC rule items and finds 409 shorts (r12); the global route of r13 ends at 8,334 overflow; on the new grid the placed top's global route ends at 53,305, and at 9,211 with the centre row merge held in its trunk, both before the tree; after the tree on the routed partition's views, 61,185 (r15); with the final and south row merges in the top block area, 1,131 before the tree and 7,369 after it, and 22,636 markers after two passes of the detailed route; sign-off's checker finds 21,544 violations (36 of 40 rule items) and 6,427 traced shorts, drc 22 of 25 rule items (8,795 markers judged), lvs 473 shorts (r17, whole run); on the views of r19, 6,334 overflow after the tree, 22,240 markers after two passes, 20,962 checker violations (37 of 41 items), drc 21 of 24 items, lvs 492 shorts (r20, whole run); with the ingress's lanes along the west margin, 3,386 overflow, 14,875 markers, 13,806 checker violations (32 of 36 items), lvs 318 shorts (r21, whole run); on the present RTL, 2,032 overflow after the tree, 15,548 markers after two passes, 14,058 checker violations (32 of 36 items), drc 18 of 21 items, lvs 356 shorts (r27, whole run); on the views of the partition of the engine mend, 2,880 overflow after the tree and 15,320 markers after two passes (r30, not judged by sign-off) | runs/r10, r12, r13, r15, r17, r20, r21, r27, r30 |

## Status

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
  (`doc/design_review.rst`), the Murphi models (`doc/model_check.rst`), the
  reference model and testbench (`doc/verification.rst`), the RTL of every
  unit, the constraints of every mode and the flow of both levels from
  synthesis to GDS are in place, and both levels have run through all of it.
- All twelve bench runs pass on the RTL at both levels. Each test now runs
  in a process of its own, which took the Verilator build of the bench from
  about 30 minutes to under 2, and the top's bench check from about 35
  minutes to 2 min 51 s. Mutants pass at the top (26 of 30, 19 of 20 in
  control logic on the present RTL), and coverage passes. The partition's
  own draw with the top's runs as an extra bench passes on the present RTL
  (27 of 30, 20 of 20, with three trials of `aed0384` for its survivors).
- A due context outside the context cache is no longer dropped from the
  timer sweep's pick while the window stage is full (commit `f167bc5`), and
  once its pick has waited 64 cycles the release engine takes it at the end
  of its present run, whatever cached contexts are ready (commit
  `f542464`). While the full window stage's oldest arrival waits for the
  engine, the engine serves its cached contexts and the pick stays pending
  instead of being given up. The bench's `stall_expiry` phase (six lone
  gaps under an in-order load of one descriptor a cycle with `out_ready` at
  90%) fails on the RTL before `f167bc5` (941 to 1,397 cycles past three
  tick periods) and passes after it (223 to 347 cycles). Its
  `reorder_expiry` phase (the same under a load of swapped PSN pairs, tick
  period 94) fails on the RTL of `f167bc5`, where the last four gaps were
  held until the load stopped (PSN 1 left 226 to 354 cycles after it), and
  passes on `f542464` (up to 572 cycles past three tick periods, each gap
  followed by 220 to 521 of its partition's descriptors during the load;
  seeds 1 to 3). Both phases run inside the top's `backpressure` run and
  in the partition's extra bench (`+test=stall_expiry +reorder_expiry`).
- A run whose connection stays ahead of its head, and so never ends by
  itself, is cut after its next slot once the timer sweep's pick has waited
  64 cycles, and the context cut off keeps its ready bits and is served
  again (`ca56a05`); during a sweep the engine waits the two cycles for the
  next pick instead of starting such a run (`4728459`), and a pick of the
  context in service counts as taken. The bench's `stream_expiry` phase
  (one connection sending swapped pairs at one a cycle beside three lone
  gaps of its partition) fails on `f542464` (every PSN 1 held until the
  stream stops, 1,636 to 2,808 cycles past three tick periods with the
  outputs ready) and passes on `4728459` (at most 64 cycles past, within
  the bound of 97, and under 90% `out_ready` each gap leaves while the
  stream runs). The `entry_expiry` phase repeats a shorter stream in every
  partition with the stream in each cache entry, for a mutant of the cut's
  cache ready bit. The latency and throughput figures are unchanged.
- After a run cut, the release engine could stop for good: the cut leaves
  its context ready in a cache entry that nothing pins, the replacement
  choice falls on that entry, and the engine's take of it was refused
  although no fill was under way, while the state read waited for room in
  the full window stage and the window stage's oldest arrival waited for
  the engine. The context stage now takes the engine's wanted entry only
  for a fill in that cycle (`2e963dc`). The bench's overdue cut phase
  (nine trials in partition 1 that fill the window and context stages
  around a cut for an overdue pick of an uncached context) stops in its
  third trial on the RTL before `2e963dc`, with 11 descriptors
  outstanding, and passes on it (`b1f86d1`); all twelve bench runs pass,
  and the latency, throughput and expiry figures are unchanged. The
  interface specification (Gaps and idle contexts) and the plan (Gap
  expiry) give the bound for contexts due together while another
  connection's run goes on: each one served earlier can add up to 67
  cycles, since a context whose state read is given up waits for that run
  until its own pick has waited 64 cycles (`da23e96`).
- The RTL is frozen again after the mends: the partition at commit
  `2e963dc`, the top at `5bf4ad8`. The plan derives the outline from the
  placed partition: 196.56 x 99.36 um, die 632.88 x 341.28 um, keep-out
  from x = 210.96 to 337.54 um and y = 0 to 113.76 um (the earlier RTL of
  `e1dfc89` fitted 196.56 x 95.04 um).
- The partition of the earlier RTL (`e1dfc89`) ran from RTL to GDS and was
  signed off: its whole run on the routed partition of r19 (recorded in
  `runs/signoff.csv`) ended `SIGNOFF PASS` with all 27 applicable checks
  passing (18 minutes), static drop 0.36% against its 0.6% share, power
  45.2 mW, 12.1% SLVT. The partition of the present RTL (`2e963dc`) is
  signed off again: the whole run with `--record` on the routed partition
  of r31 ends `SIGNOFF PASS` with all 27 applicable checks passing (setup
  +0.5 ps at SS, hold +3.3 ps, no pin over the slew limit, VDD 0.361% and
  VSS 0.322%, mutants 27 of 30 and 20 of 20, 45.1 mW), and its scan shift
  simulation and the floorplan check on its routed database pass (9.0%
  SLVT). The register file's read clock has a leaf of its own, the route
  stage repairs slew again after its hold repair, and the ECO reads the port
  budgets on the extracted design and repairs paths from ports through
  logic (runs/r31). Its figures are in `runs/signoff.csv`.
- The top runs from RTL to GDS (runs/r12): the routed top of r10 went
  through the ECO and final stages (131,726 fill cells) to a 195 MB GDS, and
  the floorplan and scan check passes on both routed databases. Its whole
  sign-off run (193 minutes) passes lock, size, design, bench, coverage,
  mutants, goals, placement, equiv, rtl, gatesim, macros, grid, power,
  corners, parasitics, sdc, constrained and exceptions, and with the
  crossing and unread-input entries that the run showed were missing,
  structure and crossings pass too. The top of r17 was routed and written
  to GDS by the flow of `ef200ff` and judged whole with `--record` (79
  minutes): lock, placement, size, structure, design, crossings, equiv,
  bench, coverage, parasitics, corners, grid, power, macros, gatesim, rtl,
  constrained, exceptions, sdc, mutants and goals pass, and its figures
  are in `runs/signoff.csv`. The top of r20, on the views of the
  signed-off partition, was routed by the flow of `d289cd9` and judged
  whole with `--record` (53 minutes): the same 21 checks pass, and its
  levels check passes its partition item, so the levels row is removed
  from `signoff/pending`; its figures replace r17's in `runs/signoff.csv`.
- The top's static drop with every rail on is met on the routed top of r21
  (runs/r21), whose grid puts VSS straps in the `VDD_SW` slot outside its
  rectangle: VSS 1.78%, VDD 1.63%, `VDD_SW` 1.47% in the whole run, VSS
  with 0.02% to spare (r20 and r17 on the grid of r14: VSS 1.98%).
- Flat timing runs on both routed netlists with each level's SPEF in every
  mode at SS and FF (r12, and on r20, where it fails setup and hold in
  every functional mode and hold in shift). On r20 the floorplan and scan
  check passes on both routed databases, the partition's scan shift
  simulation passes through its two chains, and the four-state simulation
  with `VDD_SW` off passes (2,400 descriptors in order, nothing unknown
  past a clamp); the top's scan shift simulation fails (see Open). On r12
  the scan shift simulation passed through all 19 chains of the routed top
  netlist, with the clamps closed while test_mode is low.
- `.ci/run` (`make -j5 ci`) passes with an empty home directory on a clean
  checkout: 22 minutes on `113d200` beside the top's detailed route (the top's
  mutants in 1,073 s), 19 minutes on `4446454` and 20 minutes on `aed0384` beside the
  partition's layout, 16 minutes on `4aaeeeb` beside the partition's global route
  (the top's mutants in 912 s), about 20 minutes on `4dfc940` (the top's
  mutants 26 of 30 and 19 of 20 in 936 s), 24 minutes on `3afc59e` beside
  the partition's detailed route, 40.0 minutes on `3792bd2` beside three
  layout runs. The commits after `113d200` change the README, the run
  records, `runs/signoff.csv` and `signoff/pending` only.
- The UPF is read by the top's flow. Its domains drive the supply
  connections in the grid stage, and the nets from the outputs of
  partitions 4 to 7 to their clamp gates are marked `dont_touch` in every
  stage that can buffer. The grid stage and every stage from placement to
  the final database fail if a switched output reaches anything but a
  clamp gate (`make upf-bad` and `make isolation-bad` show failing copies).
  On the top placed on the placed partition's views by the flow of
  `b7343c4`, all 636 switched outputs reach only their clamp gates after
  global placement and after placement repair (no buffer on any of them,
  every net still marked), where timing-driven global placement without the
  mark had put 14 buffers on outputs of partition 7. No routed top has been
  built with it yet.
- In `func_sw_off` the constant sits on the QN pins of the four clamp
  register copies, so every clamp enable is 0 and no path out of
  partitions 4 to 7 is timed. `make check-sw-off-case` (in `make ci`) shows
  it on the synthesized top with the partition as a black box, and fails on
  the constant on the CLAMP register alone; with the partition's timing view
  (`CASE_PARTITION_LIB`) it also counts the timed paths from the switched
  outputs (none, against 636 outputs with one on the constant on the
  register).
- The own checks each fail on their damaged input: the scan shift
  simulation, the four-state reset simulation and the APB slave's proof
  against a core reset (both in `make ci`), the four-state simulation with
  `VDD_SW` off, the floorplan and scan check with the SLVT share, and its `switched_rails` item on the routed top
  (`tests/cases/rails_bad`, run by `make check-final`). The ECO stage stops if a net loses its wire or a change is
  not a threshold swap; both stops were seen on real runs (runs/r06).
- `flow/pollux_rob/power_sources.toml`, the bump feed points that the
  top's sign-off configuration includes, is the one that the top's grid
  stage writes for the present die of 632.88 x 341.28 um (VDD 1,184,
  `VDD_SW` 408 and VSS 2,176 feed points, from 63, 21 and 72 bumps),
  written by the grid stage of the flow of `279a564` on views of the placed
  partition of the present RTL. `make signoff` compares the two (`make
  power-sources`) ahead of the top's later stages and stops on a
  difference. The figures of the routed tops of r20 and r21 were judged
  with the feed points of their own die.

Open (each miss has a row in `signoff/pending`, with its figure):

- The partition's sign-off (r31) holds 0.5 ps of setup at SS, on
  `rl_credit`, and 3.3 ps of hold: the port budgets count from the register
  nearest the mean clock arrival, which a new route or a clock leaf swap can
  move by several ps. The flow's own reports after the ECO's choosing
  session (the ECO's second session and the final stage) read the SDC before
  their parasitics, so their port budgets count from another register than
  sign-off's: they read -2.2 ps on r31 where sign-off passes. Partition
  slack was missed by three layouts before r31 (r26 on the RTL of
  `4728459`, r28 and r29), each for its own cause (runs/r29). The route
  stage's hold repair on the global route took 39 minutes in r31 (50 in
  r29): the macros' 50 ps hold time asks delay of every address and write
  data path behind the late macro leaves.
- The top has not been judged by a whole sign-off run on a partition of
  the present RTL; r33 was judged by groups of checks (below). r30 laid it out on the views of r29 to GDS (`make top-final`): 2,880
  overflow after the tree (r27: 2,032), 15,320 markers after the detailed
  route's two passes (r27: 15,548), and -327.1 ps with hold -238.0 ps in
  the flow's report after the ECO stage (r27: -299.1 ps and -223.9 ps); its
  whole sign-off run was stopped after 10 minutes to leave memory to r33.
  r32 and r33 put a delay in front of each partition's clock pin after the
  tree, since the partitions' output paths held most of the top's hold
  misses with hundreds of ps of setup to spare: by a scratch script's count
  on the saved global routes the hold misses fell from 3,843 endpoints
  (94.3 ns) to 1,974 (49.7 ns) in r33, while the stages' own worst hold
  read 12 to 35 ps worse than in r30 (runs/r32). r33 was routed in detail
  with r31's signed-off partition: 14,221 markers after the two passes
  (r21: 14,875), and sign-off's slack, clocks and electrical checks (run
  alone) read setup -362.7 ps at SS on 689 endpoints, hold -234.4 ps at SS
  on 1,194 endpoints and -232.2 ps at FF on 2,886 (r27: -299.1 ps, and
  -209.1 and -225.1 ps on 3,389 and 4,519), shift met, port skew 105.3 ps,
  733 pins over the slew limit at SS; the worst hold lies between the south
  row merge's buffer entries and its output register. None of r21's figures
  is reached in timing. Its lvs check finds 295 shorts (r21: 318, r27: 356)
  and its power check passes. Flat timing on r33 reads setup -433.7 ps and
  hold -234.4 ps at SS in func and func_sw_off, -155.1 ps and -232.2 ps
  at FF in func_sw_off, and hold -169.5 ps at SS in shift (func at FF was
  killed for memory, shift at FF not finished). Its ir check passes with
  every rail on, its floorplan check passes, its scan shift simulation
  passes through all 19 chains, and the four-state simulation with
  `VDD_SW` off passes. Its routing check finds 12,971 violations, all 31
  of its rule items failing, and 4,229 traced shorts (r21: 13,806; r27:
  14,058). Its levels check passes on r31's signed-off partition, so the
  row `pollux_rob:levels` is removed. Its drc check and the `VDD_SW`-off IR
  configuration had not finished when this was written; the row
  `pollux_rob:drc` keeps the figures of r27, and the slack, clocks,
  electrical, routing and lvs rows hold r33's.
- The last top judged by sign-off (runs/r27, `make -k signoff` from a clean
  checkout of `4aaeeeb`, on the views of the routed partition of RTL
  `4728459`, before the engine mend) repeats the
  figures of r26 to its global route (placement -89.0 ps, tree -252.2 ps,
  2,032 overflow, -296.4 ps); the two passes of its detailed route leave
  15,548 markers (r21: 14,875), and the ECO stage reads -299.1 ps. Its
  whole sign-off run fails routing (14,058 violations, 32 of 36 rule
  items; 6,036 in the north channel, 3,399 in the north margin, 2,512 in
  the top block area), drc (18 of 21 rule items), lvs (356 shorts), slack
  (setup -299.1 ps at SS on 1,122 endpoints, -36.1 ps at FF; output setup
  -142.8 ps on 101 of 204 ports; hold -209.1 ps at SS and -225.1 ps at FF
  on 4,519 endpoints), clocks (port skew 85.7 ps at SS against 41.7 ps,
  clock slew 202.9 ps at TT on 2 pins), electrical (555 pins over the slew
  limit at SS, worst 4.50 ns on `_39000_/A`; ten inputs reach logic with
  no buffer), and levels (the partition's run says OPEN). Flat timing
  across both netlists reads setup -470.0 ps and hold -209.1 ps at SS,
  -189.7 ps and -225.1 ps at FF, in func and func_sw_off alike, and hold
  -209.1 ps and -204.1 ps in shift. The floorplan check on both routed
  databases, the isolation checks of every stage, the scan shift
  simulations of both levels (19 chains at the top), the four-state reset
  simulation and the `VDD_SW`-off simulation pass. The top's floorplan
  check failed on these views before (every partition pin off the M4
  tracks, which that check tested for any macro); it tests each pin on its
  own layer's tracks since `1509059`. The routed tops of r20 and r21 are of
  the earlier RTL, whose die was 632.88 x 328.32 um.
- The partition's hold buffer stage routes the whole partition again in
  detail when any port path takes a buffer (111 minutes in r19, 40 in
  r28); with no buffer it keeps the first route (`5424aa8`), as it did in
  r26, r29 and r31. Since `4446454` it chooses a buffer only where no choice
  without one meets the path's hold.
- The mended skip and re-base logic lengthens paths from the window
  stage's pointer register: a synthesis netlist with ideal wires read 955
  to 1,184 ps on them against 694 to 857 ps before, and the partition
  placed on its earlier outline met setup only after placement repair
  (global placement -46.2 ps, placement +9.0 ps). A rework that shortened
  those paths on the synthesis netlist placed worse (-86.2 ps, TNS -63 ns
  at global placement) and was withdrawn (commit `0bba553`).
- The top's mutant check passes its bar with none to spare (26 of 30 on
  `4728459` with the bench of `dfabb64`). The cut of `ca56a05` brought a
  new survivor, the cut context's ready bit for cache entry 2 of partition
  4, which the `entry_expiry` phase now catches; with the bit of entry 1
  or 3 lost instead that phase still passes (verification plan, Mutant
  check). Four survivors remain: the ready clear at the end of a state
  fetch and the pending-write buffer's second lookup (both timing only),
  the table's allocated check in the first lookup cycle (redundant with
  the pending invalidate), and the banks' data-stage guard on freeing,
  which a pick of the context in service no longer reaches and may now be
  redundant (no proof was made).
- A write that a short core reset meets before the APB side withdraws its
  request is carried out once more after the reset (a write of the
  SOFT_RESET register among them); this is the access that the master
  issued, and the APB proof allows it.
- repair_timing's gate cloning checks only the net it drives, so it could
  add a load to a marked net from partitions 4 to 7; the stage's
  isolation check would then stop the flow, but the mark does not prevent
  it.
- `make -j5 ci` takes about 20 minutes on `4dfc940` and 24 minutes on
  `3afc59e` beside a detailed route
  (40.0 on `3792bd2` beside three layout runs) against the 20-minute aim
  (about 12 minutes at `d289cd9`): the mutant check repeats the overrun
  and backpressure runs, which now carry the gap-skip, burst-loss and four
  lone-gap phases, for every mutant.
- The expiry bound of 97 cycles for a lone due context was measured at 96
  with full load into the gap's own partition, and 5 of those cycles are
  not itemised in its derivation. While the outputs hold a partition's
  releases back the specification gives no bound in cycles: the gap's age
  counts from the judgement of its descriptor, which waits behind the
  partition's earlier arrivals, and the state read waits for room in the
  window stage.
- A flush frees a context while descriptors of it still wait in the
  partition's arrival FIFO, which the specification forbids (Where requests
  meet, flush against traffic). The release engine's free term checks the
  lookup of the context's set, the context and window stages, the banks and
  the egress, but not the arrival FIFO. `make probe-flush` reproduces it: a
  connection with an empty window has a copy of its last released PSN and
  two new PSNs waiting in the FIFO behind a stall on `cr_ready`, the flush
  frees its context, and the copy allocates a new context and is released a
  second time (229 of 364 trials fail on `2e963dc`, all of them this way). When firmware
  sets INGRESS_HOLD and waits for PATH_EMPTY before the flush, as the
  specification asks, the FIFO had drained before the flush arrived in every
  trial (`+firmware`, 164 trials).
- The top's routing (runs/r20, r17): on the views of r19 the global route
  after the tree ends at 6,334 overflow and the two passes of the detailed
  route leave 22,240 markers; sign-off's checker finds 20,962 violations,
  6,992 of them in the top block area, 6,547 in the centre channel, 3,703
  at the ingress in the west margin and 3,270 in the north margin (r20).
  With the ingress's lanes spread along the west margin (r21), the global
  route ends at 3,386 overflow and the detailed route at 14,875 markers;
  the ingress no longer overflows, and the north margin holds most of what
  is left (1,192 of 3,215 in the congestion report).
  How the bands came about (r17): global placement does not see the
  keep-out, whose routing blockage covers M1 to M7. On the routed
  partition's views it spread the final merge over the spine, the keep-out
  and the south margin west of it, where nothing leads east, and the flow
  split the cells it left in the keep-out between its two edges, so 224
  nets crossed the keep-out and the placed top's global route ended at
  44,233 overflow (61,185 after the tree, r15). Bands for the final and
  south row merges in the top block area, and moving each keep-out cell
  toward the cells it connects to, take it to 1,131 before the tree and
  7,369 after it. The two passes of the detailed route leave 22,636
  markers, most of them in the centre channel (10,220), the top block area
  (6,309) and the north margin (3,379), where the merges are packed into
  their bands; sign-off's routing group finds 21,544 violations and 6,427
  shorts, and lvs 473 shorts. The drc deck fails 22 of its 25 rule
  items on it (6,720 of M4.W.3 among them), as on r12.
- The top's timing (runs/r20, whole run): setup -300.6 ps at SS on 1,588
  endpoints (r17: -386.9 ps on 1,966), -75.6 ps at FF; hold -203.7 ps at
  SS on 577 endpoints and -181.9 ps at FF on 1,273 (r17: -260.2 ps and
  -271.6 ps); output setup -119.7 ps on 129 of 204 ports. The tree stage
  reads the top's registers near 850 ps and the partitions' clock pins near
  430 ps, balances them with about 200 delay buffers, and its hold repair
  stops at its limit of 5% more cells; the worst path at the global route
  loses 745 ps on one wire that detours round full tiles. Port skew is
  116.1 ps at SS against 41.7 ps, 900 pins exceed the slew limit at SS,
  and ten scan inputs reach logic with no buffer between. Flat timing
  across both levels on r20: setup -525.7 ps and hold -242.4 ps at SS.
- The static drop of VDD with `VDD_SW` off is not measured. The
  configuration with the rail off (`signoff/pollux_rob_sw_off.toml`, run
  with `--only power,ir` by `make signoff` on r27) passes its drop items
  (VDD 1.50%, `VDD_SW` 1.62%, VSS 1.70% against 1.8%; r21: VDD 1.64%, VSS
  1.78%). It has no row in `signoff/pending`, because that run passes as
  charged. But the run charges every `rob_partition` instance with the 45 mW of the
  partition's own run, in which eight partitions share the traffic. In the
  masked workload each of partitions 0 to 3 takes a quarter of it, so VDD
  carries more current than that run charges, and the current charged to
  partitions 4 to 7 reaches only `VDD_SW` and VSS. Measuring it needs the
  partition's power under the masked workload, charged to every instance.
- The top's scan shift simulation, which failed on the routed top of
  r20 in its clamp-closed phase, passes on the routed top of r27, where
  synthesis keeps the four clamp register copies: all 19 chains shift with
  their traced length and polarity, and `scan_out[15:8]` read 0 over 200
  cycles with the clamps closed. The cause of the failure on r20 was not
  found; the partitions are simulated there as their traced chains, which
  the partition's own run shifts through its netlist.
- The partition's hold stage routes the partition twice (118 minutes for the
  second), and its port paths keep only 1 to 3 ps of margin: the port
  budgets count from the register nearest the mean clock arrival, which a
  new route or a clock leaf swap can move by several ps (runs/r19).
- The partition's rtl check, which had failed inside the whole run of r10
  (1,721 of 8,798 registers' next states) and passed alone on the same
  database, passes inside the whole run of r16; the difference of r10 was
  not reproduced.
- The survivors of the top's mutant draw are described in the item above
  and in the verification plan (Mutant check); the egress's empty-flag
  term (`rob_egress.sv` 188), the one survivor in control logic, is argued
  equivalent at the ports there.
- Both levels are far above their size estimates (runs/r01). `WINDOW` stays
  at 16: no accepted depth brings the partition near its estimate.
- The partition's mutant check passes with the top's other runs as an
  extra bench (27 of 30, 20 of 20 in control logic, whole run of r28),
  which does not count at a release: its own bench gives the workload run
  alone (43.3%), since gatesim repeats every run on eight copies of the
  partition netlist. Of its three survivors, the timers' re-base
  head-moved term is argued to be equivalent (verification plan, Mutant
  check; no proof was made), and the cut's live test and the timed flush
  term of context 51 only move release timing that the specification does
  not bound. While the cut keeps a stale pick of a freed context until the
  run ends (137 cycles in the `entry_expiry` phase), no other due context
  can be picked; no case was found in which this breaks the expiry bound,
  and none was proved.
- The bench's overdue cut phase reaches the state of the engine hang by
  alignment: it stops on the RTL before `2e963dc` for send cycles 405 to
  414 around the 410 it uses, and nothing in the bench flags it if a
  change of earlier phases or of the RTL's timing moves that window. It
  runs at `WINDOW` = 16 only, as the whole bench does; a scratch build at
  32 also stopped on the old RTL and passed on the mended one.
## Checks the project writes

`signoff run` is the sign-off. The project's own scripts stand in only where
it measures nothing: the scan shift and four-state simulations, a proof that
the APB slave, with each register taking a falling core-reset flag on its
own, neither hangs nor hands the core an access that nobody issued
(`make apb-split`), the floorplan
and scan check (utilisation, keep-out, pin sides, macro orientation, chains,
routing layers, SLVT share), flat timing across both levels, and the IR
configuration with `VDD_SW` off, which is run by the command itself.

Two diagnostic scripts judge nothing and only measure the top's placement:
`scripts/route_probe.tcl` routes a placed database globally with the
level's routing settings, and `scripts/zones.tcl` counts each unit's cells
and a congestion report's overflow by trunk and margin (it stops on a
report line that it cannot read, which was seen on a damaged report).

## Building

The project needs these installed tools: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` counts), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
`make model` also needs Rumur (Debian package `rumur`), and `make ci`
SymbiYosys (`sby`).

| Command | Does |
|---|---|
| `make -j5 ci` | the test command (`.ci/run`): bench at both levels, mutants, coverage, partition through global placement, early sign-off of both levels, floorplan and scan check with its failing case, four-state reset simulation, the APB slave's proof and the `func_sw_off` clamp check, each with its failing case, side by side |
| `make partition-place`, `make partition-final` | the partition to placement, or to its routed database, netlist, SPEF and GDS (`FLOW_THREADS=N` on the command line sets each stage's threads, four by default; r26 used eight) |
| `make partition-views` | the partition's LEF and one Liberty view a corner, from its routed database (`PARTITION_VIEW_SOURCE=5_place.odb` or `7_route_global.odb` for an earlier start of the top; views from the placed partition have no clock insertion delay and serve the top's placement only, r09) |
| `make top-place`, `make top-final` | the top to placement, or to its routed database, netlist, SPEF and GDS |
| `make -k signoff` | every level rebuilt to GDS, the committed bump list compared with the one that the top's grid stage writes (`make power-sources`), `signoff run` whole on both levels and on the `VDD_SW`-off configuration, flat timing, the floorplan check on the routed databases, the scan shift simulations, the four-state reset simulation and the `VDD_SW`-off simulation; it exits non-zero while a check fails, so while the items of `signoff/pending` are open |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and UPF of both levels in `build/handoff/` |
| `make sw-off-sim`, `make sw-off-sim-bad` | four-state simulation with `VDD_SW` off, and its failing case |
| `make upf-bad` | the power intent's isolation check on a copy that must fail |
| `make isolation-bad` | the isolation check on a copy of the placed top (`ISOLATION_DATABASE`) with a buffer ahead of a clamp gate, which must fail |
| `make check-sw-off-case` | every output of partitions 4 to 7 held at its clamp in `func_sw_off`, on the synthesized top |
| `make model` | the Murphi models of the reorder protocol and the partition pipeline |
| `make probe-flush`, `make probe-flush-bad` | a flush against descriptors waiting in the arrival FIFO of partition 0 (fails on the present RTL, outside CI), and the probe's checker on a damaged copy of its expectation |

Build results go to `build/`, which may be a link to a scratch disk. Each
flow stage reruns when the content of its inputs changes.

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` behavioural SRAM models |
| `tb/`, `model/`, `tests/cases/` | testbenches, Python reference model, directed and failing cases |
| `murphi/` | protocol and pipeline models |
| `sdc/`, `upf/` | constraints by mode, power intent |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make rules |
| `scripts/` | the project's own checks and small tools of the flow |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | plan, interface specification, review table, model checking, verification |
| `runs/` | run table, run records and pictures |
