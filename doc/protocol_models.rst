Protocol models
===============

The coherence protocol and the slice pipeline are checked in two Murphi models
under ``model/murphi``. The message model (``messages.m``) holds the cores, the
four link channels, the top's range check and configuration unit, and one
slice with its directory, trackers and walker. The pipeline model
(``pipeline.m``) holds one slice cycle by cycle, from arbitration to the cycle-5
write, with the tag and directory tables, the replacement state and the
trackers. Both are written for rumur and run at the smallest sizes at which
requests collide. The range-table and resize scheme follows *Runtime-Assisted
Deactivation in Task Parallel Programs*, sections III-C and III-D.

Running the models
------------------

You run every check with ``make model`` at the top level, or directly:

.. code-block:: sh

   make -C model/murphi            # the eight checks, each must pass
   make -C model/murphi broken     # the broken variants, each must fail
   make -C model/murphi messages-range BROKEN=RANGE_WITHOUT_WALK EXPECT=fail

Each check copies its model into ``build/murphi``, sets the constants listed
in the Makefile, generates C with ``rumur --threads 4 --deadlock-detection
stuck``, compiles it with ``gcc -O2 -mcx16`` and runs it under a 300 s limit.
A check fails on any error, on a run past the limit, and in ``broken`` on a
variant that passes. The full log of each run, with the error trace, is left
in ``build/murphi/CHECK.log``.

Message model
-------------

Every core keeps, for each line, its cache state (invalid, shared or owned), a
data value, at most one outstanding read, and a one-entry writeback buffer.
Cores follow the rules in ``doc/interface.rst``. A core may store into an
owned line, drop a shared copy silently, and write back an owned line at any
time when no read of that line is outstanding.

With ``SECOND_READ`` set, a core can send a second read of a line, shared or
for ownership, while its first read of that line is outstanding, so it has at
most two. Its fills arrive in the order of its reads, and each one is kept as
the fill of a single read. A core answers a recall at once from an owned line
or from its writeback buffer, also while a read of the line is outstanding.
A core that holds neither and has a read for ownership of the line outstanding
holds the recall until the fill of that read has arrived and been used, and
then answers dirty. Otherwise it answers clean.

The channels are modelled as follows.

.. list-table::
   :header-rows: 1

   * - channel
     - model
   * - REQ
     - one FIFO per link into the top, then one ingress FIFO per link in the
       slice, which issues only the head of each
   * - RSP
     - one FIFO per core, so the fills of one slice reach a core in order
   * - INV
     - one FIFO per core, with no order against RSP, so an invalidation can
       overtake a fill
   * - ACK
     - one FIFO per link, always sunk

The slice's cache and memory are merged into one value per line. The slice
processes a message in one step. A request that cannot go on is not issued,
which has the same effect as a replay because a replay changes no state.
Trackers hold a line, and request trackers also hold their directory way. A
read that finds the entry in M for its own core recalls the line from that
core, like a read that finds another owner.

When a range purge starts, each ingress FIFO counts the requests that it
holds. Those requests were checked against the old table, and they go on
issuing during the walk. The walker reads no set until both counts are zero,
so the purge finds the entries that they allocate.

The task runtime is modelled on core 0, which owns the range entry. It writes
the entry only when no core has a request for the range's line outstanding,
and it clears the entry only after it has written back or dropped its copy
and got writeback done. With ``REQUEST_AHEAD`` set, a request of the other core
on link 0 may still be outstanding when the entry is written, so it is ahead
of the range write on the link. The owner then sends no writeback of the
range's line until the range write is answered. Other cores send no request for the line from the
range write until the clear is answered, but their writebacks may still be in
flight. A size packet can be sent by the last core whenever the previous one
has been answered.

Coherence is checked with a single data bit per line and a record of the last
value stored (``lastWrite``). A data response that is not the last value
stored fails at once, and so does any valid copy in a core that differs from
it.

Pipeline model
--------------

Each clock edge decides the operation in cycle 4, arbitrates the next one in
cycle 3 and writes the tables of the operation in cycle 5, in that order.

.. list-table::
   :header-rows: 1

   * - cycle
     - work in the model
   * - 3
     - arbitration in the order tracker operation (fill or acknowledge
       completion), walker step, then requests from the two links in either
       order, and the tag and directory read. No operation is arbitrated in a
       cycle in which cycle 5 writes.
   * - 4
     - the set from the SRAM, or from cycle 5 by the bypass when the set is
       the same, tag and directory compare, victim choice skipping held ways,
       tracker allocation, replacement update, replay
   * - 5
     - write of the whole tag and directory word when the operation changed it

