Cell growth of the routed top
=============================

The top synthesizes to 32,951 cells. Its routed database from the layouts of
commit ``ef06cc1``, the layout that top whole run 5 signed off, holds 67,697
placed cells without fill, decaps and taps. Layout added 35,823 cells and took
out 1,077 of the synthesized ones. ``scripts/cell_breakdown.tcl`` sorts every
placed cell of the routed database by kind. It compares each cell with the
synthesized netlist and with the database after global placement, reads the
names that the layout steps give their cells, and follows each net through the
buffers and inverters that layout added. Such a repeater counts as on the
spine when the tree of nets that it joins connects a top cell with a slice
pin. Trees that a port drives (``scan_en`` and the scan inputs) reach the
slices too, but they are no spine bus and count by the step that made them.

.. list-table:: Names given by the layout steps
   :header-rows: 1
   :widths: 40 60

   * - instance name
     - step
   * - ``rebuffer``\ *N*
     - timing-driven global placement and setup repair, told apart by the
       database after global placement
   * - ``load_slew``\ *N*
     - ``repair_design``
   * - ``remap``\ *N*
     - setup repair, rebuilt logic
   * - ``hold``\ *N*
     - hold repair
   * - ``input``\ *N*, ``output``\ *N*
     - ``buffer_ports``
   * - ``clkbuf_*``, ``clk_mem_trunk*``
     - clock tree stage

Breakdown
---------

Power is the per-instance power of top whole run 5 at the typical corner on
the workload's activity.

.. list-table:: Placed cells of the routed top by kind
   :header-rows: 1
   :widths: 30 30 12 14 14

   * - kind
     - made by
     - cells
     - area (um2)
     - power (mW)
   * - repeaters on spine nets
     - timing-driven global placement
     - 17,024
     - 1,326.4
     - 0.691
   * - repeaters on spine nets
     - setup repair
     - 3,177
     - 243.4
     - 0.122
   * - repeaters on spine nets
     - ``repair_design``
     - 665
     - 63.7
     - 0.046
   * - ``repair_design`` buffers, elsewhere
     - timing-driven global placement
     - 5,399
     - 364.1
     - 0.469
   * - ``repair_design`` buffers, elsewhere
     - ``repair_design``
     - 344
     - 27.1
     - 0.010
   * - setup repair buffers, elsewhere
     - setup repair
     - 1,357
     - 92.5
     - 0.271
   * - rebuilt logic
     - setup repair
     - 186
     - 20.9
     - 0.014
   * - resized synthesized cells
     - sizing in the repairs
     - 4,780
     - 871.9
     - 1.944
   * - hold buffers
     - hold repair
     - 4,763
     - 306.5
     - 0.017
   * - port buffers
     - ``buffer_ports``
     - 1,247
     - 105.3
     - 0.690
   * - clock tree buffers
     - clock tree stage
     - 1,602
     - 291.9
     - 3.218
   * - clock gates
     - synthesis
     - 92
     - 45.0
     - 0.087
   * - synthesized logic, master unchanged
     - synthesis
     - 27,002
     - 6,583.8
     - 2.467
   * - tie cell copies
     - ``repair_design``
     - 59
     - 2.6
     - 0.000
   * - total
     -
     - 67,697
     - 10,345.1
     - 10.047

A resized cell is a synthesized cell with another master, where the swap of
each ``DFFHQN`` for its ``SDFH`` scan twin does not count. Resizing adds no
cells. Global placement added 28,868 cells in all, and 22,423 of them are
still placed.

Spine repeaters
---------------

The repeaters on the spine nets are the largest group, 20,866 cells. That is
31% of the placed cells and 58% of what layout added. Timing-driven global
placement made 17,024 of them. Its first timing pass runs ``repair_design``
while the cells are still being spread, and by its log that pass added 28% to
the cell area. ``global_placement`` keeps these repairs, because
``-keep_resize_below_overflow`` is left at its default, which keeps every
pass. Setup repair and ``repair_design`` after placement put 3,842 more on the
spine.

.. code-block:: text

   spine trees                trees  repeaters     per tree   wire um/tree wire um/repeater
   top to slice                1284      15075         11.7          820.6             69.9
   slice to top                2032       5791          2.8          208.4             73.1
   cell_breakdown: 1129 spine trees without a repeater; wire behind a spine repeater: median 64.2 um, 90th percentile 94.2 um

Most top-to-slice trees are broadcast buses to four to eight slices, with
about 820 um of routed wire and 11.7 repeaters each. Over both directions
there is a repeater for every 70 um of wire, and the wire behind a repeater is
64 um at the median. Most are small inverters in chains, as on the worst path
into a slice pin below.

The specification sizes the spine for its buses on M4 and M6 (Floorplan,
*Spine and die*). The routed spine wire lies only 41% on those two layers, and
33% on M2 and M3. Each repeater takes its bus down to the cell pins and up
again, and M2 and M3 have three to four times the resistance of M6. The table
gives each layer's wire RC, and the longest wire that a ``BUFx4`` drives into
a copy of itself within the libraries' slew limit at the slow corner. The last
row is the RC that placement and its repairs estimate with.

.. list-table:: Spine wire by layer
   :header-rows: 1

   * - layer
     - spine wire (um)
     - share
     - resistance (ohm/um)
     - capacitance (fF/um)
     - ``BUFx4`` reach (um)
   * - M2
     - 238,933
     - 16.2%
     - 46.23
     - 0.185
     - 177
   * - M3
     - 240,663
     - 16.3%
     - 36.33
     - 0.154
     - 218
   * - M4
     - 327,524
     - 22.2%
     - 20.31
     - 0.189
     - 270
   * - M5
     - 269,969
     - 18.3%
     - 19.30
     - 0.172
     - 290
   * - M6
     - 281,131
     - 19.0%
     - 11.86
     - 0.176
     - 372
   * - M7
     - 118,872
     - 8.0%
     - 12.53
     - 0.147
     - 394
   * - placement estimate
     -
     -
     - 32.32
     - 0.173
     - 219

