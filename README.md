# Pollux-ROB

Pollux-ROB is the receive reorder engine of a SmartNIC datagram-to-reliable
transport proxy, in ASAP7 at 1.2 GHz. Sprayed descriptors enter at one per
cycle, are hashed by connection to one of eight hardened `rob_partition`
copies, and leave in PSN order for each connection through a row merge per
partition row and a final merge. Each partition holds 64 reorder contexts
with a window of `WINDOW` slots (16) in four SRAM banks, a two-way connection
table in two SRAMs and the context state in a register file. Duplicates,
overruns and descriptors that find no context return their buffer handle.
Partitions 4 to 7 sit on a switchable rail, `VDD_SW`, behind clamps.

![top level at placement](runs/img/pollux_rob_r09_5_place.png)

The design is **not signed off**. The RTL is frozen (commit `e1dfc89`) with the
outline that the plan derives from it. The partition is routed to GDS with
the flow at `HEAD`, which routes its signals on M1 to M5 and leaves M6
between its supply straps to the top (runs/r09); its open items are in
`signoff/pending`.
The top is not routed yet. Built on the routed partition's views, its tree
now legalises, ten congestion rounds bring its global route to an overflow
of 6,779 (runs/r10, from 306,093 in r08 and 40,254 in r09), and two passes
of detailed routing left 14,188 router markers (no antenna violation). Its
ECO, fill, extraction and GDS stages have not been run on that database
yet, so the top still has no GDS or whole sign-off run.

## Targets and results

