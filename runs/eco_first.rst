Late change by ECO
==================

The floorplan revision was made by ``make eco`` on the routed base top
(``anchoveta_dir``), which the flow rebuilds unchanged from the frozen RTL and
scripts. The script moves the 314 memory link pins to the south edge between
the south-east slice and the keep-out, moves each pin's port cell into the rows
above it, buffers the stretched nets and routes only the changed nets, with
every clock net and clock cell held. The core-link budget of 555 ps comes from
a patch on a copy of the functional constraints.

First attempt: repair on estimated wires
----------------------------------------

The first version of the script repaired the whole design on wires estimated
from the placement, after the pins and port cells had moved. The estimate reads
the 220 um link wires over the slices as much slower than they route:

.. code-block:: text

   eco: 1455 slew and capacitance misses before repair
   [INFO RSZ-0094] Found 214 endpoints with setup violations.
           0 |  ... |  -92.374 |    -5989.6 |    214 | core1_rsp_data[87]
   [INFO RSZ-0040] Inserted 868 buffers.
   [INFO RSZ-0051] Resized 1862 instances

The routed base has none of those misses on its extracted wires, where
``core1_rsp_data[87]`` keeps +67.7 ps at 555 ps outside. That repair would have
spent a large part of the change's cell budget on paths that do not miss. The
script now reads the base's extracted parasitics for every net, unroutes only
the nets whose pins moved, and lets the repair cut only those unrouted nets for
length (at most 150 um of wire). After routing, it extracts and repairs what
misses, for up to three rounds (design review DR-24).

Setup repair margin
-------------------

With a setup repair margin of 10 ps, the first complete run ended at +1.5 ps
on the flow's extraction, because the new routes took about 10 ps off the slack
that the repair had reached on its estimate. The margin is now 20 ps, and a
round is repeated while the slack is under 10 ps. The worst path after the
first route was a memory response input, whose port cell had become a hold
delay cell in the base, when its pin was next to the register (DR-23).

Rounds of the final script
--------------------------

On the rebuilt base (decap fill, commit ``d7c8bde``), figures from the flow's
extraction at the slow corner:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - slew and capacitance misses
   * - base, 445 ps outside
     - +58.2
     - +10.1 (fast corner)
     - 0
   * - base timed at 555 ps outside
     - +55.3
     - +10.1
     - 0
   * - round 1, after the first route
     - -74.8
     - +10.1
     - 8
   * - round 2
     - +2.4
     - +10.1
     - 0
   * - round 3
     - +22.7
     - +10.1
     - 0
   * - final, after fill
     - +21.9
     - +10.1
     - 0

The script added 732 cells, resized 123 and moved 191 others of 82,684
(1.12% added and moved, fillers and decaps aside), and changed no clock cell.
The whole run takes about 2.5 minutes on 8 threads.

Sign-off of the revision
------------------------

A whole sign-off run of ``anchoveta_dir_eco`` was not made. The top's whole
run takes over two hours, most of it DRC, and only one whole run fits on this
machine at a time. The revision went through the sign-off command in two
partial runs instead, with the same configuration:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        48 of 48 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions, constrained, clocks, sdc
   PASS  bench        16 of 16 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
           eco_changed_cells_pct: 1.5273 (at most 8)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.5659 % (at most 1.5), 32 mV at g_slice[1].u_slice
           fail drop/VSS: 4.8106 % (at most 1.5), 33.7 mV at g_slice[6].u_slice

The frozen check found the ports, the logic, the clock tree and the outline of
the base unchanged, and counted 732 cells added, 314 moved (the port cells,
some of them also resized), 123 resized and none removed: 1,046 added or moved,
1.5% of the top's 68,488 placed cells against the 8% allowed. The sign-off
timing gives setup +6.2 ps (``func``, slow corner) and hold +4.8 ps (``func``,
fast corner) with the core links at 555 ps outside, and 13.3 ps of skew at the
port registers.

