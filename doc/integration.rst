Integration notes
=================

Anchoveta-DIR is one of the eight cluster blocks of the chip. Each block is a
hard macro of 909.09 x 574.56 um with two clocks, two resets, two core links, a
memory link and a 40 x 40 um keep-out at its south-east corner for the chip's
thermal sensor and process monitor. It comes in two revisions. The base,
``anchoveta_dir``, has the memory link on its east edge. The floorplan revision,
``anchoveta_dir_eco``, is made by ECO on the routed base with the slices, the
clock tree and the RTL frozen. It gives the core links 555 ps outside the block
instead of 445 ps and moves the memory link to the south edge, west of the
keep-out, at its old budget of 560 ps. Everything else at the boundary is the
same in both. The behaviour at the ports is specified in the :doc:`interface`
document, and these notes give what chip integration must provide around the
block.

Unless a figure says otherwise, it comes from the layouts of commit
``ef06cc1``: the routed DEFs, the top's fifth whole sign-off run and the
revision's first whole sign-off run (both SIGNOFF PASS), and the project's
second flat timing run on the same layouts.

.. list-table:: What differs between the revisions
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``anchoveta_dir``
     - ``anchoveta_dir_eco``
   * - core link budget outside the block
     - 445 ps
     - 555 ps
   * - memory link pins
     - east edge, M4 and M6
     - south edge, M5 and M7
   * - memory link budget outside the block
     - 560 ps
     - 560 ps
   * - slices, outline, clock tree, core link, clock, reset, scan and supply
       pins
     - base
     - unchanged

Pins
----

The pins below are counted from each revision's routed DEF. A span runs over
the outer edges of the pin shapes, in um from the south-west corner of the die.

.. list-table:: Pins by edge and layer
   :header-rows: 1
   :widths: 24 8 34 34

   * - ports
     - pins
     - ``anchoveta_dir``
     - ``anchoveta_dir_eco``
   * - ``core0_*`` (link 0, cores 0 to 7)
     - 524
     - north, 524 on M7, x 219.07 to 408.29
     - as the base
   * - ``core1_*`` (link 1, cores 8 to 15)
     - 524
     - north, 524 on M7, x 430.78 to 619.74
     - as the base
   * - ``mem_req_*``
     - 176
     - east, 102 on M4 and 74 on M6, y 268.48 to 300.77
     - south, 114 on M5 and 62 on M7, x 845.44 to 868.00
   * - ``mem_rsp_*``
     - 138
     - east, 81 on M4 and 57 on M6, y 284.30 to 313.31
     - south, 95 on M5 and 43 on M7, x 837.89 to 858.94
   * - ``clk_core``, ``clk_mem``
     - 2
     - west, both on M6, at y 336.85 and 292.30
     - as the base
   * - ``rst_core_n``, ``rst_mem_n``
     - 2
     - west, M6 at y 287.44 and M4 at y 298.52
     - as the base
   * - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 41
     - west, 25 on M4 and 16 on M6, y 222.29 to 352.30
     - as the base
   * - ``VDD``, ``VSS``
     - 89, 86
     - M9 straps over the whole core height (see `Power`_)
     - as the base

The link pins on the north edge stand four M7 tracks apart and keep off the M7
tracks under the supply straps, because their 220 um wires over the slices
have no other layer to step aside on. The west and east pins are on M4 and
M6. In the revision the memory pins take every second free M5 and M7 track
between the south-east slice and the keep-out, 1 um clear of both and clear of
the supply straps. Each is 0.5 um long. They keep their old order, so the pin
that was northmost on the east edge is now westmost on the south edge. The
request and response pins interleave along the edge in both revisions.

Keep-out
--------

The keep-out covers x 869.09 to 909.09 and y 0 to 40. Both DEFs carry a
placement blockage and routing blockages on M1 to M7 over it. In both final
DEFs it holds no cell and no signal wire. Only the M8 and M9 supply straps of
the block's grid and their M8 to M9 vias cross it. The nearest memory pin of
the revision ends 1.09 um west of it. The block's signals use M7 and below and
its grid takes M8 and M9, so no chip signal can cross the block.

Port budgets
------------

.. list-table:: Outside delays, maximum (minimum is 0 for hold)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - ports
     - clock
     - ``anchoveta_dir``
     - ``anchoveta_dir_eco``
     - mode
   * - ``core0_*``, ``core1_*``
     - ``clk_core``
     - 445 ps
     - 555 ps
     - ``func``
   * - ``mem_*``
     - ``clk_mem``
     - 560 ps
     - 560 ps
     - ``func``
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk_core``
     - 3.0 ns
     - 3.0 ns
     - ``func`` and ``shift``
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_mem``
     - 3.0 ns
     - 3.0 ns
     - ``func`` and ``shift``
   * - ``core0_*``, ``core1_*``, ``rst_core_n``, ``scan_en``
     - ``clk_core``
     - 3.0 ns
     - 3.0 ns
     - ``shift``
   * - ``mem_*``, ``rst_mem_n``
     - ``clk_mem``
     - 3.0 ns
     - 3.0 ns
     - ``shift``

