Spine repeater recovery, release 1.1
====================================

Release 1.1 was to bring the routed top under two new goals, at most 56,000
placed cells and 9,600 um2 of cell area (release 1.0: 67,697 cells and
10,345.1 um2), and to restore the ``clk_core`` skew margin. The base of
release 1.1 (``c9f7e70``, layouts as ``93679f7``) holds 53,323 placed cells
and 9,610 um2, and its revision by the same ECO script 54,286 cells and 9,681 um2. The cell goal is
met in both revisions, the area goal is missed by 0.1% and 0.8% and stays in
``signoff/pending``. This record gives the three attempts, the trials that
decided the base, and the state of each part of the work. The first
placement trials are in *Spine repeater recovery, placement trials*
(``top_cells_recovery.rst``).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - attempt
     - change
     - result
   * - 1
     - the record's fix: the placer keeps no repairs, ``repair_design -max_wire_length 200``
     - 59,759 cells at placement against 59,869 (``top_cells_recovery.rst``);
       the repeaters came from setup repair buffering every spine tree anew
   * - 2
     - spine layers M4 to M7, spine trees held through setup repair, one planned
       repeater per slice column on the driver's track (build d, ``b08adca``
       with the former ``SPINE_PLAN=1``)
     - routed at 60,931 cells and 10,199.5 um2, but the unchanged ECO left 20
       routing violations at x 407.5 to 409.3 um, y 345.2 to 351.0 um
       (picture ``anchoveta_dir_spine_trial.png``)
   * - 3
     - scan chains ordered by clock leaf, a tap and a chain buffer per column
       in a band along the middle of the spine, placement density 0.24, hold
       before setup on the global routes (``68f4bc0``)
     - routed at 53,323 cells and 9,610 um2, setup +86.0 ps; the unchanged
       ECO routes clean

Trials of the third attempt
---------------------------

All trials ran on the top's grid database with the slice of release 1.0 and
were judged at global route, with the stage's own report (slow setup after its
repairs, fast hold). Congested edges are the global router's report entries
with more use than room, and the window is the 16 x 16 um square at x 400 to
416 um, y 340 to 356 um below the south-east corner of slice 1, where the core
links come down off the slice and where both failed ECOs stopped. Release 1.0
had 506 congested edges and 26% of that window in cells.

.. list-table::
   :header-rows: 1

   * - trial
     - change against the one above it
     - cells
     - area (um2)
     - setup (ps)
     - congested, window
   * - build d plan, chains by leaf
     - build d's flow, scan chains ordered by leaf after the tree
     - 55,946
     - 9,883.8
     - -18.4
     - 1,854, 39%
   * - by leaf and buffer
     - leaves under one buffer in a row
     - 55,626
     - 9,850
     - -33.7
     -
   * - tap and chain
     - a tap and a chain buffer per column, on the driver's track
     - 54,431
     - 9,852
     - -54.5
     -
   * - middle band
     - the buffers in a 60 um band along the middle of the spine
     - 53,718
     - 9,858
     - +23.4
     - 1,194, 39%
   * - routability
     - placement also routability-driven
     - 53,718
     - 9,858
     - +23.4
     - the same placement
   * - padding
     - one site of padding on each side of every cell in placement
     - 53,111
     - 9,448
     - -70.0
     - setup repair taken back
   * - density 0.28
     - band, target density 0.28 in place of 0.35
     - 54,130
     - 9,538
     - -186.6
     - setup repair taken back
   * - density 0.28, hold first
     - hold repaired ahead of setup on the global routes
     - 54,463
     - 9,714
     - -8.8
     - 1,026, 34%
   * - density 0.24
     - band, 0.24
     - 53,605
     - 9,665
     - +68.0
     - 191, 24%
   * - density 0.20
     - band, 0.20
     - 54,655
     - 9,692
     - +69.2
     - 53, 22%
   * - 0.24, hold first, chain ``BUFx4``
     - chain buffers start at ``BUFx4``
     - 54,116
     - 9,714
     - +64.8
     - routed: ECO clean
   * - 0.24, hold first, chain ``BUFx6f``
     - chain buffers start at ``BUFx6f`` (the base, before the fix below)
     - 53,312
     - 9,637
     - +67.7
     - routed: ECO clean
   * - clusters of 60 um, 80 um
     - the base with the tree's cluster diameter at 60 and 80 um
     - 53,863, 54,569
     - 9,645, 9,745
     - +66.6, +50.3
     -
   * - slack for area
     - the base's placement with setup repair giving slack for area
     - 54,726
     - 9,558
     - -151.0
     - setup not closed

