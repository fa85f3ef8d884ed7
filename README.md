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

All three sign-off configurations pass their whole runs: `dir_slice`,
`anchoveta_dir` and the revision by ECO, `anchoveta_dir_eco` (SIGNOFF PASS on
the layouts of ef06cc1). Two items stay open in
[signoff/pending](signoff/pending): the locked planned sizes, which are twice
the requirements' estimates, and a 2.7 ps setup miss of the revision in the
project's own flat timing, which the sign-off run does not see. Every figure
names the run that made it; [runs/README.rst](runs/README.rst) lists the runs
and their records.

| target | required | measured | run, commit |
|---|---|---|---|
| clk_core period, slice | 1.111 ns at SS | setup +49.9 ps, hold +8.9 ps, every mode and corner | slice sign-off, second, 568e1ac |
| clk_core and clk_mem, top | 1.111 ns and 1.250 ns at SS | setup +71.7 ps, hold +6.6 ps, 48 of 48 slack items pass (slices by their views) | top whole run 5, ef06cc1, runs/top_signoff.rst |
| the same after the late change (555 ps core links) | as above | setup +13.2 ps, hold +6.6 ps, 48 of 48 slack items pass; worst core link output +41.8 ps | ECO whole run, runs/eco_first.rst |
| flat timing across the hierarchy | no negative slack | base: setup +33.3 ps, hold +8.7 ps (SS), +6.7 ps (FF); ECO: setup **-2.7 ps** at `core1_rsp_data[111]` (listed miss, see below), hold +7.6 ps (SS) | runs/flat_timing.rst, ef06cc1 |
| slew, capacitance, fanout | Liberty and SDC limits | pass at every level and after the ECO | whole runs |
| hit latency without contention | at most 9 cycles | 8 cycles | bench +test=latency, top whole run 5 |
| hit data per link | 1 beat per link per cycle | 1.000 (one line per link every four cycles, spread over slices; one slice alone reaches 0.4) | bench +test=workload, top whole run 5 |
| SLVT share | at most 28% of cells | slice 3.0%, top 14.3%, ECO 14.2% | `make check-targets`, `make check-targets-eco`, ef06cc1 |
| clock skew and insertion, all sinks | skew at most 5% of the period | slice clk_core 30.7 ps (140 to 264 ps); top clk_core 55.2 ps (366 to 629 ps, against 55.6), clk_mem 12.3 ps | `make check-targets`, ef06cc1 |
| partition utilization | 53% | 52.1% | `make check-targets`, ef06cc1 |
| channels between partitions | at most 12 um | 11.988 um | `make check-targets`, ef06cc1 |
| top aspect | 1.0 to 1.6 | 1.582 (909.09 x 574.56 um) | `make check-targets`, ef06cc1 |
| keep-out, 40 x 40 um at south-east | no cells, no signal routing | none found, in both revisions | `make check-targets`, `make check-targets-eco`, ef06cc1 |
| routing layers | slice to M6, top to M7 | slice: no wire above M6; top: routed to M7 | slice sign-off; top flow |
| static IR drop | 3% per rail, 1.5% per level | slice 0.24% (VDD), 0.25% (VSS); top 1.19% (VDD) and 1.23% (VSS) at the slices, 0.59% and 0.51% at its own cells; both levels 1.43% and 1.48% | slice sign-off, second; top whole run 5; `make check-targets` |
| slice size | about 26,000 cells | 26,882 cells at synthesis (TRACKERS = 6) | slice sign-off, second |
| top size | about 15,000 cells | 32,951 cells at synthesis, 67,697 after layout; both levels 247,977 | top whole run 5 |
| late change: cells added or moved | at most 8% of the top's | 1.55% (746 added, 194 moved, 120 resized by the ECO script's count) | ECO whole run (goals) |
| late change: clock tree, logic, ports, outline | unchanged | unchanged (frozen check, 4 of 4 items); memory link on the south edge from x 837.90 to 868.08 um | ECO whole run; `make check-floorplan-eco` |
| DRC and LVS | no class beyond a stock block's | pass at every level and after the ECO (DRC on the sampled windows: 88 of 440 in the slice, 1,056 of 5,278 at the top; three more draws of the slice and one more of the top also clean) | whole runs; `--only drc --seed N` |
| sign-off verdict | SIGNOFF PASS at every level | dir_slice, anchoveta_dir, anchoveta_dir_eco: SIGNOFF PASS | runs/README.rst |

## Status

The RTL is frozen at commit 0247ff9, and later RTL changes need a reason from
a report, a review or a failing test. Every level and the revision by ECO pass
their whole sign-off runs.

The top's third whole run had failed on static IR drop (4.57% and 4.81% at the
slices) and on 64 DRC markers inside the slices. The drop analysis draws each
slice's current from the middle of its M6 supply pins, so the top's grid now
has an M7 pair on each side of every slice's middle, M8 pairs every 6 um and
M9 straps every 10 um for each rail. The markers were vias from a slice M5
strap onto an SRAM supply pin 37 nm from the read-data wires' ends; the
slice's M5 straps now stand clear of every SRAM pin edge. Causes, trials and
figures are in [runs/top_signoff.rst](runs/top_signoff.rst) and in rows DR-25
and DR-26 of the design review.

The late change is built by `make eco` on the routed top and adds or moves
1.55% of the top's cells with the clock tree unchanged. The project's own flat
timing of the revision misses setup by 2.7 ps at one core response port, where
the sign-off run passes with +13.2 ps worst. The port budget counts from the
register whose clock arrives nearest the mean of all `clk_core` registers, and
in flat timing those are mostly the slices', so the flat run reads port paths
worse than the sign-off run, which sees the slices by their views. `make
checks-eco` fails on it, and it stays listed.

The whole runs were made one at a time from the built layouts: about 20
minutes for the slice with `-j 8`, and 70 for each revision of the top with
`-j 12`. `make signoff` has not been run end to end from a clean checkout; its
stages were run one by one for the figures above. On a clean clone of 7db4cda
with an empty HOME, `make signoff-layout` rebuilt all three layouts in 7
minutes: their DEFs, the slice's LEF and its slow view are byte for byte the
ones signed off, and the GDS files differ only in the stream's date (KLayout's
layout comparison finds their geometry identical). A clean clone of 5c99f71
ran CI's `make ci` to exit 0 in 14 minutes.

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
