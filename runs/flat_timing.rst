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
