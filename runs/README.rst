Runs
====

Each row is a run that decided something. Slack is at the slow corner in
``func`` unless noted, hold at the fast corner. Paths through the SRAMs are
estimates, because the macros have typical timing views only. Records of the
runs are in the files named in the last column, and ``signoff.csv`` holds the
figures that the sign-off command compares with every later run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - area
     - record
   * - trial placement
     - ``dir_slice``
     - ``ea21f2d``
     - global placement, scan stitched
     - +70.4
     - 0
     - -6.5 (ideal clocks)
     - not routed
     - not routed
     - 51.3% utilization
     - trial_placement.rst
   * - trial placement
     - ``anchoveta_dir``
     - ``ea21f2d``
     - global placement, scan stitched
     - +61.4
     - 0
     - -6.3 (ideal clocks)
     - not routed
     - not routed
     - die 905.85 x 574.56 um
     - trial_placement.rst
   * - first sign-off
     - ``dir_slice``
     - ``cbd9516``
     - whole sign-off run, FAIL (crossings, coverage, mutants, record)
     - +18.5
     - 0
     - +8.9
     - 0
     - 0
     - 43,133 um2 die, 52.0%
     - slice_signoff_first.rst
   * - slice sign-off
     - ``dir_slice``
     - ``c3a9d9c``
     - whole sign-off run, SIGNOFF PASS
     - +18.5
     - 0
     - +8.9
     - 0
     - 0
     - 43,133 um2 die, 52.0%
     - dir_slice_signoff.txt
   * - CI dry run
     - both
     - ``ff151d1``
     - clean clone, empty HOME, ``.ci/run``: exit 0 in 16 minutes
     - +51.6 (slice, placed)
     - 0
     - -6.6 (ideal clocks)
     - not routed
     - not routed
     - top 32,959 cells at synthesis
     - this table
   * - top timing
     - ``anchoveta_dir``
     - flow before ``ff151d1``
     - routed; ``--only slack,electrical``, FAIL (slew)
     - slack check passes
     - 0
     - slack check passes
     - 0
     - 0 (router)
     - die 909.09 x 574.56 um
     - top_timing_first.rst
   * - top timing, second
     - ``anchoveta_dir``
     - ``257e36f``
     - routed; ``--only slack,electrical``, all slew items pass
     - +78.0
     - 0
     - +4.4
     - 0
     - 0 (router)
     - 67,756 cells, die 909.09 x 574.56 um
     - top_timing_first.rst
