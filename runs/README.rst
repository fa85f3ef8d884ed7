Runs
====

Each row is a run that decided something. Slack is at the slow corner in
``func`` unless noted, hold at the fast corner. Paths through the SRAMs are
estimates, because the macros have typical timing views only. Records of the
runs are in the files named in the last column, and ``signoff.csv`` holds the
figures that the sign-off command compares with every later run. The layout
pictures are drawn by ``flow/picture.tcl`` and scaled to 900 pixels wide.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - area
     - record
   * - trial placement
     - ``dir_slice``
     - ``ea21f2d``
     - global placement, scan stitched
     - +70.4
     - 0
     - -6.5 (ideal clocks)
     - not routed
     - not routed
     - 51.3% utilization
     - trial_placement.rst
   * - trial placement
     - ``anchoveta_dir``
     - ``ea21f2d``
     - global placement, scan stitched
     - +61.4
     - 0
     - -6.3 (ideal clocks)
     - not routed
     - not routed
     - die 905.85 x 574.56 um
     - trial_placement.rst
   * - first sign-off
     - ``dir_slice``
     - ``cbd9516``
     - whole sign-off run, FAIL (crossings, coverage, mutants, record)
     - +18.5
     - 0
     - +8.9
     - 0
     - 0
     - 43,133 um2 die, 52.0%
     - slice_signoff_first.rst
   * - slice sign-off
     - ``dir_slice``
     - ``c3a9d9c``
     - whole sign-off run, SIGNOFF PASS
     - +18.5
     - 0
     - +8.9
     - 0
     - 0
     - 43,133 um2 die, 52.0%
     - dir_slice_signoff.txt as of ``3326777``'s parent
   * - slice sign-off, second
     - ``dir_slice``
     - ``568e1ac``
     - whole sign-off run after the M5 strap move, SIGNOFF PASS, ``--record``
     - +49.9
     - 0
     - +8.9
     - 0
     - 0
     - 43,133 um2 die, 5,774.8 um2 of cells
     - dir_slice_signoff.txt, top_signoff.rst
   * - CI dry run
     - both
     - ``ff151d1``
     - clean clone, empty HOME, ``.ci/run``: exit 0 in 16 minutes
     - +51.6 (slice, placed)
     - 0
     - -6.6 (ideal clocks)
     - not routed
     - not routed
     - top 32,959 cells at synthesis
     - this table
   * - top timing
     - ``anchoveta_dir``
     - flow before ``ff151d1``
     - routed; ``--only slack,electrical``, FAIL (slew)
     - slack check passes
     - 0
     - slack check passes
     - 0
     - 0 (router)
     - die 909.09 x 574.56 um
     - top_timing_first.rst
   * - top timing, second
     - ``anchoveta_dir``
     - ``257e36f``
     - routed; ``--only slack,electrical``, all slew items pass
     - +78.0
     - 0
     - +4.4
     - 0
     - 0 (router)
     - 67,756 cells, die 909.09 x 574.56 um
     - top_timing_first.rst
   * - top whole run 1
     - ``anchoveta_dir``
     - ``f9a255d``
     - whole run, stopped out of memory after 42 minutes; FAIL (structure)
     - not reached
     -
     - not reached
     - 0
     - 0 (router)
     - 4.93 million instances, 4.85 million of them fillers
     - top_signoff.rst
   * - top whole run 2
     - ``anchoveta_dir``
     - ``d7c8bde``
     - whole run, stopped at DRC to restart; FAIL (crossings)
     - slack check passes
     - 0
     - slack check passes
     - 0
     - 0 (router)
     - 0.61 million instances with decap fill
     - top_signoff.rst
   * - top whole run 3
     - ``anchoveta_dir``
     - ``d7c8bde`` layout, ``8d7054f`` bench
     - whole run, SIGNOFF FAIL (IR drop, 64 DRC markers), 27 checks pass
     - +78.0
     - 0
     - +4.4
     - 0
     - 0 (router)
     - 67,756 cells, die 909.09 x 574.56 um
     - top_signoff.rst
   * - top whole run 4
     - ``anchoveta_dir``
     - ``ef06cc1``
     - whole run, stopped after 35 minutes: the IR items failed on stale
       pending rows (the drops passed)
     - slack check passes
     - 0
     - slack check passes
     - 0
     - 0 (router)
     - 67,697 cells
     - top_signoff.rst
   * - top whole run 5
     - ``anchoveta_dir``
     - ``ef06cc1``
     - whole run, SIGNOFF PASS, ``--record``
     - +71.7
     - 0
     - +6.6
     - 0
     - 0 (router)
     - 67,697 cells, die 909.09 x 574.56 um
     - top_signoff.rst
   * - ECO
     - ``anchoveta_dir_eco``
     - ``d7c8bde``
     - ``make eco`` and two partial sign-off runs, listed in eco_first.rst;
       no whole run
     - +6.2
     - 0
     - +4.8
     - 0
     - 0 (router)
     - 732 cells added, 314 moved, 124 resized
     - eco_first.rst
   * - ECO whole run
     - ``anchoveta_dir_eco``
     - ``ef06cc1`` base, ``make eco``
     - whole run, SIGNOFF PASS, ``--record``
     - +13.2
     - 0
     - +6.6
     - 0
     - 0 (router)
     - 746 cells added, 194 moved, 120 resized; 1.55% by the goal
     - eco_first.rst
   * - flat timing, both revisions
     - ``anchoveta_dir``, ``anchoveta_dir_eco``
     - ``d7c8bde``
     - own flat timing in both modes at both corners, pass
     - +39.0 base, +6.1 ECO
     - 0
     - +2.2 base, +3.3 ECO (slow corner)
     -
     -
     -
     - flat_timing.rst
   * - flat timing, second
     - ``anchoveta_dir``, ``anchoveta_dir_eco``
     - ``ef06cc1``
     - own flat timing in both modes at both corners; base passes, ECO misses
       setup by 2.7 ps at one port (listed)
     - +33.3 base, -2.7 ECO
     - -2.7 ECO
     - +8.7 base, +7.6 ECO (slow corner)
     -
     -
     -
     - flat_timing.rst
   * - clean rebuild
     - all three layouts
     - ``7db4cda``
     - clean clone, empty HOME, ``make signoff-layout``: exit 0 in 7 minutes;
       DEFs identical to the signed-off ones, GDS geometry identical
     -
     -
     -
     -
     -
     -
     - this table
   * - flat timing, third
     - ``anchoveta_dir``, ``anchoveta_dir_eco``
     - layouts of ``ef06cc1``, script of ``cfdfc47``
     - own flat timing with the port reference among the top level's
       registers; both revisions pass
     - +33.3 base, +3.0 ECO
     - 0
     - +10.1 both
     -
     -
     -
     - flat_timing.rst
   * - ECO count
     - ``anchoveta_dir_eco``
     - ``b9f456c``
     - ECO stage again with the count of sign-off; DEF, netlist and SPEF
       byte-identical
     - +20.5 (flow's own timing)
     -
     - +10.1
     -
     - 0 violations
     - 746 added, 120 resized, 194 moved of 68,443 placed cells, 1.55%
     - eco_first.rst
   * - release run
     - ``dir_slice``, ``anchoveta_dir``, ``anchoveta_dir_eco``
     - ``0259dd8`` (inputs unchanged at ``v1.0``)
     - ``make release`` on a clean clone, empty build: all three layouts
       rebuilt (identical to ``ef06cc1``'s), SIGNOFF PASS with the release bars
       at every level, ``make checks`` and ``make checks-eco`` pass; 160 minutes
     - +49.9 slice, +71.7 top, +13.2 ECO
     - 0
     - +8.9 slice, +6.6 top, +6.6 ECO
     - 0
     - 0
     - 5,775 / 10,345 / 10,400 um2 of cells
     - release.rst
   * - mutants after the release
     - ``dir_slice``, ``anchoveta_dir``
     - after ``v1.0``, with the slice survivors' cases
     - ``--only bench,coverage,mutants``: all pass; the slice's survivors fall
       from seven to four (each argued equivalent), the top keeps its five
     -
     -
     -
     -
     -
     -
     - doc/verification.rst
   * - revision DRC, second draw
     - ``anchoveta_dir_eco``
     - release build
     - ``--only drc --seed 1``: 3 of 3 items pass on another 1,056 of 5,278
       windows (983,692 stock-only markers, not judged)
     -
     -
     -
     -
     - 0
     -
     - this table
   * - spine repeater trials
     - ``anchoveta_dir``
     - after ``8e25a29``, flow of 1.0 with trial settings
     - global placement and scan stitch, six variants of the placer's kept
       repairs, ``repair_design``'s wire limit and the repairs' area price
     - +33.5 (proposed fix, estimated wires)
     - 0
     - -6.3 (ideal clocks)
     - final placer overflow 0.099
     - not routed
     - 59,672 to 61,451 placed cells, 1.0: 59,869
     - top_cells_recovery.rst
   * - spine repeater plan, placement trials
     - ``anchoveta_dir``
     - after ``e00f4f2``, trial scripts on release 1.0's grid database
     - global placement and scan stitch: spine layers, held spine trees,
       planned repeaters, barred small repeaters, ``-few_cells``
     - +65.8 (planned repeaters, estimated wires)
     - 0
     - -6.3 (ideal clocks)
     - not read
     - not routed
     - 47,511 to 61,028 placed cells, 1.0: 59,869
     - spine_recovery.rst
   * - spine repeater plan, build d
     - ``anchoveta_dir``
     - ``b08adca`` with ``SPINE_PLAN=1``
     - routed and finished; the revision by the unchanged ECO stopped with
       20 routing violations; no sign-off run
     - +63.9 (flow's report)
     - 0
     - +10.1 (flow's report)
     - 0 after global routing
     - 0 in the base, 20 in the ECO
     - 60,931 cells, 10,199.5 um2
     - spine_recovery.rst
   * - spine repeater plan, build d, flat timing
     - ``anchoveta_dir``
     - ``b08adca`` with ``SPINE_PLAN=1``
     - own flat timing, ``func``, both corners
     - +33.3
     - 0
     - +6.5 (+5.6 slow)
     -
     -
     - ``clk_core`` skew 50.7 ps slow, 41.6 ps fast
     - spine_recovery.rst
   * - release 1.1 on release 1.0's base, superseded
     - all three
     - ``b08adca``
     - ``make release`` on a clean clone (layouts from a first ``make
       signoff`` call in the same build); ``dir_slice`` SIGNOFF PASS,
       ``anchoveta_dir`` SIGNOFF FAIL on the two goals alone (pending),
       ``anchoveta_dir_eco`` SIGNOFF FAIL on the two goals alone (pending);
       ``make checks`` and ``make checks-eco`` pass
     - +49.9 slice, +71.7 top
     - 0
     - +8.9 slice, +6.6 top
     - 0
     - 0 (router)
     - 67,697 cells, 10,345 um2 (as release 1.0)
     - release_1_1.rst
   * - spine repeater plan, third attempt, trials
     - ``anchoveta_dir``
     - after ``ade748e``, trial scripts on the top's grid database
     - global route: scan chains by leaf, taps and chains, the middle band,
       densities 0.20 to 0.35, padding, hold first, chain size, cluster
       diameter
     - -186.6 to +69.2 (global routes)
     - 0
     - not read
     - 53 to 1,854 congested edges
     - not routed
     - 53,111 to 55,946 cells, 9,448 to 9,884 um2
     - spine_recovery.rst
   * - release 1.1, first run
     - all three
     - ``14b309c``
     - ``make release`` on a clean clone, stopped after the top's run:
       ``dir_slice`` SIGNOFF PASS, ``anchoveta_dir`` failed equiv (2
       registers) and gatesim (the scan reorder had moved functional
       repeaters)
     - +92.4 (flow's report)
     - 0
     - +10.3 (flow's report)
     - 0
     - 0 (router)
     - 53,317 cells, 9,637 um2
     - spine_recovery.rst
   * - release 1.1, run on the ECO's former settings, superseded
     - all three
     - ``93679f7``
     - ``make release`` on a clean clone: ``dir_slice`` SIGNOFF PASS,
       ``anchoveta_dir`` SIGNOFF FAIL on the open area goal and the record
       only, ``anchoveta_dir_eco`` failed slack by 0.5 ps and passed IR, LVS
       and routing (DRC still running when recorded)
     - +49.9 slice, +105.6 top, -0.5 revision
     - -0.5 (revision)
     - +8.9 slice, +10.1 top
     - 0
     - 0 (router), DRC clean on sampled windows
     - 53,323 cells, 9,610.1 um2
     - release_1_1.rst
   * - revision on the ECO's new settings
     - ``anchoveta_dir_eco``
     - working tree after ``93679f7``
     - ECO rebuilt, sign-off ``--only slack``, own equivalence, scan and flat
       timing
     - +12.5 (sign-off), +28.7 (flat)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0 (router)
     - 54,286 cells, 9,681.4 um2
     - eco_first.rst
   * - record renewed for the new base
     - ``anchoveta_dir``, ``anchoveta_dir_eco``
     - working tree of ``b9cb980`` (layouts equal ``c9f7e70``'s)
     - sign-off ``--only`` with ``--record``: placement, slack, routing;
       frozen and goals for the revision
     - +105.6 top, +12.5 revision
     - 0
     - +10.1
     - 0
     - 0 (router)
     - 9,610.1 and 9,681.5 um2
     - release_1_1.rst
   * - area recovery probe
     - ``anchoveta_dir``
     - trial global-route stage on the base of ``b9cb980``
     - global route with power recovery or slack spending added
     - +48.1 to +81.3 (global routes)
     - 0
     - not read
     - not read
     - one variant routed, 0 (router)
     - 53,291 to 53,393 cells, 9,607 to 9,881 um2
     - spine_recovery.rst
   * - release 1.1
     - all three
     - ``c9f7e70``
     - ``make release`` on a clean clone: ``dir_slice`` SIGNOFF PASS,
       ``anchoveta_dir`` and ``anchoveta_dir_eco`` SIGNOFF FAIL on the open
       area goal alone; ``make checks`` and ``make checks-eco`` pass
     - +49.9 slice, +105.6 top, +12.5 revision
     - 0
     - +8.9 slice, +10.1 top and revision
     - 0
     - 0 (router), DRC clean on sampled windows
     - 53,323 cells, 9,610.1 um2; revision 54,286, 9,681.5 um2
     - release_1_1.rst
   * - layouts of the coherence repair
     - all three
     - working tree of ``94f718c``
     - ``make signoff-layout``; whole sign-off of ``dir_slice`` (SIGNOFF
       PASS) and ``anchoveta_dir`` (OPEN on the area goal), revision by
       ``--only`` runs; all with ``--record``
     - +54.7 slice, +90.3 top, +31.7 revision
     - 0
     - +6.8 slice, +8.9 top and revision
     - 0
     - 0 (router), DRC clean on sampled windows
     - 53,663 cells, 9,617.0 um2; revision 54,920, 9,731.8 um2
     - release_1_2.rst
   * - release 1.2
     - all three
     - ``223dfc1`` (layouts built on ``372f3e8``, equal inputs)
     - ``make release`` on a clean clone: ``dir_slice`` SIGNOFF PASS,
       ``anchoveta_dir`` and ``anchoveta_dir_eco`` SIGNOFF FAIL on the open
       area goal alone; ``make checks`` and ``make checks-eco`` pass
     - +54.7 slice, +90.3 top, +31.7 revision
     - 0
     - +6.8 slice, +8.9 top and revision
     - 0
     - 0 (router), DRC clean on sampled windows
     - 53,663 cells, 9,617.0 um2; revision 54,920, 9,731.8 um2
     - release_1_2.rst
   * - record renewed for the walk-end repair
     - all three
     - layouts of ``114b9b1`` (RTL of ``e39fad8``), in the release clone
     - ``signoff/dir_slice.toml`` whole, both revisions of the top by
       ``--only`` runs of the recorded checks; all with ``--record``
     - +57.7 slice, +94.9 top, +13.5 revision
     - 0
     - +7.9 slice, +5.2 top, +5.7 revision
     - 0
     - 0 (router)
     - 52,914 cells, 9,562.0 um2; revision 53,840, 9,629.6 um2
     - release_1_3.rst
   * - release 1.3
     - all three
     - ``28325d5`` (layouts built on ``114b9b1``, equal inputs)
     - ``make release`` on a clean clone: ``dir_slice`` and
       ``anchoveta_dir`` SIGNOFF PASS, ``anchoveta_dir_eco`` SIGNOFF FAIL on the
       open area goal alone; ``make checks`` and ``make checks-eco`` pass
     - +57.7 slice, +94.9 top, +13.5 revision
     - 0
     - +7.9 slice, +5.2 top, +5.7 revision
     - 0
     - 0 (router), DRC clean on sampled windows
     - 52,914 cells, 9,562.0 um2; revision 53,840, 9,629.6 um2
     - release_1_3.rst