The model keeps a reference copy of both tables that is updated in cycle 4. A
lookup that sees anything other than the reference copy fails as a stale set.
The cores are reduced to the copies that the slice has granted to them. They
send requests, drop shared copies and answer invalidations at any time, and
memory answers a read at any time.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - check
     - model
     - size
   * - ``messages-collide``
     - messages
     - 3 cores (two on link 0, one on link 1), 1 line, 2 trackers
   * - ``messages-victim``
     - messages
     - 3 cores, 2 lines in one directory set of 1 way, line 1 used by core 2
       only, 2 trackers
   * - ``messages-range``
     - messages
     - as ``messages-victim``, with one range entry over line 0 owned by core 0
   * - ``messages-resize``
     - messages
     - 2 cores (one on each link), 2 lines, line 0 used by core 0 only, a
       directory of 2 sets of 1 way at the large size and 1 set at the small
       size
   * - ``messages-second``
     - messages
     - 2 cores (one on each link), 1 line, 2 trackers, second reads
   * - ``messages-purge``
     - messages
     - 3 cores (two on link 0, one on link 1), 1 line, one range entry over it
       owned by core 0, a request of core 1 ahead of the range write, ingress
       FIFOs of 2 entries, 2 trackers
   * - ``pipeline-ways``
     - pipeline
     - 2 links, 3 lines in one directory set of 2 ways, line 2 used by link 1
       only, a tag table of one way, 2 trackers
   * - ``pipeline-resize``
     - pipeline
     - 2 links, 2 lines, a directory of 2 sets of 1 way at the large size and
       1 set at the small size, resize walker, 2 trackers

Lines are restricted to some cores because the full sizes ran past the time
limit (47 million states after 300 s for ``messages-resize`` with both cores
on both lines). Every collision listed below still occurs at these sizes.
``messages-purge`` needs ingress FIFOs of two entries, because the top takes a
configuration packet only when the slice's FIFO on its link has room, and with
one entry no request can wait in that FIFO when the purge starts.

What the models leave out
-------------------------

The message model leaves out the memory link and cache misses, beats, request
tags, credits beyond the queue depths, more than one slice, more than one range
entry and the configuration error status. Second reads are checked only in
``messages-second``, with one line and without range or size packets. A
request ahead of the range write is checked only in ``messages-purge``, and
only on the owner's link, because the task runtime still keeps the other link
free of requests for the range. One slice stands for all eight, so
the configuration unit waits for one walk. The pipeline model leaves out data
values, writebacks, non-coherent requests, range walks, the data SRAM, the
memory write of dirty victims and the response and invalidation queues. Its
replacement state is one bit for two ways.

Neither model has resets. A core-domain or memory-domain reset alone, and an
access in the first cycle after each, are questions of draining and of closed
ports rather than of interleaved messages, so they need no Murphi model and
are covered by the testbench.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - check
     - models
   * - ownership
     - invariant ``single writer`` (an owned copy excludes every other copy),
       invariant ``one tracker per line``, and in the pipeline model
       ``directory records every copy`` and ``one entry per line``
     - both
   * - range purge
     - ``coherent read inside an answered range``: no coherent read of a line
       in the range issues after the range write is answered
     - messages
   * - data
     - ``read returns stale data`` on every data response,
       ``copies hold the latest write``, and ``lookup saw a stale directory
       set`` or ``stale tag`` in cycle 4
     - both
   * - order
     - ``request checked against the wrong range table``: a request compares
       with the range table as its core expects from the packets it sent
       before it on its link
     - messages
   * - deadlock
     - the environment may stop starting work at any point (``start
       draining``), after which only answers are allowed. A state in which
       nothing can happen before every transaction has ended fails as a
       deadlock. In the pipeline model, eight cycles without progress while
       no tracker waits on a core or memory also fail.
     - both
   * - unexpected message
     - every message that its receiver does not expect is an ``error``, for
       example an acknowledge that no tracker waits for, data without a
       request, a fill of an owned line, or a shared invalidation of an owned
       line
     - both

Decisions
---------

The specification leaves these points open. The models fix them as follows, and the RTL
must do the same or show that its choice is also safe.

