Release 1.1 run
===============

Release 1.1 is commit ``c9f7e70``, run on a clean clone whose build folder
was an empty link, with the thread counts pinned (8 for the flow's stages, 12
jobs for each sign-off run, 4 for the own checks):

.. code-block:: text

   start 2026-12-23T07:09:54Z commit c9f7e70
   make release FLOW_THREADS=8 SIGNOFF_JOBS=12
   end 2026-12-23T09:53:49Z

One ``make release`` call built all three layouts from the RTL and ran the
sign-off command on each with the release bars, then ``make checks`` and
``make checks-eco``. ``dir_slice`` ends SIGNOFF PASS. Both revisions of the
top fail only the goal ``cell_area_um2``, which is the open row of
``signoff/pending`` (9,610.1 and 9,681.5 um2 against at most 9,600); every
other check passes, the record check included, and the goal ``placed_cells``
is met (53,323 and 54,286 against at most 56,000). With ``--release`` an open
row is a failure, so neither revision of the top is signed off.

The slice's LEF, three Liberty views, DEF, netlist and SPEF are byte-identical
to release 1.0's, and its GDS differs only in the dates of its library and
structure records (with those set to zero both have the same SHA-256). The
DEF, netlist and SPEF of all three levels are byte-identical to those of the
working build from which ``spine_recovery.rst`` and the record runs below take
their figures.

``dir_slice``
-------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    6 of 6 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 98 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  rtl          6 of 6 items passed, 151 s
   PASS  bench        15 of 15 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  grid         7 of 7 items passed, 231 s
   PASS  parasitics   3 of 3 items passed, 232 s
   PASS  electrical   13 of 13 items passed, 233 s
   PASS  crossings    3 of 3 items passed, 234 s
   PASS  slack        36 of 36 items passed, 236 s
   PASS  corners      11 of 11 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 263 s
   PASS  macros       15 of 15 items passed, 442 s
   PASS  routing      5 of 5 items passed, 537 s
   PASS  exceptions   3 of 3 items passed, 601 s
   PASS  constrained  19 of 19 items passed, 601 s
   PASS  clocks       10 of 10 items passed, 601 s
   PASS  sdc          20 of 20 items passed, 601 s
   PASS  gatesim      24 of 24 items passed, 658 s
   PASS  drc          3 of 3 items passed, 700 s
   PASS  mutants      2 of 2 items passed, 714 s
   PASS  power        3 of 3 items passed, 723 s
   PASS  ir           2 of 2 items passed, 858 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``anchoveta_dir``
