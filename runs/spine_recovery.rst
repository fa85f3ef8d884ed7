Spine repeater recovery, release 1.1
====================================

Release 1.1 was to bring the routed top under two new goals, at most 56,000
placed cells and 9,600 um2 of cell area (release 1.0: 67,697 cells and
10,345.1 um2), and to restore the ``clk_core`` skew margin. This record gives
the attempts, the one that reached a routed top (the *spine repeater plan*),
why it is not in the base of release 1.1, and the state of each part of the
work. The placement trials of the previous session are in *Spine repeater
recovery, placement trials* (``top_cells_recovery.rst``).

The base of release 1.1 is release 1.0's: with ``SPINE_PLAN`` unset the flow
rebuilds the top's placed DEF and netlist byte-identical to 1.0's (compared on
this machine before the release run), and the slice's LEF, Liberty views,
GDS, DEF, netlist and SPEF are byte-identical to 1.0's. Both goals therefore
stay open in ``signoff/pending``.

Attempts
--------

All placement trials ran the top's global placement and scan stitch stages on
release 1.0's grid database, with 4 threads each, and were judged on the
placement estimate at the slow corner with ideal clocks. Placed cells leave
out taps and the eight slices; ``scripts/cell_breakdown.tcl`` counted them.

.. list-table:: Top placement trials (slow corner, estimated wires)
   :header-rows: 1

   * - trial
     - change against release 1.0
     - placed cells
     - area (um2)
     - setup WNS (ps)
   * - release 1.0
     - none
     - 59,869
     - 9,330.0
     - +66.3
   * - record's fix
     - placer keeps no repairs, ``repair_design -max_wire_length 200``
     - 59,759
     - 9,400.7
     - +33.5
   * - spine layers
     - the fix, and the spine nets estimated on M4 to M7
     - 61,028
     - 9,303.4
     - +39.3
   * - no small repeaters
     - the last, with ``BUFx2``, ``BUFx3`` and ``INVx1`` to ``INVx3`` barred
     - 53,137
     - 9,636.1
     - +38.8
   * - few cells
     - spine layers, setup repair with ``-few_cells``
     - 49,137
     - 9,038.8
     - -460.9 (not closed)
   * - held spine trees
     - spine layers, spine trees held after ``repair_design``
     - 50,984
     - 9,083.4
     - +34.0
   * - planned repeaters
     - held trees, a ``BUFx6f`` per slice column (``BUFx4`` last), grown
       for the pins' slew limits
     - 47,511
     - 8,863.5
     - +65.8

The cause of the repeaters, read from the setup repair's table on the trial
with spine layers: 712 ends missed setup after ``repair_design`` (103 ports,
279 from slice outputs, 104 into slice inputs, 39 slice to slice, 187 inside
the top), but its first pass sized all cells and then buffered every net
anew in one step (11,825 buffers out, 23,042 in), with small inverters about
90 um apart on spine trees whose paths had 400 ps of slack. The spine's
repeaters come from that step, not from the wire limit (the trials with and
without the limit ended within 0.2%). Holding the spine trees through setup
repair stopped it. Planned repeaters then replaced ``repair_design``'s
branch-by-branch buffering of the broadcast buses, which had put a small
buffer on each of the eight slice branches of a bus bit.

Routed runs of the spine repeater plan
--------------------------------------

Four full builds of the top (8 threads, the slice rebuilt unchanged each
time) took the plan through routing. Figures are the flow's final report at
the slow corner, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - result
   * - a
     - trees held at placement only
     - 68,482 cells, 10,583 um2, setup -24.8 ps: setup repair after the
       clock tree buffered the freed spine trees anew with ``INVx1`` and
       ``INVx2`` chains
   * - b
     - trees held through every setup repair and ``repair_design``
     - detailed routing failed: 607 nets over their slew bound after the
       first route, and the second route, with those nets spaced, left
       65,978 violations
   * - c
     - ``repair_design`` free after placement, planned repeaters sized for
       190 ps of slew
     - 60,923 cells, 10,199.0 um2, setup +31.1 ps, hold +10.0 ps; detailed
       routing took 917 s against 53 s for release 1.0, in a second search
       for pin access to the slices under the spine nets' layer rule
   * - d
     - layer rule dropped before detailed routing (the global routes keep
       the spine on M4 to M7)
     - 60,931 cells, 10,199.5 um2, setup +63.9 ps, hold +10.1 ps, detailed
       routing 210 s; the ECO failed (below)