* The slice issues each link's requests in order. A replayed request stays at
  the head of its ingress queue and blocks the link's later requests.
* A recall invalidates the owner. A shared read that needed a recall leaves
  the line shared by the requester alone.
* A read for ownership that hits a shared entry gets the whole line, also
  when the requester is a sharer.
* A request tracker holds its line and way. Either the final directory state
  is written in cycle 4 (pipeline model) or it is written when the tracker
  completes (message model). Both are safe because no other request reaches
  the line while it is held.
* A directory victim tracker holds only its line. The new entry uses the way
  at once.
* The range entry is in force from the cycle in which the configuration unit
  takes the packet. The link that sent it is held until the completion.
* A walker that meets an entry held by a tracker waits at that entry.
* A read from the core that the directory records as owner is legal only as a
  second read, while the core holds the line, has it in its writeback buffer,
  or still waits for its first read. Any other such read breaks the rules for
  the cores and is treated as an error.
* Used, for a core that holds a recall until its ownership fill, means one
  store into the line.
* A core with a second read outstanding holds a recall until the fill of its
  read for ownership, not until the next fill. After a shared read and a read
  for ownership, the first fill is shared, and a core that answered clean
  after it would then keep the ownership fill while the recall's requester
  also held the line.
* A core sends no writeback of a line while it has a read of that line
  outstanding. Such a writeback reaches the slice after the read. If the read
  is granted M to the same core, the writeback removes the new entry while
  the core keeps the fill as owned, and if another core stored into the line
  in between, it writes older data over that store. The model found both
  orders when the writeback was allowed.
* With a request of another core ahead of the range write, the owner sends no
  writeback of the range's line until the range write is answered. Taken
  after the range write, the writeback is non-coherent and is written into
  the cache. If the request ahead recalled the line from the owner's buffer
  and its core stored, the writeback overwrote that store.

Results
-------

All eight checks pass. The figures are from one run with 4 threads, which took
7.5 minutes with generation and compilation. The broken variants take about
3 minutes, almost all of it compilation, and each fails within its first
200,000 states. Their state counts vary a little from run to run because the
search is parallel, and for the same reason a variant can stop at a different
property from one run to the next.

.. list-table::
   :header-rows: 1

   * - check
     - states
     - rules fired
     - time
   * - ``messages-collide``
     - 118,020
     - 381,310
     - under 1 s
   * - ``messages-victim``
     - 14,133,448
     - 60,850,256
     - 118 s
   * - ``messages-range``
     - 17,057,680
     - 74,296,104
     - 147 s
   * - ``messages-resize``
     - 8,270,432
     - 34,401,836
     - 48 s
   * - ``messages-second``
     - 65,732
     - 221,552
     - 1 s
   * - ``messages-purge``
     - 176,352
     - 578,752
     - 1 s
   * - ``pipeline-ways``
     - 6,234,886
     - 26,444,475
     - 52 s
   * - ``pipeline-resize``
     - 1,818,450
     - 8,104,135
     - 11 s

Each broken variant fails as follows. The variant is set with ``BROKEN``.

