Release run
===========

``make release`` is ``make signoff`` with the sign-off command's release
bars, under which nothing may be open. It ran once on a clean clone of commit
``0259dd8`` whose build folder was an empty link, with the thread counts
pinned (8 for the flow's stages, 12 jobs for each sign-off run, 4 for the own
checks):

.. code-block:: text

   start 2026-12-22T01:28:23Z commit 0259dd8
   make signoff SIGNOFF_FLAGS=--release
   ...
   rc=0 end 2026-12-22T04:08:41Z

It rebuilt all three layouts from the RTL in 8 minutes, ran the three release
runs one after the other (about 15, 66 and 67 minutes) and then ``make checks`` and
``make checks-eco``. Every level ended SIGNOFF PASS with ``"release": true``
in its report, signoff/pending was empty, and both check targets passed. The
rebuilt DEFs, netlists, SPEF and the slice's views are byte-identical to the
layouts of ``ef06cc1`` that the earlier whole runs signed off, and every
figure lies within the record check's 2%, so runs/signoff.csv was not
rewritten.

The commits from ``0259dd8`` to ``v1.0`` add the hand-off views, their
read-back, the scan input check and documents. Each input that the three
reports list (RTL, testbench, model, constraints and built views, 50 to 56
files a level) has the same SHA-256 at ``v1.0`` and in the release build, and
``make handoff`` at ``v1.0`` on that build ran only the new hand-off steps
(the top's abstracts and constraints), no layout stage.

``dir_slice``
-------------

.. code-block:: text

   signoff 1.6d: dir_slice (block, asap7); logs in build/signoff/dir_slice
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 26 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  crossings    3 of 3 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  rtl          6 of 6 items passed, 118 s
   PASS  bench        15 of 15 items passed, 121 s
   PASS  placement    4 of 4 items passed, 172 s
   PASS  grid         7 of 7 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 213 s
   PASS  electrical   13 of 13 items passed, 300 s
   PASS  parasitics   3 of 3 items passed, 301 s
   PASS  corners      11 of 11 items passed, 302 s
   PASS  slack        36 of 36 items passed, 302 s
           note: paths that touch fakeram7_64x256, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  routing      5 of 5 items passed, 493 s
   PASS  macros       15 of 15 items passed, 629 s
   PASS  gatesim      24 of 24 items passed, 669 s
   PASS  drc          3 of 3 items passed, 744 s
           note: the deck ran on 88 of the die's 440 windows; --seed draws others
           note: 42382 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 745 s
   PASS  clocks       10 of 10 items passed, 745 s
   PASS  constrained  19 of 19 items passed, 745 s
   PASS  sdc          20 of 20 items passed, 746 s
   PASS  mutants      2 of 2 items passed, 781 s
   PASS  power        3 of 3 items passed, 785 s
           note: the power of fakeram_256x128, fakeram_256x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 906 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +49.9 ps and hold +8.9 ps, static drop 0.237% (VDD) and 0.251% (VSS) of
1.5%, 74.5 mW, outline 43,133 um2 of at most 43,140.

``anchoveta_dir``
-----------------

.. code-block:: text

   signoff 1.6d: anchoveta_dir (block, asap7); logs in build/signoff/anchoveta_dir
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 31 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 79 s
   PASS  crossings    6 of 6 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 135 s
   PASS  rtl          6 of 6 items passed, 340 s
   PASS  gatesim      24 of 24 items passed, 524 s
   PASS  grid         7 of 7 items passed, 580 s
   PASS  parasitics   3 of 3 items passed, 619 s
   PASS  electrical   13 of 13 items passed, 628 s
   PASS  corners      11 of 11 items passed, 633 s
   PASS  slack        48 of 48 items passed, 633 s
   PASS  power        4 of 4 items passed, 678 s
           note: each dir_slice counts with the 74.53 mW of its own run
   PASS  mutants      3 of 3 items passed, 911 s
   PASS  macros       7 of 7 items passed, 939 s
   PASS  exceptions   3 of 3 items passed, 1582 s
   PASS  clocks       16 of 16 items passed, 1582 s
   PASS  constrained  19 of 19 items passed, 1582 s
   PASS  sdc          21 of 21 items passed, 1583 s
   PASS  ir           2 of 2 items passed, 1733 s
   PASS  lvs          7 of 7 items passed, 1991 s
   PASS  routing      5 of 5 items passed, 3170 s
   PASS  drc          3 of 3 items passed, 3960 s
           note: the deck ran on 1056 of the die's 5278 windows; --seed draws others
           note: 981799 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS anchoveta_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +71.7 ps and hold +6.6 ps with the slices timed by their views, static
drop 1.195% (VDD, at ``g_slice[0].u_slice``) and 1.232% (VSS, at
``g_slice[6].u_slice``) of 1.5%, 606.3 mW, 67,697 placed cells, outline
522,327 um2 of at most 522,330.

``anchoveta_dir_eco``
---------------------

.. code-block:: text

   signoff 1.6d: anchoveta_dir_eco (block, asap7); logs in build/signoff/anchoveta_dir_eco
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 61 s
   PASS  crossings    6 of 6 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  placement    4 of 4 items passed, 164 s
   PASS  bench        16 of 16 items passed, 164 s
   PASS  design       14 of 14 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  frozen       4 of 4 items passed, 291 s
   PASS  parasitics   3 of 3 items passed, 375 s
   PASS  electrical   13 of 13 items passed, 376 s
   PASS  slack        48 of 48 items passed, 379 s
   PASS  corners      11 of 11 items passed, 392 s
   PASS  gatesim      24 of 24 items passed, 451 s
   PASS  rtl          6 of 6 items passed, 454 s
   PASS  grid         7 of 7 items passed, 602 s
   PASS  macros       7 of 7 items passed, 924 s
   PASS  mutants      3 of 3 items passed, 951 s
   PASS  power        4 of 4 items passed, 996 s
           note: each dir_slice counts with the 74.53 mW of its own run
   PASS  exceptions   3 of 3 items passed, 1653 s
   PASS  clocks       16 of 16 items passed, 1653 s
   PASS  constrained  19 of 19 items passed, 1653 s
   PASS  sdc          21 of 21 items passed, 1655 s
   PASS  ir           2 of 2 items passed, 1856 s
   PASS  lvs          7 of 7 items passed, 2057 s
   PASS  routing      5 of 5 items passed, 3339 s
   PASS  drc          3 of 3 items passed, 4006 s
           note: the deck ran on 1056 of the die's 5278 windows; --seed draws others
           note: 981683 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS anchoveta_dir_eco: 31 passed; not applicable: antenna, rebuilt, faults

Setup +13.2 ps (``mem_rsp_data[66]`` on the south edge to its port register,
slow corner), worst core link output +41.8 ps with 555 ps outside
(``core1_rsp_data[57]``), hold +6.6 ps, 1.55% of the top's cells added or
changed, frozen ports, logic, clock tree and outline unchanged.

Own checks
----------

.. code-block:: text

   scan: PASS, 2 chains                      (dir_slice)
   scan: PASS, 20 chains                     (anchoveta_dir and the revision)
   reset: PASS, no control output unknown from the third cycle of reset on
   flat: anchoveta_dir func slow   setup +33.3 ps, hold +21.8 ps
   flat: anchoveta_dir func fast   setup +318.6 ps, hold +10.1 ps
   flat: revision func slow        setup +3.0 ps, hold +23.2 ps
   flat: revision func fast        setup +208.7 ps, hold +10.1 ps
   targets: anchoveta_dir clocks: pass, clk_core skew 55.2 ps (at most 55.6)
   targets: IR drop split: pass, VDD 1.432%, VSS 1.483% from bumps to cells
   targets: PASS, 9 of 9 passed             (base and revision)

The release clone then took ``v1.0`` on the same build: ``make handoff`` and
``make check-handoff`` passed (both abstracts on their floorplans, 16 port arcs
per corner and revision within 3 ps), and so did the strengthened scan check
on the three layouts and ``make check-cases`` (ten bad inputs, all caught).

Not covered by this run: DRC outside the sampled windows (88 of 440 in the
slice, 1,056 of 5,278 at each top), and paths, power and drop through the
SRAMs beyond their typical-only views, which are estimates.