The block's timing assumes that a ``BUFx4_ASAP7_75t_R`` drives each input and
that each output drives 10 fF. Setup uncertainty is 33.3 ps on ``clk_core`` and
37.5 ps on ``clk_mem``, and hold uncertainty is 8 ps. The resets are bounded at
1.111 ns from their ports with no hold check, because each is released through
a synchronizer.

Each budget counts from the mean clock arrival at the top level's own
registers of that clock, at each corner (13,930 registers on ``clk_core`` and
1,462 on ``clk_mem``), not at the slices' inner registers. The register nearest
that mean is the reference, and the constraints name it as the reference pin
of every input and output delay of that clock. The chip's clock plan must
balance the mesh stops of both core links to the ``clk_core`` reference and the
memory fabric's link stop to the ``clk_mem`` reference. The port registers
themselves (1,041 on ``clk_core`` and 316 on ``clk_mem``) lie within 10.6 ps of
the mean in both revisions, against 5% of the period.

.. list-table:: Clock reference of the port budgets (clock pin ``CLK`` of each register)
   :header-rows: 1
   :widths: 14 12 10 12 52

   * - revision
     - clock
     - corner
     - mean (ps)
     - reference register
   * - base
     - ``clk_core``
     - slow
     - 578.2
     - ``g_dispatch[0].u_dispatch.slice_addr[20]$_DFF_P_``
   * - base
     - ``clk_core``
     - fast
     - 367.0
     - ``u_ingress0.u_queue.g_entry[2].entry_data[34]$_DFF_P_``
   * - base
     - ``clk_mem``
     - slow
     - 444.1
     - ``u_memory_bridge.u_port.rsp_data_pin[82]$_DFF_P_``
   * - base
     - ``clk_mem``
     - fast
     - 290.6
     - ``u_memory_bridge.u_response_fifo.g_entry[1].entry_data[10]$_DFF_P_``
   * - revision
     - ``clk_core``
     - slow
     - 578.3
     - ``g_slice[7].u_response_buffer.u_queue.g_entry[1].entry_data[79]$_DFF_P_``
   * - revision
     - ``clk_core``
     - fast
     - 367.0
     - ``g_dispatch[1].u_dispatch.slice_data[82]$_DFF_P_``
   * - revision
     - ``clk_mem``
     - slow
     - 444.3
     - ``u_memory_bridge.u_response_fifo.g_entry[7].entry_data[2]$_DFF_P_``
   * - revision
     - ``clk_mem``
     - fast
     - 290.7
     - ``u_memory_bridge.u_response_fifo.g_entry[7].entry_data[128]$_DFF_P_``

The means and the spread are those of the two sign-off runs, and the reference
registers are those that the runs' constraints named. The frozen tree moved
the means by at most 0.2 ps in the revision, but the nearest register changed.
If your timer cannot find the reference itself, give it the register of this
table.

In the revision's sign-off run the core links keep at least 41.8 ps of output
setup slack with 555 ps outside (``core1_rsp_data[57]``), and the memory link
13.2 ps of input setup slack on the south edge (``mem_rsp_data[66]``), both at
the slow corner. The base keeps 151.3 ps at the core link outputs. Note that a
flat timing run of the chip that takes the mean over the slices' registers too
moves the reference to a slice register and reads the port paths worse than
this contract. The project's flat timing takes the reference among the top
level's registers only. In its third run on the same layouts the revision
keeps 3.0 ps of setup slack at ``core1_rsp_data[111]`` (slow corner), its worst
port path.

Clock insertion delay
---------------------

Both clocks enter on the west edge. The ``clk_core`` tree drives the top's
registers and the eight slice clock pins, balanced against the slices' own
trees. ``clk_mem`` runs as a trunk of buffers along the spine to the memory
bridge at the east end, where a small tree drives the ``clk_mem`` registers.
No slice register is on ``clk_mem``. The tree is the same in ``shift`` and in
both revisions, since the ECO changes no clock cell.

.. list-table:: Insertion delay from the clock pin (ps)
   :header-rows: 1
   :widths: 12 10 19 19 20 20

   * - clock
     - corner
     - base, top-level registers, mean
     - revision, top-level registers, mean
     - base, all registers, earliest to latest
     - revision, all registers, earliest to latest
   * - ``clk_core``
     - slow
     - 578.2
     - 578.3
     - 574.0 to 629.1
     - 574.0 to 629.1
   * - ``clk_core``
     - fast
     - 367.0
     - 367.0
     - 365.9 to 403.6
     - 365.9 to 403.6
   * - ``clk_mem``
     - slow
     - 444.1
     - 444.3
     - 457.0 to 469.3
     - 457.0 to 469.3
   * - ``clk_mem``
     - fast
     - 290.6
     - 290.7
     - 294.5 to 304.5
     - 294.5 to 304.5

