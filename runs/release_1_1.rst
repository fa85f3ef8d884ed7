Release 1.1 run
===============

Release 1.1 is commit ``b08adca``, run on a clean clone whose build folder
was an empty link, with the thread counts pinned (8 for the flow's stages, 12
jobs for each sign-off run, 4 for the own checks):

.. code-block:: text

   start 2026-12-22T20:45:46Z commit b08adca
   make signoff SIGNOFF_FLAGS="--release --record" FLOW_THREADS=8 SIGNOFF_JOBS=12
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own   (each level)
   ...
   rc=2 end 2026-12-22T21:00:29Z
   start 2026-12-22T21:04:54Z
   make release FLOW_THREADS=8 SIGNOFF_JOBS=12
   rc=2 end 2026-12-22T23:47:52Z (make signoff fails on the goals of the top and the revision)

The first call built all three layouts from the RTL in about 12 minutes and
ran ``make checks`` and ``make checks-eco``, but the sign-off command refused
``--release`` together with ``--record``, so no sign-off ran, and the targets
check could not read the IR drop (CANNOT RUN, no report): scan, reset and flat
timing passed there. The second call, ``make release``, found every layout
stage up to date and ran the three release runs and both check targets on the
same build.

The base and the revision are release 1.0's layouts. In the release build the
slice's LEF, three Liberty views, DEF, netlist and SPEF, and the DEFs,
netlists, SPEF, LEF and Liberty views of both revisions of the top, are
byte-identical to a build made earlier on this machine from commit
``e00f4f2``, whose flow, constraints, RTL and ECO files are those of release
1.0 (``8e25a29``); only the top's limits and the pending list changed between
them. The three
GDS files differ only in the dates of their library and structure records
(1,590 bytes in the slice's); with those dates set to zero, each has the same
SHA-256 as release 1.0's. The layout pictures of the release build are the
same bytes as release 1.0's, so the committed pictures stand.

``dir_slice``
-------------

.. code-block:: text

   signoff 1.6d: dir_slice (block, asap7); logs in build/signoff/dir_slice
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    6 of 6 items passed, 28 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    3 of 3 items passed, 77 s
   PASS  bench        15 of 15 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  rtl          6 of 6 items passed, 144 s
   PASS  placement    4 of 4 items passed, 170 s
   PASS  grid         7 of 7 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 247 s
   PASS  electrical   13 of 13 items passed, 333 s
   PASS  parasitics   3 of 3 items passed, 338 s
   PASS  corners      11 of 11 items passed, 339 s
   PASS  slack        36 of 36 items passed, 339 s
   PASS  macros       15 of 15 items passed, 527 s
   PASS  routing      5 of 5 items passed, 568 s
   PASS  gatesim      24 of 24 items passed, 790 s
   PASS  power        3 of 3 items passed, 836 s
   PASS  drc          3 of 3 items passed, 844 s
   PASS  exceptions   3 of 3 items passed, 848 s
   PASS  constrained  19 of 19 items passed, 848 s
   PASS  clocks       10 of 10 items passed, 848 s
   PASS  sdc          20 of 20 items passed, 849 s
   PASS  mutants      2 of 2 items passed, 891 s
   PASS  ir           2 of 2 items passed, 979 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures lie within the record check's 2% of ``signoff.csv`` (record, 18 of
18 items).

``anchoveta_dir``
-----------------

