Release 1.2 run
===============

Release 1.2 changes the RTL of the slice to mend two coherence defects, and
all three layouts are built again from it. The RTL freeze moves to
``94f718c``. The revision's sign-off configuration also takes its own limits,
so that its constraint check holds the core links to the 555 ps budget.

Reason for the change
---------------------

Both defects broke documented outcomes with legal input.

Range purge. A coherent request that had left its link ahead of a range write
but had not written its directory entry when ``walk_start`` reached its slice
(in the slice's queue, replayed, or in its input register) was held by the
walk and allocated after the purge. In the failing sequence, core 1's shared
read of line 0x4000002 waited for a tracker of slice 2 behind 16 misses with
memory answering after 3,000 cycles, and core 0's range write over it in the
next cycle was answered after 519 cycles with nothing found. Core 1's read
then allocated S {1} and was answered, so core 1 kept a coherent copy inside
core 0's range. Each ingress queue now counts the flits that it holds when a
range purge starts, those heads keep issuing during the walk, and the walker
reads no set until both counts are zero. In the same sequence the purge now
removes S {1}, its back-invalidation overtakes core 1's fill, which is used
once, and the range write is answered after 3,405 cycles.

Second read for ownership. Core 1's second read for ownership of a line that
it had just been granted was replayed behind the tracker of core 9's read,
which recalled the line from core 1, while core 1 held its answer for the
fill of that second read. Nothing more was answered. A read that finds the
entry in M for its own core now recalls the line from that core and is
answered with its data, and a core that holds the line owned answers a recall
at once, also while a second read of the line is outstanding. The message
model checks the mended protocol with second reads (``messages-second``) and
found three further rules for the cores and the task runtime, now in the
interface document and the integration notes (protocol models document,
*Decisions*).

.. list-table:: The new cases before and after the mend
   :header-rows: 1
   :widths: 28 36 36

   * - case (``+test=ordering``, also in ``+test=protocol``)
     - RTL of ``eb6ea3c``
     - RTL of ``94f718c``
   * - ``range_purge_queued_read``
     - FAIL: "core 1 keeps a coherent copy of line 0004000002 inside a range
       answered in cycle 1095", and the entry outlives the purge
     - pass
   * - ``second_read_for_ownership``
     - FAIL with the old recall rule: "core 1 tag 12 request for line
       00005c0048 unanswered since cycle 341"; with the new rule, the
       variants whose second read reaches the slice first get old data
       ("got version 0, last stored 5")
     - pass
   * - ``resize_holds_queued_read``, ``link_heads_alternate``
     - pass (they catch two mutants of the new draw)
     - pass

Every existing run gives byte-identical ``+trace`` output with the old and the
new bench on the new RTL, so the agents' new rule changes no existing traffic.

Working build
-------------

The layouts were built on the working tree of ``94f718c`` with
``make signoff-layout FLOW_THREADS=8`` and judged there with whole sign-off
runs, whose figures renewed the record (``372f3e8``):

.. code-block:: text

   signoff run signoff/dir_slice.toml -j 12 --record
   signoff run signoff/anchoveta_dir.toml -j 12 --record
   signoff run signoff/anchoveta_dir_eco.toml --only placement,frozen,slack,goals,power --record -j 4
   signoff run signoff/anchoveta_dir_eco.toml --only routing --record -j 4

``dir_slice`` ended SIGNOFF PASS and ``anchoveta_dir`` SIGNOFF OPEN on the
cell-area goal alone. The revision's partial runs passed every check that they
ran but the same goal.

.. list-table:: Release 1.1 and the layouts of ``94f718c``
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - ``94f718c``
   * - slice cells at synthesis (sign-off count)
     - 26,882
     - 27,570
   * - slice setup, hold
     - +49.9 ps, +8.9 ps
     - +54.7 ps, +6.8 ps
   * - slice cell area, utilization
     - 5,774.8 um2, 52.1%
     - 5,840.6 um2, 52.2%
   * - top setup, hold
     - +105.6 ps, +10.1 ps
     - +90.3 ps, +8.9 ps
   * - top placed cells, cell area
     - 53,323, 9,610.1 um2
     - 53,663, 9,617.0 um2
   * - revision setup, hold
     - +12.5 ps, +10.1 ps
     - +31.7 ps, +8.9 ps
   * - revision cells added, moved, resized
     - 963, 314, 132 (2.35%)
     - 1,257, 314, 138 (2.86%)
   * - revision cell area
     - 9,681.5 um2
     - 9,731.8 um2
   * - flat timing, top, slow setup, slow hold, fast hold
     - +33.3, +15.9, +10.1 ps
     - +42.6, +15.8, +10.1 ps
   * - ``clk_core`` skew over every sink, slow and fast
     - 48.7 ps, 32.4 ps
     - 44.5 ps, 34.1 ps

The base's clock tree holds 1,562 cells (1,307 buffers of ``clk_core``), where
release 1.1 held 1,836, and the ECO keeps all of them. No ECO script or metal
change of an earlier layout is left unused by these layouts: the revision is
made by the same ECO script, settings and patch.

Release run
-----------

``make release`` ran on a clean clone whose build folder was an empty link,
with the thread counts pinned (8 for the flow's stages, 12 jobs for each
sign-off run, 4 for the own checks). Its first call, on ``372f3e8``, built
all three layouts and was stopped in the slice's sign-off when the ordering
cases moved into ``+test=protocol``. The second call, on ``223dfc1``, whose
layout inputs equal ``372f3e8``'s, rebuilt nothing of the layouts and ran
every sign-off and own check:

.. code-block:: text

   start 2026-12-23T21:53:43Z commit 372f3e8   (layouts built, stopped in sign-off)
   start 2026-12-23T22:17:22Z commit 223dfc1
   make release FLOW_THREADS=8 SIGNOFF_JOBS=12

The DEF, netlist and SPEF of all three levels are byte-identical to those of
the working build above.

``dir_slice``
~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    3 of 3 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  bench        15 of 15 items passed, 162 s
   PASS  grid         7 of 7 items passed, 163 s
   PASS  rtl          6 of 6 items passed, 165 s
   PASS  placement    4 of 4 items passed, 166 s
   PASS  lvs          7 of 7 items passed, 206 s
   PASS  electrical   13 of 13 items passed, 298 s
   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  corners      11 of 11 items passed, 301 s
   PASS  slack        36 of 36 items passed, 302 s
   PASS  routing      5 of 5 items passed, 536 s
   PASS  power        3 of 3 items passed, 707 s
   PASS  macros       15 of 15 items passed, 737 s
   PASS  gatesim      24 of 24 items passed, 737 s
   PASS  drc          3 of 3 items passed, 784 s
   PASS  mutants      2 of 2 items passed, 824 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  exceptions   3 of 3 items passed, 918 s
   PASS  clocks       10 of 10 items passed, 919 s
   PASS  constrained  19 of 19 items passed, 919 s
   PASS  sdc          20 of 20 items passed, 920 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutants check leaves the four survivors argued equivalent in the
verification guide (``slice_rsp_out.sv`` line 45, ``slice_pipeline.sv``
lines 1089 and 1296, ``slice_walker.sv`` line 104).

``anchoveta_dir``
~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    6 of 6 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  bench        16 of 16 items passed, 118 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  placement    4 of 4 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  rtl          6 of 6 items passed, 595 s
   PASS  grid         7 of 7 items passed, 616 s
   PASS  parasitics   3 of 3 items passed, 734 s
   PASS  electrical   13 of 13 items passed, 746 s
   PASS  slack        48 of 48 items passed, 750 s
   PASS  corners      11 of 11 items passed, 751 s
   PASS  macros       7 of 7 items passed, 753 s
   PASS  gatesim      24 of 24 items passed, 774 s
   PASS  mutants      3 of 3 items passed, 1044 s
   PASS  power        4 of 4 items passed, 1051 s
   PASS  exceptions   3 of 3 items passed, 1821 s
   PASS  clocks       16 of 16 items passed, 1822 s
   PASS  constrained  19 of 19 items passed, 1822 s
   PASS  sdc          21 of 21 items passed, 1823 s
   PASS  ir           2 of 2 items passed, 1986 s
   PASS  lvs          7 of 7 items passed, 2206 s
   PASS  routing      5 of 5 items passed, 3159 s
   PASS  drc          3 of 3 items passed, 4497 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail cell_area_um2: 9617 (at most 9600) [open: 9,610.0 um2 of cells in the base of release 1.1 against at m...
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL anchoveta_dir (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The top fails only the goal ``cell_area_um2``, the open row of
``signoff/pending``, so with the release bars it is not signed off. Setup is
+90.3 ps, hold +8.9 ps, power 607.1 mW, and DRC on 1,056 of 5,278 windows is
clean.

``anchoveta_dir_eco``
~~~~~~~~~~~~~~~~~~~~~

The revision is made by the same ECO script and settings. Its log in the
first call of the run:

.. code-block:: text

   eco anchoveta_dir: 1562 clock cells held
   eco anchoveta_dir: 314 port cells moved to the south edge
   eco anchoveta_dir: 956 cells added, 138 resized, 176 moved, 1837 nets unrouted
   eco anchoveta_dir: round 2, setup WNS 2.8 ps, hold WNS 10.4 ps, 0 slew and capacitance misses

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 70 s
   PASS  crossings    6 of 6 items passed, 161 s
   PASS  bench        16 of 16 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  placement    4 of 4 items passed, 211 s
   PASS  design       14 of 14 items passed, 231 s
   PASS  coverage     3 of 3 items passed, 273 s
   PASS  frozen       4 of 4 items passed, 392 s
   PASS  parasitics   3 of 3 items passed, 411 s
   PASS  electrical   13 of 13 items passed, 412 s
   PASS  slack        48 of 48 items passed, 477 s
   PASS  corners      11 of 11 items passed, 479 s
   PASS  grid         7 of 7 items passed, 538 s
   PASS  gatesim      24 of 24 items passed, 706 s
   PASS  rtl          6 of 6 items passed, 738 s
   PASS  power        4 of 4 items passed, 902 s
   PASS  macros       7 of 7 items passed, 905 s
   PASS  mutants      3 of 3 items passed, 1232 s
   PASS  clocks       16 of 16 items passed, 1338 s
   PASS  exceptions   3 of 3 items passed, 1338 s
   PASS  constrained  19 of 19 items passed, 1338 s
   PASS  sdc          21 of 21 items passed, 1340 s
   PASS  ir           2 of 2 items passed, 1840 s
   PASS  lvs          7 of 7 items passed, 1858 s
   PASS  routing      5 of 5 items passed, 3154 s
   PASS  drc          3 of 3 items passed, 4266 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail cell_area_um2: 9731.8 (at most 9600) [open: 9,681.4 um2 of cells in the revision of release 1.1 against ...
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL anchoveta_dir_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The revision fails only the open goal ``cell_area_um2``. Setup is +31.7 ps
(a memory response input), hold +8.9 ps, power 607.2 mW, and 2.86% of the
top's cells are added or moved (1,257 added, 314 moved of 54,920; at most
8%).

The revision's configuration now includes its own limits, so its
constraint check holds every core-link port to the 555 ps budget. In the
run's effective constraints at each corner, all ``core0_*`` and ``core1_*``
inputs and outputs have a delay of 0.555 ns for setup and 0 ns for hold, and
the items ``input_delay/func`` and ``output_delay/func`` of the ``sdc`` check
pass at the three corners. The slack items that end on the core links are:

.. code-block:: text

   hold/func/SS          0.019714 ns, core0_ack_data[68] to u_ingress0.port_ack_data[68]$_DFF_P_/D
   output_hold/func/SS   0.19815 ns, u_ingress1.u_ack_credit.credit$_DFF_P_/QN to core1_ack_credit
   setup/func/FF         0.24742 ns, core0_req_opcode[0] to u_ingress0.port_flit[174]$_DFF_P_/D
   output_setup/func/FF  0.25825 ns, u_response_merge1.rsp_data[43]$_DFF_P_/QN to core1_rsp_data[43]

At the slow corner the worst setup and output setup paths end on the memory
link (+31.7 ps and +91.0 ps), so every core-link path has more slack there.

Own checks
~~~~~~~~~~

``make checks`` and ``make checks-eco`` pass in the release build: floorplan
and pins, scan shift of all 20 chains, four-state reset, flat timing and the
targets. Flat timing, slow setup, slow hold and fast hold: base +42.6, +15.8,
+10.1 ps; revision +41.3, +15.8, +10.1 ps. ``clk_core`` skew over every sink
44.5 ps at the slow corner and 34.1 ps at the fast one, SLVT 8.6% in the base
and 9.2% in the revision, IR drop from bumps to cells 1.44% (VDD) and 1.49%
(VSS). ``make check-handoff`` passed in the working build: the abstracts
against the floorplans, and 16 port arcs per corner and revision within
3.0 ps of the routed timing.

What was not checked
--------------------

* The cell-area goal of both revisions stays open in ``signoff/pending``
  (9,617.0 and 9,731.8 um2 against at most 9,600). No new attempt was made.
* DRC is sampled, as at every release.
* A shared read followed by a read for ownership, with a recall that
  overtakes both fills, is covered by the message model but by no bench case.
