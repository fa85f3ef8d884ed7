Integration notes
=================

Anchoveta-DIR is one of the eight cluster blocks of the chip. Each block is a
hard macro of 909.09 x 574.56 um with its pins on the north, east and west
edges (north, south and west after the late change), a 40 x 40 um keep-out at its south-east corner for the chip's thermal
sensor and process monitor, and two clocks. These notes give what chip
integration must provide around it and what it receives. The behaviour at the
ports is specified in the :doc:`interface` document.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - edge
     - ports
     - span (um, from the south-west corner)
     - layer
   * - north
     - ``core0_*`` (link 0, cores 0 to 7)
     - x 218.06 to 409.30
     - M7
   * - north
     - ``core1_*`` (link 1, cores 8 to 15)
     - x 429.78 to 621.01
     - M7
   * - east
     - ``mem_*`` (base revision)
     - y 268.50 to 313.55
     - M4 and M6
   * - west
     - ``clk_core``, ``clk_mem``, ``rst_core_n``, ``rst_mem_n``, ``scan_en``,
       ``scan_in[19:0]``, ``scan_out[19:0]``
     - y 222.30 to 352.28
     - M4 and M6
   * - south
     - ``mem_*`` after the late change, none in the base revision
     - x 837.90 to 868.08
     - M5 and M7

The keep-out at x 869.09 to 909.09 and y 0 to 40 holds no cells and no routing
on M1 to M7. Only the supply straps on M8 and M9 cross it. The block's signals
use M7 and below and its grid takes M8 and M9, so no chip signal can cross the
block.

Each port's budget counts from the mean clock arrival at the block's port
registers, which the block's timing model gives. Your side of a core-link port
may take 445 ps of the ``clk_core`` cycle, and your side of the memory link
560 ps of the ``clk_mem`` cycle. In ``shift`` your side of each port may take
3.0 ns. The block's timing assumes that a ``BUFx4_ASAP7_75t_R`` drives each
input and that each output drives 10 fF.

Clocks and resets
-----------------

``clk_core`` runs at 900 MHz and ``clk_mem`` at 800 MHz. The block assumes no
relation between them, and neither is divided inside it. In scan shift both run
at 100 MHz.

Both resets are active low and may be asserted asynchronously. The block
releases each one through its own synchronizer. You must keep each clock
running while its reset is asserted and hold each reset for at least 2 cycles
of its clock, because the block's registers take their reset values at clock
edges from the synchronized reset, and the ``clk_mem`` side must sample a
core-domain reset. Either reset may be used alone. The :doc:`specification`
states what each one does under *Clocks and resets*.

Two resets outside the block must follow the block's own:

* The cores and the mesh stops of both core links are reset with ``rst_core_n``.
  They hold credits and cached lines of the link, and a core that kept lines
  across a core-domain reset would hold copies that the new directory does not
  know.
* The memory fabric's link stop is reset with ``rst_mem_n``. After the reset it
  must deliver no response to a request from before it, and it grants its
  ``mem_req_credit`` depth afresh. Memory must accept the same write twice,
  because the block sends again each request that was not answered.

Core side of the links
----------------------

Cores must keep the four rules listed in the :doc:`interface` document under
*Rules for the cores*. They cover the answer to an invalidation of a shared
copy, the answer to a recall, the writeback of every owned line, and the reset
of cores and mesh stops. The block relies on them for single ownership and for
freedom from deadlock, and it cannot detect a core that breaks one. The core
side grants at most 16 credits on ``coreN_rsp_credit`` and
``coreN_inv_credit``, and must accept each response and invalidation for which
it granted a credit. The block counts these credits only from the second cycle
after ``rst_core_n`` rises. The simplest safe rule for the core side is to grant
them once the link's first request credit has arrived (see the
:doc:`interface` document under *Channels and credits*).

The task runtime writes and clears ranges, and sets the directory size, with
configuration packets on the core links. It waits for the answer to each
writeback of a task before it clears that task's range, and it does not let
other cores use a range while it sets it.

Memory side
-----------

The memory fabric answers a read with four beats of data and a write
with one acknowledge, both carrying the request's ``mem_req_id``. Responses can
arrive in any order. The block grants 8 response credits, and sends a write
only once it holds all four beats, so a write packet is never cut short by a
core-domain reset.

Scan
----

The block has 20 scan chains on its west edge, with ``scan_en`` selecting shift.
During shift you must hold ``rst_core_n`` and ``rst_mem_n`` high and run both
clocks at 100 MHz. Each scan flop inverts its data, so a chain of odd length
returns its input inverted. The chain lengths are fixed by scan stitching and
can be read from the netlist. In functional operation you must hold
``scan_en`` low and leave ``scan_out`` unsampled. The block's functional timing
relies on both, because it times the scan ports at the shift rate.

Power
-----

The top's IR analysis models the supply bumps as source points on the block's
M9 straps, under 16 um pads placed 50 um apart for each rail. Their positions
are given in the :doc:`specification` under *Power*. Chip integration must
confirm this pitch. If the chip's bumps differ, the top's IR analysis has to be
run again with the chip's positions.

The block keeps its static drop within 1.5% of the supply from the bumps to the
slice pins, and the slices keep theirs within 1.5% from there. The drop in the
package and the bumps is not part of this budget.

Late change
-----------

The chip floorplan revision is planned for. It lengthens the mesh links, so
your side of each core-link port may take 555 ps instead of 445 ps. It moves
the memory fabric stop, so the ``mem_*`` pins move to the south edge between
x 837.90 and 868.08 um, west of the keep-out, with their budget unchanged at
560 ps. Their order along the edge, west to east, is their old order on the
east edge, north to south.

The block is delivered again as the revision ``anchoveta_dir_eco``, made by ECO
on the routed base. The slices, the outline, the core-link pins and the clock
tree are unchanged, so the clock insertion delay in the timing model stays the
same. Only the memory link's pins and timing arcs move.

Hand-off
--------

The project's Makefile builds all views from a clean checkout, and
``make handoff`` collects them in ``build/handoff``, one folder for the slice
and one for each revision of the top. Both revisions are handed off.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - base (``anchoveta_dir``)
     - late change (``anchoveta_dir_eco``)
   * - GDS
     - the top with the eight slices merged
     - the same after the ECO
   * - netlist
     - top and ``dir_slice``, with scan
     - top after the ECO, ``dir_slice`` unchanged
   * - partition abstract
     - ``dir_slice`` LEF
     - unchanged
   * - timing models
     - ``dir_slice`` Liberty for each corner, top Liberty model
     - top Liberty model
   * - parasitics
     - SPEF of top and ``dir_slice``
     - SPEF of the top
   * - constraints
     - SDC for ``func`` and ``shift``
     - SDC with the 555 ps budget and the south-edge memory ports
   * - ECO script
     -
     - the script that turns the routed base into the revision

Slacks through the SRAMs rest on their typical-only timing models and are
estimates.