The means come from the top's fifth whole sign-off run and the revision's
first whole sign-off run. They cover the top level's own registers only and
time the slices by their Liberty views. The ranges come from the project's
second flat timing run on the same layouts, which links the slices' netlists
and parasitics under the top. They cover every register of the clock, the
slices' included, and give each register's latest rise arrival with the
constraints' 5% late derate. Use the means for the clock plan, since the
budgets count from them.

Clocks and resets
-----------------

``clk_core`` runs at 900 MHz and ``clk_mem`` at 800 MHz. The block assumes no
relation between them, and neither is divided inside it. In scan shift both run
at 100 MHz.

Both resets are active low and may be asserted asynchronously. Each is
released through a two-stage synchronizer in its own clock, and every other
register takes its reset value synchronously. You must therefore keep each
clock running while its reset is asserted and hold each reset for at least 2
cycles of its clock. At power-up assert both. The specification sets no order
for their release, and the testbench releases ``rst_core_n`` first and
``rst_mem_n`` at the next ``clk_mem`` edge. If the two resets overlap, the
block ends as after a full reset. Either reset may also be used alone.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 46 40

   * - reset
     - the block
     - the chip must
   * - ``rst_core_n``
     - Loses the cache, the directory, the range table and every outstanding
       core request, without a response. Write packets that were whole in the
       memory request FIFO are still written, and the memory responses from
       before the reset are dropped. The core ports open again 260 to 261
       ``clk_core`` cycles after the reset rises when no memory response was
       outstanding at the reset, with all range entries invalid and 1,024
       directory entries.
     - Reset the cores and the mesh stops of both links with it, because they
       hold credits and cached lines that the new directory does not know.
       The task runtime must write its ranges again, and the directory size
       if it used another than 1,024.
   * - ``rst_mem_n``
     - Loses no data and returns no error. The core links go on. The memory
       ports show no valid and no credit from the next ``clk_mem`` edge, and
       3 to 4 ``clk_mem`` cycles after the reset rises the block grants its
       response credits again. Every memory request that was not answered is
       sent again whole.
     - Reset the memory fabric's link stop with it, so that it delivers no
       response to a request from before the reset and grants its
       ``mem_req_credit`` depth afresh. Memory must accept the same write
       twice.

The :doc:`specification` gives each sequence step by step under *Core-domain
reset alone* and *Memory-domain reset alone*.

Credits at start-up
-------------------

After either reset every sender holds no credits, and each receiver grants its
full depth one credit per cycle once the logic behind it is ready. The block
grants 8 credits on ``coreN_req_credit`` and ``coreN_ack_credit`` and 8 on
``mem_rsp_credit``. The core side may grant at most 16 on
``coreN_rsp_credit`` and ``coreN_inv_credit``, and the fabric at most 16 on
``mem_req_credit``. Each must accept every flit for which it granted a credit.

The block counts the credits that the cores grant only from the second
``clk_core`` cycle after ``rst_core_n`` rises, and ``mem_req_credit`` from the
second ``clk_mem`` cycle after ``rst_mem_n`` rises. Credits given earlier are
lost. A core side that starts to grant once the link's first
``coreN_req_credit`` has arrived is always safe. The :doc:`interface` document
gives the exact rule under *Channels and credits*.

Range table and directory size
------------------------------

The task runtime configures the block with configuration packets, one request
flit of opcode 3 on either core link, whose word is given in the
:doc:`interface` document under *Packets*. Before a task it writes a range
entry (start line, end line, owning core) with valid set. The entry is in
force from the next cycle, and the answer comes once every slice has removed
the directory entries inside the range, also those of requests that were
already in the slices. That takes more than 512 cycles, and up to a memory
latency more when such a request waits for a tracker.
Later requests on that link are held until then. After the task the runtime
waits for the answer to every writeback of the task and then clears the entry,
which is answered at once. It must not let other cores use a range while it
sets it, and the owner must not write back a line of the range between the
range write and its answer. Such a writeback is checked against the new entry
and is written into the cache, over data that a request ahead of the range
write may have recalled from the owner's writeback buffer and stored into. A directory size packet sets 1,024, 512 or 256 entries and is answered
when every slice has finished its resize walk. The block handles one
configuration packet at a time. The :doc:`interface` document gives the
outcomes under *Ordering and outcomes*, and the cores must also keep its
*Rules for the cores*, on which the block relies for single ownership and
freedom from deadlock.

Memory link
-----------