.. list-table::
   :header-rows: 1

   * - variant
     - check
     - property that fails
     - case
   * - ``NO_WRITEBACK_BUFFER``
     - ``messages-collide``
     - read returns stale data
     - ``recall_crosses_writeback``
   * - ``ONE_KIND_AT_ONCE``
     - ``messages-collide``
     - read returns stale data, or single writer
     - ``recall_before_ownership_fill``
   * - ``ONE_KIND_WAIT``
     - ``messages-collide``
     - deadlock
     - ``shared_invalidation_during_upgrade``
   * - ``KEEP_STALE_FILL``
     - ``messages-collide``
     - single writer
     - ``shared_invalidation_before_fill``
   * - ``SILENT_CLEAN_DROP``
     - ``messages-collide``
     - request from the recorded owner
     - ``clean_owned_line_written_back``
   * - ``REQUEST_IN_BUFFER``
     - ``messages-collide``
     - read returns stale data
     - ``request_waits_for_writeback``
   * - ``VICTIM_NOT_SKIPPED``
     - ``messages-victim``
     - one tracker per line
     - ``victim_skips_held_way``
   * - ``RANGE_WITHOUT_WALK``
     - ``messages-range``
     - read returns stale data
     - ``range_over_owned_line``
   * - ``RANGE_NOT_HELD``
     - ``messages-range``
     - request checked against the wrong range table
     - ``request_behind_range_write``
   * - ``RANGE_IGNORES_VICTIMS``
     - ``messages-range``
     - read returns stale data
     - ``range_waits_for_victim``
   * - ``NO_RESIZE_REPLAY``
     - ``messages-resize``
     - single writer, or read returns stale data
     - ``resize_with_traffic``
   * - ``OWNER_READ_UNCHANGED``
     - ``messages-second``
     - deadlock, or copies hold the latest write
     - ``second_read_for_ownership``
   * - ``OWNER_HOLDS_RECALL``
     - ``messages-second``
     - deadlock
     - ``second_read_for_ownership``
   * - ``PURGE_BEFORE_QUEUED``
     - ``messages-purge``
     - coherent read inside an answered range
     - ``range_purge_queued_read``
   * - ``NO_WRITE_SLOT``
     - ``pipeline-ways``
     - lookup saw a stale directory set
     - ``same_set_spacing``
   * - ``NO_BYPASS``
     - ``pipeline-ways``
     - lookup saw a stale directory set
     - ``same_set_spacing``
   * - ``VICTIM_NOT_SKIPPED``
     - ``pipeline-resize``
     - one tracker per line
     - ``victim_skips_held_way``
   * - ``HOLD_IN_PIPELINE``
     - ``pipeline-ways``
     - pipeline makes no progress
     - ``miss_behind_held_line``
   * - ``REQUESTS_FIRST``
     - ``pipeline-ways``
     - pipeline makes no progress
     - ``miss_behind_held_line``

In the two-way pipeline check, a victim in a held way cannot be reached with
two trackers and a one-way tag table, because such a request needs a third
tracker. The one-way resize check reaches it, so ``VICTIM_NOT_SKIPPED`` is
shown there. The pipeline model has no variant without replay during a walk.
Walker steps win arbitration and re-arbitrate every cycle, so no request
reaches cycle 4 in a slice while its walker runs. The message model, in which
requests and walker steps interleave freely, shows the replay rule
(``NO_RESIZE_REPLAY``).

``OWNER_READ_UNCHANGED`` restores the old slice row, in which a read that finds
the entry in M for its own core is answered from the cache and leaves the
entry unchanged, together with the old rule for the cores, in which a core
holds a recall while any read for ownership of the line is outstanding, also
when it owns the line. ``OWNER_HOLDS_RECALL`` restores only that rule for the
cores. ``PURGE_BEFORE_QUEUED`` starts the walker at once, without counting the
requests in the ingress FIFOs.

Counterexamples and directed tests
----------------------------------

Each counterexample below is a directed test for the testbench. The
``second_read_for_ownership`` and ``range_purge_queued_read`` cases are in the
run ``+test=ordering``. Core 0 and
core 1 are on link 0 and core 8 is on link 1. X and Y are lines of the same
slice, and at 256 directory entries they fall in the same directory set
(address bits 14:9 equal). Every test ends with the scoreboard check of every
data response against the reference model, and with every transaction
answered.

``recall_crosses_writeback`` (DR-1)
   1. Core 0 reads X for ownership and stores into it.
   2. Core 1 sends a shared read of X, and core 0 sends its writeback of X in
      the next cycle, so the read is ahead on link 0.
   3. The slice recalls X from core 0, whose line is in its writeback buffer.
      Core 0 answers with a dirty acknowledge from the buffer.
   4. Core 1 must get core 0's data. The writeback is then dropped and still
      answered with writeback done.

   Without the buffer, core 0 answered clean and core 1 got the old data.

``recall_before_ownership_fill`` (DR-2, recall case)
   1. Core 0 and core 8 send shared reads of X. Core 8's is taken first and
      core 8 gets its shared copy.
   2. Core 8 sends a read for ownership of X, which is granted at once.
   3. Core 0's read is taken next, and the slice recalls X from core 8.
      Delay core 8's RSP so that the recall arrives before the fill.
   4. Core 8 must hold the recall, take the fill, store, and only then answer
      dirty. Core 0 must get core 8's store.

   With one invalidation kind answered at once, core 8 answered clean from its
   shared copy and core 0 got the old data.