No setting of the flow asks for that spacing. ``repair_design`` runs with no
maximum wire length, no slew or capacitance margin and no list of buffers, so
it can take any buffer or inverter that the top's ``dont_use`` list leaves. On
the estimate's RC a ``BUFx4`` reaches 219 um, more than three times the wire
behind a spine repeater.

At 900 MHz the top keeps 667 ps of each path between a top register and a
slice port, with up to 500 um of buffered wire at about 60 ps per 100 um
(specification, *Port and boundary timing*). The stage delay of a ``BUFx4`` at
the slow corner, per 100 um of wire, is least at a spacing of about 200 um:

.. code-block:: text

   layer    BUFx4 stage delay per 100 um at a spacing of 25, 50, 100, 150, 200, 300 um (slow corner)
   M4          212 ps    126 ps     86 ps     77 ps     76 ps     81 ps
   M6          207 ps    121 ps     78 ps     67 ps     63 ps     62 ps
   estimate    211 ps    127 ps     89 ps     83 ps     85 ps     97 ps

At the present spacing of about 65 um a stage costs about 110 ps per 100 um,
between the 50 um and 100 um columns, so the short chains are both larger and
slower than the wire needs. The worst path into a slice pin, timed in the
place-and-route tool on the same database with the flow's constraints and its
extracted parasitics at the slow corner, runs from ``u_config.walk_first[35]``
to ``walk_first[35]`` of slice 4. The two pins are 453 um apart. The path
passes seven repeaters (five ``INVx2`` and ``INVx3`` inverters and two small
buffers) and takes 619 ps from the register's output to the pin, 137 ps per
100 um. It keeps +159.6 ps of slack, and the worst path out of a slice pin
+99.5 ps.

The spine repeaters are therefore a side effect of the repair pass that
timing-driven global placement keeps. That pass laid short chains of small
inverters on the spine buses, which no limit asks for and which make the paths
slower. The later repairs then sized them and added to them.

Proposed fix
------------

For area and power recovery after the release, on a new base layout:

#. Keep the net weights of timing-driven global placement, but not its
   repairs: ``global_placement -timing_driven -keep_resize_below_overflow 0``
   in ``flow/global_place.tcl``. The ``repair_design`` and setup repair that
   follow global placement (``flow/scan_stitch.tcl``) then buffer the spread
   placement.
#. Give that ``repair_design`` ``-max_wire_length 200``, the spacing of least
   delay on M4, so that the long spine buses get evenly spaced repeaters from
   the start rather than from setup repair.

The figures below are estimates, from the routed wire of the present spine
trees with one ``BUFx4`` every 200 um (a tree keeps its present count where
that is lower). They were not measured on a placement.

.. code-block:: text

   cell_breakdown: spine repeaters draw 0.088 mW internal, 0.659 mW switching and 0.112 mW leakage
   cell_breakdown: estimate, 5642 spine repeaters (575.8 um2) against 20866 (1633.5 um2) now, 15224 cells and 1057.6 um2 fewer

.. list-table:: Proposed fix, estimated
   :header-rows: 1

   * - figure
     - routed top, ``ef06cc1``
     - with the fix (estimate)
   * - spine repeaters
     - 20,866
     - about 5,600
   * - placed cells
     - 67,697
     - about 52,500 (22% fewer)
   * - cell area
     - 10,345 um2
     - about 9,290 um2 (10% less)
   * - power of the top's cells (typical, workload)
     - 10.05 mW
     - about 9.9 mW

Most of the repeaters' power is switching, and the wire that it charges stays.
The saving is about the internal and leakage power of the 73% of repeaters
that go, about 0.15 mW. That is 1.5% of the top's cells and 0.02% of the
cluster's 606.3 mW, so the fix is worth its cell count and area, and the die
does not change, because the spine is sized by its wires. Fewer repeaters also
take less spine wire down to M2 and M3, and fewer cells shorten every later
step, sign-off included. The 5,399 buffers that global placement left off the
spine would go too, and ``repair_design`` would put back those that a limit
needs. That part is not estimated.

The frozen ECO revision is made on the routed base, so the change means a new
base layout and a new run of the ECO. The spine paths must be timed again
after it.

Command and inputs
------------------

Run from the repository root, with the place-and-route tool's command from
``tools/tools.mk`` (``PNR``):

.. code-block:: text

   LEVEL=anchoveta_dir POWER=build/signoff/anchoveta_dir/power/instances.tsv \
       $PNR -exit scripts/cell_breakdown.tcl

The script reads ``build/anchoveta_dir/final.odb``, ``synth.v`` and
``7_global.def``, and the power table that top whole run 5 wrote. It takes 5
seconds and 1.2 GB on 4 threads. The build read was the layouts of commit
``ef06cc1``. Its ``final.def`` has the digest that top whole run 5 recorded
for its input (sha256 ``ef59f97594c0``).

Not done
--------

No placement was run with the fix, so its figures are estimates. The groups
other than the spine repeaters were counted but not analysed. The ECO
revision (68,443 placed cells) was not broken down. Wire lengths by layer sum
the routed segments and leave out vias. The path figures come from the
place-and-route tool's delay calculation, not from the sign-off command.
