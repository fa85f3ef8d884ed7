Release 1.3 run
===============

Release 1.3 changes the RTL of the slice to mend the end of a directory walk,
and all three layouts are built again from it. The RTL freeze moves to
``e39fad8``. The constraints, floorplans, flow settings, ECO script, ECO
settings and constraint patch are those of release 1.2.

Reason for the change
---------------------

A walk whose last step removed a directory entry with sharers reported
``walk_done`` before the invalidations of that entry were acknowledged, which
breaks three documented outcomes with legal input: a range write that sets an
entry is answered only once no directory victim of any slice is outstanding,
``walk_done`` is sent only when no directory victim of the slice is
outstanding, and a resize back-invalidates the entries that no longer index
before the size packet is answered.

The walker tested its drain condition in the cycle in which the outcome of
its last step (row 255 of the final pass) moved it to ``DRAIN``. The
directory victim job that this step allocated was counted busy only from the
next cycle, so the walker pulsed ``walk_done`` at once. In the case below, on
the RTL of release 1.2, cores 2 and 10 share a line of slice 1 in set 255,
and core 0's range write over it was answered while core 10 held its
acknowledge, so core 10 kept a shared copy inside core 0's range after the
answer. A size packet to 256 entries over a line of set 255 shared by cores 4
and 12 was answered the same way.

In ``e39fad8`` the slice's busy signal for directory victim jobs includes the
job that the pipeline allocates in the same cycle, so a walk also waits for
the job of its last step, and a draining walker cannot end in the cycle in
which a request's directory victim is allocated.

.. list-table:: The new case before and after the mend
   :header-rows: 1
   :widths: 28 36 36

   * - case (``+test=protocol``)
     - RTL of release 1.2 (``94f718c``), bench with the new case
     - RTL of ``e39fad8``
   * - ``walk_waits_for_last_invalidation``
     - FAIL, three errors: "line 02c7033ff9 inside a new range is still held
       coherently" (the reference model, cycle 938), "the range write was
       answered before core 10 acknowledged the purge's last invalidation"
       (cycle 1039), "the size packet was answered before core 12
       acknowledged the walk's last invalidation" (cycle 1735)
     - pass

