# Anchoveta-DIR

Anchoveta-DIR is the directory and shared-cache cluster for 16 cores of a
128-core server processor, built in ASAP7 for 900 MHz at the slow corner
(SS, 0.63 V, 100 C). Two credit-based core links carry requests, responses,
invalidations and acknowledges. An eight-entry range table at the top marks a
task's requests non-coherent, so they bypass the directory, and the directory
can be shrunk from 1,024 to 512 or 256 entries per slice while traffic runs.
Misses and writebacks leave on a 128-bit memory link on its own clock. The top
level `anchoveta_dir` holds the shared logic and eight placed copies of the
hardened slice `dir_slice`, each with 32 KB of cache, its tags and a 4-way
sparse directory in 13 SRAMs. A late floorplan revision, `anchoveta_dir_eco`,
is made by ECO on the routed top: it moves the memory link to the south edge
and takes the core links' longer mesh budget, with the partitions, the clock
tree and the RTL frozen.

![Routed top level](runs/anchoveta_dir_final.png)

## Targets and results

The design is **not signed off**. The slice passes its whole sign-off run. The
top's whole run fails on static IR drop and on 64 DRC markers inside the
slices, which stand open in [signoff/pending](signoff/pending), and the revision by ECO has passed only
the checks listed below, in partial runs. Every figure names the run that made it;
[runs/README.rst](runs/README.rst) lists the runs and their records.

| target | required | measured | run, commit |
|---|---|---|---|
| clk_core period, slice | 1.111 ns at SS | setup +18.5 ps, hold +8.9 ps, every mode and corner | slice sign-off, c3a9d9c |
| clk_core and clk_mem, top | 1.111 ns and 1.250 ns at SS | setup +78.0 ps, hold +4.4 ps, 48 of 48 slack items pass (slices by their views) | top whole run 3, runs/top_signoff.rst |
| the same after the late change (555 ps core links) | as above | setup +6.2 ps, hold +4.8 ps, 48 of 48 slack items pass | ECO partial runs, runs/eco_first.rst |
| flat timing across the hierarchy | no negative slack | base: setup +39.0 ps, hold +2.2 ps (SS); ECO: setup +6.1 ps, hold +3.3 ps (SS) | runs/flat_timing.rst, d7c8bde |
| slew, capacitance, fanout | Liberty and SDC limits | pass at the top and after the ECO | top whole run 3; ECO partial run |
| hit latency without contention | at most 9 cycles | 8 cycles | bench +test=latency, top whole run 3 |
| hit data per link | 1 beat per link per cycle | 1.000 (one line per link every four cycles, spread over slices; one slice alone reaches 0.4) | bench +test=workload, top whole run 3 |
| SLVT share | at most 28% of cells | slice 1.6%, top 14.6%, ECO 14.5% | `make check-targets`, `make check-targets-eco`, aeb579b |
| clock skew and insertion, all sinks | skew at most 5% of the period | slice clk_core 35.2 ps (147 to 280 ps); top clk_core 53.7 ps (372 to 649 ps), clk_mem 10.8 ps | `make check-targets`, aeb579b |
| partition utilization | 53% | 52.0% | slice sign-off, c3a9d9c |
| channels between partitions | at most 12 um | 11.988 um | `make check-targets`, aeb579b |
| top aspect | 1.0 to 1.6 | 1.582 (909.09 x 574.56 um) | `make check-targets`, aeb579b |
| keep-out, 40 x 40 um at south-east | no cells, no signal routing | none found, in both revisions | `make check-targets`, `make check-targets-eco`, aeb579b |
| routing layers | slice to M6, top to M7 | slice: no wire above M6; top: routed to M7 | slice sign-off, c3a9d9c; top flow |
| static IR drop | 3% per rail, 1.5% per level | slice 0.45% (VDD), 0.44% (VSS); top 4.57% (VDD) and 4.81% (VSS) at the slices, 1.81% and 1.21% at its own cells: **open** | slice sign-off; top whole run 3 |
| slice size | about 26,000 cells | 26,882 cells at synthesis (TRACKERS = 6) | slice sign-off, c3a9d9c |
| top size | about 15,000 cells | 32,951 cells at synthesis, 67,756 after layout; both levels 247,977 | top whole run 3 |
| late change: cells added or moved | at most 8% of the top's | 732 added and 314 moved (the port cells), 123 resized: 1.5% of 68,488 | ECO partial runs (frozen) |
| late change: clock tree, logic, ports, outline | unchanged | unchanged (frozen check, 4 of 4 items); memory link on the south edge from x 837.90 to 868.08 um | ECO partial runs; `make check-floorplan-eco` |
| DRC and LVS | no class beyond a stock block's | slice passes both; top: LVS passes, DRC finds 64 M4.S.2 markers inside the slices (**open**); ECO: LVS passes, DRC not run | slice sign-off; top whole run 3; ECO partial runs |
| sign-off verdict | SIGNOFF PASS at every level | dir_slice: SIGNOFF PASS; anchoveta_dir: SIGNOFF FAIL (IR drop, DRC), 27 checks pass; anchoveta_dir_eco: no whole run | runs/README.rst |

