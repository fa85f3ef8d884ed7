Whole sign-off runs of the top
==============================

First run: out of memory
------------------------

The first whole run of ``anchoveta_dir`` (commit ``f9a255d``, 4 jobs) stopped
after 42 minutes, when the kernel killed the sign-off command's own process:

.. code-block:: text

   Out of memory: Killed process 24325 (python3) total-vm:46577076kB,
   anon-rss:41958136kB

Before it stopped, it had passed lock, size, design, equivalence, the RTL
check, coverage, bench, gate-level simulation and mutants, and failed
structure:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 146 s
           fail unread_input: 12 unread inputs not listed under [[allow]]
           what = "unread_input": core0_req_addr[0], core0_req_addr[1], ...

The unread inputs are bits 5:0 of both links' request address, which the
port contract ignores, because requests name whole lines. They are now
listed with that reason.

The layout held 4.93 million instances, 4.85 million of them fillers of one
or two sites: the spine is sized by its 2,500 bus wires, not by its cells, so
over 90% of the top's rows are empty. Its DEF was 544 MB, 432 MB of it the
component list. The top's fill now takes decaps of up to 22 sites first, in
the threshold voltage of the cell beside each gap, which leaves 0.61 million
instances and a DEF of 167 MB. The top routes from M2 up, so the decaps' M1
shapes meet no signal wire. The routed design is otherwise the same (67,756
cells, setup +58.2 ps and hold +10.1 ps on the flow's extraction), because
every stage before the fill gives the same result when rerun.

Second run: crossings
---------------------

The second run (commit ``d7c8bde``, 6 jobs) peaked at 22 GB in the sign-off
process and passed every check that it finished, except the crossings:

.. code-block:: text

   FAIL  crossings    2 of 3 items passed, 166 s
           fail unlisted/func: 4602 crossings with no [[crossing]] entry:
           u_memory_bridge.u_port.draining (clk_mem) to
           u_reset.u_draining.meta (clk_core), ...

These are the memory bridge's crossings: Gray pointers and the drain flag into
two-stage synchronizers, the core reset into the memory side's core-running
synchronizer, and the FIFO words. They are listed now, and a crossings run of
their own passed 6 of 6 items. The second run was stopped after 40 minutes,
with DRC at 28 of 1,056 windows, to restart with more jobs, the crossings
listed and the new victims case in the bench.

Third run
---------

The third run (layout of ``d7c8bde``, bench and configuration of
``8d7054f``, 8 jobs, ``--record``) took 2 hours 15 minutes, most of it the DRC
over 1,056 sampled windows. It ended ``SIGNOFF FAIL`` on IR drop and DRC, and
passed the other 27 checks:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2001 s
           fail drop/VDD: 4.5659 % (at most 1.5), 32 mV at g_slice[1].u_slice (313.686, 464.757)
           fail drop/VSS: 4.8106 % (at most 1.5), 33.7 mV at g_slice[6].u_slice (525.366, 110.187)
   FAIL  drc          3 of 4 items passed, 8015 s
           fail rule/M4.S.2: 64 of 'Min. horizontal spacing between M4 : 40nm' at
           (394.66, 565.78) in anchoveta_dir, (394.69, 565.78) in anchoveta_dir,
           (818.05, 43.34) in anchoveta_dir and 61 more; stock blocks have none
           note: the deck ran on 1056 of the die's 5278 windows
   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  mutants      3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL anchoveta_dir (not signed off): 27 passed; failed: ir, drc

The drop was measured at the bump feed points for the first time on both
rails. The worst nodes are the slices' own, one at each slice's centre, and
the top's own cells reach 1.81% on VDD and 1.21% on VSS, also over the top's
1.5%. Each slice draws about 107 mA at 0.7 V, and the grid above the slices
has M8 and M9 straps of 1.6 um only, 25 um apart on M8 and 50 um apart for
each rail on M9. The technology LEF allows no strap wider than 2 um on those
layers (a trial at 8 um stopped with PDN-0107), so the next change to the
top's grid is more of them: M8 pairs every 6 um and M9 straps every 10 um for
each rail, which route and time like the base (setup +53.1 ps and hold +10.1 ps
on the flow's extraction). An IR run of that trial (``--only ir``, with the
slices' power) measured 2.24% on VDD at the slices' nodes and 0.66% at the
top's own cells, against 4.57% and 1.81% with the committed grid. That halves
the drop but still misses the top's 1.5% at the slices, so the trial grid is
not committed, and the grid needs more than the M8 and M9 straps alone.

The 64 DRC markers lie inside the slices, at x 180.8 um in each slice, which
is the M4 pin edge of the slice's eastmost data macro, in every slice. The
slice's own run drew 88 of its 440 windows and met none of them. Their cause
is not yet found. Both misses stand in signoff/pending.

.. list-table:: Figures of the third run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +78.0 ps (func, slow)
   * - hold slack
     - +4.4 ps (func, fast)
   * - clock skew at the port registers
     - 13.4 ps
   * - cells at synthesis, after layout
     - 32,951, 67,756
   * - cells of both levels
     - 247,977
   * - power on the workload (typical corner)
     - 607.2 mW
   * - lines and branches covered
     - 99.4%, 99.2%
   * - mutants caught, all and control
     - 93.3%, 85.0%
   * - DRC markers judged, in rules that stock blocks break
     - 64, 445,871

The run wrote its figures to runs/signoff.csv as the first record of the top.

Causes of the third run's misses
--------------------------------

**IR drop.** The analysis reads each slice as one load of about 107 mA at
0.7 V and joins it to the centre of each of the slice's supply pin shapes: 41
M6 strips of each rail, 195 um long. So the slice's whole current enters the
top's grid along one line down the middle of the slice, however the slice
spreads it inside. Trials on a copy of the routed base, with only the grid
replaced and the third run's loads and feed points (OpenROAD's
``analyze_power_grid``), placed the drop:

.. list-table:: Drop at the worst slice node, VDD
   :header-rows: 1

   * - grid
     - drop
   * - as routed (M7 pairs every 10.8 um, M8 every 25 um, M9 every 50 um a rail)
     - 32.0 mV (4.57%)
   * - the same, with the M6 resistance set to nearly zero
     - 5.5 mV
   * - M7 pairs flanking each slice's middle, V6 cuts 80 nm apart
     - 28.7 mV (4.10%)
   * - and M8 pairs every 6 um, M9 every 10 um a rail, all 2 um wide
     - 8.4 mV (1.20%); VSS 8.7 mV (1.24%)

With the M7 pairs 4 to 7 um from the slice's middle, the current ran that far
along the 0.288 um M6 pins; with an M7 strap over the middle it ran up to
12.5 um along that 0.544 um strap to the next M8 strap. Both are now short:
the M7 pitch is 10.584 um, twenty to the slices' pitch of 211.68 um, with the
offset that puts a VSS and a VDD strap either side of each slice's middle, and
dense M8 pairs take the current from there. No signal is routed on M8 or M9,
and the M7 pitch changes the free M7 tracks over the slices by 2%.

**DRC.** The 64 M4.S.2 markers are 33 places in each slice, where the slice's
M5 VDD strap ran along the pin edge of the east data way (x 180.79 um in the
slice). pdngen's via from that strap onto the SRAM's M4 supply pin ends
37 nm from the ends of the read-data wires at the pins beside it, and the
deck's tip-to-tip spacing is 40 nm, which the router's rules do not hold.
The slice's M5 pairs now start 3.0 um from its core's edge, at least 1.6 um
from every SRAM pin edge. A script of KLayout's own space check on the M4 of
the slice's GDS (a diagnosis, not committed) found these 33 pairs of edges in
the old GDS, none at any other place, and none in the new GDS. The slice's
second whole run passed (runs/dir_slice_signoff.txt): setup +49.9 ps, hold
+8.9 ps, drop 0.24% and 0.25%. Three further draws of the slice's DRC windows
(``--only drc --seed 1``, ``2`` and ``3``, 88 windows each) passed too.

Fourth run: stopped
-------------------

The fourth run (layout of ``ef06cc1``, 12 jobs) passed the IR check's drops
but failed its items for the pending rows of the third run's misses, which
were still listed: a pending row with nothing under it fails. It was stopped
after 35 minutes, the rows were removed, and the fifth run started.

Fifth run: SIGNOFF PASS
-----------------------

The fifth run (layout of ``ef06cc1``, 12 jobs, ``--record``) took 67 minutes,
18 of them the DRC over 1,056 sampled windows:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 387 s
   PASS  ir           2 of 2 items passed, 1687 s
           pass drop/VDD: 1.1949 % (at most 1.5), 8.36 mV at g_slice[0].u_slice (102.006, 464.757)
           pass drop/VSS: 1.2321 % (at most 1.5), 8.62 mV at g_slice[6].u_slice (525.366, 110.187)
   PASS  routing      5 of 5 items passed, 2933 s
   PASS  drc          3 of 3 items passed, 4018 s
           note: the deck ran on 1056 of the die's 5278 windows; --seed draws others
           note: 981799 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
           dir_slice build/signoff/dir_slice/report.json says PASS
   SIGNOFF PASS anchoveta_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The stock markers doubled (445,871 to 981,799), mostly in the via rules that
stock blocks break, because the grid has more vias. A second draw of 1,056
windows on the same layout (``--only drc --seed 1``) passed too. The top's own cells see
0.59% on VDD and 0.51% on VSS (read from the run's node voltages).

.. list-table:: Figures of the fifth run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +71.7 ps (func, slow), ``u_ingress0.u_queue.count[2]`` to
       ``g_dispatch[0].u_dispatch.writeback_opcode[1]``
   * - hold slack
     - +6.6 ps (func, fast), inside the memory bridge's scan path
   * - port skew, clk_core and clk_mem (slow)
     - 10.6 ps, 3.1 ps
   * - static drop, VDD and VSS
     - 1.19%, 1.23% (slices); 0.59%, 0.51% (top's cells)
   * - cells at synthesis, after layout
     - 32,951, 67,697
   * - cells of both levels
     - 247,977
   * - power on the workload (typical corner)
     - 606.3 mW
   * - lines and branches covered
     - 99.4%, 99.2%
   * - mutants caught, all and control
     - 93.3%, 85.0%

The run wrote its figures to runs/signoff.csv in place of the third run's.

