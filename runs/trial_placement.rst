Trial placement
===============

The first full-size synthesis and placement of both levels, at commit
``ea21f2d`` (RTL of ``75c251e``, ``TRACKERS`` = 6). It decided the sizing
parameter and showed that both levels place within the period.

Sizing
------

The slice was synthesized at the slow corner for every even value of
``TRACKERS``. The specification plans 26,000 cells for the slice, and 6 comes
nearest.

.. list-table::
   :header-rows: 1

   * - ``TRACKERS``
     - cells
     - registers
     - SLVT share
   * - 6
     - 26,895
     - 8,669
     - 2.9%
   * - 8
     - 30,337
     - 9,907
     - 2.1%
   * - 10
     - 33,581
     - 11,145
     - 2.9%
   * - 12
     - 36,921
     - 12,383
     - 2.8%

The top synthesized to 33,074 cells with 15,391 registers, more than twice the
requirements' estimate of 15,000. Its storage alone (a one-line response buffer
for each slice, two 8-flit request FIFOs, the range table, the asynchronous
FIFOs and the port registers) is about 15,000 registers. It stays under the
size bar of 1.5 times the locked 30,000 cells.

Placement
---------

Timing is at the slow corner with scan flops, clock gates, the 5% and 10%
derates and uncertainty, with ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dir_slice``
     - ``anchoveta_dir``
   * - die (um)
     - 199.04 x 216.00
     - 905.85 x 574.56
   * - utilization
     - 51.3%
     - spine only
   * - setup WNS before repair (ps)
     - +16.5
     - -94.2
   * - setup WNS / TNS after repair (ps)
     - +70.4 / 0
     - +61.4 / 0
   * - hold WNS, ideal clocks (ps)
     - -6.5
     - -6.3

The top's worst path before repair was the memory-response broadcast from the
bridge at the east end to the west slices, about 850 um (arrival 1,082 to
1,112 ps). The second was a slice's ``rsp_valid`` feeding the response
buffer's count across the spine. Buffering during repair closed both, so no
RTL stage was added. The slice's tightest path runs from the pipeline's
sequencer through the write-data select onto one 98 fF net across all eight
data macros.

The core port paths keep 152 ps of setup slack on outputs and 192 ps on
inputs, above the 130 ps that the late change needs. The memory link keeps
410 ps or more.

Not checked here: clock tree, routing, IR drop and the scan shift simulation.
