First whole sign-off of the slice
=================================

The routed slice (commit ``cbd9516`` RTL, layout of the clock-tree and routing
stages that followed the trial placement) went through the whole sign-off run
once. Every layout, timing and deck check passed on the first attempt. Four
checks failed, none of them in the layout.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 162 crossings with no [[crossing]] entry:
           slice_id[2] (asynchronous) to pipeline.s5_walk_stall (clk_core).
   FAIL  coverage     1 of 3 items passed
           fail lines: 76.548 % (at least 90), 816 of 1066 covered
           fail branches: 65.676 % (at least 90), 243 of 370 covered
   FAIL  mutants      0 of 2 items passed
           fail all: 50 % (at least 85), 15 of 30 caught
           fail control: 35 % (at least 70), 7 of 20 caught
   ERROR record       runs/signoff.csv has no row for dir_slice
   PASS  slack        36 of 36 items passed
   PASS  drc, lvs, routing, placement, grid, ir, power, clocks, electrical, sdc

Causes and fixes
----------------

``slice_id`` is tied at the top and false-pathed in the slice's SDC, so the
crossing search takes it as an asynchronous input. It is now listed as a
static crossing with that reason.

The slice is tested where it stands, in the top's bench. Its configuration
listed only the workload run, which the power check needs, so coverage and
mutants saw one run out of twelve. The slice now lists all twelve runs, and
power still takes the workload by name. The top's own run of the same bench
covers more than 90% of lines and branches and catches 28 of 30 mutants.

The record check needs a first ``--record`` run, which followed.

.. list-table:: Figures of this run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +18.5 ps
   * - hold slack
     - +8.9 ps
   * - cells at synthesis
     - 26,882
   * - cell area
     - 5,753 um2
   * - die area
     - 43,133 um2
   * - power, workload window
     - 74.6 mW (estimate, SRAM power from the specification's loads)
   * - router violations
     - 0

Paths through the SRAMs are estimates, because the macros have typical timing
views only and carry the 10% derate.
