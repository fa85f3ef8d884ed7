Design review
=============

Each row is a case that breaks the plan when it is worked through step by step,
with its severity, the fix now in the :doc:`specification` and the test or run
that covers it. The first two tables are the reviews of the plan. The third
holds cases that the protocol models and the RTL brought up later, in the same
form. The fourth holds the cases of the late change, which moved the memory
link after the base was routed. The fifth holds cases that the layout and its
sign-off runs brought up.

Directed cases are named after their row and run in ``+test=directed``,
``+test=reset_core`` or ``+test=reset_mem``. The counterexamples of the
:doc:`protocol_models` run under their own names in ``+test=protocol``, and a
model check is named with the broken variant that fails it. The
:doc:`verification` document describes the runs. Every run named here passes
on the current RTL unless its row says otherwise.

.. list-table:: First review
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Core 3 owns X and sends its writeback, but core 9's read of X reaches the
       slice first. The slice recalls X, core 3 no longer holds it and answers
       clean, and core 9 reads stale data.
     - high
     - Every writeback is answered. The core keeps the line in a writeback
       buffer until then and answers a recall from it dirty. The slice drops a
       coherent writeback from a core that is no longer the owner, and the
       runtime waits for the answers before it clears a range.
     - ``messages-collide`` (``NO_WRITEBACK_BUFFER``), cases
       ``dr1_recall_writeback``, ``dr1_nc_writeback_clear`` and
       ``recall_crosses_writeback``
   * - DR-2
     - A read for ownership sets M (3) in cycle 5, and a recall of the line
       reaches core 3 before its data. With one kind of invalidation, answering
       at once gives stale data, and waiting deadlocks a core that had dropped a
       shared copy.
     - high
     - INV carries a kind, invalidate a shared copy or recall an owned line. A
       core answers a recall after its pending ownership fill.
     - ``messages-collide`` (``ONE_KIND_AT_ONCE``, ``ONE_KIND_WAIT``), cases
       ``dr2_recall_before_fill``, ``dr2_dropped_shared``,
       ``recall_before_ownership_fill`` and
       ``shared_invalidation_during_upgrade``
   * - DR-3
     - Core 2 reads X from a busy slice and then Y from an idle one. Y's beats
       arrive first and are taken as X's.
     - high
     - A 4-bit request tag on REQ, returned on every RSP flit.
     - the scoreboard matches by core and tag in every run, and case
       ``dr3_out_of_order``
   * - DR-4
     - At 256 entries a tracker recalls W in way 0, two hits move the
       pseudo-LRU to way 0, and a new coherent read evicts way 0. W ends dirty
       at core 5 with no directory entry.
     - high
     - Trackers record the set and way they hold, victim choice skips held
       ways, a set with all ways held replays the request, and the walker comes
       back to held entries.
     - ``messages-victim`` and ``pipeline-resize`` (``VICTIM_NOT_SKIPPED``),
       cases ``dr4_victim_held`` and ``victim_skips_held_way``
   * - DR-5
     - With all trackers busy a ninth miss waits in cycle 4 and blocks the
       fills that would free a tracker. A second miss on a held line does the
       same.
     - high
     - A request that cannot go on leaves the pipeline and is replayed from its
       queue entry. Tracker operations and walker steps win arbitration.
     - ``pipeline-ways`` (``HOLD_IN_PIPELINE``, ``REQUESTS_FIRST``), cases
       ``dr5_trackers_full`` (16 misses on one slice),
       ``dr5_same_line`` and ``miss_behind_held_line``
   * - DR-6
     - At 1,024 entries line L is M at core 3 in set 133. The size drops to
       256, and before the walker reaches set 133 core 12 reads L, allocates a
       new entry in set 5 and gets stale data.
     - high
     - Coherent requests wait while the slice's walker runs, and no size
       packet is taken before the last one is answered.
     - ``messages-resize`` (``NO_RESIZE_REPLAY``), ``+test=resize``, cases
       ``dr6_resize_down``, ``dr6_resize_up`` and ``resize_with_traffic``
   * - DR-7
     - A dirty victim's beats are in the clock-crossing FIFO when ``rst_mem_n``
       is asserted. The FIFO is emptied, the write is lost without a report,
       and a later read returns old data.
     - high
     - Memory acknowledges writes, each memory request stays in its tracker
       until it is answered, and the slices send each unanswered request again
       after the restart pulse.
     - case ``dr7_dirty_victim`` in ``+test=reset_mem``, checked against the
       reference model, with the mid-traffic part of the same run. It
       passes since the bridge clears its per-slice credit count and write
       beat number on the restart pulse.
   * - DR-8
     - A slow read carries epoch 0, ``rst_core_n`` pulses twice, and a new miss
       reuses the tracker with epoch 0, so the old response fills the new line.
     - medium
     - The memory side counts requests in flight and drops responses after a
       core-domain reset until the count is zero. The core ports stay closed
       until then.
     - case ``dr8_double_reset`` with a slow memory
   * - DR-9
     - A allocates X in set s and writes in its cycle 5, and C reads set s in
       the same cycle. C either misses X's entry and overwrites it, or loses its
       read.
     - high
     - No operation issues in a cycle in which an update writes. Requests and
       tracker operations are at least three cycles apart, so each reads the
       arrays after the write before it, and a walker step right behind a write
       takes it from stage 5 (see DR-20).
     - ``pipeline-ways`` (``NO_WRITE_SLOT``, ``NO_BYPASS``), the assertion
       ``data_ops_spaced`` in every run, cases ``dr9_same_set`` and
       ``same_set_spacing``
   * - DR-10
     - The shipped SRAM models OR each write into the old word, so a sharer
       vector written from 0x0003 to 0x0004 reads back 0x0007.
     - high
     - The project's own plain-write models of the three macros, with
       ``rd_out`` unknown after a write or with ``ce_in`` low.
     - the SRAM model test of write, overwrite, neighbouring word and read
       after write on each model, run by hand
   * - DR-11
     - A slice has 1,664 SRAM inputs that need hold buffers, and repair grows
       the cells by 8 to 24%, which takes a 185 x 215 um slice past 53%.
     - medium
     - An outline of 199.04 x 216.00 um, sized for 53% after placement with
       hold buffers and 12% growth.
     - the floorplan check in CI, and the trial placement run at 51.3%
       (53.4% projected with hold buffers and repair). Not yet measured after
       routing.
   * - DR-12
     - The north row reaches the north edge under the link pins, so no top cell
       lies near them, and a 12 um channel holds about 770 tracks against about
       1,050 link signals.
     - medium
     - The link port registers sit on the north side of the spine, the wires
       cross the two middle slices on M7 only, and the port budget counts the
       220 um run. The ``clk_mem`` port allowance is 652 ps less
       clock-to-output.
     - port-path timing at the trial placement, estimated with ideal clocks.
       Core ports keep 152 ps of output and 192 ps of input slack, memory
       ports 410 ps or more. The late-change revision has not run.

