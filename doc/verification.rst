Verification
============

The top-level testbench ``anchoveta_dir_tb`` checks ``anchoveta_dir`` at its
ports against a reference model written from the :doc:`specification` and the
:doc:`interface` document. It holds one instance of the design, named ``dut``,
sixteen core agents on the two links, a memory agent on ``clk_mem``, and the
model that every response, invalidation and memory transfer is checked
against. It reaches no signal inside the design and writes no file.

.. list-table:: Files
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``model/anchoveta_model_pkg.sv``
     - the reference model: memory image, line values and their history,
       copies held by the cores, range table, directory size, and the checks
   * - ``tb/anchoveta_tb_pkg.sv``
     - the core agents (requests, credits, writeback buffers, answers to
       invalidations) and the memory agent
   * - ``tb/anchoveta_dir_tb.sv``
     - clocks, resets, port drivers and monitors, watchdog
   * - ``tb/tb_helpers.svh``, ``tb/tb_runs.svh``
     - helper tasks and the runs
   * - ``tests/cases/*.svh``
     - one task for each directed case of the :doc:`design_review`, for
       each counterexample of the :doc:`protocol_models`, and for each case of
       the bench's own

Model
-----

Every value a core writes is a new version of its line, and every beat on a
link carries its line address, version, beat index and a check field. A beat
that names the wrong line or beat, or fails its check, is an error wherever it
appears. The model keeps, for each line, the versions in the order the cores
wrote them and the cycle of each write, the version held by memory, and what
each core holds (nothing, a shared copy, an owned copy, or a private copy
inside its own range), its writeback buffer and its outstanding reads, in the
order they were sent.

The model also keeps the range table and the directory size in force. A range
write or a size packet takes effect when its answer arrives. A request that
follows a range write on the same link already sees the new entry, as the
:doc:`interface` document requires, so the bench may send it before the answer.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - rule
   * - responses
     - Each is matched by core and request tag to an outstanding request, on
       the link of its core. Reads get four data beats in order, writebacks
       one writeback done, configuration packets done, or error for size code 3
       and kinds 2 and 3. ``rsp_data`` and ``rsp_beat`` are 0 on answers that
       carry no data. Packets are never interleaved.
   * - read values
     - A read returns a version that was the line's latest at some cycle from
       its request flit to its last data beat. A read that was outstanding
       beside another read of the same core for the line, and whose fill the
       core keeps, returns the line's last stored version.
   * - ownership
     - An ownership fill finds no other core holding the line, and a shared
       fill finds no owner unless an invalidation of that read reached the core
       before it. So no two cores ever hold write permission at once.
   * - invalidations
     - A shared invalidation goes only to a core that asked for the line since
       its last answer for it, and a recall only to a core that asked for
       ownership. Neither reaches a core inside its own range. The mask is not
       empty, and the transaction tag names the line's slice and a tracker
       below 12. A shared invalidation never reaches the owner, and a recall
       never reaches a core that only holds a shared copy.
   * - memory writes
     - Four beats of one line and version in order, never cut by another
       request. The version is one that a core wrote, and is never older than
       memory's or than that of a writeback of the line already answered. Memory requests name the line's slice and a tracker below 12,
       and no id is reused before its answer.
   * - credits
     - No flit without a credit in either direction. The cluster never grants
       more than 8 request, 8 acknowledge or 8 memory response credits, and
       holds all of them again whenever it is idle.
   * - resets
     - No core port shows a valid or a credit from the third cycle of a
       core-domain reset, and no memory port from the third cycle of a
       memory-domain reset. The first credit after a core-domain reset comes
       no earlier than 258 cycles after ``rst_core_n`` rises, when the array
       clear that starts two cycles after it has taken its 256 cycles. After a
       core-domain reset the cores have lost everything, memory holds the
       latest value of every line, and no write packet is left incomplete when
       the ports open.
   * - range writes
     - When a range write that sets an entry is answered, no core holds a
       coherent copy of a line inside the range. A coherent read by a core
       other than the owner that left the same link ahead of the range write,
       and is still outstanding then, must not be kept when its fill arrives.
   * - capacity
     - Whenever traffic has drained, the cores hold at most four lines of any
       directory set under the size in force, and no line inside a new range.
   * - replacement
     - After ten misses, one at a time, in an empty cache set, the tree
       pseudo-LRU has evicted the lines of ways 0 and 4, so the other eight
       lines hit and send no memory read. After fifteen such misses it has
       evicted ways 0, 4, 2, 6, 1, 5 and 3 in that order, so the last eight
       lines hit.
   * - memory merge
     - While slices 3 and 7 both hold memory reads behind a full request
       FIFO, column 3 takes them in turn, so two reads of one slice follow
       each other at the port only when the other slice has none left.
   * - end of run
     - Every request is answered (a request unanswered after 20,000 cycles
       stops the run), every line the run touched is read back and checked, and
       the watchdog ends a run after 400 us.

Core and memory agents
----------------------

The core agents keep the rules listed in the :doc:`interface` document under
*Rules for the cores*, with the recall rule that goes with a slice that
recalls a line also from its own owner. A core answers a shared invalidation
at once. A core that holds the line owned, or has it in its writeback buffer,
answers a recall at once and dirty from it, also while a second read of that
line is outstanding. A core that holds neither and has a read for ownership
of the line outstanding holds the recall until a fill of the line has arrived
and been used. It then answers dirty from the line if it owns it, waits for
the next fill if a read for ownership is still outstanding, and otherwise
answers clean. Every fill, also that of a second read, is kept as a grant,
except a shared fill that an invalidation overtook, which is used once and
not kept. Every owned copy, clean or dirty, leaves by a writeback, and no
request is sent for a line in the writeback buffer. Shared copies are dropped
without a message. A recall can be answered late (up to a run's recall
delay), which keeps a tracker busy.

A directed request can send a second read of a line while a read of the same
line by the same core is outstanding, and can ask for its request tag. The
agents keep the outstanding reads of a core for a line in the order sent, and
a fill completes the read whose tag it carries. Random traffic never sends a
second read.

The bench grants its response and invalidation credits, one per cycle, once a
link's first request credit shows that the cluster's ports are open. Credits
given while the cluster clears its arrays would be lost, and the specification
leaves open when the cluster starts to count them.

The memory agent grants up to 8 request credits once ``rst_mem_n`` is high,
and a case can hold them or space them by a random gap. It
answers reads with four beats of the version memory holds when it takes the
read, applies a write when its fourth beat arrives, and acknowledges it with one
flit. Latency is drawn for each request from the run's range, and answers leave
in the order they fall due. A memory-domain reset empties the agent's queues
and drops a write packet that is not whole, but keeps memory's contents.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - plusargs
     - what the run does
   * - ``+test=workload``
     - Warms the cache with eight lines for each core, then offers a hitting
       read on each link every four cycles, with the two links four slices
       apart (the sustained workload of the :doc:`specification`). Prints
       ``FIGURE hit_beats_per_link_cycle`` over a window of 1,000 cycles, the
       smaller of the two links, and fails below 1.0. The window's ends are
       printed as ``workload_window_start_ns`` and ``workload_window_end_ns``
       for the power figure. Then it offers a read on each link in every cycle
       for 300 cycles to fill every queue.
   * - ``+test=latency``
     - 48 uncontended hits one at a time: shared reads by the same core and by
       a second core, and reads for ownership by the only sharer. Prints
       ``FIGURE hit_latency_cycles`` (the largest) and fails above 9. No other
       run prints it.
   * - ``+test=coherent``
     - 3,000 cycles of random coherent traffic from all cores on shared lines
       crowded into a few directory and cache sets, with late recall answers
       and slow response and invalidation credits.
   * - ``+test=noncoherent``
     - Range entries for owners on both links, set from the other link over
       lines that other cores hold, private traffic inside them, writebacks and
       clearing, reads by other cores afterwards, reuse of an entry by an owner
       whose next requests follow the range write at once, a refused size
       code, and cases ``range_owner_on_link1`` and
       ``private_reads_during_resize``.
   * - ``+test=victims``
     - Cases ``cache_replacement_order``, ``cache_replacement_second_pass``,
       ``dirty_victim_trackers``, ``memory_merge_round_robin`` and
       ``directory_replacement_order`` in every slice, then eight owners in one
       directory set, 16 misses at once on one slice with slow memory, several
       misses on one line, then random traffic on crowded sets.
   * - ``+test=resize``
     - Resizes from 1,024 to 256 entries and back, to 512, the same size again,
       and two size packets from both links in one cycle, all under traffic,
       with a capacity check at 256 entries.
   * - ``+test=reset_core``
     - Cases ``dr18_first_cycle``, ``dr8_double_reset``,
       ``dr17_write_in_flight`` and ``directory_size_after_reset``, then
       traffic.
   * - ``+test=reset_mem``
     - A memory-domain reset in mid-traffic while a memory write is out, an
       access in the first cycle after it, then cases ``dr7_dirty_victim`` and
       ``partial_read_restart``.
   * - ``+test=directed``
     - The other cases of the design review, in order.
   * - ``+test=protocol``
     - The thirteen counterexamples of the :doc:`protocol_models`, each as
       the sequence given there, under the same names, with case
       ``walk_waits_for_last_invalidation`` after ``range_waits_for_victim``,
       then the cases of ``+test=ordering``.
   * - ``+test=ordering``
     - Cases ``range_purge_queued_read``, ``second_read_for_ownership``,
       ``resize_holds_queued_read`` and ``link_heads_alternate``, in order.
       The design's bench list already holds twelve runs, the most that the
       sign-off command takes, so ``+test=protocol`` runs these cases too,
       and this run serves to run them alone.
   * - ``+test=random +seed=N``
     - Random latencies, credit rates, recall delays and mix, a resize and a
       range for one core, all drawn from the seed.

.. list-table:: Directed cases
   :header-rows: 1
   :widths: 28 10 62

   * - case
     - finding
     - sequence
   * - ``dr1_recall_writeback``
     - DR-1
     - Core 3's dirty writeback and core 9's read of the line, at offsets of -4
       to 4 cycles.
   * - ``dr1_nc_writeback_clear``
     - DR-1
     - A private writeback answered, the range cleared, and core 9's read at
       once.
   * - ``dr2_recall_before_fill``
     - DR-2
     - Core 3's ownership fill held back on link 0 while core 12's read recalls
       the line, then the same race at four offsets without holding.
   * - ``dr2_dropped_shared``
     - DR-2
     - Invalidation of a silently dropped copy, also while that core asks for
       ownership itself.
   * - ``dr3_out_of_order``
     - DR-3
     - A miss on slice 1 and then a hit on slice 2 from core 2. The hit must be
       answered first.
   * - ``dr4_victim_held``
     - DR-4
     - At 256 entries, new lines allocated in a full set while recalls are
       answered up to 150 cycles late, with hits between them.
   * - ``dr5_trackers_full``, ``dr5_same_line``
     - DR-5
     - 16 misses at once on slice 5, and four requests for one missing line
       among eight other misses.
   * - ``dr6_resize_down``, ``dr6_resize_up``
     - DR-6
     - An owned line in a set that moves, read by another core 0 to 3 cycles
       after the size packet.
   * - ``dr7_dirty_victim``
     - DR-7
     - ``rst_mem_n`` while a dirty victim's write packet is arriving, then
       every line read back.
   * - ``dr8_double_reset``
     - DR-8
     - Two core-domain resets while memory answers old misses after 200 to 300
       cycles, then new misses on the same trackers.
   * - ``dr9_same_set``
     - DR-9
     - Two allocations in one directory set 1, 2 and 3 cycles apart, from two
       links and from one, then ownership requests that must invalidate both
       readers.
   * - ``dr13_range_purge``
     - DR-13
     - A range for core 3 over a line owned by core 9, core 3's private read of
       core 9's data, and the line handed back.
   * - ``dr14_upgrade_recall``
     - DR-14
     - Core 3 upgrades a shared copy, its fill is held back, and a shared read
       or a read for ownership recalls the line first.
   * - ``dr15_inv_before_fill``
     - DR-15
     - Core 4's shared fill held back while core 7 takes ownership. The fill
       is used once.
   * - ``dr16_clean_owned``
     - DR-16
     - A clean writeback by core 3 meets core 12's request, and core 3 asks
       again as soon as its writeback is answered.
   * - ``dr17_write_in_flight``
     - DR-17
     - ``rst_core_n`` on a write packet's first beats, or while its answer is
       pending, three times.
   * - ``dr18_first_cycle``
     - DR-18
     - ``rst_core_n`` while a writeback or dirty answer is part-way through its
       flits, with response and invalidation depths of 2 and 1 afterwards, and
       a request on each link in the first cycle it holds a credit.

.. list-table:: Cases of the bench's own
   :header-rows: 1
   :widths: 28 72

   * - case
     - sequence
   * - ``cache_replacement_order``
     - Ten shared reads of new lines in one cache set of each slice, one at a
       time, then the eight lines that must stay cached read again.
   * - ``dirty_victim_trackers``
     - Eight dirty lines fill a cache set that an owned line has left. The
       owner's writeback of that line, and then a new read, each evict a
       dirty line with the slice idle, and every line is read back.
   * - ``memory_merge_round_robin``
     - Request credits held while misses of slices 0 to 2 fill the request
       FIFO and six misses wait in each of slices 3 and 7, then released one
       every 12 to 20 ``clk_mem`` cycles.
   * - ``range_owner_on_link1``
     - Range entry 7 for core 9, sent from link 0, over six lines of one
       directory set that core 9 then owns privately, and the range cleared.
   * - ``cache_replacement_second_pass``
     - Fifteen shared reads of new lines in one cache set of each slice, one
       at a time, then the last eight lines read again, which must hit.
   * - ``private_reads_during_resize``
     - A range for core 3 over twelve lines of slice 0, and core 3's private
       reads of them every 30 cycles while a resize to 512 entries, sent from
       link 1, walks the directory. At least eight reads must be sent before
       the size packet is answered.
   * - ``directory_size_after_reset``
     - A size packet for 256 entries, a core-domain reset, then shared reads
       by cores 0 to 7 of eight lines of slice 0 that share one directory set
       at 256 entries but fall two into each of four sets at 1,024. No
       invalidation may follow.
   * - ``partial_read_restart``
     - Six misses on slice 0. Once memory has sent beats 0 and 1 of the read
       for tracker 4, the memory agent sends nothing more until both beats have
       left the response FIFO, and the memory domain is then reset. Every read
       must return its own four beats.
   * - ``range_purge_queued_read``
     - Memory answers every read after 3,000 cycles, and sixteen misses of
       cores 8 to 15 on link 1 hold the six trackers of slice 2. Core 1's
       shared read of line 0x4000002 then waits in slice 2 while core 0's
       range write over lines 0x3FFFFF2 to 0x4000012 follows it on link 0 one
       cycle later. The same read is then sent with slice 2 idle and the range
       write one to four cycles behind, and once from behind a full queue of
       slice 2, so that it is still on its way from dispatch when the range
       write is taken. Core 1 must keep no copy, and after the range is
       cleared a read for ownership by core 9 must invalidate nobody.
   * - ``second_read_for_ownership``
     - Memory answers every read after 150 cycles. Core 1 sends two reads for
       ownership of line 0x5C0048, tags 13 and 12, two cycles apart, and core
       9 a shared read of the line with the second. Then core 9's read
       follows 200 or 260 cycles later, so that the second read reaches slice
       0 first, also with a shared second read, and once with core 1's fills
       held on link 0 while both recalls overtake them. Both of core 1's
       reads must be answered, with a single writer, and a second read
       returns the value that core 1 stored after its first fill.
   * - ``resize_holds_queued_read``
     - In each slice, core 3 owns and writes a line whose directory set
       moves at 256 entries. With memory answering after 300 cycles, core 4's
       miss holds another line of the slice, core 5's read of that line waits
       at the head of link 0, and core 6's read of the moved line waits behind
       it when core 12 sends a size packet for 256 entries. Core 6's reads
       must wait for the resize walk and return core 3's values.
   * - ``walk_waits_for_last_invalidation``
     - Cores 2 and 10 share a line of slice 1 in directory set 255, the last
       set that a walk reads, and core 0 sets a range over it while core 10
       holds its acknowledge. Then cores 4 and 12 share a line of slice 2 in
       set 255, which no longer indexes at 256 entries, and core 0 sends a
       size packet for 256 entries while core 12 holds its acknowledge. Each
       held core must receive the walk's invalidation, and neither answer may
       come in the 100 cycles that follow while the acknowledge is held.
   * - ``link_heads_alternate``
     - In each slice, link 1 sends twelve hits back to back and core 2 one hit
       on link 0 a cycle after the first. Core 2's hit must be answered
       within the first four, because the slice takes the heads of the two
       links in turn.

The cases of ``+test=protocol`` follow the steps of the
:doc:`protocol_models` literally, with core 0 and core 1 on link 0 and core 8
on link 1. Where a step delays a core's responses, the bench holds that link's
response credits until the cluster has spent its own. Where it holds an
acknowledge, the core's answers wait in its agent. A case whose race depends on
timing fails when the race does not happen, so that a change of timing cannot
turn it into a test of nothing. The same holds for ``dr2_recall_before_fill``,
``dr3_out_of_order``, ``dr14_upgrade_recall``, ``dr15_inv_before_fill``,
``range_purge_queued_read`` (each request must leave its link in the cycle
given, and the first read must wait for a tracker),
``second_read_for_ownership`` (the second read must be answered before core
9's where it is sent first, and the held fills must meet a recall),
``resize_holds_queued_read`` (core 5's reads must wait for core 4's misses)
and ``walk_waits_for_last_invalidation`` (each walk must invalidate the held
core).

Running the bench
-----------------

The sign-off command builds the bench with Verilator (``--binary --timing``)
and runs each entry of the design's bench list from the project's root, with
``+period_ns`` for ``clk_core`` added last. ``clk_mem`` always runs at 1.25 ns, starting at a phase that the seed picks.
A run passes when its last line is ``BENCH PASS``. To run one by hand, build the
same way with ``tb`` and ``tests/cases`` on the include path and call the
binary with the plusargs of the table.

.. list-table:: Plusargs
   :header-rows: 1
   :widths: 25 75

   * - plusarg
     - effect
   * - ``+test=NAME``
     - the run, default ``random``
   * - ``+seed=N``
     - seed of every random choice, default 1
   * - ``+case=NAME``
     - in ``directed``, ``protocol``, ``ordering``, ``reset_core`` and
       ``reset_mem``, runs that case alone (``mid_traffic`` names the first
       part of ``reset_mem``)
   * - ``+trace``
     - prints every flit on the core and memory links
   * - ``+period_ns=T``
     - ``clk_core`` period, default 1.111
   * - ``+watchdog_us=T``
     - watchdog, default 400

Own checks
----------

The sign-off command judges the bench, the netlists and the layouts. The
project's own scripts cover what it does not: the scan chains, unknown values
after reset, timing across the hierarchy and the layout targets of the
specification. ``make checks`` runs them on the base top and ``make
checks-eco`` on the late change. Each check has a bad input in
``tests/cases``, and ``make check-cases`` counts the check as working only
when it fails there for the planted fault.

.. list-table::
   :header-rows: 1
   :widths: 24 32 44

   * - check
     - script
     - bad input and the failure it must give
   * - floorplan and scan stitching (CI)
     - ``scripts/check_floorplan.py``
     - ``dir_slice_routed_to_m7.tcl``: the slice routed above M6.
       ``eco_pin_in_keepout.py``: a memory link pin under the keep-out.
   * - scan shift through every chain
     - ``scripts/scan_chains.tcl``, ``tb/scan_shift_tb.sv``
     - ``scan_enable_cut.tcl``: one flop's scan enable tied low, which only a
       shift shows
   * - no unknown control output after reset
     - ``tb/reset_x_tb.sv``
     - ``reset_x_inv_mask.sed``: the invalidation mask driven while no
       invalidation is sent
   * - flat timing across the hierarchy
     - ``scripts/flat_timing.tcl``
     - ``flat_timing_short_period.sed``: ``clk_core`` at 770 ps
   * - layout targets: utilization, channels, aspect, keep-out, SLVT share,
       clock skew and insertion, IR split
     - ``scripts/check_targets.py``
     - ``targets_wide_channel.tcl``: a 15 um channel and a cell in the
       keep-out

Results
-------

All twelve runs of the bench list and ``+test=ordering`` pass against the
current RTL. The twelve take about 5 s of simulation together, and
``+test=ordering`` takes about 1 s for 22 us of simulated time. The coverage
check of the top reaches 99.6% of the lines and 99.4% of the branches with
the bench list alone.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - figure or run
     - result
     - limit
   * - ``hit_latency_cycles``
     - 8
     - at most 9
   * - ``hit_beats_per_link_cycle``
     - 1.000
     - at least 1.0
   * - other runs
     - pass
     -

In the release 1.3 run, the mutants check of the top catches 28 of 30
mutants drawn over all modules (at least 26 needed) and 17 of 20 in control
logic (at least 14). Its draw holds the five survivors below, each argued to
change no output, or one that the specification leaves free. The table also
holds three mutants that a directed case catches, with the case:
``directory_replacement_order``, ``resize_holds_queued_read`` and
``link_heads_alternate``. The arguments were checked by running all twelve
runs on a copy of the RTL of ``94f718c`` with all five mutations applied by
hand, which passed, but they are not proved.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - status
   * - ``slice_walker.sv`` line 104, ``row`` cleared while ``start`` is low
     - Equivalent. The mutant clears ``row`` in the walker's first idle cycle
       after a walk instead of at the next ``walk_start``. The row is read only
       while the walker steps, and not in the ``EARLY`` state that a range
       purge passes through first, so every walk still begins at row 0 unless
       ``start`` arrives in that first idle cycle. It never does, because the
       configuration unit registers ``walk_done``, answers the packet and takes
       another before it sends ``walk_start``, which the slice registers again.
       The walker therefore idles at least four cycles with ``start`` low.
   * - ``slice_rsp_out.sv`` line 67, ``rsp_data`` loaded in every cycle
     - Equivalent at the ports of ``anchoveta_dir``. The mutant changes
       ``rsp_data`` only in cycles in which ``rsp_valid`` is low. The top's
       response buffer stores a beat only with ``rsp_valid``, and passes
       ``rsp_data`` to the merge only while it is empty and ``rsp_valid`` is
       high, so no register of the top takes the changed value. The
       :doc:`interface` document does not define ``rsp_data`` of ``dir_slice``
       while ``rsp_valid`` is low.
   * - ``slice_tracker.sv`` line 158, beat count cleared on the other outcomes
       instead of a memory read
     - Equivalent. A tracker reaches an outcome only after its invalidation or
       memory wait state, and leaves each with the count at 0. A dirty
       acknowledge and read data are four beats, which wrap the count, a clean
       acknowledge does not count, and the restart pulse clears it. Under the
       rules for the cores only the owner answers dirty, so no tracker takes
       two dirty answers. Clearing a count that is already 0 changes nothing.
   * - ``slice_pipeline.sv`` line 1017, no reissue updates the directory
       pseudo-LRU
     - Caught by case ``directory_replacement_order`` in ``+test=victims``.
       The mutant takes the reissue out of the pseudo-LRU update, so a line
       that a recall or invalidation hands to a new owner is never marked as
       used. The case fills a directory set in every slice, gives the line of
       way 0 to a new owner, and allocates a fifth line. The tree must then
       evict way 2. With the mutant in slice 0, that slice evicts the new
       owner's line and the run fails.
   * - ``dir_slice.sv`` line 226, ``purge_mark`` without ``!walk_resize_q``
     - Caught by case ``resize_holds_queued_read`` in ``+test=ordering``. The
       mutant counts the queued requests as early on a resize walk as well,
       so a coherent read that waits in the slice when the walk starts issues
       under the new size before the walker has removed the line's entry
       under the old one. In slice 3, core 6 then reads the cache's stale
       copy while core 3 still owns the line, and the run fails on the read
       value and ownership checks.
   * - ``slice_pipeline.sv`` line 1191, ``link_pointer`` stuck at 1
     - Caught by case ``link_heads_alternate`` in ``+test=ordering``. With the
       pointer stuck, link 1's head wins every issue slot in which it is
       eligible, so core 2's hit on link 0 waits for all twelve hits of link 1
       and the run fails.
   * - ``memory_chain_stage.sv`` line 46, column 1 pointer moved while locked
     - Equivalent. While a write packet holds the stage, only its source can be
       granted. Its first beat was taken unlocked and set the pointer past that
       source, so each locked take writes the same value again.
   * - ``slice_trackers.sv`` line 115, tracker 3's victim beats taken without
       ``victim_valid``
     - Equivalent. The change matters only while the tracker is in its victim
       state. The tracker is allocated in the cycle that the data sequence
       reads the first victim beat, so it enters that state with the first
       beat, the four beats follow in consecutive cycles, and it leaves on the
       fourth. ``victim_valid`` is high in every cycle of that state.

A hand mutation outside the draw, ``slice_clear.sv`` line 15 with ``ready``
reset to 1, raises every slice's ``ready`` from reset, so the top opens the
core ports as soon as its own 8 cycles have passed instead of after the
array clear. The pipeline issues nothing while the clear runs, so the
requests that the bench sends in that window wait in the slices, and no
check but the first-credit check of the resets row above sees the change.
That check catches it: on a copy of the RTL of
``58804e8`` with the mutation applied, each of the twelve runs fails in the
simulator, with the first credit after power-up 11 cycles after
``rst_core_n`` rose and that after a later core-domain reset 11 to 88 cycles
after it, where the drain is not longer than that. The unchanged RTL gives
its first credit 260 cycles after ``rst_core_n`` rose, or 299 where the
drain of a slow memory ends later.

The mutants check of ``dir_slice`` runs the same testbench against each
mutant of the slice. In the release 1.3 run it catches 28 of 30 mutants (at
least 85% needed) and 18 of 20 in control logic (at least 70%), and leaves
four survivors: ``slice_rsp_out.sv`` line 45, ``slice_pipeline.sv`` lines
1089 and 1296, and ``slice_walker.sv`` line 104, each argued equivalent
below. The table also holds three mutants that the bench of release 1.0 left
alive, with the case that catches each. Each survivor was applied by hand to
a copy of the RTL of ``0247ff9`` in every slice, and all twelve runs passed on
that copy in the simulator. That was not repeated on later RTL, and the
arguments are not proved.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - status
   * - ``slice_tracker.sv`` line 155, tracker 4's beat count cleared by the
       restart pulse in its issued state instead of its memory wait state
     - Caught by case ``partial_read_restart`` in ``+test=reset_mem``. In the
       issued state the count is already 0, so a tracker that holds part of
       a read answer when the restart pulse arrives keeps its count. It then
       stores the first beats of the read sent again behind the stale ones,
       and completes after two of them. The core receives the old
       beats 0 and 1 and the new beats 0 and 1 in place of beats 2 and 3, and
       the run fails on the beat check.
   * - ``slice_rsp_out.sv`` line 45, ``rsp_status`` reset to 1
     - Equivalent at the ports of ``anchoveta_dir``. The register takes a new
       value with the slice's first response flit, so the change is seen only
       while ``rsp_valid`` is low. The top's response buffer stores a beat
       only with ``rsp_valid``, and the merge grants only a slice whose head
       is valid, so no register of the top takes the changed value. The
       :doc:`interface` document does not define ``rsp_status`` of
       ``dir_slice`` while ``rsp_valid`` is low.
   * - ``slice_plru.sv`` line 25, bit 4 of the cache pseudo-LRU read as 0
     - Caught by case ``cache_replacement_second_pass`` in ``+test=victims``.
       Bit 4 chooses between ways 2 and 3, so the mutant always evicts way 2
       of that pair. The ten misses of ``cache_replacement_order`` never choose
       the pair after way 2 has been used last. The fifteenth miss of the new
       case does, and must evict way 3. The mutant evicts way 2 in every slice,
       and the line it held is read from memory again.
   * - ``slice_pipeline.sv`` line 1089, ``s5_walk_stall`` reset to 1
     - Equivalent. The register is loaded in every cycle out of reset, so the
       reset value lasts only until the first edge after reset. The walker
       reads it only with a walk step valid in stage 5, and ``s5_valid`` is
       also reset. No operation reaches stage 5 before the array clear has
       ended 256 cycles later.
   * - ``slice_walker.sv`` line 104, the ``IDLE`` case match taken as true in
       the logic of ``size``
     - Equivalent. The mutant loads ``size`` on ``start`` with
       ``start_resize`` in any state, not only when the next state is
       ``IDLE``. The top sends ``walk_start`` only to an idle walker, since the
       configuration unit takes one packet at a time and starts the next walk
       only after the last ``walk_done``, and the walker leaves ``IDLE`` only on
       ``start``. The sign-off mutants run after the new cases still lists it.
       A different hand mutation, which loads the size in every idle cycle in
       which ``walk_resize`` is high, reloads the last size packet's size
       after a core-domain reset, where the :doc:`specification` requires
       1,024 entries. Case ``directory_size_after_reset`` in
       ``+test=reset_core`` catches that one and stays as a test of the reset
       value: it fills one directory set at 256 entries with eight lines that
       need no victim at 1,024.
   * - ``slice_pipeline.sv`` line 302, link grant without ``!walk_request``
     - Caught by case ``private_reads_during_resize`` in
       ``+test=noncoherent``. While a walk runs only non-coherent heads are
       eligible. The mutant grants such a head in the same cycle as a walk
       step. The step is issued, but the link is marked in flight and nothing
       retires it, so that link of the slice stalls. Core 3's first private
       read is never answered and the run stops at the request timeout.
   * - ``slice_pipeline.sv`` line 1296, ``d1_rsp_array`` without reset
     - Equivalent. At the first edge of a core-domain reset the register takes
       one more value from the data stage, and 0 from the second edge on,
       because the data sequence is reset at the first. It only raises the
       response register's ``flit_valid``, and that register holds
       ``rsp_valid`` low for as long as ``rst_core_n`` is low, so only
       ``rsp_data`` changes while ``rsp_valid`` is low. The slice always sees
       at least two edges of reset, because the top's synchronizer releases it
       two cycles after ``rst_core_n`` rises.