Each change was read from the reports before the next: the leaf order from
the hold ends (below), the tap and chain from the global routes of the
chains, the band from the congestion report, and the density from the window.
The trials whose setup repair was taken back ended with a hold miss of up to
30 ps on shift paths in the memory bridge that the repair could not mend, so
it withdrew every change. Repairing hold first on the global routes removed
that, and the base keeps it.

Area recovery on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release run of ``93679f7``, the base's own global-route stage was
run again from its clock-tree database with one more step after its last hold
repair, then ``repair_design`` and hold repair again, to see whether the
setup slack in hand buys the 10 um2. Figures are the stage's own report, as
in the table above:

.. list-table::
   :header-rows: 1

   * - step added
     - cells
     - area (um2)
     - setup (ps)
   * - none (the base, release run)
     - 53,320
     - 9,610
     - +60.4
   * - ``repair_timing -recover_power 100 -skip_vt_swap``
     - 53,291
     - 9,607
     - +48.1
   * - the same with ``-setup_margin 50``
     - 53,321
     - 9,610
     - +61.4
   * - setup repair at 50 ps under ``set_opt_config -spend_slack 1 -keep_sizing_vt 1``
     - 53,393
     - 9,881
     - +81.3
   * - setup repair at 50 ps under ``set_opt_config -spend_slack 1``, routed
     - 53,346
     - 9,754
     - +103.1 (final)

Power recovery gave back 3 um2 for 12 ps of setup, and with a margin of 50 ps
it changed nothing, so the slack in hand does not buy the 10 um2. In the
routed trial, spending slack upsized 4,287 cells and swapped 3,242 to another
threshold voltage, for power, and added area. None of these is in the flow.

Where the hold buffers stood
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's 4,763 hold buffers were traced to the pins that their chains
end on: 3,890 drive a scan input, 417 a register's data input, and 454 other
hold buffers. On the fast corner's timing of release 1.0, a shift step between
two flops on the same leaf of the tree needed a hold buffer in 4 of 3,924
cases, and a step between two leaves in 3,854 of 11,076, because the derated
clock path below their common buffer takes the hold margin. Ordering each
chain by leaf cut the steps between leaves from about 11,000 to about 1,400.
The base holds 469 hold buffers: 63 at scan inputs, 264 at data inputs and
142 in chains.

.. code-block:: text

   hold_ends (release 1.0)       hold_ends (base of 1.1)
   chain             454         chain             142
   flop SI          3890         flop SI            63
   flop D            417         flop D            264

Where the spine chains lost their slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one repeater per column on the driver's track, global routing took
about 3,600 buffers more than placement had planned. Of the 561 slew misses
after global routing, 535 were at the inputs of planned repeaters that
``BUFx16f`` or ``BUFx12f`` planned repeaters drove. One such net ran 522 um
in the global routes for a Steiner length of about 350 um, with 154 um of
vertical detours, around the congested rows at the north slices' pins
(y 330 to 360 um), where the drivers stand:

.. code-block:: text

   spine_rep130358/A limit 320.00 slew 741.45 net spine130359 driver spine_rep130359/Y BUFx16f
    Layer M4 : 122.55um   Layer M5 : 121.98um   Layer M6 : 117.99um   Layer M7 : 160.17um

The tap and chain split the column's branches from the wire to the next
column, and the band put the chains where the horizontal layers are free:
the slew misses after global routing fell from 561 to 20.

The ECO on the third attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a density of 0.35 the unchanged ECO failed on the third attempt's base as
on build d, with 15 violations at x 407.4 to 408.0 um, y 349.7 to 355.7 um,
among the nets of the core link inputs (``core0_req_addr[12]``) that come down
off slice 1 there. The window held 732 cells (39%) against 575 (26%) in
release 1.0. At 0.24 it holds 498 (24%), and the ECO routes clean: on the
base of ``93679f7`` it adds 963 cells, resizes 129 and moves 185, 2.35% of
the top's cells, changes no clock cell, and ends at setup +5.4 ps and hold
+10.6 ps in the flow's report. Its sign-off in the release run then missed
setup by 0.5 ps on a memory response input, so the ECO's settings aim higher
now (30 ps, a round under 25 ps repairing again), for the cause in the ECO's
record (*Late change by ECO*, *On the base of release 1.1*); the script is
the same, and the revision so rebuilt ends at +28.9 ps in the flow's report.

The first release run
~~~~~~~~~~~~~~~~~~~~~