.. list-table:: Second review
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - Core 9 holds X in M from before a task. The runtime sets a range with
       owner 3 that covers X, and core 3's non-coherent read of X returns the
       cache's old data while core 9's entry stays in the directory.
     - high
     - A range write that sets an entry valid starts every slice's walker to
       back-invalidate the directory entries inside the range, and is answered
       when all slices finish. Meanwhile the link's later requests are held and
       coherent requests wait.
     - ``messages-range`` (``RANGE_WITHOUT_WALK``, ``RANGE_NOT_HELD``), cases
       ``dr13_range_purge``, ``range_over_owned_line`` and
       ``request_behind_range_write``
   * - DR-14
     - Core 3 holds X shared and asks for ownership. Core 9's read for
       ownership recalls X from core 3 before the fill arrives, core 3 answers
       clean from its old copy, then takes the fill and writes, and both cores
       own X.
     - high
     - With an ownership request pending, a core answers a recall only after
       that fill, even when it holds a shared copy. It never requests a line
       that is in its writeback buffer.
     - ``messages-collide`` (``ONE_KIND_AT_ONCE``, ``REQUEST_IN_BUFFER``),
       cases ``dr14_upgrade_recall``, ``recall_before_ownership_fill`` and
       ``request_waits_for_writeback``
   * - DR-15
     - Core 4's shared read of X is taken, and core 7's read for ownership
       invalidates core 4 before the fill arrives. Core 4 acknowledges, then
       keeps the fill as a copy that no later invalidation reaches.
     - high
     - The core uses such a fill for the one read and does not keep the line.
     - ``messages-collide`` (``KEEP_STALE_FILL``), cases
       ``dr15_inv_before_fill`` and ``shared_invalidation_before_fill``
   * - DR-16
     - Core 2 drops a clean owned line without a message. Its next read for
       ownership finds M (2), the slice recalls the line from core 2, and core 2
       waits for its own fill, which waits for that answer.
     - high
     - Every owned line, clean or dirty, leaves by a writeback, and the core
       sends no new request for it until the writeback is answered.
     - ``messages-collide`` (``SILENT_CLEAN_DROP``), cases
       ``dr16_clean_owned`` and ``clean_owned_line_written_back``
   * - DR-17
     - ``rst_core_n`` is asserted while a dirty victim's write is half sent on
       the memory link. The fabric waits for the rest of the packet, the count
       of requests in flight never reaches zero, and the core ports never open.
     - high
     - A write goes onto the memory link only once its four beats are in the
       request FIFO, whose ``clk_core`` side a core-domain reset does not
       touch. A partial packet is dropped during the drain.
     - case ``dr17_write_in_flight``
   * - DR-18
     - After a core-domain reset alone the mesh stops keep their old credits and
       the cores keep lines that the new directory does not know. The cores can
       overrun the request FIFO or read stale data.
     - high
     - Cores and mesh stops on both links are reset with ``rst_core_n``. Every
       sender starts with zero credits and each receiver grants its full depth
       once ready, the cluster after its array clear.
     - case ``dr18_first_cycle``, and the four-state reset simulation of the
       RTL