-----------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 98 s
   PASS  crossings    6 of 6 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  placement    4 of 4 items passed, 148 s
   PASS  design       14 of 14 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  parasitics   3 of 3 items passed, 355 s
   PASS  electrical   13 of 13 items passed, 355 s
   PASS  slack        48 of 48 items passed, 358 s
   PASS  corners      11 of 11 items passed, 358 s
   PASS  rtl          6 of 6 items passed, 377 s
   PASS  grid         7 of 7 items passed, 493 s
   PASS  gatesim      24 of 24 items passed, 525 s
   PASS  macros       7 of 7 items passed, 825 s
   PASS  power        4 of 4 items passed, 923 s
   PASS  mutants      3 of 3 items passed, 935 s
   PASS  constrained  19 of 19 items passed, 1542 s
   PASS  clocks       16 of 16 items passed, 1542 s
   PASS  exceptions   3 of 3 items passed, 1542 s
   PASS  sdc          21 of 21 items passed, 1543 s
   PASS  ir           2 of 2 items passed, 1674 s
   PASS  lvs          7 of 7 items passed, 1867 s
   PASS  routing      5 of 5 items passed, 2711 s
   PASS  drc          3 of 3 items passed, 3920 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail cell_area_um2: 9610.1 (at most 9600) [open: 9,610.0 um2 of cells in the base of release 1.1 against at most 9,600 (release 1.0: 10,345.1); third...
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL anchoveta_dir (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Setup is +105.6 ps (release 1.0: +71.7 ps), hold +10.1 ps (+6.6 ps), power
606.8 mW (606.3 mW), and DRC on 1,056 of 5,278 windows clean.

``anchoveta_dir_eco``
---------------------

The revision is made by the ECO with its settings of ``1dd5f55`` (setup
repair aiming 30 ps, a round repeated under 25 ps). The ECO log of the run:

.. code-block:: text

   eco anchoveta_dir: 1836 clock cells held
   eco anchoveta_dir: 314 port cells moved to the south edge
   eco anchoveta_dir: 963 cells added, 98 resized, 216 moved, 1846 nets unrouted

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 54 s
   PASS  crossings    6 of 6 items passed, 118 s
   PASS  placement    4 of 4 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  bench        16 of 16 items passed, 154 s
   PASS  design       14 of 14 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 202 s
   PASS  frozen       4 of 4 items passed, 241 s
   PASS  electrical   13 of 13 items passed, 327 s
   PASS  parasitics   3 of 3 items passed, 328 s
   PASS  slack        48 of 48 items passed, 331 s
   PASS  corners      11 of 11 items passed, 332 s
   PASS  grid         7 of 7 items passed, 492 s
   PASS  gatesim      24 of 24 items passed, 492 s
   PASS  rtl          6 of 6 items passed, 570 s
   PASS  macros       7 of 7 items passed, 811 s
   PASS  mutants      3 of 3 items passed, 945 s
   PASS  power        4 of 4 items passed, 976 s
   PASS  exceptions   3 of 3 items passed, 1489 s
   PASS  clocks       16 of 16 items passed, 1489 s
   PASS  constrained  19 of 19 items passed, 1489 s
   PASS  sdc          21 of 21 items passed, 1490 s
   PASS  ir           2 of 2 items passed, 1802 s
   PASS  lvs          7 of 7 items passed, 1817 s
   PASS  routing      5 of 5 items passed, 2839 s
   PASS  drc          3 of 3 items passed, 3960 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail cell_area_um2: 9681.5 (at most 9600) [open: 9,681.4 um2 of cells in the revision of release 1.1 against at most 9,600; the revision is made from...
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL anchoveta_dir_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

Setup is +12.5 ps (release 1.0: +13.2 ps), hold +10.1 ps, power 606.8 mW,
2.35% of the top's cells added or moved (at most 8%).

Record
------

The new base moved figures past the record check's 2%, so before the run the
record was renewed on the working build, whose layouts are the release's, and
committed in ``212ae7d``:

.. code-block:: text

   signoff run signoff/anchoveta_dir.toml --only placement,slack,routing --record -j 6
   signoff run signoff/anchoveta_dir_eco.toml --only placement,frozen,slack,routing --record -j 6
   signoff run signoff/anchoveta_dir_eco.toml --only placement,frozen,goals --record -j 6

Power was left out of the revision's record run, because in a run of its own
the command has no slice run to take the slices' power from and counts only
the top's cells; its recorded figure stays, and the release run's (606.84 mW)
lies within 2% of it. The record check passes at every level.

Own checks
----------

``make checks`` and ``make checks-eco`` pass in the release build: floorplan
and pins, scan shift of all 20 chains, flat timing and the targets. Flat
timing, slow setup, slow hold and fast hold: base +33.3, +15.9, +10.1 ps;
revision +28.7, +14.9, +9.2 ps. ``clk_core`` skew over every sink 48.7 ps at
the slow corner and 32.4 ps at the fast one, SLVT 10.2% and 10.1%, IR drop
from bumps to cells 1.43% (VDD) and 1.48% (VSS). ``make check-handoff`` was
run afterwards in the same build and passes: the abstracts against the
floorplans, and 16 port arcs per corner and revision within 3.0 ps of the
routed timing.

Earlier runs
------------

A release run of ``93679f7`` (same base layout) passed the slice, failed the
top on the open goal and the record only, and failed the revision, made then
with the ECO's former settings, on one slack item by 0.5 ps
(``mem_rsp_data[109]``); its DRC and own checks had not ended when it was
superseded. A run on ``14b309c`` was stopped after the top failed equivalence
(``spine_recovery.rst``, *The first release run*), and the run on release
1.0's base (``b08adca``) is superseded. Their report lines are in this file's
history.