The first release run of the third attempt, on ``14b309c``, built the same
layouts as the working build. ``dir_slice`` passed, but the top failed the
sign-off command's equivalence and gate-level simulation:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 230 s
           fail registers: 2 of 15392 registers' next states differ from the synthesised netlist: u_invalidation_merge0.inv_kind, u_invalidation_merge1.inv_kind
   FAIL  gatesim      14 of 24 items passed, 531 s
           fail final/test=coherent: ... ERROR cycle 491: recall of line 0000066108 to core 10, which never asked for ownership

Equivalence of the netlists written at each step of the clock tree stage put
the fault in the scan reorder: the placed netlist and the one after the tree
were equivalent, the one after the reorder was not. To move a chain's end to
its new last flop, the reorder walked back from ``scan_out`` through
repeaters and moved the input of the first one behind the old last flop; on
four chains that repeater also drove functional loads (such as
``load_slew155267`` and ``rebuffer162859``), which then read another flop.
The reorder now moves only the port's own buffer and checks that the chain
ends on its last flop; the netlists after the reorder, after the stage and
after routing, of both revisions, prove equivalent. The run was stopped, and
the release was run again on ``93679f7``.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are from its release run and ``make checks``; power is
from top whole run 5 (per instance, typical corner, ``top_cells.rst``).
Release 1.1's are from the flow's reports of ``93679f7`` in the working build,
whose DEF, netlist and SPEF of both revisions are byte-identical to those of
the release run, from ``cell_breakdown.tcl``, and from the project's flat
timing on that layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - placed cells, base and revision
     - 67,697 and 68,443
     - 53,323 and 54,286
   * - cell area, base and revision
     - 10,345.1 and 10,400.1 um2
     - 9,610 and 9,681 um2
   * - spine repeaters
     - 20,866 (17,024 from the placer)
     - 9,832 (4,225 planned, 5,585 ``repair_design``, 22 setup repair)
   * - other repair buffers (``repair_design``, setup repair, rebuilt logic)
     - 7,286
     - 7,913
   * - resized synthesized cells
     - 4,780
     - 5,643
   * - hold buffers
     - 4,763 (306.5 um2)
     - 469 (38.2 um2)
   * - clock cells (tree, clock gates)
     - not broken out
     - 1,744 and 92 (371.6 um2)
   * - spine wire on M2, M3, M4, M5, M6, M7
     - 16.2, 16.3, 22.2, 18.3, 19.0, 8.0%
     - 6.1, 8.4, 25.9, 21.1, 25.9, 12.6%
   * - routed spine wire per spine repeater
     - 69.9 um
     - 140.3 um (top to slice), 134.0 um (slice to top)
   * - flow's final setup and hold, base
     - +50.7 ps, +10.1 ps
     - +86.0 ps, +10.6 ps
   * - flow's final setup and hold, revision
     - not read
     - +28.9 ps, +10.6 ps (the ECO's new settings)
   * - flat timing, base (slow setup, slow hold, fast hold)
     - +33.3, +21.8, +10.1 ps
     - +33.3, +15.9, +10.1 ps
   * - flat timing, revision (slow setup, slow hold, fast hold)
     - +3.0, +23.2, +10.1 ps
     - +28.7, +14.9, +9.2 ps
   * - ``clk_core`` skew over every sink, slow and fast
     - 55.2 ps, 37.7 ps
     - 48.7 ps, 32.4 ps
   * - ``clk_core`` insertion, slow
     - 574.0 to 629.1 ps
     - 640.1 to 688.8 ps
   * - power of the top
     - 10.05 mW (top's own cells, typical)
     - the sign-off command's figure in the release record

.. code-block:: text

   base of 1.1, final (cell_breakdown.tcl)
   repeaters on spine nets            repair_design                          5585      553.5
   repeaters on spine nets            other step (planned)                   4225      458.4
   repeaters on spine nets            setup repair                             22        2.0
   repair_design buffers, elsewhere   repair_design                          2009      202.2
   setup repair, elsewhere            setup repair                           5599      364.8
   setup repair, elsewhere            setup repair (rebuilt logic)            305       33.1
   resized synthesis cells            sizing in repairs                      5643      859.9
   hold buffers                       hold repair                             469       38.2
   port buffers                       buffer_ports                            977       82.9
   clock cells                        clock tree stage                       1744      330.4
   clock cells                        synthesis (clock gates)                  92       41.2
   synthesized logic, as synthesized  synthesis                             26653     6643.5
   total                                                                    53323     9610.1

Worst paths
~~~~~~~~~~~

The flat setup of both releases is the same slice path (+33.3 ps), which no
top change touches, and so is the fast corner's flat hold (+10.1 ps, a shift
path inside the slices). The top's own worst setup rose from +50.7 to
+86.0 ps in the flow's report. The spine's chains now run one stage per
column on the middle of the spine, with 7,460 repeaters on 875 trees from the
top into the slices (8.5 a tree) against 11.7 a tree in release 1.0. In the
revision the worst setup at sign-off is a memory response input from the
south edge, +12.5 ps against +13.2 ps in release 1.0 (``mem_rsp_data[66]``
then, ``mem_rsp_data[109]`` now), 0.7 ps less.

Flat hold lost 5.9 ps at the slow corner. The worst slow end is an input
port path, ``core1_req_data[21]`` to ``u_ingress1.port_flit[21]``, through two
inverters: the input delay counts from the port reference register at
627.2 ps (the mean of the top's registers, early arrival 583.8 ps), and the
capturing register's clock arrives at 670.3 ps, late in the top's window,
which spreads over 649.2 to 688.8 ps against 592.7 to 629.1 ps in release
1.0. It keeps +15.9 ps. In the revision, whose link budgets rise to 555 ps,
the same kind of path is the worst at both corners: +14.9 ps at the slow
one, and +9.2 ps at the fast one on ``core1_req_data[40]`` into
``u_ingress1.port_flit[40]``, 0.9 ps under release 1.0's +10.1 ps.

.. code-block:: text

   583.8  583.8   clock network delay (propagated)
    24.6  608.4 v core1_req_data[21] (in)
    59.7  668.1 ^ rebuffer169095/Y (INVx1_ASAP7_75t_R)
    28.2  696.3 v rebuffer169096/Y (INVx1_ASAP7_75t_R)
   670.3  670.3   clock network delay (propagated)
            15.9   slack (MET)

Skew
~~~~

The spread over every sink is the top's own registers' window and the slices'
registers' windows, each 224 to 260 ps behind its slice's clock pin at the
slow corner. In release 1.0 the slice pins spread over 15.4 ps (349.1 to
364.5 ps) and the earliest slice register came 18.7 ps before the top's first;
in release 1.1 the pins spread over 11.5 ps (415.8 to 427.3 ps), and the
top's window (649.2 to 688.8 ps) covers the slices' registers but for 9.1 ps
at slice 4. The tree builder balances each slice's clock pin at the view's
insertion delay and the top's sinks within its 30 ps limit (it reports
22.8 ps and a reserve of 35.1 ps for routing); a skew limit of 20 ps and
``repair_clock_tree`` were tried on the base before the fix and left the
routed spread at 49.1 and 49.3 ps. The margin of 4.1 ps under the aim at the
slow corner is therefore the result of where the slice pins land, not of a
balance step of the project's own.

State of the work
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - state
   * - the record's fix in the base flow
     - Done. The placer keeps no repairs, ``repair_design`` runs with the wire
       limit of 200 um derived in the specification (Floorplan, *Spine
       repeaters*), and the spine has planned taps and chains. Cells 53,323
       (goal met), area 9,610 um2 (goal missed by 10 um2, pending).
   * - off-spine, hold and resized groups
     - Read. The 5,399 off-spine buffers of release 1.0 were the placer's kept
       ``repair_design`` pass; without it the same nets take 2,009
       ``repair_design`` and 5,904 setup repair buffers, which their paths need
       (the worst before repair are the link outputs ``core1_rsp_data``). The
       hold buffers were excess at their cause, the scan order, and fell from
       4,763 to 469. Resized cells (5,643) come from the sizing pass of setup
       repair and add about 106 um2 over their synthesized sizes (measured on
       build d); they add no cells.
   * - ``clk_core`` skew margin
     - Met in measurement at both corners (48.7 ps slow, 32.4 ps fast, aim
       52.8 ps), but not by a balance step of the project's own (above).
   * - the revision
     - Made by the same ECO script on the new base, with a higher setup aim
       in its settings: 2.35% of the cells changed, clock tree unchanged.
   * - timing against release 1.0
     - Setup no worse at every level and flat, but for the revision's
       sign-off setup (+12.5 ps against +13.2 ps, a memory response input).
       Flat hold of the base is the
       same at the fast corner and 5.9 ps lower at the slow one; that of the
       revision 0.9 ps and 8.3 ps lower. Each loss is a core link input path
       into a register late in the top's wider clock window (above).
   * - slice hand-off constraints
     - Done in ``b08adca``; the slice is byte-identical to release 1.0's, so
       its constraints and views are unchanged.

Not run
-------

No power figure of the top's own cells was computed for release 1.1 (the
sign-off command's power of the whole top is in the release record). The
slack-for-area trial and the cluster trials were not routed. The hot window
was read from the DEF and the router's report, not analysed further.
