Release 1.1 run
===============

Release 1.1 is commit ``93679f7``, run on a clean clone whose build folder
was an empty link, with the thread counts pinned (8 for the flow's stages, 12
jobs for each sign-off run, 4 for the own checks):

.. code-block:: text

   start 2026-12-23T02:58:40Z commit 93679f7
   make release FLOW_THREADS=8 SIGNOFF_JOBS=12

One ``make release`` call built all three layouts from the RTL and ran the
sign-off command on each with the release bars, then the own checks. The
slice's LEF, three Liberty views, DEF, netlist and SPEF are byte-identical to
release 1.0's, and its GDS differs only in the dates of its library and
structure records (with those set to zero both have the same SHA-256). The
DEF, netlist and SPEF of both revisions of the top are byte-identical to those
of the working build from which ``spine_recovery.rst`` takes its figures, and
the top's GDS likewise but for its dates. An earlier run of the same flow on ``14b309c`` was stopped after the
top failed equivalence (``spine_recovery.rst``, *The first release run*); the
release 1.1 run on release 1.0's base (``b08adca``) is superseded, and its
report lines are in this file's history.

``dir_slice``
-------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    3 of 3 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  bench        15 of 15 items passed, 123 s
   PASS  rtl          6 of 6 items passed, 123 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 196 s
   PASS  electrical   13 of 13 items passed, 246 s
   PASS  parasitics   3 of 3 items passed, 247 s
   PASS  slack        36 of 36 items passed, 248 s
   PASS  corners      11 of 11 items passed, 248 s
   PASS  macros       15 of 15 items passed, 549 s
   PASS  gatesim      24 of 24 items passed, 551 s
   PASS  routing      5 of 5 items passed, 562 s
   PASS  drc          3 of 3 items passed, 638 s
   PASS  exceptions   3 of 3 items passed, 638 s
   PASS  clocks       10 of 10 items passed, 638 s
   PASS  constrained  19 of 19 items passed, 638 s
   PASS  sdc          20 of 20 items passed, 639 s
   PASS  mutants      2 of 2 items passed, 675 s
   PASS  power        3 of 3 items passed, 692 s
   PASS  ir           2 of 2 items passed, 822 s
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
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 32 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 96 s
   PASS  crossings    6 of 6 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  placement    4 of 4 items passed, 149 s
   PASS  design       14 of 14 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  electrical   13 of 13 items passed, 396 s
   PASS  parasitics   3 of 3 items passed, 398 s
   PASS  corners      11 of 11 items passed, 402 s
   PASS  slack        48 of 48 items passed, 403 s
   PASS  rtl          6 of 6 items passed, 413 s
   PASS  gatesim      24 of 24 items passed, 497 s
   PASS  grid         7 of 7 items passed, 559 s
   PASS  macros       7 of 7 items passed, 846 s
   PASS  mutants      3 of 3 items passed, 958 s
   PASS  power        4 of 4 items passed, 968 s
   PASS  exceptions   3 of 3 items passed, 1711 s
   PASS  clocks       16 of 16 items passed, 1711 s
   PASS  constrained  19 of 19 items passed, 1711 s
   PASS  sdc          21 of 21 items passed, 1712 s
   PASS  ir           2 of 2 items passed, 1859 s
   PASS  lvs          7 of 7 items passed, 2105 s
   PASS  routing      5 of 5 items passed, 3188 s
   PASS  drc          3 of 3 items passed, 4708 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail cell_area_um2: 9610.1 (at most 9600) [open: 9,610.0 um2 of cells in the base of release 1.1 against at most 9,600 (release 1.0: 10,345.1); third at
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       17 of 20 items passed, 0 s
           fail cell_area_um2: 9610.1, recorded as 10345 (within 207)
           fail setup_slack_ns: 0.10562, recorded as 0.071712 (within 0.0222)
           fail wire_length_um: 2.419e+06, recorded as 2.346e+06 (within 4.69e+04)
   SIGNOFF FAIL anchoveta_dir (not signed off): 28 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, faults

Every check of the design passes. The goal ``cell_area_um2`` fails as the open
row of ``signoff/pending`` (9,610.1 um2 against 9,600), and the record check
fails because the new base moved three figures past its 2%: cell area from
10,345 to 9,610.1 um2, setup slack from +71.7 to +105.6 ps and wire length
from 2.346 to 2.419 m. ``placed_cells`` (53,323) meets its goal. Hold is
+10.1 ps (release 1.0: +6.6 ps), the ``clk_core`` skew that the command
measures 34.8 ps and the port skew 17.0 ps, the IR drop 1.23%, power
606.8 mW (606.3 mW), and DRC on 1,056 of 5,278 windows clean.

``anchoveta_dir_eco``
---------------------

The revision of the release run was made by the ECO with its former settings
(setup repair aiming 20 ps, a round repeated under 10 ps). It failed one slack
item by 0.5 ps:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 326 s
   PASS  parasitics   3 of 3 items passed, 394 s
   PASS  electrical   13 of 13 items passed, 395 s
   FAIL  slack        47 of 48 items passed, 411 s
           fail setup/func/SS: -0.000544 ns (at least 0), mem_rsp_data[109] to u_memory_bridge.u_port.rsp_data_pin[109]$_DFF_P_/D; 1 of 37573 endpoints miss, by 0.000544 ns in all
   PASS  gatesim      24 of 24 items passed, 499 s
   PASS  power        4 of 4 items passed, 1175 s

Its equivalence, frozen, bench, gate-level, power, IR, LVS and routing checks
passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2181 s
   PASS  lvs          7 of 7 items passed, 2310 s
   PASS  routing      5 of 5 items passed, 3311 s

Its DRC check, and after it the goals and record checks and the release run's
own checks, were still running when this record was written.
The ECO's settings now aim setup repair at 30 ps and repeat a round under
25 ps (``eco_first.rst``, *On the base of release 1.1*). The revision rebuilt
so on the same base passed the slack check in a run of its own:

.. code-block:: text

   signoff run signoff/anchoveta_dir_eco.toml --only slack -j 3
   PASS  slack        48 of 48 items passed, 392 s
   figures: period_ns=1.111 setup_slack_ns=0.012516 hold_slack_ns=0.01006

A whole sign-off run of the rebuilt revision was not made. Its equivalence
with the RTL (the project's equivalence job on ``final.v``), its scan shift
(20 chains) and its flat timing (setup +28.7 ps, hold +14.9 ps at the slow
corner and +9.2 ps at the fast one) were run and pass.

Record
------

The record check of the top fails on three figures that the new base moved
(above), and that of the revision will. A run with ``--record`` of the
placement, slack and routing checks on the base was started on the working
build after the base's run, and stopped by the memory guard when the
revision's run and it together left under 4 GB free; ``runs/signoff.csv``
still holds release 1.0's figures for both revisions of the top.

Own checks
----------

``make checks`` and ``make checks-eco`` of the release run had not run when
this record was written. On the working build, whose layouts are the
release's, the scan shift of both revisions (20 chains each), the flat
timing and the hand-off read-back passed.