.. list-table:: Cases found by the models and the RTL
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - Core 8 owns X dirty, and X becomes a directory victim whose recall is
       still unanswered. Core 0 sets a range over X. The purge finds no entry
       for X, the range write is answered, and core 0's non-coherent read
       returns the cache's old data before core 8's data arrive.
     - high
     - A walk ends only after a pass that finds no held entry in its range,
       and once no directory victim of the slice is busy, including victims
       started before the walk.
     - ``messages-range`` (``RANGE_IGNORES_VICTIMS``), case
       ``range_waits_for_victim``
   * - DR-20
     - Two hits in different ways issue one cycle apart. Each reads its beats
       in its own cycles 5 to 8, so beats of both lines reach the one
       way-select multiplexer and response port in the same cycles.
     - medium
     - Requests and tracker operations reserve the whole data array and issue
       at least three cycles apart, four after one that moves a line. A
       same-set request never issues in the next cycle, and reads the arrays
       after the write before it. Only walker steps keep a bypass from stage 5.
       This meets the requirements' next-cycle visibility of directory updates
       by never issuing a request that could miss it, not by the plan's bypass.
     - ``pipeline-ways``, whose issue rule allows every pattern of the RTL, the
       assertion ``data_ops_spaced`` in every run, cases ``dr9_same_set`` and
       ``same_set_spacing``
   * - DR-21
     - Core 0 reads four lines of one slice (512 bytes apart) back to back, and
       all hit. The slice holds four response credits, one line, and each comes
       back four cycles after its beat leaves, so it sends one line every ten
       cycles. Core 0 gets 0.4 beats per cycle instead of 1.
     - medium
     - Open. The requirement's rate holds when each link's requests spread over
       the slices, as consecutive lines do. A second line of buffer for each
       slice would cost about 4,500 registers in a top already at twice its
       size estimate.
     - not covered. ``+test=workload`` spreads its reads over the slices and
       measures 1.000.

.. list-table:: Late change
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-22
     - The 314 memory link pins move to the 32.2 um of south edge between the
       south-east slice (x 836.89 um) and the keep-out (x 869.09 um). Four M7
       tracks apart, as the core-link pins stand, and clear of the M7 strap
       pairs (every 10.8 um when the change was made, 10.584 um since the
       grid change for IR drop), about 110 of them fit.
     - high
     - The pins take every second free track of M5 and M7, 440 places. Their
       wires run only a few um to the port cells above them, so the coupling
       that set the core-link spacing does not arise.
     - ``make check-floorplan-eco``, the revision's sign-off run
   * - DR-23
     - A memory response bit now enters 250 to 300 um from its port register
       at the east end of the spine, through the input cell that hold repair
       had made a delay cell when the pin was next to the register. After
       the first route of the buffered nets, ``rsp_data_pin[43]`` missed setup
       by 46 ps at the slow corner.
     - high
     - Setup repair on the extracted wires after each route of the ECO, for
       up to three rounds.
     - the revision's sign-off run (slack), runs/eco_first.rst
   * - DR-24
     - Repaired on wires estimated from the placement, the 220 um link wires
       over the slices read 92 ps short at ``core1_rsp_data[87]`` and showed
       1,455 slew and capacitance misses that the extracted layout does not
       have. The repair then added 868 buffers and resized 1,862 cells.
     - medium
     - Every net keeps its extracted parasitics from the base, and only the
       unrouted nets of the moved pins are buffered for length.
     - runs/eco_first.rst

.. list-table:: Layout
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-25
     - The top's static drop analysis takes each slice as one load of about
       107 mA and draws it from the middle of each of the slice's 41 M6
       supply pins of each rail. With M7 pairs every 10.8 um and M8 straps
       every 25 um, that current ran 4 to 7 um along the 0.288 um M6 pins and
       up to 12.5 um along a 0.544 um M7 strap before it met M8: 4.57% on VDD
       and 4.81% on VSS at the slices, against 1.5%.
     - high
     - An M7 pair flanks each slice's middle (a pitch of 10.584 um, twenty
       to a slice pitch), M8 pairs of 2 um straps stand every 6 um, M9 straps
       of 2 um every 10 um for each rail, and V6 cuts stand 80 nm apart.
     - the top's whole sign-off run (ir), runs/top_signoff.rst
   * - DR-26
     - A slice M5 supply strap that crosses an SRAM's pin edge gets a via onto
       the SRAM's M4 supply pin 37 nm from the ends of the read-data wires at
       the neighbouring pins. The router's rules allow it; the design rules'
       M4 tip-to-tip spacing is 40 nm. The slice's own DRC sample of 88
       windows missed all 33 places, and the top's sample found 64 markers.
     - high
     - The slice's M5 pairs start 3.0 um from the core's edge, at least 1.6 um
       from every SRAM pin edge.
     - the slice's and the top's whole sign-off runs (drc),
       runs/top_signoff.rst