The static drop is the base's to the last digit, since the change adds no
current of note and leaves the grid as it was, and it stands open for the
same cause (see top_signoff.rst). Not run on the revision: DRC, routing,
coverage and mutants (the RTL and bench are the base's), and the record.

Whole run after the grid change
-------------------------------

``make eco`` rebuilt the revision from the base of ``ef06cc1`` (the top with
its new grid): 746 cells added, 194 moved and 120 resized by the script's own
count, 0 clock cells changed, setup +20.5 ps and hold +10.1 ps on the flow's
extraction. The revision's first whole run (12 jobs, ``--record``) took 68
minutes and passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 300 s
   PASS  slack        48 of 48 items passed, 384 s
   PASS  ir           2 of 2 items passed, 1624 s
   PASS  lvs          7 of 7 items passed, 1778 s
   PASS  routing      5 of 5 items passed, 3145 s
   PASS  drc          3 of 3 items passed, 4102 s
           note: the deck ran on 1056 of the die's 5278 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS anchoveta_dir_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Figures of the whole run
   :header-rows: 1

   * - figure
     - value
   * - frozen ports, logic, clock tree, outline
     - 0 changes each
   * - cells added or moved
     - 1.55% of the top's (at most 8%)
   * - setup slack, worst mode and corner
     - +13.2 ps (func, slow), ``mem_rsp_data[66]`` (south edge) to
       ``u_memory_bridge.u_port.rsp_data_pin[66]``
   * - worst core link output, 555 ps outside
     - +41.8 ps (func, slow), ``core1_rsp_data[57]``
   * - hold slack
     - +6.6 ps (func, fast)
   * - static drop, VDD and VSS
     - 1.19%, 1.23% (slices), as in the base
   * - placed cells
     - 68,443
   * - power on the workload (typical corner)
     - 606.3 mW

The run wrote its figures to runs/signoff.csv as the revision's first record.
The project's flat timing of this revision misses setup by 2.7 ps at
``core1_rsp_data[111]`` (runs/flat_timing.rst), a listed miss.


Change count
------------

The script counted its changes against 82,625 instances of the base, while
sign-off counts against the revision's 68,443 placed cells. The 82,625 are the
base's 67,697 placed cells with its 14,920 taps and 8 slices. The script now
counts as sign-off does, without fill, decap, tap or slice, with the
revision's cells and the resized ones among the changed, and its log agrees
with the run's goal (commit ``b9f456c``, the revision rebuilt, DEF, netlist
and SPEF byte-identical):

.. code-block:: text

   eco: base has 82625 instances, fillers aside: 67697 placed cells, 14920 taps, 8 slices
   eco: 746 cells added, 120 resized, 194 moved, of 68443 placed cells; changed 1.55%

On the base of release 1.1
--------------------------

The unchanged script made the revision on the new base (``93679f7``) and
routed clean: 963 cells added, 129 resized and 185 moved, 2.35% of the top's
cells, no clock cell changed. Its last round read +14.8 ps of setup, the final
report after fill +5.4 ps, and the release run's sign-off missed by 0.5 ps:

.. code-block:: text

   eco: round 3, setup WNS 14.8 ps, hold WNS 10.4 ps, 0 slew and capacitance misses
   eco: final setup WNS 5.4 ps, hold WNS 10.6 ps
   FAIL  slack        47 of 48 items passed, 411 s
           fail setup/func/SS: -0.000544 ns (at least 0), mem_rsp_data[109] to u_memory_bridge.u_port.rsp_data_pin[109]$_DFF_P_/D

The worst path is again a memory response input from the south edge. The
fill after the last round took 9.4 ps off it, against 0.8 ps on the base of
release 1.0, and sign-off read 6 ps under the final report. Only the
settings changed: setup repair now aims 30 ps above zero, and a round that
ends under 25 ps repairs again. The script itself is the same. Rebuilt so on
the same base, the revision changes 963, 132 and 182 cells (2.35%), no clock
cell, and ends at +31.9 ps in round 3 and +28.9 ps in the final report.