The memory link carries reads of one flit and writes of four beats, each with
its ``mem_req_id``. The fabric answers a read with four beats of data and a
write with one acknowledge, both carrying the request's id, and may answer
requests in any order. The flits of one packet are never interleaved with
another packet on the same channel. The block sends a write only once it holds
all four beats, so a core-domain reset never cuts a write packet short. The
ports and packets are given in the :doc:`interface` document under
*Top-level ports* and *Packets*.

Scan
----

The block has 20 scan chains on its west edge, with ``scan_en`` selecting
shift. Chains 0 to 18 are on ``clk_core`` and chain 19 on ``clk_mem``. During
shift you must hold ``rst_core_n`` and ``rst_mem_n`` high and run both clocks
at 100 MHz. Each scan flop inverts its data, so a chain of odd length returns
its input inverted. The chain lengths are fixed by scan stitching and can be
read from the netlist. In functional operation you must hold ``scan_en`` low
and leave ``scan_out`` unsampled, because the block's functional timing gives
the scan ports nine cycles, as at the shift rate.

Power
-----

The supply pins are M9 straps 2 um wide that run the height of the core
(y 2.15 to 572.41), 89 for ``VDD`` at x = 25 + 10i um and 86 for ``VSS`` at
x = 50 + 10i um, the same in both revisions. The block's grid runs from them
through M8 and M7 to the slices' M6 supply pins.

The static drop analysis takes the supply bumps as ideal sources on these
straps. Each rail has 198 pads of 16 um, 50 um apart, with ``VDD`` pads at
x = 25 + 50i and y = 25 + 50j um and ``VSS`` pads at x = 50 + 50i and
y = 50 + 50j um. Each pad lies over one strap of its rail and feeds it at five
points along 16 um, 990 points for each rail. Both revisions' sign-off
configurations read these points from ``signoff/anchoveta_dir.bumps.toml``.
With them the sign-off runs of both revisions find 1.19% on ``VDD`` and 1.23%
on ``VSS`` at the slices, within the block's 1.5%.
The slices keep their own 1.5% from their pins, and the drop in the package
and the bumps is not part of either. Chip integration must confirm the bump
pitch and positions. If the chip's bumps differ, the drop analysis has to be
run again with the chip's positions.

Hand-off
--------

The project's Makefile builds all views from a clean checkout, and
``make handoff`` collects them in ``build/handoff``, one folder for the slice
and one for each revision of the top. ``make check-handoff`` reads the top's
views back: the abstract's outline, pin edges and spans against each
revision's floorplan, its supply pins and obstructions, and 16 port arcs of
each timing model at each corner against the routed timing.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - base (``anchoveta_dir``)
     - revision (``anchoveta_dir_eco``)
   * - GDS
     - the top with the eight slices merged, and ``dir_slice``
     - the top after the ECO
   * - routed DEF
     - the top, with the pins above, and ``dir_slice``
     - the top after the ECO
   * - netlist
     - top and ``dir_slice``, with scan
     - top after the ECO, ``dir_slice`` unchanged
   * - abstracts
     - ``dir_slice`` LEF (the partition abstract), and the top's LEF
     - the top's LEF, with the memory pins on the south edge
   * - timing models
     - ``dir_slice`` Liberty for each corner, top Liberty model for each
       corner
     - top Liberty model for each corner
   * - parasitics
     - SPEF of top and ``dir_slice``
     - SPEF of the top
   * - constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` (555 ps budget, south-edge memory ports) and ``shift``
   * - ECO script
     -
     - the script, its settings, its pin placement and its constraint patch

The top's LEF gives the outline, every signal pin, the M8 and M9 straps of the
grid as the ``VDD`` and ``VSS`` pins, and obstructions on M1 to M7 and the
implant layers over the whole block except the keep-out, which it leaves open
so that you can place and route the sensor and the monitor there. Nothing
obstructs M8 and M9, and the chip's grid lands on the straps.

The top's timing models were written one corner to a session from constraints
without the port driving cells, and their clock-to-output arcs leave out the
block's 5% derate, which your timing applies. The read-back on the layouts of
``ef06cc1`` (commit ``e9ecb1a``) found setup and hold arcs equal to the routed
timing and clock-to-output arcs within 1.1 ps.

The kit has one set of extraction rules, so each level has one SPEF, and it
serves every corner. The SDC files of the slice and of the top are written
from the routed layout with the port reference registers named, so they need
no helper to find them. They name one register per clock for every corner
(nearest the mean at both), while the table of references above lists the
register that each sign-off run found at one corner. The slice's name
``pipeline.s4_line[21]$_DFFE_PP_/CLK`` for ``clk_core``; read back on the
slice's routed layout and SPEF, they give the same worst setup and hold
slacks as the source constraints in both modes (release 1.1).

Slacks through the SRAMs rest on their typical-only timing models and are
estimates.