Build d is what ``SPINE_PLAN=1`` makes, in a clean build folder, from the
commit that holds this record's flow (``b08adca``).

.. code-block:: text

   build d, final (cell_breakdown.tcl)
   repeaters on spine nets            repair_design                          8282      827.5
   repeaters on spine nets            other step (planned)                   2950      352.4
   repeaters on spine nets            setup repair                             22        2.0
   repair_design buffers, elsewhere   repair_design                          2240      228.1
   setup repair, elsewhere            setup repair                           5173      363.2
   setup repair, elsewhere            setup repair (rebuilt logic)            328       36.8
   resized synthesis cells            sizing in repairs                      5301      806.1
   hold buffers                       hold repair                            6797      462.5
   port buffers                       buffer_ports                           1050       83.9
   clock cells                        clock tree stage                       1616      296.3
   total                                                                    60931    10199.5
   top to slice trees   882, 9.4 repeaters a tree, 129.3 um of wire a repeater (1.0: 11.7, 69.9)

The ECO on build d
~~~~~~~~~~~~~~~~~~

The unchanged ECO script added 980 cells and unrouted 1,873 nets (release 1.0:
743 and 1,416). Its detailed route stopped after 16 rounds with 20 violations,
all within 2 x 6 um at x 407.5 to 409.3 um, y 345.2 to 351.0 um, near the
north edge of the spine in the middle of the die. The base of build d holds
740 cells in the 16 x 16 um window there, against 575 in release 1.0, and 94
registers against 46. Without the placer's repairs, global placement spread
the cells for the netlist as synthesized; the 16,000 buffers that the repairs
add afterwards were legalized into the same clusters. The base routed clean,
but left the ECO no room there. A placement that allows for the buffers to
come (padding of the central clusters, or a density that counts them) is the
next step, and was not run. The ECO script was not changed to route further
rounds, since the issue is the base's crowding.

Release 1.0 and 1.1 against build d
------------------------------------

Release 1.1's base and revision are release 1.0's layouts, so one column
serves both. Release figures are from the release 1.1 run and its own checks;
build d's from the flow's report, ``cell_breakdown.tcl`` and the flat timing
run by hand with the same script and settings as ``make check-flat``. Power is
from top whole run 5 of release 1.0 (per-instance, typical corner,
``top_cells.rst``); none was computed for build d.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 and 1.1
     - build d (not released)
   * - placed cells, base
     - 67,697
     - 60,931
   * - cell area, base
     - 10,345.1 um2
     - 10,199.5 um2
   * - spine repeaters
     - 20,866 (17,024 from the placer)
     - 11,254 (2,950 planned, 8,282 ``repair_design``)
   * - other repair buffers (``repair_design``, setup repair, rebuilt logic)
     - 7,286
     - 7,741
   * - resized synthesized cells
     - 4,780
     - 5,301
   * - hold buffers
     - 4,763 (306.5 um2)
     - 6,797 (462.5 um2)
   * - spine wire on M2, M3, M4, M5, M6, M7
     - 16.2, 16.3, 22.2, 18.3, 19.0, 8.0%
     - 5.2, 7.9, 22.9, 16.7, 28.8, 18.4%
   * - power of the top's own cells
     - 10.05 mW (typical)
     - not computed
   * - flow's final setup and hold, base
     - +50.7 ps, +10.1 ps
     - +63.9 ps, +10.1 ps
   * - revision by ECO
     - 68,443 cells; flat setup +3.0 ps
     - not made: 20 routing violations
   * - flat timing, base (slow setup, slow hold, fast hold)
     - +33.3, +21.8, +10.1 ps
     - +33.3, +5.6, +6.5 ps
   * - ``clk_core`` skew over every sink, slow and fast
     - 55.2 ps, 37.7 ps
     - 50.7 ps, 41.6 ps
   * - ``clk_core`` insertion, slow
     - 574.0 to 629.1 ps
     - 613.0 to 663.7 ps

