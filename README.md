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
sparse directory in 13 SRAMs.

![Routed top level](runs/anchoveta_dir_final.png)

## Targets and results

The design is **not signed off**. Every figure names the run that made it;
runs/README.rst lists the runs and their records.

| target | required | measured | run, commit |
|---|---|---|---|
| clk_core period, slice | 1.111 ns at SS | setup slack +18.5 ps, hold +8.9 ps, every mode and corner | slice sign-off, c3a9d9c |
| clk_core and clk_mem, top | 1.111 ns and 1.250 ns at SS | setup +78.0 ps, hold +4.4 ps, func and shift at every corner (slices by their views) | second top timing run, runs/top_timing_first.rst |
| flat timing across the hierarchy | no negative slack | setup +39.0 ps (SS), hold +4.7 ps (SS) and +9.0 ps (FF) in func | `make checks` at 3a70e76 on the latest routed layouts |
| slew, capacitance, fanout, top | Liberty and SDC limits | passes on the final layout (48 slew misses on the link inputs in the first timing run, fixed by wider pin spacing and a reroute of slow link nets) | top timing runs, runs/top_timing_first.rst |
| hit latency without contention | at most 9 cycles | 8 cycles | bench +test=latency, c3a9d9c |
| hit data per link | 1 beat per link per cycle | 1.000 (workload of one line per link every four cycles, spread over slices; one slice alone reaches 0.4) | bench +test=workload, c3a9d9c |
| SLVT share | at most 28% of cells | slice 1.6%, top 14.6% | `make checks` at 3a70e76 |
| partition utilization | 53% | 52.0% | slice sign-off, c3a9d9c |
| channels between partitions | at most 12 um | 11.988 um | `make checks` at 3a70e76 |
| top aspect | 1.0 to 1.6 | 1.582 (909.09 x 574.56 um) | `make checks` at 3a70e76 |
| keep-out, 40 x 40 um at south-east | no cells, no signal routing | none found | `make checks` at 3a70e76 |
| routing layers | slice to M6, top to M7 | slice: no wire above M6; top: routed to M7 | slice sign-off, c3a9d9c; top flow |
| static IR drop | 3% per rail, 1.5% per level | slice 0.45%; top VDD 0.66% (earlier top layout), top VSS not measured (open) | slice sign-off, c3a9d9c; top IR run of an earlier layout |
| slice size | about 26,000 cells | 26,882 cells at synthesis (TRACKERS = 6) | slice sign-off, c3a9d9c |
| top size | about 15,000 cells | 32,959 cells at synthesis | CI dry run, ff151d1 |
| DRC and LVS | no class beyond a stock block's | slice passes; top not yet run | slice sign-off, c3a9d9c |
| sign-off verdict | SIGNOFF PASS at every level | dir_slice: SIGNOFF PASS; anchoveta_dir: whole run not completed | runs/README.rst |

## Status

`dir_slice` passes the whole sign-off run (SIGNOFF PASS). The top has been
routed and has passed the sign-off command's slack check, the early checks and
the project's flat-timing, scan, reset and floorplan checks, but its whole
sign-off run has not been completed, so the design as a whole is not signed
off. Open items stand in [signoff/pending](signoff/pending) with their figures.
The RTL is not frozen yet.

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

It runs the sign-off command's lock, design, bench and mutant checks, the flow
through global placement of both levels, equivalence of the placed slice with
its RTL, the early sign-off checks on both levels and the floorplan check.

| command | what it does |
|---|---|
| `make model` | the Murphi protocol models and their broken variants (needs the rumur package; outside CI) |
| `make place-dir_slice`, `make place-anchoveta_dir` | synthesis through placement and scan stitching |
| `make signoff-layout` | both levels to routed databases, GDS, DEF, netlists, SPEF and the slice's LEF and Liberty views |
| `make signoff` | everything above from a clean checkout, then the sign-off command on both levels and the project's own checks |
| `make checks` | the own checks: scan shift, four-state reset, flat timing and the targets that the sign-off command does not measure |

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
| `flow/` | layout stages and settings, floorplan and pin scripts |
| `tools/` | everything that names the installed tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification and protocol models |
| `runs/` | the run table, run records, pictures and report excerpts |
