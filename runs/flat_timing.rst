Flat timing across the hierarchy
================================

The project's own flat timing (``make check-flat`` and ``make
check-flat-eco``) links each revision of the top with the routed slice's
netlist under all eight instances, reads the top's SPEF and the slice's SPEF
under each instance (``read_spef -path``), and times both modes at the slow
and the fast corner with the revision's own constraints. The slices are then
timed inside, not by their Liberty views, and the clocks are propagated
through the top's tree into each slice's. Runs at commit ``d7c8bde`` (base,
with decap fill) and on the ECO revision that ``make eco`` built from it.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - revision, mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - base, ``func``
     - +39.0
     - +345.1
     - +2.2
     - +9.3
   * - base, ``shift``
     - +361.0
     - +711.5
     - +2.2
     - +9.3
   * - ECO revision, ``func``
     - +6.1
     - +217.4
     - +3.3
     - +8.7
   * - ECO revision, ``shift``
     - +360.9
     - +711.5
     - +3.3
     - +8.7

Worst paths at the slow corner in ``func``:

.. list-table::
   :header-rows: 1

   * - revision, check
     - slack (ps)
     - from
     - to
   * - base, setup
     - +39.0
     - ``g_slice[2].u_slice/walker.first[7]``
     - ``g_slice[2].u_slice/pipeline.s5_alloc_coherence_fields[79]``
   * - base, hold
     - +2.2
     - ``core0_ack_data[51]``
     - ``u_ingress0.port_ack_data[51]``
   * - ECO, setup
     - +6.1
     - ``u_response_merge1.rsp_data[0]``
     - ``core1_rsp_data[0]`` (555 ps outside)
   * - ECO, setup
     - +22.4
     - ``mem_rsp_data[54]`` (south edge)
     - ``u_memory_bridge.u_port.rsp_data_pin[54]``
   * - ECO, hold
     - +3.3
     - ``core0_ack_data[51]``
     - ``u_ingress0.port_ack_data[51]``

Port budgets count from the mean clock arrival at the registers. In the flat
run that mean takes in the slices' registers too, so the port paths read up
to 20 ps worse than in the sign-off command's timing, which sees the slices by
their views: the ECO's worst output path is +21.9 ps on the flow's extraction
of the top alone, and +6.1 ps here. Hold at the core inputs is thin in both
runs, with 2 to 3 ps over the 8 ps hold uncertainty at the slow corner.

Skew over all sinks of a clock, slices included, and the insertion delays go
to the targets check (``check_targets.py``).

Second runs, after the grid change
----------------------------------

The same checks on the layouts of ``ef06cc1`` (the slice after its M5 strap
move, the top with its new grid, and the revision that ``make eco`` built
from it):

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - revision, mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - base, ``func``
     - +33.3
     - +312.1
     - +8.7
     - +6.7
   * - base, ``shift``
     - +343.4
     - +706.3
     - +8.7
     - +6.7
   * - ECO revision, ``func``
     - **-2.7**
     - +209.4
     - +7.6
     - +7.5
   * - ECO revision, ``shift``
     - +343.4
     - +706.3
     - +7.6
     - +7.5

.. list-table:: Worst paths in ``func``
   :header-rows: 1

   * - revision, check
     - slack (ps)
     - from
     - to
   * - base, setup (slow)
     - +33.3
     - ``g_slice[5].u_slice/walker.row[1]``
     - ``g_slice[5].u_slice/pipeline.dir_plru_bits[1]``
   * - base, hold (fast)
     - +6.7
     - ``core1_ack_data[5]``
     - ``u_ingress1.port_ack_data[5]``
   * - ECO, setup (slow)
     - -2.7
     - ``u_response_merge1.rsp_data[111]``
     - ``core1_rsp_data[111]`` (555 ps outside)
   * - ECO, hold (slow)
     - +7.6
     - ``core1_ack_data[5]``
     - ``u_ingress1.port_ack_data[5]``

The revision's flat run misses setup by 2.7 ps at one core response port,
where the sign-off slack check on the same layout passes every item with a
worst setup slack of +13.2 ps (``--only slack,electrical``). The port budget
counts from the register whose clock arrives nearest the mean of all
``clk_core`` registers. In the flat run those include the slices' registers,
and the reference is a slice register at 520.7 ps, while the launching port
register's clock arrives at 616.9 ps. The miss stands as a listed miss in
signoff/pending (``check_flat_eco_setup``); ``make checks-eco`` fails on it.
Hold at the core inputs now has 6.7 to 8.7 ps of slack in the base.


Third runs, with the top level's port reference
-----------------------------------------------

The top's constraints count each port budget from the register whose clock
arrives nearest the mean over the clock's registers. The top's own timing,
and so its sign-off, sees each slice through its timing view, so that mean
covers the top level's registers only. The flat run read the same constraints
with the slices' netlists linked, took in every slice register as well, and
started the budget at a slice register. It so read the port paths worse than the contract that the chip
is given. The flat run now finds the reference itself among the top level's
registers of each clock, at the corner of the run, and puts it in place of the
constraints' own search. It prints the reference:

.. code-block:: text

   flat: clk_core port reference u_ingress1.port_ack_data[34]$_DFF_P_/CLK at 575.2 ps, mean of 13930 top-level registers 575.2 ps
   flat: clk_mem port reference u_memory_bridge.u_response_fifo.g_entry[5].entry_data[42]$_DFF_P_/CLK at 434.3 ps, mean of 1462 top-level registers 434.3 ps

The sign-off runs put the same means at 578.2 ps and 444.1 ps. The same
layouts of ``ef06cc1`` were timed again with commit ``cfdfc47``:

.. list-table:: Worst slack (ps), second runs against third runs
   :header-rows: 1

   * - revision, mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - base, ``func``
     - +33.3, +33.3
     - +312.1, +318.6
     - +8.7, +21.8
     - +6.7, +10.1
   * - base, ``shift``
     - +343.4, +343.4
     - +706.3, +706.3
     - +8.7, +21.8
     - +6.7, +10.1
   * - ECO revision, ``func``
     - **-2.7**, +3.0
     - +209.4, +208.7
     - +7.6, +23.2
     - +7.5, +10.1
   * - ECO revision, ``shift``
     - +343.4, +343.4
     - +706.3, +706.3
     - +7.6, +23.2
     - +7.5, +10.1

The revision's worst setup path is still ``u_response_merge1.rsp_data[111]``
to ``core1_rsp_data[111]``. Its required time rises by 5.8 ps. The
reference's early clock arrival moves from 520.7 ps (a register of
``g_slice[4]``) to 536.4 ps, and the common clock path with the new reference
is shorter, so it gives back 9.9 ps less pessimism (23.7 ps against 33.6 ps). The base's worst
setup path lies inside a slice and does not move. Hold at the core inputs
gains about 13 ps at the slow corner, and the worst hold path at the fast
corner is now a scan input inside a slice (+10.1 ps), as in the slice alone.
Skew and insertion delay are unchanged (``clk_core`` 55.2 ps over all sinks).

``make checks`` and ``make checks-eco`` now pass their flat timing on these
layouts, and the row ``check_flat_eco_setup`` has left signoff/pending. The
check still fails on its bad input, the top's constraints with a short
``clk_core`` period (``make check-cases``: ``flat_timing_short_period: caught
(negative slack)``).