All twelve runs of the bench list pass on ``e39fad8`` (Verilator 5.046, the
sign-off command's build flags), and the sign-off runs below pass the
``bench`` check at each level.

Layouts
-------

``make signoff-layout FLOW_THREADS=8`` built all three layouts, in the first
call of the release run below. The flow's own figures:

.. code-block:: text

   synth dir_slice: Cells 26899, SLVT 570 (2.1%) in 17 s
   route dir_slice: final.func: slow setup WNS 51.0 ps, TNS 0.0 ps, hold WNS 16.4 ps
   route dir_slice: final.func: fast setup WNS 213.5 ps, TNS 0.0 ps, hold WNS 10.1 ps
   route dir_slice: final.func: 33356 cells, 5783 um2 of cells, utilization 52.1%
   route anchoveta_dir: final.func: slow setup WNS 72.9 ps, TNS 0.0 ps, hold WNS 23.2 ps
   route anchoveta_dir: final.func: fast setup WNS 332.4 ps, TNS 0.0 ps, hold WNS 10.1 ps
   route anchoveta_dir: final.func: 52914 cells, 9562 um2 of cells, utilization 68.8%
   eco anchoveta_dir: 1406 clock cells held
   eco anchoveta_dir: 314 port cells moved to the south edge
   eco anchoveta_dir: 926 cells added, 137 resized, 177 moved, of 53840 placed cells; changed 2.30%
   eco anchoveta_dir: 0 clock cells changed
   eco anchoveta_dir: final setup WNS 26.8 ps, hold WNS 10.1 ps

The slice's synthesis gives 684 fewer cells than release 1.2's (27,583 in
the flow's count) and fewer SLVT cells (570 against 1,435): the one added
term changes ABC's mapping of the slice as a whole. The top's RTL is
unchanged, and its placement, repairs and clock tree follow the slice's new
timing views, so its cells and area fall too. Every ECO script, setting and
patch of the late change is the one of release 1.2, and no ECO script or
metal change of an earlier layout is left unused.

Record renewed
--------------

The slice's synthesized cell count moved by 2.5%, more than the record allows,
so the record was renewed on the release clone's build, with its layouts of
``114b9b1``, before the release call:

.. code-block:: text

   signoff run signoff/dir_slice.toml -j 8 --record
   signoff run signoff/anchoveta_dir.toml -j 6 --only bench,size,placement,routing,power,slack,constrained,exceptions --record
   signoff run signoff/anchoveta_dir_eco.toml -j 6 --only bench,size,placement,routing,power,slack,constrained,exceptions,frozen --record
   signoff run signoff/dir_slice.toml -j 8
   signoff run signoff/anchoveta_dir.toml -j 6 --only power --record
   signoff run signoff/anchoveta_dir_eco.toml -j 6 --only placement,frozen,goals --record

The top's first partial run ran while the slice's run was still going, so its
power check found no run of the slice and counted the slices as nothing
(10.0 mW). The slice's second run, into ``build/signoff``, passed the record
that the first had written, and the top's power was then recorded again with
it.

.. list-table:: Release 1.2 and the layouts of ``e39fad8``
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - release 1.2
     - ``e39fad8``
   * - slice synthesized cells
     - 27,570
     - 26,886
   * - slice setup, hold
     - +54.7 ps, +6.8 ps
     - +57.7 ps, +7.9 ps
   * - slice cell area, power
     - 5,840.6 um2, 74.55 mW
     - 5,782.9 um2, 74.53 mW
   * - top setup, hold
     - +90.3 ps, +8.9 ps
     - +94.9 ps, +5.2 ps
   * - top cell area
     - 9,617.0 um2
     - 9,562.0 um2
   * - top wire length
     - 2,443,234 um
     - 2,421,920 um
   * - revision setup, hold
     - +31.7 ps, +8.9 ps
     - +13.5 ps, +5.7 ps
   * - revision cell area
     - 9,731.8 um2
     - 9,629.6 um2
   * - revision cells added, moved, resized
     - 1,257, 314, 138 (2.86%)
     - 926, 314, 137 (2.30%)

Release run
-----------

``make release`` ran on a clean clone whose build folder was an empty link,
with the thread counts pinned (8 for the flow's stages, 12 jobs for each
sign-off run, 4 for the own checks). Its first call, on ``114b9b1``, built
all three layouts and was stopped in the slice's sign-off, because the slice's
synthesized cell count had moved beyond the record. After the record was
renewed on that build, the second call, on ``28325d5``, whose layout inputs
equal ``114b9b1``'s, rebuilt nothing of the layouts and ran every sign-off and
own check:

.. code-block:: text

   start 2026-12-24T02:20:47Z  commit 114b9b1   (layouts built, stopped in sign-off)
   start 2026-12-24T03:47:34Z  commit 28325d5
   make release FLOW_THREADS=8 SIGNOFF_JOBS=12

``dir_slice``
~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 32 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  crossings    3 of 3 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  bench        15 of 15 items passed, 160 s
   PASS  rtl          6 of 6 items passed, 160 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  lvs          7 of 7 items passed, 223 s
   PASS  macros       15 of 15 items passed, 249 s
   PASS  electrical   13 of 13 items passed, 296 s
   PASS  parasitics   3 of 3 items passed, 298 s
   PASS  corners      11 of 11 items passed, 300 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  routing      5 of 5 items passed, 687 s
   PASS  gatesim      24 of 24 items passed, 746 s
   PASS  exceptions   3 of 3 items passed, 796 s
   PASS  clocks       10 of 10 items passed, 796 s
   PASS  constrained  19 of 19 items passed, 796 s
   PASS  sdc          20 of 20 items passed, 797 s
   PASS  drc          3 of 3 items passed, 824 s
   PASS  power        3 of 3 items passed, 856 s
   PASS  mutants      2 of 2 items passed, 865 s
   PASS  ir           2 of 2 items passed, 1014 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +57.7 ps, hold +7.9 ps, power 74.5 mW, and the mutants check leaves
the four survivors argued equivalent in the verification guide
(``slice_rsp_out.sv`` line 45, ``slice_pipeline.sv`` lines 1089 and 1296,
``slice_walker.sv`` line 104).

``anchoveta_dir``
~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 37 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    6 of 6 items passed, 122 s
   PASS  bench        16 of 16 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  placement    4 of 4 items passed, 163 s
   PASS  design       14 of 14 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  rtl          6 of 6 items passed, 407 s
   PASS  gatesim      24 of 24 items passed, 619 s
   PASS  grid         7 of 7 items passed, 626 s
   PASS  parasitics   3 of 3 items passed, 778 s
   PASS  electrical   13 of 13 items passed, 792 s
   PASS  corners      11 of 11 items passed, 795 s
   PASS  slack        48 of 48 items passed, 796 s
   PASS  macros       7 of 7 items passed, 982 s
   PASS  mutants      3 of 3 items passed, 1081 s
   PASS  power        4 of 4 items passed, 1126 s
   PASS  exceptions   3 of 3 items passed, 1998 s
   PASS  clocks       16 of 16 items passed, 1999 s
   PASS  constrained  19 of 19 items passed, 2000 s
   PASS  sdc          21 of 21 items passed, 2001 s
   PASS  ir           2 of 2 items passed, 2151 s
   PASS  lvs          7 of 7 items passed, 2509 s
   PASS  routing      5 of 5 items passed, 3432 s
   PASS  drc          3 of 3 items passed, 5017 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS anchoveta_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top is signed off with the release bars. Setup is +94.9 ps at the slow
corner, hold +5.2 ps at the fast one (+23.5 ps at the slow one), power
606.3 mW, 52,914 placed cells in 9,562.0 um2 (at most 56,000 and 9,600), IR
drop 1.19% (VDD) and 1.23% (VSS) at the slices, and DRC on 1,056 of 5,278
windows is clean. The mutants check catches 28 of 30 and 17 of 20 and leaves
the five survivors argued in the verification guide.

``anchoveta_dir_eco``
~~~~~~~~~~~~~~~~~~~~~

The revision is made by the same ECO script and settings as in release 1.2.
Its log in the first call of the run:

.. code-block:: text

   eco anchoveta_dir: 1406 clock cells held
   eco anchoveta_dir: 314 port cells moved to the south edge
   eco anchoveta_dir: 926 cells added, 135 resized, 179 moved, 1779 nets unrouted
   eco anchoveta_dir: round 1, setup WNS -39.9 ps, hold WNS 10.2 ps, 3 slew and capacitance misses
   eco anchoveta_dir: round 2, setup WNS 20.4 ps, hold WNS 10.2 ps, 0 slew and capacitance misses
   eco anchoveta_dir: round 3, setup WNS 28.4 ps, hold WNS 10.2 ps, 0 slew and capacitance misses
   eco anchoveta_dir: 926 cells added, 137 resized, 177 moved, of 53840 placed cells; changed 2.30%

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  crossings    6 of 6 items passed, 173 s
   PASS  placement    4 of 4 items passed, 210 s
   PASS  bench        16 of 16 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  design       14 of 14 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 314 s
   PASS  frozen       4 of 4 items passed, 382 s
   PASS  parasitics   3 of 3 items passed, 471 s
   PASS  electrical   13 of 13 items passed, 472 s
   PASS  slack        48 of 48 items passed, 476 s
   PASS  corners      11 of 11 items passed, 477 s
   PASS  grid         7 of 7 items passed, 574 s
   PASS  gatesim      24 of 24 items passed, 697 s
   PASS  rtl          6 of 6 items passed, 763 s
   PASS  macros       7 of 7 items passed, 942 s
   PASS  power        4 of 4 items passed, 943 s
   PASS  mutants      3 of 3 items passed, 1253 s
   PASS  constrained  19 of 19 items passed, 1537 s
   PASS  exceptions   3 of 3 items passed, 1537 s
   PASS  clocks       16 of 16 items passed, 1537 s
   PASS  sdc          21 of 21 items passed, 1544 s
   PASS  ir           2 of 2 items passed, 2230 s
   PASS  lvs          7 of 7 items passed, 2241 s
   PASS  routing      5 of 5 items passed, 3818 s
   PASS  drc          3 of 3 items passed, 5066 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail cell_area_um2: 9629.6 (at most 9600) [open: 9,629.6 um2 of cells in the revision of release 1.3 against at most 9,600
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL anchoveta_dir_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The revision fails only the open goal ``cell_area_um2`` (9,629.6 um2 against
at most 9,600), the one row of ``signoff/pending``, so with the release bars it
is not signed off. Setup is +13.5 ps at the slow corner, on the memory
response input ``mem_rsp_data[88]`` into its port register (the ECO's own
timing read +26.8 ps), hold +5.7 ps at the fast corner on a scan input, power
606.3 mW, and 2.30% of the top's cells are added or moved (926 added, 314
moved of 53,840; at most 8%). The worst core-link paths at the slow corner
are +21.97 ps of hold (``core0_ack_data[109]``) and +54.4 ps of output setup
(``core1_rsp_data[109]``), both with the 555 ps budget.

Own checks
~~~~~~~~~~

``make checks`` and ``make checks-eco`` pass in the release build: floorplan
and pins, scan shift of all 20 chains, four-state reset, flat timing and the
targets (9 of 9 each). Flat timing, slow setup, slow hold and fast hold: base
+51.0, +22.8, +10.1 ps; revision +27.4, +21.8, +10.1 ps. ``clk_core`` skew over
every sink is 53.1 ps at the slow corner and 33.3 ps at the fast one, within
the limit of 55.6 ps and 0.3 ps over the project's aim of 52.8 ps; the slice
alone has 29.6 ps. SLVT is 1.3% in the slice, 9.0% in the base and 8.9% in the
revision, and IR drop from bumps to cells 1.43% (VDD) and 1.47% (VSS).
``make check-handoff``, run in the release build after the release call,
passed: the abstracts of both revisions against the floorplans, and 16 port
arcs per corner and revision within 3.0 ps of the routed timing.

What was not checked
--------------------

* The cell-area goal of the revision stays open in ``signoff/pending``
  (9,629.6 um2 against at most 9,600). No attempt was made to make the ECO
  add fewer cells.
* The ``clk_core`` skew over every sink passes its limit but not the
  project's aim; no balance step was added.
* DRC is sampled, as at every release.
* The RTL mend was checked by the bench and by sign-off. The Murphi models
  were not changed or run again for it.