Figures are from the runs recorded in `runs/`, on the RTL of commit `e1dfc89`:
the routed partition of r09 from the flow of commit `f5ba24c` (its synthesis,
floorplan and grid from that of `9ae9bfe`, r08) and its whole sign-off run
on that database (r10), the earlier routed partition
from the flow of commit `224e486` (r04, r06), the top's placement of r09 from
the flow of commit `252544d`, its tree and global route of r07 and r08 from
those of commits `c086410` and `c506290`, the global routes of that tree with
M6 open from the abstract of commit `7fda8f7` (r09), the top's placement,
tree and global route on the routed partition's views (r10) from the flow of
commit `1764f0e` and its detailed route from that of `674dd81`, and the scan stitching study of r10 from scratch builds of
that flow with the stitching that the flow now carries, and the bench, coverage
and mutant figures from the testbench of commit `3dc4101` (top mutants and
coverage from that of `a18b028`). Timing is at SS (0.63 V, 100 C) with 5% derates, 25 ps setup
uncertainty and 8 ps hold uncertainty; hold is also judged at FF. The SRAMs
have a typical view only, so timing through them is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| ingress rate, workload run | at least 1.0 per cycle | 1.0 | bench `+test=workload` |
| latency of an in-order descriptor | at most 20 cycles | 17 | bench `+test=latency` |
| one arrival and one release per partition per cycle | 1.0 | 1.0 arrivals in the burst window, 0.945 over the whole burst run | bench `+test=burst` |
| partition setup at placement | WNS within 5% of 833 ps | -0.3 ps | runs/r09 |
| top setup at placement | WNS within 5% of 833 ps (-41.7 ps) | -40.3 ps on the views of the placed partition (r09); -80.7 ps on the routed partition's views, whose outputs carry the partition's clock latency (r10); -21.9 ps and -54.1 ps with the scan chains stitched by clock branch (r10 study) | runs/r09, r10 |
| partition setup and hold, routed and extracted | 0 at SS and FF | setup met in sign-off (+6.4 ps); hold -8.8 ps at SS, -9.7 ps at TT and -9.3 ps at FF, on 16, 9 and 32 endpoints | runs/r09, sign-off (r10) |
| top setup and hold after the clock tree | 0 at SS and FF | setup -203.8 ps, hold -167.1 ps after repair (r10); -150.2 ps and -110.3 ps with the chains stitched by clock branch as the flow now does (r10 study); the worst setup paths start at the clamp enable | runs/r10 |
| partition size | about 24,000 instances | 46,466 cells at synthesis, 55,458 routed without fill | runs/r08, r09 |
| top's own size | about 14,000 instances | 33,778 cells at synthesis, 50,621 placed | runs/r09 |
| partition utilisation at RTL freeze | 53% | 52.9% placed, 58.0% routed | runs/r09 |
| SLVT share | at most 35% | 13.8% in the partition after the ECO, 10.5% in the placed top | runs/r06, r07 |
| channels between partitions | at most 12 um | 10.8 um | floorplan check |
| routing of the partition | no marker | 0 router markers, signals on M1 to M5; sign-off's routing check passes | runs/r09, sign-off |
| RTL coverage | 90% of lines and branches | pass (`signoff run --only coverage`) | make ci |
| mutants | 26 of 30, 14 of 20 in control | top: 26 of 30, 15 of 20 (bench of `a18b028`); partition: 26 of 30, 18 of 20 with the top's other eleven runs as an extra bench, 14 of 30 and 8 of 20 with its own workload run alone, which is what binds at a release | `signoff run --only mutants` (r08) |
| static IR drop | 3% at 1.25 x workload power (0.6% share in the partition) | partition: VDD within its share, VSS 1.36% (sign-off of the routed partition of r09; 0.41% in OpenROAD's analysis of the placed partition, r08); top not judged | sign-off (r10) |
| partition against its RTL | every register's next state | fails: 1,721 of 8,798 registers differ, through 225 registers of the RTL and 195 of the netlist without a partner | sign-off `rtl` (r10) |
| top routing, DRC, LVS | clean | not clean and no GDS yet: global route overflow 306,093 on the trunks alone (r08), 40,254 with M6 open over the partitions (r09), 6,779 after ten congestion rounds on the routed partition's views (r10); the detailed route left 47,799 markers after its first pass and 14,188 after its second | runs/r08, r09, r10 |

## Status

Closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`), the review table
  (`doc/design_review.rst`), the Murphi models (`doc/model_check.rst`), the
  reference model and testbench (`doc/verification.rst`), the RTL of every
  unit, the constraints of every mode and the flow of both levels from
  synthesis to GDS are in place; the partition has run through all of it,
  the top through its global route and into its detailed route.
- All twelve bench runs pass on the RTL at both levels (21.8 s together).
  Mutants pass at the top (26 of 30, 15 of 20 in control logic) and at the
  partition with the top's runs as an extra bench (26 of 30, 18 of 20), and
  coverage passes; the top's mutants and coverage run in `make ci`, which
  passed at the last landing in 73 minutes.
- The RTL is frozen at commit `e1dfc89`, and the plan derives the outline
  from it: partition 196.56 x 95.04 um (52.2% placed), die 632.88 x 328.32
  um, keep-out from x = 210.96 to 337.54 um and y = 0 to 109.44 um.
- The partition runs from RTL to GDS: clock tree, global and detailed route,
  an ECO stage that swaps cells between threshold flavours on the routed
  database (setup from -49.2 to -5.6 ps with no wire moved), fill,
  extraction and GDS. Its views are written one corner a session without a
  driving cell on the clock. Its whole sign-off run on the routed partition
  of r09 (runs/r10) passes lock, design, size, structure, placement, grid,
  parasitics, electrical, corners, lvs, equiv, exceptions, constrained,
  clocks, sdc, bench, crossings, routing, macros, drc (nothing outside the
  rules that stock blocks break too), gatesim, coverage, power, mutants and
  record; it fails rtl and leaves slack and ir open (below).
- The top met its placement target on the views of the placed partition:
  WNS -40.3 ps at SS against -41.7 ps (runs/r09). On the routed partition's
  views, which give the partition outputs their clock latency, the same flow
  placed it at -80.7 ps (runs/r10).
- The top's tree now legalises on the routed partition's views (214 delay
  buffers, against 2,709 on the placed partition's views), and its global
  route ends at 6,779 overflow (runs/r10).
- The UPF is read in the top's grid stage: its domains drive the supply
  connections, and its isolation rule is held to the clamps (`make upf-bad`
  shows a failing copy).
- The own checks run and each fails on its damaged input: the scan shift
  simulation (both partition chains on the routed partition netlist of r09, all 19
  top chains on the top's netlist after its clock tree), the four-state reset simulation (in
  `make ci`), the four-state simulation with `VDD_SW` off (on the synthesized
  top), the floorplan and scan check with the SLVT share. The ECO stage
  stops if a net loses its wire or a change is not a threshold swap; both
  stops were seen on real runs (runs/r06).

Open (each has a row in `signoff/pending`):

- The top has a detailed route with 14,188 markers, but no GDS or whole
  sign-off run. Its global
  route on the routed partition's views ends at a total overflow of 6,779
  after ten congestion rounds (runs/r10; 40,254 in r09, 306,093 in r08), two
  fifths of it on wires across the keep-out and most of the rest in the
  spine, the centre channel and over the partitions. Its detailed route
  left 47,799 markers after its first pass (72 minutes at eight threads)
  and 14,188 after its second; its ECO, fill, extraction and GDS stages have
  not been run on it yet. Flat timing, the IR
  analysis (also with `VDD_SW` off, `signoff/pollux_rob_sw_off.toml`) and
  the routed-netlist runs of the own simulations at the top wait for it.
- The top misses timing after its tree: setup -203.8 ps and hold -167.1 ps
  at SS after repair (runs/r10). Read at SS alone, the stock tree is better
  balanced than the stage's report (which mixes corners) shows: registers
  from 743 to 963 ps, 90% within 836 to 925 ps. The worst setup paths start
  at the clamp enable, which drives the clamps of partitions 4 to 7 across
  the die (866 ps of data path), so they need a clamp register near each
  clamp or a proved two-cycle path. Most hold misses were scan neighbours on
  different clock branches: the top's chains are now stitched one clock
  branch after another, which in a scratch run took the misses before hold
  repair from 18,143 to 6,246, the results after repair to -150.2 ps and
  -110.3 ps, and the global route's estimates from -413.3 and -216.3 ps to
  -309.7 and -130.1 ps, for 25% more scan wire and an overflow of 9,724
  against 6,779 (runs/r10); the routed top of r10 was built before it.
- The partition's whole sign-off run (runs/r10) fails `rtl`: 1,721 of
  8,798 registers' next states differ from the RTL, all through 225
  registers of the RTL and 195 of the netlist that find no partner; the
  cause is not yet found. Hold misses by 8.8 ps at SS, 9.7 ps at TT and
  9.3 ps at FF on a scan chain's first flop and on input port flops (the
  flow's hold repair works to 10 ps on OpenROAD's extraction, which read
  -7.8 ps); a rerouting hold ECO with only the new cells placed was tried
  and stopped (runs/r10). The static drop on VSS is 1.36% against the 0.6%
  share (VDD passes), although OpenROAD's analysis of the placed partition
  read 0.41% for this grid. The run's figures lie within 2% of
  `runs/signoff.csv` (its record check passes), which therefore keeps the
  figures of r06.
- Both levels are far above their size estimates (runs/r01). `WINDOW` stays
  at 16: no accepted depth brings the partition near its estimate.
- The partition's mutants pass only with the top's other runs as an extra
  bench, which does not count at a release; its own bench gives the workload
  run alone (14 of 30), since gatesim repeats every run on eight copies of
  the partition netlist.
- `make ci` took 73 minutes (4,356 s) at the last landing (`6252f5c`), with
  its parts side by side (`make -j5 ci`), against the 20-minute aim: the two
  bench levels, coverage and the mutant check each build the design in
  Verilator, and the mutant check waits for the top's bench.

## Checks the project writes

`signoff run` is the sign-off. The project's own scripts stand in only where
it measures nothing: the scan shift and four-state simulations, the floorplan
and scan check (utilisation, keep-out, pin sides, macro orientation, chains,
routing layers, SLVT share), flat timing across both levels, and the IR
configuration with `VDD_SW` off, which is run by the command itself.

## Building

The project needs these installed tools: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` counts), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
`make model` also needs Rumur (Debian package `rumur`).

| Command | Does |
|---|---|
| `make -j5 ci` | the test command (`.ci/run`): bench at both levels, mutants, coverage, partition through global placement, early sign-off of both levels, floorplan and scan check with its failing case, four-state reset simulation with its failing case, side by side |
| `make partition-place`, `make partition-final` | the partition to placement, or to its routed database, netlist, SPEF and GDS |
| `make partition-views` | the partition's LEF and one Liberty view a corner, from its routed database (`PARTITION_VIEW_SOURCE=5_place.odb` or `7_route_global.odb` for an earlier start of the top; views from the placed partition have no clock insertion delay and serve the top's placement only, r09) |
| `make top-place`, `make top-final` | the top to placement, or to its routed database, netlist, SPEF and GDS |
| `make -k signoff` | every level rebuilt to GDS, `signoff run` whole on both, flat timing, the floorplan check on the routed databases and the `VDD_SW`-off simulation |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and UPF of both levels in `build/handoff/` |
| `make sw-off-sim`, `make sw-off-sim-bad` | four-state simulation with `VDD_SW` off, and its failing case |
| `make upf-bad` | the power intent's isolation check on a copy that must fail |
| `make model` | the Murphi models of the reorder protocol and the partition pipeline |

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
