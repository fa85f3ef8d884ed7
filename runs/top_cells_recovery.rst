Spine repeater recovery, placement trials
=========================================

Release 1.1 is to bring the routed top under two new goals, at most 56,000
placed cells and 9,600 um2 of cell area, against 67,697 cells and 10,345 um2 in
release 1.0. The record *Cell growth of the routed top* (``top_cells.rst``)
proposed two changes to the top's placement: keep none of the repairs that
timing-driven global placement makes (``-keep_resize_below_overflow 0``), and
give the ``repair_design`` after placement a maximum wire length of 200 um, the
spacing of least ``BUFx4`` stage delay on M4 and within 1 ps per 100 um of the
least on M6. It estimated about 52,500 placed cells from that.

The change was tried at placement only, as six variants of the top's global
placement and scan stitch stage on the 1.0 grid database
(``build/anchoveta_dir/6_grid.odb``, the same for every trial), with the
slice's placed views of 1.0. No trial was routed, and none is committed: the
flow of the base stays as 1.0 built it.

Results
-------

Placed cells leave out taps and the eight slices. Release 1.0 adds about 7,800
cells after placement (port buffers, the clock trees, hold buffers and the
repairs on global routes), so a placement must reach about 48,000 cells for
the goal of 56,000.

.. list-table:: Top placement trials, slow corner, estimated wires
   :header-rows: 1

   * - trial
     - placer's repairs kept
     - ``repair_design`` wire limit
     - other setting
     - buffers of ``repair_design``
     - setup WNS before setup repair
     - placed cells
   * - release 1.0
     - all (default)
     - none
     -
     - 3,987
     - -256.1 ps
     - 59,869
   * - 1, the proposed fix
     - none
     - 200 um
     -
     - 16,423
     - -871.3 ps
     - 59,759
   * - A
     - none
     - none
     -
     - 16,419
     - -871.3 ps
     - 59,672
   * - B
     - all
     - 200 um
     -
     - 4,348
     - -256.1 ps
     - 60,021
   * - C
     - the late pass only (0.2)
     - 200 um
     -
     - 5,628
     - -967.0 ps
     - 61,451
   * - D
     - all
     - none
     - slack given for area in placement and repair
     - 3,999
     - -10.0 ps
     - 60,785
   * - E
     - none
     - 200 um
     - slack given for area in placement and repair
     - 16,210
     - -605.8 ps
     - 60,804
   * - F
     - none
     - 200 um
     - area priced four times higher against period
     - 17,231
     - -733.3 ps
     - 60,193

After setup repair the trials end between 59,672 and 61,451 cells, within 3%
of release 1.0. The placement report of trial 1 gives setup WNS +33.5 ps and
hold WNS -6.3 ps (ideal clocks) against +66.3 ps and -5.2 ps for release 1.0,
and the placer's final overflow is 0.099 in every trial.

Diagnosis
---------

``scripts/cell_breakdown.tcl`` with ``STAGE=placed`` sorts the placed cells of
release 1.0 and of trial 1 by kind:

.. code-block:: text

   release 1.0, placed
   repeaters on spine nets            timing-driven global placement        17024     1086.6
   repeaters on spine nets            setup repair                           3177      214.7
   repair_design buffers, elsewhere   timing-driven global placement         5414      361.7
   setup repair, elsewhere            setup repair                           1355      111.6
   resized synthesis cells            sizing in repairs                      4179      751.1
   total                                                                    59869     9330.0

   trial 1, placed
   repeaters on spine nets            setup repair                          17956     1176.7
   repeaters on spine nets            repair_design                          1623      146.4
   repair_design buffers, elsewhere   repair_design                          1847      168.6
   setup repair, elsewhere            setup repair                           5446      378.0
   resized synthesis cells            sizing in repairs                      4446      634.8
   total                                                                    59759     9400.7

Without the placer's repairs the spine still gets about 19,600 repeaters, now
from the repairs after placement. ``repair_design`` first buffers the
unbuffered broadcast buses for slew and load (4,594 slew and 1,431
capacitance violations, 3,248 wires over 200 um), which leaves setup 871 ps
short, and setup repair then takes out 14,629 buffers and puts in 24,989. The
wire limit is not the cause: trial A, with no limit, ends the same. The
record's estimate of one ``BUFx4`` every 200 um of routed wire therefore does
not describe what the repairs do. They buffer against timing on the
placement's wire estimate (32.3 ohm/um, against 20.3 on M4 and 11.9 on M6),
with the small inverters that the top's ``dont_use`` list leaves free.

Next steps, not yet run: time the spine nets at placement on the RC of the
layers that the specification gives them, bound the repairs' choice of
repeaters on those nets, and judge the count again at placement before any
route.

Not run
-------

No trial was routed, so no hold buffers, clock tree, skew, power or sign-off
figure exists for any of them. The goals stay open in signoff/pending with
release 1.0's figures. The trials ran on 4 threads each, three side by side.
