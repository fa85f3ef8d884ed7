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