.. code-block:: text

   signoff 1.6d: anchoveta_dir (block, asap7); logs in build/signoff/anchoveta_dir
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 99 s
   PASS  crossings    6 of 6 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  design       14 of 14 items passed, 163 s
   PASS  placement    4 of 4 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  rtl          6 of 6 items passed, 605 s
   PASS  gatesim      24 of 24 items passed, 628 s
   PASS  grid         7 of 7 items passed, 679 s
   PASS  parasitics   3 of 3 items passed, 716 s
   PASS  electrical   13 of 13 items passed, 726 s
   PASS  slack        48 of 48 items passed, 740 s
   PASS  power        4 of 4 items passed, 744 s
   PASS  corners      11 of 11 items passed, 745 s
   PASS  mutants      3 of 3 items passed, 1012 s
   PASS  macros       7 of 7 items passed, 1061 s
   PASS  exceptions   3 of 3 items passed, 1578 s
   PASS  constrained  19 of 19 items passed, 1580 s
   PASS  clocks       16 of 16 items passed, 1580 s
   PASS  sdc          21 of 21 items passed, 1581 s
   PASS  ir           2 of 2 items passed, 1964 s
   PASS  lvs          7 of 7 items passed, 2084 s
   PASS  routing      5 of 5 items passed, 3158 s
   PASS  drc          3 of 3 items passed, 4455 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        3 of 5 items passed, 0 s
           fail placed_cells: 67697 (at most 56000) [open: pending row]
           fail cell_area_um2: 10345 (at most 9600) [open: pending row]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL anchoveta_dir (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Every check but goals passes. The two goals of release 1.1 fail, and their
pending rows are open items under the release bars, so the verdict is FAIL:
without ``--release`` the same run would end SIGNOFF OPEN. Setup is +71.7 ps
and hold +6.6 ps (sign-off's figures), the record check passes (20 of 20).

``anchoveta_dir_eco``
---------------------

.. code-block:: text

   signoff: anchoveta_dir_eco, 12 jobs --release
   signoff 1.6d: anchoveta_dir_eco (block, asap7); logs in build/signoff/anchoveta_dir_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 63 s
   PASS  crossings    6 of 6 items passed, 142 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  placement    4 of 4 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  design       14 of 14 items passed, 236 s
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  frozen       4 of 4 items passed, 361 s
   PASS  parasitics   3 of 3 items passed, 443 s
   PASS  electrical   13 of 13 items passed, 444 s
   PASS  slack        48 of 48 items passed, 449 s
   PASS  corners      11 of 11 items passed, 451 s
   PASS  rtl          6 of 6 items passed, 537 s
   PASS  gatesim      24 of 24 items passed, 640 s
   PASS  grid         7 of 7 items passed, 692 s
   PASS  power        4 of 4 items passed, 856 s
   PASS  macros       7 of 7 items passed, 880 s
   PASS  mutants      3 of 3 items passed, 1157 s
   PASS  clocks       16 of 16 items passed, 1309 s
   PASS  constrained  19 of 19 items passed, 1309 s
   PASS  exceptions   3 of 3 items passed, 1309 s
   PASS  sdc          21 of 21 items passed, 1310 s
   PASS  ir           2 of 2 items passed, 1743 s
   PASS  lvs          7 of 7 items passed, 1886 s
   PASS  routing      5 of 5 items passed, 3163 s
   PASS  drc          3 of 3 items passed, 4143 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        4 of 6 items passed, 0 s
           fail placed_cells: 68443 (at most 56000) [open: pending row]
           fail cell_area_um2: 10400 (at most 9600) [open: pending row]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL anchoveta_dir_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

As for the base, only the two open goals fail. Setup is +13.2 ps and hold
+6.6 ps, the ECO changed 1.55% of the top's cells, the frozen items pass (4
of 4), and the record check passes (21 of 21).

Own checks
----------

After the three runs, ``make checks`` and ``make checks-eco`` passed on the
same build: scan shift (2 chains in the slice, 20 at the top, in both
revisions), the four-state reset check, flat timing in both modes at both
corners, and the targets check (9 of 9 for each revision, with the IR drop
split 1.432% on VDD and 1.483% on VSS from bumps to cells). ``make`` ended
with status 2 only because the sign-off runs of the top and the revision
fail on their open goals.

.. code-block:: text

   targets: anchoveta_dir clocks: pass, clk_core skew 55.2 ps (at most 55.6), insertion 365.9 to 629.1 ps; clk_mem skew 12.3 ps (at most 62.5), insertion 294.5 to 469.3 ps
   targets: IR drop split: pass, VDD 1.432%, VSS 1.483% from bumps to cells (at most 1.5% a level and 3.0% a rail)
   targets: PASS, 9 of 9 passed

Flat timing of the revision: setup +3.0 ps and hold +23.2 ps at the slow
corner, hold +10.1 ps at the fast one, as in release 1.0.

Hand-off read-back
------------------

``make check-handoff`` on the release build, after the base's run: both
abstracts PASS against the floorplans of their revision, and the port arcs of
the timing models PASS at every corner (16 arcs each, within 3.0 ps; the
largest offset 1.07 ps). The slice's hand-off constraints are in
``build/handoff/dir_slice`` as ``dir_slice_func.sdc`` and
``dir_slice_shift.sdc``, written with the reference register
``pipeline.s4_line[21]$_DFFE_PP_/CLK``.
