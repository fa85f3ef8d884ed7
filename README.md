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
is made by ECO on the routed top. It moves the memory link to the south edge
and takes the core links' longer mesh budget, with the partitions, the clock
tree and the RTL frozen.

<img src="runs/anchoveta_dir_final.png" alt="Routed top level" width="450">

## Releases

### Release 1.0

Release 1.0 is commit 8e25a29. To rebuild it, check that commit out into a
clean clone with an empty `build/` and run `make release`, which is
`make signoff` with the sign-off command's release bars. That run, made on a
clean clone of commit 0259dd8 (whose layout inputs equal 8e25a29's), rebuilt all
three layouts, and `dir_slice`, `anchoveta_dir` and `anchoveta_dir_eco` each
ended SIGNOFF PASS with nothing open. `make checks` and `make checks-eco`
passed on the same build. [runs/release.rst](runs/release.rst) holds the
report lines of each level.

### Release 1.1

Release 1.1 is commit c9f7e70. Rebuild it the same way, from a clean clone
of that commit with an empty `build/`, by `make release`
([runs/release_1_1.rst](runs/release_1_1.rst)). In that run `dir_slice`
ended SIGNOFF PASS, and both revisions of the top passed every check but the
goal of at most 9,600 um2 of cell area, which stands open in signoff/pending,
so they are not signed off. `make checks` and `make checks-eco` passed.

Release 1.1 recovers the top's spine repeaters and keeps the slice as
released: its layout, LEF, Liberty views and GDS are byte-identical to
release 1.0's. The top places the synthesized netlist at a target density of
0.24 without the placer's own repairs, gives each bus into the slices a
planned tap and chain buffer per slice column along the middle of the spine,
orders its scan chains by leaf of the clock tree, and repairs hold ahead of
setup on the global routes. The routed top holds 53,323 cells and 9,610 um2
(release 1.0: 67,697 and 10,345), with 469 hold buffers in place of 4,763,
and the revision is made by the same ECO script with a higher setup aim
([runs/spine_recovery.rst](runs/spine_recovery.rst)). The goal of at most
56,000 placed cells is met in both revisions; the goal of at most 9,600 um2
of cell area is missed by 10 um2 in the base and 81 um2 in the revision and
stands in signoff/pending. See *Status*.

### Release 1.2

Release 1.2 is commit 223dfc1. Rebuild it the same way, from a clean clone of
that commit with an empty `build/`, by `make release`
([runs/release_1_2.rst](runs/release_1_2.rst)). In that run `dir_slice`
ended SIGNOFF PASS, and both revisions of the top passed every check but the
goal of at most 9,600 um2 of cell area, which stands open in signoff/pending,
so they are not signed off. `make checks` and `make checks-eco` passed.

Release 1.2 builds all three layouts from the slice RTL of 94f718c. In that
RTL a range purge takes the requests that were in a slice when it started
before it reads the directory, so it removes the entries that they allocate,
and a coherent read that finds the line owned by its own core recalls the
line from it. A core that holds a line owned answers a recall at once, as the
rules for the cores in [doc/interface.rst](doc/interface.rst) state, and the
message model checks those rules with second reads. The revision's sign-off
takes its own limits, whose core-link entry is the 555 ps budget.

### Release 1.3

Release 1.3 is commit 28325d5. Rebuild it the same way, from a clean clone of
that commit with an empty `build/`, by `make release`
([runs/release_1_3.rst](runs/release_1_3.rst)). In that run `dir_slice`
and `anchoveta_dir` ended SIGNOFF PASS with the release bars, and the
revision passed every check but the goal of at most 9,600 um2 of cell area,
which stands open in signoff/pending, so it is not signed off. `make checks`
and `make checks-eco` passed.

Release 1.3 builds all three layouts from the slice RTL of e39fad8, in which
a directory victim job counts as busy from the cycle in which the pipeline
allocates it. A walk whose last step removes an entry with sharers therefore
ends only once that entry's invalidations are acknowledged and any dirty data
written, so a range write or size packet is answered after them. Case
`walk_waits_for_last_invalidation` checks this for a range purge and a
resize. The constraints, floorplans, flow settings and the ECO of the late
change are those of release 1.2, and no ECO script or metal change of an
earlier layout is left unused.

## Targets and results

Figures come from the release 1.3 run on commit 28325d5 unless the last
column names another.

| target | required | measured | run |
|---|---|---|---|
| clk_core period, slice | 1.111 ns at SS | setup +57.7 ps, hold +7.9 ps, every mode and corner | release, `dir_slice` |
| clk_core and clk_mem, top | 1.111 ns and 1.250 ns at SS | setup +94.9 ps, hold +5.2 ps, every slack item passes (slices by their views) | release, `anchoveta_dir` |
| the same after the late change (555 ps core links) | as above, with the core-link ports held to 555 ps by the revision's own limits | setup +13.5 ps (a memory response input), hold +5.7 ps, 48 of 48 slack items | release, `anchoveta_dir_eco` |
| flat timing across the hierarchy | no negative slack | base: setup +51.0 ps, hold +22.8 ps (SS), +10.1 ps (FF); revision: setup +27.4 ps, hold +21.8 ps (SS), +10.1 ps (FF) | own flat timing (`make checks`, `make checks-eco`), release |
| slew, capacitance, fanout | Liberty and SDC limits | pass in the base (electrical, 13 of 13) | release |
| hit latency without contention | at most 9 cycles | 8 cycles | bench `+test=latency`, release |
| hit data per link | 1 beat per link per cycle | 1.000 (spread over slices; one slice alone reaches 0.4) | bench `+test=workload`, release |
| SLVT share | at most 28% of cells | slice 1.3%, top 9.0%, revision 8.9% | counted in the DEFs as `make checks` does, release |
| clock skew, all sinks | at most 5% of the period (55.6 ps for clk_core; the project's aim is 52.8 ps) | top clk_core 53.1 ps (SS), 33.3 ps (FF): within the limit, 0.3 ps over the aim; slice clk_core 29.6 ps | own flat timing (`make checks`), release |
| partition utilization | 53% | 52.1% | release |
| channels between partitions | at most 12 um | 11.988 um | release 1.0 (floorplan unchanged) |
| top aspect | 1.0 to 1.6 | 1.582 (909.09 x 574.56 um) | release |
| outline | slice at most 43,140 um2, top at most 522,330 um2 | 43,133.5 um2 and 522,327 um2 | release (goals) |
| routing layers | slice to M6, top to M7 | as required | release |
| static IR drop | 3% per rail, 1.5% per level | top 1.19% (VDD) and 1.23% (VSS) at the slices; 1.43% and 1.47% from bumps to cells | release (ir, `make checks`) |
| slice size | about 26,000 cells (estimate) | 26,886 cells at synthesis with TRACKERS = 6, the fewest allowed | release |
| top size | about 15,000 cells (estimate) | 32,951 cells at synthesis, 52,914 placed; the plan sets about 33,000, because its storage alone is about 15,000 registers | release |
| top cells (goal of release 1.1) | at most 56,000 placed cells | 52,914 (revision 53,840) | release (goals) |
| top cell area (goal of release 1.1) | at most 9,600 um2 | 9,562.0 um2, met; revision 9,629.6 um2, not met, pending | release (goals) |
| late change: cells added or moved | at most 8% of the top's | 2.30% (926 added and 314 moved of 53,840 placed cells; 137 resized) | release (frozen, goals) |
| late change: clock tree | unchanged | 0 clock cells changed (1,406 held) | release (frozen), ECO log |
| DRC and LVS | no class beyond a stock block's | pass in both revisions of the top (DRC on 1,056 of 5,278 sampled windows) and in the slice (88 of 440) | release |
| hand-off views | both revisions | built, and read back: abstracts against the floorplans, 16 port arcs per corner within the 3.0 ps bound | `make check-handoff` in the release build |
| sign-off verdict | SIGNOFF PASS at every level | `dir_slice` and `anchoveta_dir` SIGNOFF PASS with the release bars; `anchoveta_dir_eco` FAIL on the open area goal alone | release |

## Status

Release 1.3 is the current release, and its run is in *Targets and results*
and in [runs/release_1_3.rst](runs/release_1_3.rst). Every own check fails on
its bad input (`make check-cases`, ten cases, release 1.0).

Release 1.3, item by item:

- Walk end: a directory victim job counts as busy from the cycle in which the
  pipeline allocates it, so a walk (a purge or a resize) whose last step removes
  an entry with sharers sends `walk_done` only after that entry's
  invalidations are acknowledged. Case `walk_waits_for_last_invalidation` in
  `+test=protocol` holds a sharer's acknowledge through a range purge and a
  resize, and checks that neither answer comes while it is held.
- Layouts: the slice has 26,886 cells at synthesis and the same floorplan;
  setup is +57.7 ps and hold +7.9 ps in the slice, +94.9 ps and +5.2 ps at
  the top, and +13.5 ps and +5.7 ps in the revision. The top's cells take
  9,562.0 um2, which meets the goal of at most 9,600 um2, and `anchoveta_dir`
  is signed off with the release bars, as `dir_slice` is.
- The interface document states the cycle up to which a range purge takes
  the flits at the slice's ports, and that the rule on second reads is for
  coherent reads.

Open, and watched:

- The cell-area goal of the revision (signoff/pending): the ECO adds 926
  cells to a base that meets the goal, and the revision's 9,629.6 um2 miss it
  by 29.6 um2. The spine's repeaters stand about 140 um of wire apart,
  against the 200 um of least delay, because `repair_design` buffers the
  drivers' own nets and splits chain wires on the global routes.
- Hold margins are thin at the top: +5.2 ps at the fast corner in the base
  and +5.7 ps in the revision, by the slices' timing views (flat timing in
  *Targets and results*).
- The `clk_core` skew margin (53.1 ps at the slow corner, 0.3 ps over the project's aim of 52.8 ps and within the 55.6 ps limit) rests on
  where the slice pins land in the tree, not on a balance step of the
  project's own.
- DRC is sampled at each level.
- Paths through the SRAMs rest on their typical-only timing views and are
  estimates, and so are the SRAMs' power and IR figures.

Known limits of the design as released:

- Hits that all go to one slice come back at 0.4 beats per cycle, because each
  slice has one line of response buffer at the top. Traffic spread over the
  slices, as consecutive lines are, reaches the full beat per link per cycle.
- The memory bridge grants each slice one request flit of credit, so a slice's
  memory write takes about 20 cycles.
- The spine is sized by its 2,500 bus wires, not by its cells, so its rows are
  mostly empty. The top's own rows, outside the slices, hold 9,562 um2 of
  cells in about 170,900 um2 of core (6%, release 1.3), and those of the east
  strip north and south of the spine hold none (layout picture above).
- A slice issues an operation that uses its data array at most every three to
  four cycles, so its peak rate is one line every four cycles.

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
| `make signoff` | everything above from a clean checkout, then the sign-off command on the slice and both revisions of the top (one at a time, 12 jobs each), and the project's own checks |
| `make release` | `make signoff` with the sign-off command's release bars |
| `make handoff` | the hand-off views of the slice and both revisions of the top, in `build/handoff`: GDS, DEF, netlists, SPEF, LEF abstracts, Liberty views and models, SDC by mode with the port reference registers written out, and the ECO files |
| `make check-handoff` | the top's abstracts and timing models read back against the floorplans and the routed timing |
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
