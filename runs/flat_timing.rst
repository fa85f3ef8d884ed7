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