The picture of build d's routed top is ``anchoveta_dir_spine_trial.png``.

State of the work
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - state
   * - the record's fix in the base flow
     - Open. Tried, extended (spine layers, held trees, planned repeaters)
       and routed as build d: 10.0% fewer cells and 1.4% less area than
       release 1.0 at better setup, but the revision could not be made on
       it. The flow carries it behind ``SPINE_PLAN``; the base of release
       1.1 does not use it. The wire limit of 200 um is derived in the
       specification (Floorplan, *Spine repeaters*).
   * - off-spine, hold and resized groups
     - Read, not cured. The 5,399 off-spine buffers of release 1.0 were made
       by the placer's kept ``repair_design`` pass. Without it, the same nets
       took 2,240 ``repair_design`` buffers and 5,173 setup repair buffers in
       build d, so they are needed for timing, not excess; the worst of their
       paths before repair are the link outputs ``core1_rsp_data`` across the
       slices (-563 ps on the estimate) and the link inputs, whose nets break
       the slew limit until ``buffer_ports``. Hold buffers rose from 4,763 to
       6,797 in build d, where the faster spine leaves less hold margin at
       the slice ports; each is made by hold repair at a 10 ps margin with
       ``-hold_missed_only``, and no count of the hold ends by path was made.
       Resized cells (4,780, build d 5,301) come from the sizing pass that
       setup repair runs over all cells before detailed routing
       (RSZ-9969); they add no cells.
   * - ``clk_core`` skew margin
     - Open. The base's tree is release 1.0's, so the skew over every sink
       stays 55.2 ps at the slow corner (574.0 to 629.1 ps) and 37.7 ps at the
       fast one (365.9 to 403.6 ps) against the 52.8 ps aim. Build d measured
       50.7 ps at the slow corner (613.0 to 663.7 ps) and 41.6 ps at the fast
       one in the project's flat timing, by its placement, not by a change
       to the tree.
   * - the revision
     - Made by the unchanged ECO on the unchanged base, as in release 1.0.
   * - timing against release 1.0
     - The same layouts, so no path lost. In build d, the flow's setup at the
       top rose from +50.7 to +63.9 ps, and flat setup stayed +33.3 ps (a
       slice path), but flat hold fell from +21.8 to +5.6 ps at the slow
       corner and from +10.1 to +6.5 ps at the fast one; the paths that lost
       were not read.
   * - slice hand-off constraints
     - Done: ``make handoff`` writes both modes of the slice's constraints
       with the reference register named, as for the top. Read back in the
       place-and-route tool on the slice's routed database and SPEF, the
       written and the source constraints give the same worst slacks
       (``func``: setup +33.31 ps, hold +10.07 ps; ``shift``: setup
       +4,671.37 ps, hold +10.07 ps).

Next steps, not run
-------------------

- Place again after the repairs: spread the cells once the planned repeaters
  and ``repair_design``'s buffers stand, or pad the central clusters, so that
  the middle of the spine keeps the routing room the ECO needs; then route
  build d's flow and the ECO again.
- Skew: the spread over every sink is set where the slices' inner registers
  (232.8 to 263.6 ps behind their clock pins at the slow corner) fall against
  the top's own registers. Aiming the top's registers at the middle of that
  window, not at the slices' pins, is the design lever; it was not tried.

Not run
-------

No sign-off run was made on build d, and no power figure, IR drop or flat
timing of its revision exists. The placement trials were not routed. The
hot spot of the ECO was read from the DEF and the router's report, not
analysed further.