``shared_invalidation_during_upgrade`` (DR-2, stale sharer case)
   1. Core 0 reads X and holds it shared.
   2. Core 1 sends a shared read of X, then core 0 a read for ownership of X,
      both on link 0, and core 8 a read for ownership of X on link 1.
   3. Core 8's request is taken first. The slice sends a shared-kind
      invalidation to core 0.
   4. Core 0 must answer at once although its own read for ownership is
      outstanding. All three requests must complete.

   With one kind that waits for a pending ownership fill, core 0 waited for
   its own fill, whose request was replayed because core 8's tracker held X,
   and nothing moved.

``shared_invalidation_before_fill`` (case 3)
   1. Core 0 sends a shared read of X and core 8 a read for ownership of X.
      Core 0's is taken first.
   2. Delay core 0's RSP so that the shared invalidation for core 8's request
      arrives before core 0's fill. Core 0 answers clean at once.
   3. Core 0 uses the fill for its one read and keeps no copy. Core 8 gets X
      owned and stores.
   4. A second read of X by core 0 must go to the cluster and return core 8's
      store.

   When core 0 kept the fill, it held a shared copy beside core 8's owned one.

``clean_owned_line_written_back`` (case 4)
   1. Core 8 reads X for ownership and does not store.
   2. Core 8 evicts X. It must send a clean writeback and keep X in its buffer.
   3. Core 8 reads X again only after writeback done. Core 0 reads X for
      ownership at the same time.
   4. Every request completes, and the directory records exactly one owner.

   When core 8 dropped the clean line silently, its next request for X came
   from the core that the directory still recorded as owner. A read for
   ownership would then be recalled from the requester itself, which holds
   the recall for the fill that the recall blocks.

``request_waits_for_writeback`` (case 4)
   1. Core 8 reads X for ownership and writes X back.
   2. Core 0 sends a shared read of X.
   3. Core 8 wants X again. Its agent must wait for writeback done before it
      sends the read for ownership.
   4. Core 0 must get the latest store.

   When core 8 asked again before writeback done, its new read for ownership
   was granted while the old line still sat in its buffer. The recall for
   core 0's read was answered from the buffer with the old data, core 8 then
   stored into its new copy, and core 0 got stale data.

``victim_skips_held_way`` (DR-4)
   1. Set 256 entries. Fill the four ways of one directory set with lines owned
      by core 8.
   2. Core 0 reads one of them (X). The slice recalls X, and the testbench
      holds core 8's acknowledge.
   3. Hit the other three ways so that the replacement points at X's way.
   4. Core 1 reads a fifth line Y of that set. The victim must be another way.
      With all four ways held, Y is replayed until a tracker finishes.
   5. Release the acknowledge. Every request completes.

   When the victim ignored the held way, two trackers held X, and the recall's
   completion overwrote the entry of the new line.

``range_over_owned_line`` (case 1)
   1. Core 1 reads X for ownership and stores into it.
   2. Core 0 writes a range entry over X with owner 0, and reads X on link 0 in
      the next cycle.
   3. The slice recalls X from core 1 during the walk. The completion and then
      core 0's read are answered after the dirty acknowledge.
   4. Core 0's read is non-coherent and returns core 1's store.

   Without the walk, core 0's non-coherent read returned the old data.

``request_behind_range_write`` (order)
   1. Core 0 writes a range entry over X with owner 0, and reads X on link 0 in
      the next cycle.
   2. The read must be non-coherent. Core 0 then writes X back, waits for
      writeback done, and clears the range.
   3. Core 8 reads X for ownership. No invalidation may go to core 0.

   When the link was not held and the entry came into force only at the
   completion, the read was checked against the old table and became
   coherent.

``range_waits_for_victim`` (a rule added by the model)
   1. Set 256 entries. Core 8 reads X for ownership and stores into it.
   2. Core 8 reads lines of X's directory set until X is the victim. Hold core
      8's acknowledge of the recall.
   3. Core 0 writes a range entry over X with owner 0 and reads X.
   4. The range completion must wait for the acknowledge. Core 0's read
      returns core 8's store.

   When the walk ended without waiting for the victim's tracker, core 0 read
   X from the cache before the dirty data arrived.

