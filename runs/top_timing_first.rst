First timing run of the routed top
==================================

The routed top (made by the flow as it stood before commit ``ff151d1``, with
the slices by their routed LEF and Liberty views) went through the sign-off command's timing and electrical
groups with ``--only slack,electrical``. A whole run of the top was not
started, because these two groups alone took 52 minutes and an earlier IR run
on the top's VSS net had been stopped for lack of memory.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 3095 s
           fail slew/func/SS: 48 pins over; worst rebuffer48946/A 0.4857 ns
           (at most 0.32), input47944/A 0.4836 ns (at most 0.32)
           fail slew/func/TT: 9 pins over
           fail slew/func/FF: 4 pins over
   PASS  slack        48 of 48 items passed, 3096 s
           note: timed by the project's Liberty views as given, not flat: dir_slice

Setup and hold pass in both modes at every corner. The slew misses sit on
long spine nets that timing repair had split with buffers but left over the
limit at the slow corner, the worst behind an input port buffer. They are
listed in signoff/pending. The next layout run repairs slew against the slow
corner's limit before timing.

Flat timing across the hierarchy, by the project's own script (``make
checks``) on the top's next layout, which repaired more of the spine (each
slice's netlist and parasitics linked under its instance):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, slow
     - +39.0
     - +4.7
   * - func, fast
     - +328.4
     - +9.0
   * - shift, slow
     - +361.2
     - +4.7
   * - shift, fast
     - +711.7
     - +9.0

The same run measured ``clk_core`` skew of 53.7 ps over all sinks at the top,
slices included (insertion 372 to 649 ps), and ``clk_mem`` skew of 10.8 ps.
Its scan check first failed on that layout: chain 10 (slice 5, chain 0)
seemed to stop at the slice's ``scan_out[0]``. Repair had put a
``CKINVDCx20`` inverter on that path, and the tracing script followed only
cells whose names begin with ``INV``. With clock-tree inverters followed too,
all 20 chains trace and shift intact.

Not run on the top: the whole sign-off run, so DRC, LVS, IR drop, power,
crossings, equivalence with the RTL, gate-level simulation and the levels
check are open.

Second run
----------

The link pins were moved to four M7 tracks apart, and the detailed-route stage
now gives double spacing and a new route to any link net over 200 ps of slew
on the extracted wires (16 nets). The router's own delay calculation gives
these 220 um wires about two thirds of the slew that sign-off gives, so the
flow bounds them below the libraries' 320 ps. The same ``--only
slack,electrical`` run on the final top layout (commit ``257e36f``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 3183 s
           fail pending/*: nothing fails under the pending row anchoveta_dir:electrical
   PASS  slack        48 of 48 items passed, 3184 s
   figures: period_ns=1.111 setup_slack_ns=0.077992 hold_slack_ns=0.004371

Every slew item passes, and the pending row was removed. The clocks check was
not rerun on this layout.