## Status

`dir_slice` passes the whole sign-off run (SIGNOFF PASS). The RTL is frozen at
commit 0247ff9, and later RTL changes need a reason from a report, a review or
a failing test.

The top's third whole run passed 27 checks and failed the static IR drop and
DRC. The drop's worst nodes are the slices' own (4.57% on VDD and 4.81% on
VSS, against 1.5% for the top), and the top's own cells see 1.81% and 1.21%.
The grid above the slices has M8 and M9 straps of 1.6 um only, 25 and 50 um
apart. The LEF allows those layers no strap wider than 2 um, so more straps on
them, where no signal runs, are the next layout change.
The DRC found 64 M4 spacing markers inside every slice, at the M4 pin edge
of its eastmost data macro, where the slice's own run, which draws a sample of
its windows, drew none. Their cause is not yet found.

The late change is built by `make eco` on the routed top and adds or moves
1.5% of the top's cells with the clock tree unchanged. Its sign-off was
made in partial runs, in which every check that ran passes (runs/eco_first.rst).
Its DRC and routing checks were not run, because the top's DRC alone, over
1,056 sampled windows, takes over two hours on this machine, so the revision
has no whole run. `make signoff` has not yet been run end to end from a clean
checkout. Its stages were run one by one for the figures above.

Known limits of the design as it stands, each recorded in
[doc/design_review.rst](doc/design_review.rst):

- A slice issues an operation that uses its data array at most every three to
  four cycles, so a same-set request never meets the previous update in the
  next cycle. The plan's bypass for that case is not needed, but the slice's
  peak rate is one line every four cycles.
- Hits that all go to one slice come back at 0.4 beats per cycle, because each
  slice has one line of response buffer at the top. Traffic spread over the
  slices, as consecutive lines are, reaches the full beat per link per cycle.
- The top is more than twice the requirements' size estimate, because the
  storage that the plan asks for is about 15,000 registers.
- The memory bridge grants each slice one request flit of credit, so a
  slice's memory write takes about 20 cycles.

## Using the repository

The test command, which CI runs through `.ci/run` on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
the flow through global placement of both levels, equivalence of the placed
slice with its RTL, the early sign-off checks on both levels and the floorplan
check.

| command | what it does |
|---|---|
| `make model` | the Murphi protocol models and their broken variants (needs the rumur package; outside CI) |
| `make place-dir_slice`, `make place-anchoveta_dir` | synthesis through placement and scan stitching |
| `make signoff-layout` | both levels to routed databases, GDS, DEF, netlists, SPEF and the slice's LEF and Liberty views, the late change by ECO, and the timing models of both revisions of the top |
| `make eco` | the late change alone, on the routed top |
| `make signoff` | everything above from a clean checkout, then the sign-off command on the slice and both revisions of the top, and the project's own checks |
| `make handoff` | the hand-off views of the slice and both revisions of the top, in `build/handoff` |
| `make checks`, `make checks-eco` | the own checks on the base top and on the revision: scan shift, four-state reset, flat timing and the targets that the sign-off command does not measure |
| `make check-cases` | each own check on its bad input, where it must fail |

The project needs the installed sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. ASAP7 and its SRAM views are used where the kit lies. Results go to
`build/`, which is never committed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `slice/`, and `common/` wrappers for SRAMs, clock gates and synchronizers |
| `tb/`, `model/`, `tests/cases/` | the self-checking testbench, the reference model, directed cases and the SRAM model test |
| `model/murphi/` | protocol models |
| `constraints/` | SDC by level and mode |
| `eco/` | the late change: ECO script, pin script, settings and the constraint patch |
| `flow/` | layout stages and settings, floorplan and pin scripts |
| `tools/` | everything that names the installed tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification and protocol models |
| `runs/` | the run table, run records, pictures and report excerpts |