``second_read_for_ownership`` (second read)
   1. Core 1 reads X for ownership, a directory miss, so the entry becomes
      M (1). Core 1 sends a second read for ownership of X before the first
      is answered.
   2. Core 8 sends a shared read of X, which the slice takes between core 1's
      two reads. Its tracker recalls X from core 1, and core 1's second read
      is replayed behind it.
   3. Core 1 takes its first fill and stores into X. It must answer the recall
      at once, dirty, although its second read is outstanding. Core 8 gets the
      store and X ends S {8}.
   4. Core 1's second read then invalidates core 8 and ends with M (1). Its
      fill carries core 1's store.
   5. Repeat without core 8. The second read finds M (1) and recalls X from
      core 1 itself, which answers once its first fill has arrived and been
      used. The fill of the second read carries that store.

   With the old slice row and the old rule for the cores, core 1 held the
   recall for the fill of its second read, which the slice replayed behind
   core 8's tracker, and nothing moved. In another order of the same steps the
   second read was answered from the cache before core 8's read was taken,
   the recall overtook its fill, and core 1 kept the fill's old data after it
   had answered with its store. With only the rule for the cores reverted,
   core 1 held the recall of its own second read (step 5) for that read's
   fill.

``range_purge_queued_read`` (range purge)
   1. Core 1 sends a shared read of X, and core 0 a range write over X with
      owner 0 in the next cycle, both on link 0.
   2. Keep the read waiting in its slice's ingress queue when ``walk_start``
      reaches the slice, for example behind a same-set request that the slice
      issued just before it.
   3. The read must issue during the walk, before the walker reads the first
      set. The purge then removes its entry and invalidates core 1.
   4. The range write is answered only after core 1's acknowledge. No
      directory entry of X remains, and core 1 keeps no copy.

   When the walker started at once, it found no entry and the range write was
   answered. Core 1's read then allocated S {1} inside the range.

``resize_with_traffic`` (DR-6)
   1. At 256 entries, core 0 reads X, where X's set at 1,024 entries differs
      from its set at 256 (address bit 15 or 16 set).
   2. Send a size packet of 1,024 entries, and in the next cycle core 8 reads X
      for ownership.
   3. Core 0's copy must be invalidated before core 8 gets X.
   4. Repeat from 1,024 to 256 entries.

   When coherent requests went on during the walk, core 8's read missed under
   the new index and was granted while core 0 still held a copy.

``same_set_spacing`` (DR-9)
   1. Core 0 reads X (a directory miss that allocates).
   2. Core 8 reads X for ownership 1, 2 and 3 cycles later at the slice
      input, in three runs.
   3. In every run core 0 must be invalidated, and exactly one directory entry
      of X remains.

   Without the bypass, the request one cycle behind read the set before the
   allocation. Without the write slot, the request two cycles behind read
   the set in the write cycle and got the old word.

``miss_behind_held_line`` (DR-5)
   1. Core 0 reads X for ownership, a cache miss. Delay the memory answer.
   2. Core 8 reads X, which finds X held and is replayed.
   3. Answer the memory read. The fill must enter the pipeline within a few
      cycles, and both requests complete.
   4. Repeat with ``TRACKERS`` + 1 misses to different lines.

   When a request waited in cycle 4, the fill could not enter. When requests
   won arbitration over fills, core 8's replay won every cycle.

Rules for the RTL
-----------------

These rules follow from the checks. They are in addition to the rules for the
cores in ``doc/interface.rst``.

* A range walk is done only when no tracker holds a line inside the range,
  including directory victims started before the walk. The completion and the
  release of the held link wait for that.
* Cycle 4 takes the set from cycle 5 whenever cycle 5 writes the same set, and
  no lookup is arbitrated in a cycle in which cycle 5 writes.
* Victim choice skips every way that a request tracker holds, and a request
  with all ways held is replayed.
* A request that cannot go on leaves cycle 4 at once, and fills and
  acknowledge completions are arbitrated ahead of requests and of replays.
* Coherent requests are replayed while the slice's walker runs, and the
  walker waits at an entry that a tracker holds.
* The top holds a link's later requests from the cycle in which a range write
  is taken until its completion, and the entry is in force from that cycle.
* A coherent writeback is replayed while its line is held, and is dropped
  unless its core is the recorded owner. It is always answered.
* A read that finds the entry in M for its own core recalls the line from
  that core, and its tracker answers with the core's data. A shared read then
  ends with S {c} and a read for ownership with M (c).
* When a range purge starts, each ingress queue counts the requests that it
  holds. Those requests go on issuing during the walk, and the walker reads no
  set until all of them have been taken.
