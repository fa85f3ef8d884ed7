Specification
=============

Design
------

Anchoveta-DIR is the directory and shared cache of a cluster of 16 cores in a
128-core server processor. The cores reach it over two credit links, and it
reaches memory over a third link on a separate clock. It is built in ASAP7 as
the top ``anchoveta_dir``, which contains the shared logic, and eight placed
copies of the hardened partition ``dir_slice``. It is designed for ``clk_core``
at 900 MHz at the slow corner (SS, 0.63 V, 100 C) and ``clk_mem`` at 800 MHz,
asynchronous to it. It holds 104 SRAMs and an estimated 223,000 cells.

Each slice holds 32 KB of the shared cache (8 ways of 64-byte lines), its tags,
and a sparse directory of 1,024 entries in 4 ways. A directory entry records
which cores hold a line, either as sharers of a clean copy or as the one owner.
Coherent requests allocate directory entries, and a directory victim is
back-invalidated in the cores. The cache is not inclusive of the cores, so a
cache victim only needs a memory write when it is dirty.

Software can switch coherence off for address ranges. The task runtime writes a
range (start line, end line, owning core) into an eight-entry table before a
task and clears it after. The owner's reads and writebacks inside the range
become non-coherent and bypass the directory. The runtime can also set the
directory to 1,024, 512 or 256 active entries per slice, with the ways
unchanged. Both mechanisms follow *Runtime-Assisted Deactivation in Task
Parallel Programs*, section III-C (architectural support) and section III-D
(adaptive directory reduction). Two things differ from the paper. The range
table sits in the cluster and is shared by its 16 cores, with an owner in each
entry, instead of a table in each core. A resize back-invalidates the entries
that no longer index instead of moving them, because a move needs a free way in
the new set and a second array access, and the back-invalidation path already
exists for directory victims.

You will find the ports, packets and encodings in the :doc:`interface`
document, which is the contract for the testbench and for the core side. This
document gives the behaviour behind them and the derivation of the main sizes.

.. list-table:: Units
   :header-rows: 1
   :widths: 10 25 65

   * - level
     - unit
     - function
   * - top
     - link ingress (one per link)
     - REQ and ACK port registers, a request FIFO of 8 flits, an ACK FIFO of 8
       flits and the credit return
   * - top
     - range table
     - eight entries, checked at the head of each link's request FIFO
   * - top
     - dispatch (one per link)
     - slice select from address bits 8:6, 4 request credits for each slice,
       the request broadcast, and the ACK broadcast by transaction tag
   * - top
     - response merge (one per link)
     - line-granular round robin over the eight slices and the configuration
       unit onto ``coreN_rsp_``
   * - top
     - invalidation merge (one per link)
     - takes the half of each slice's 16-bit sharer vector that belongs to its
       link onto ``coreN_inv_``
   * - top
     - configuration
     - range writes, directory size, walks and their answers
   * - top
     - memory bridge
     - merge chain of slice memory requests by column, two asynchronous FIFOs,
       the ``clk_mem`` side with its packet buffer and count of requests in
       flight, and the ``mem_`` ports
   * - top
     - reset control
     - reset synchronizers, the drain after a core-domain reset and the restart
       after a memory-domain reset
   * - slice
     - ingress
     - a request queue of 4 flits for each link, ACK and memory response inputs
   * - slice
     - pipeline
     - arbitration, tag and directory lookup with same-set bypass, victim
       choice, write slot and replay
   * - slice
     - trackers
     - ``TRACKERS`` entries (8 planned, 6 to 12 allowed), each with a line
       buffer of four beats
   * - slice
     - response queue
     - 8 beats
   * - slice
     - memory request queue
     - one entry for each tracker
   * - slice
     - walker
     - directory resize and range purge

The trackers are most of the slice, so ``TRACKERS`` is set at the first
synthesis to bring ``dir_slice`` nearest 26,000 cells. Clock gates (``ICGx*``
behind a wrapper, test enable on ``scan_en``) are placed on the tracker line
buffers, the FIFO storage and the range table.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - target
     - value
   * - ``clk_core`` (mode ``func``)
     - 1.111 ns, 900 MHz at the slow corner
   * - ``clk_mem`` (mode ``func``)
     - 1.250 ns, 800 MHz, asynchronous to ``clk_core``
   * - mode ``shift``
     - both clocks at 10 ns, ``scan_en`` at 1
   * - uncertainty
     - 3% of the period for setup, 8 ps for hold
   * - core-side input and output delay
     - 445 ps (555 ps after the late change)
   * - memory link input and output delay
     - 560 ps of ``clk_mem``
   * - hit latency without contention
     - at most 9 ``clk_core`` cycles, 8 planned
   * - hit data, sustained
     - one 128-bit beat per link per cycle
   * - SLVT cells
     - at most 28% of cells
   * - partition utilization
     - 53% after placement
   * - routing layers
     - slice to M6, top to M7
   * - channels between partitions
     - at most 12 um
   * - static IR drop
     - 3% for each rail, 1.5% in the slice and 1.5% in the top
   * - die
     - a rectangle of aspect 1.0 to 1.6
   * - size (estimates)
     - slice 26,000 cells and 13 SRAMs, top 15,000 cells

The testbench prints two figures. ``hit_latency_cycles`` is the largest count,
over the uncontended hits of a run, of cycles from the request's flit at
``coreN_req_`` to its first beat at ``coreN_rsp_``. A hit is uncontended when it
is a read that hits in the cache, needs no tracker, and meets no other
operation in its slice or its response merge. ``hit_beats_per_link_cycle`` is
measured over a window of the sustained workload, as the number of data beats
on ``coreN_rsp_`` divided by the cycles of the window, and the smaller of the
two links counts. The workload offers a hitting read on each link every four
cycles and keeps the two links on different slices at any time, because a
slice sends one beat per cycle for both links together.

Addresses and memories
----------------------

A request carries a 44-bit byte address, and the line address is bits 43:6.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - use
   * - 43:15
     - cache tag and directory tag
   * - 16:9, 15:9 or 14:9
     - directory set at 1,024, 512 or 256 entries
   * - 14:9
     - cache set
   * - 8:6
     - slice, so consecutive lines go to consecutive slices
   * - 5:0
     - ignored on requests

.. list-table:: Arrays of one slice
   :header-rows: 1
   :widths: 14 22 32 32

   * - array
     - macros
     - organization
     - word
   * - data
     - 8 x ``fakeram_256x128``
     - one macro for each way, address {set[5:0], beat[1:0]}
     - one 128-bit beat
   * - tags
     - 1 x ``fakeram7_64x256``
     - address = set (bits 14:9)
     - 8 ways x {valid, dirty, tag[43:15]}, 248 of 256 bits
   * - directory
     - 4 x ``fakeram_256x64``
     - one macro for each way, address = directory set
     - {valid, state, tag[43:15], sharers[15:0]}, 47 of 64 bits

The directory tag always holds bits 16:15, so an entry can be checked against
any size. In state M the sharer vector holds the owner alone. Replacement state
is held in flip-flops as a tree pseudo-LRU, 7 bits for each cache set and 3
bits for each directory set. A victim is the lowest-numbered invalid way, or
else the pseudo-LRU way. In the directory, ways that a tracker holds are
skipped. If the pseudo-LRU way is held, the lowest-numbered way that is not
held is taken, and if all four are held the request is replayed.

All macros are single-port and sit behind wrappers. The tag word has no write
mask, so an update writes back the whole 256-bit word that the operation read,
with the bypass applied. The wrappers hold ``ce_in`` low while ``scan_en`` is 1.

The project writes the simulation models of all three macros, because
``fakeram7_64x256`` ships none and the shipped models of the other two OR each
write into the old word. The models write the word as given. After a read edge
``rd_out`` shows the word that was read, and after a write edge, or an edge with
``ce_in`` low, it is unknown. The design uses ``rd_out`` only in the cycle after
a read, and the unknown value shows any other use in simulation.

The macros have typical Liberty only, so all slacks through them are
estimates and carry a 10% derate. Their inputs need 50 ps of hold at all
corners. A delay stage on each net ahead of its fan-out to the macros provides
it, at about 2,500 cells in a slice (derived under :ref:`spec-slice-outline`).

Link protocol
-------------

Each core link has four channels, each with separate credits. Cores 0 to 7 are
on link 0 and cores 8 to 15 on link 1.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - channel
     - direction
     - content
   * - REQ
     - core to cluster
     - shared read, read for ownership, writeback of a line (4 flits) or
       configuration write, with core, request tag and address
   * - RSP
     - cluster to core
     - read data (4 beats), writeback done, configuration done or error, with
       the core and request tag
   * - INV
     - cluster to core
     - invalidate a shared copy, or recall an owned line, with a core mask and
       the transaction tag {slice, tracker}
   * - ACK
     - core to cluster
     - answer to an invalidation, clean (1 flit) or dirty with the line (4
       flits)

Responses carry the request tag, so a core can have several requests outstanding
and they can complete in any order. A writeback is always answered on RSP once
its slice has taken it in order. Until then the core keeps the line in a
writeback buffer and answers a recall for it with a dirty ACK from that buffer.
The rules that the cores keep are listed in the :doc:`interface` document under
*Rules for the cores*. The model of the cores in the testbench keeps the same
rules.

Deadlock is avoided by channel order and by never holding the pipeline. RSP,
ACK and memory responses are always sunk, because their buffers are reserved
when the transaction starts. INV waits only on cores, which accept each
invalidation and answer it. A held recall waits only for data that is already on
its way to the core. REQ may wait on everything else. Dirty data recalled by a
back-invalidation therefore returns on ACK and not on REQ, and a request that
cannot go on leaves the pipeline and is replayed later.

Directory and coherence
-----------------------

A directory entry is S (one or more sharers of a clean copy) or M (one owner).
A request writes its entry in its cycle 5, with the state that will hold when
its transaction is over. A tracker that still works on the line holds it, and
other requests for the line are replayed until it is done.

.. list-table:: Coherent requests from core c
   :header-rows: 1
   :widths: 20 16 40 24

   * - request
     - entry
     - action
     - new entry
   * - shared read
     - none
     - allocate, evicting a victim if the set is full, and answer from the
       cache or memory
     - S {c}
   * - shared read
     - S
     - add c and answer from the cache or memory
     - S with c added
   * - shared read
     - M (o), o not c
     - recall the line from o, answer with o's data if dirty, else from the
       cache or memory
     - S {c}
   * - read for ownership
     - none
     - allocate as for a shared read
     - M (c)
   * - read for ownership
     - S {c} alone
     - answer from the cache or memory
     - M (c)
   * - read for ownership
     - S with other cores
     - invalidate the other sharers and answer once all have acknowledged
     - M (c)
   * - read for ownership
     - M (o), o not c
     - recall the line from o and answer with its data
     - M (c)
   * - either read
     - M (c)
     - answer from the cache or memory
     - unchanged
   * - writeback
     - M (c)
     - write the line into the cache as dirty and answer done
     - none
   * - writeback
     - any other
     - drop the data and answer done
     - unchanged

A read for ownership always returns the line, also to a core that holds a
shared copy. An M entry can only meet a request from its owner when that
core sent a second read for the line before the first was answered.

Non-coherent reads and writebacks do not read or write the directory. A read is
answered from the cache or from memory, and a writeback is written into the
cache as dirty and answered done.

Slice pipeline
--------------

The hit latency is counted from the cycle in which a request is valid at a
``coreN_req_`` port to the cycle in which its first beat is valid at the
``coreN_rsp_`` port. The bound is 9 and the design takes 8, which leaves one
stage for the floorplan to spend on the broadcast or on the way back to the
response merge.

.. list-table:: Hit pipeline
   :header-rows: 1
   :widths: 8 30 62

   * - cycle
     - register at its start
     - work in the cycle
   * - 1
     - top link port register
     - head of the request FIFO, range check against all eight entries, slice
       select
   * - 2
     - top dispatch register
     - broadcast to the slices (up to about 500 um)
   * - 3
     - slice input register
     - arbitration, tag and directory SRAM address
   * - 4
     - tag and directory SRAM
     - tag compare, directory compare, victim choice, sharer update, bypass to
       the next same-set operation, go or replay
   * - 5
     - hit-way register
     - tag and directory write if the operation updates them, data SRAM
       address for beat 0
   * - 6
     - data SRAM
     - way select into the slice output register
   * - 7
     - slice output register
     - transport to the spine and the response merge
   * - 8
     - top output port register
     - first beat valid at the port

Beats 1 to 3 follow in cycles 9 to 11. The cluster accepts one request per link
per cycle and returns one beat per link per cycle.

Other operations use the same stages 3 to 6.

.. list-table:: Operations
   :header-rows: 1
   :widths: 16 20 32 32

   * - operation
     - source
     - tag and directory
     - data
   * - request
     - head of a link queue (a writeback once its 4 flits are queued)
     - lookup, update in cycle 5 when the state changes
     - a hit reads 4 beats in cycles 5 to 8, a writeback writes 4
   * - load
     - part of a request that starts a coherence job on a cache hit
     - as for the request
     - reads 4 beats into the tracker's line buffer
   * - fill
     - tracker
     - tag write (allocation or dirty bit)
     - writes 4 beats from the line buffer, or swaps with a dirty victim
   * - walker step
     - walker
     - reads one directory set, writes it if an entry leaves
     - none

**Arbitration** in cycle 3 takes tracker operations first (lowest tracker
index), then a walker step, then the link queues, alternating between the two
links when both wait. The walker issues at most one step every two cycles, so
non-coherent requests still get through during a walk. Each link queue issues
its requests in order.

**Write slot.** An operation that updates the tag or directory word writes it
in its cycle 5, and no operation issues in that cycle. A slice therefore starts
at most one updating operation every two cycles, against an average load of
0.25 requests per cycle. The next operation, issued one cycle after the
updating one, reads the SRAM before the write and takes the updated set from a
bypass in its cycle 4. The operation after the write slot reads the SRAM after
the write.

**Data ways.** Each data macro keeps a reservation of the cycles ahead. A read
or write of a line reserves cycles 5 to 8 of its operation, and a swap reserves
cycles 5 to 12, reading the old beat and writing the new one for each beat in
turn.

**Replay.** In cycle 4 an operation from a link queue leaves the pipeline, and
stays at the head of its queue, when any of these holds:

* it needs more free trackers than there are,
* its line is held by a busy tracker,
* it must allocate a directory entry and all four ways of the set are held,
* it is coherent and a walk is running in the slice,
* the data macro of its way is reserved in a cycle that it needs,
* the response queue cannot take its beats.

An operation of the same link that issued one cycle later is replayed with it,
so each link's requests to a slice are taken in order. The queue entry, and so
the request credit, stays allocated until the request is taken. A tracker
operation or walker step that cannot go on is retried by its source.

**Responses.** An operation that answers with data reserves four entries of the
response queue in cycle 4, and a writeback reserves one. The queue is bypassed
when it is empty. A slice sends the four beats of a line in consecutive flits
on ``rsp_``.

Trackers
--------

A slice has ``TRACKERS`` trackers, numbered from 0. The value 15 of a tracker
field is not a tracker, and is used by the memory restart pulse. A tracker
records its line, the directory set and way that it holds (if any), the
requester (link, core, tag, opcode), the cores that must still acknowledge, a
line buffer of four beats with a dirty flag, and the state of its memory
request.

.. list-table:: Tracker jobs
   :header-rows: 1
   :widths: 16 30 30 24

   * - job
     - started by
     - sends and waits for
     - ends with
   * - fetch
     - a request that misses the cache and needs no invalidation
     - memory read, four beats
     - fill that answers the requester
   * - coherence
     - a coherent request that needs a recall or invalidations
     - INV to the cores, their ACKs, and a load from the cache or a memory read
     - fill that answers the requester
   * - directory victim
     - an allocation that evicts a valid entry, or a walker removal
     - INV to the entry's cores, their ACKs
     - fill if dirty data came back, else freed at once
   * - cache victim
     - a fill or writeback that evicts a dirty line
     - memory write, its acknowledge
     - freed

A request needs one tracker for its job and one more when its directory
allocation evicts a valid entry. A writeback needs one when it evicts a dirty
cache line. The rules below hold for all jobs.

* A tracker holds its line from allocation until it is freed. A coherence job
  also holds the directory set and way of the request's entry, which victim
  choice and the walker then skip.
* A coherence job sends one INV message with its kind and 16-bit sharer
  vector. The top splits it onto the two links. Each ACK clears its core, and a
  dirty ACK writes its beats into the line buffer and sets the dirty flag.
* A coherence job loads the line from the cache in cycles 5 to 8 when the tag
  hit, and otherwise reads memory, while its invalidations are out. Memory data
  that arrive after a dirty ACK are dropped.
* When all cores have answered and the data are complete, the tracker issues a
  fill. The fill writes the line into the hit way or the cache victim, sends
  the four beats to the requester, and takes each beat before a swap overwrites
  it.
* A fill or writeback that evicts a dirty line swaps it into a tracker's line
  buffer. After a fill the same tracker takes the victim over as a cache victim
  job and changes its line to the victim's.
* A memory request, read or write, stays in its tracker until memory
  answers it.

Walker
------

The walker removes directory entries after a size change (resize) and inside a
newly set range (range purge). The configuration unit starts it in all slices
with a one-cycle pulse on ``walk_start``. The slice answers with one pulse on
``walk_done`` when its walk is over.

A walk steps through all 256 physical directory sets in order. For each valid
entry that must leave, it writes the entry invalid and hands the line to a
directory victim job, which back-invalidates its cores. An entry at set s with
tag T belongs to the line {T, s[5:0], slice}. In a resize it must leave when
the line's index under the new size differs from s, which covers both
directions. In a range purge it must leave when the line lies in
[``walk_first``, ``walk_last``]. Entries that a tracker holds, and entries that
find no free tracker, are left for another pass. The walk repeats its passes
until one pass leaves nothing behind.

While a slice's walker runs, its coherent requests are replayed and its
non-coherent requests go on. Operations that issued before ``walk_start`` finish
under the old size, and the walk finds the entries that they wrote.

Configuration
-------------

A configuration packet is one REQ flit with opcode 3. The configuration unit
takes it from the head of its link's request FIFO, handles one packet at a time
and answers on the same link with the packet's core and tag. A packet that
arrives during another one waits at the head of its FIFO.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - packet
     - handling
   * - range entry, valid 1
     - A range purge runs in all slices, and later requests on the link that
       sent it are held. When all eight slices have reported ``walk_done``, the
       entry is written and the packet is answered done.
   * - range entry, valid 0
     - The entry is written and the packet is answered done at once.
   * - directory size, a new size
     - The size takes effect at once in all slices and a resize walk starts.
       The link is not held. The packet is answered done when all eight slices
       are done.
   * - directory size, the size in force
     - The packet is answered done at once.
   * - size code 3, or kind 2 or 3
     - The packet is answered with configuration error, and nothing changes.

After a core-domain reset all range entries are invalid and the directory has
1,024 entries. Bits outside the fields of the configuration word are ignored.

Top logic
---------

**Ingress and range check.** The request FIFO is bypassed when it is empty. The
range check is made at the head of the FIFO, in the cycle after the port
register when the FIFO is empty. A shared read or read for ownership whose line
lies in a valid entry's [start line, end line] and whose core equals the
entry's owner becomes a non-coherent read (slice opcode 4), and such a
writeback becomes a non-coherent writeback (slice opcode 6). A request credit
is returned when the flit leaves the FIFO.

**Dispatch.** Each dispatch holds 4 credits for each slice and sends the flit at
the head of its FIFO to the slice that address bits 8:6 select. If that slice
has no credit, the head waits. A writeback's four flits go to one slice in
order. ACK flits go to the slice named in their transaction tag without a
credit, because a slice takes each ACK at once.

**Response merge.** Each slice's ``rsp_`` output feeds a buffer of 4 beats in
the top, shared by both links, for which the top grants the slice 4 credits.
The merge of each link takes whole lines in round robin from the slices whose
buffer head is for its link, and single flits from the configuration unit. The
buffer is bypassed when it is empty, which gives the uncontended hit its
cycle 7.

**Invalidation merge.** Each slice's ``inv_`` output feeds a buffer of 2
messages (2 credits). A message goes to link 0 when sharer bits 7:0 are not all
zero and to link 1 when bits 15:8 are not, each with its 8-bit half as
``coreN_inv_mask``. It leaves the buffer when both halves are sent.

**Memory bridge.** The slices' ``mreq_`` outputs join a chain of four column
stages from west to east. Each stage takes whole packets in round robin from
its north slice, its south slice and the stage before it, and grants each slice
2 credits. The chain ends in the request FIFO (8 flits), which crosses to
``clk_mem``. The ``clk_mem`` side moves flits into a packet buffer of 4 beats
that a core-domain reset does not touch, sends a read at once, and starts a
write only once all four beats are in the buffer. It counts the requests in
flight, one for each read or write sent and minus one for each response. Memory
responses cross back through the response FIFO (8 flits, matching the 8
``mem_rsp_`` credits) and go to the slice named in ``mem_rsp_id``.
``mem_req_line`` is {``mreq_addr``, slice} and ``mem_req_id`` is {slice,
tracker}.

Clocks and resets
-----------------

``clk_core`` runs the whole cluster except the ``clk_mem`` side of the memory
bridge. Both clocks enter on the west edge. The top's ``clk_core`` tree drives
the top's registers and the eight slice clock pins, balanced against the slice's
insertion delay from its timing model. ``clk_mem`` is carried along the spine to
the bridge at the east end, where a small tree drives the ``clk_mem`` side. No
clock is divided.

The clocks meet only in the bridge's two asynchronous FIFOs (Gray pointers and
two-stage synchronizers behind a wrapper) and in three reset handshake signals
(core reset seen, drain ended, memory side ready), each through a synchronizer.
Each crossing keeps a maximum delay of 1.111 ns, one ``clk_core`` period,
instead of a false path, so that a Gray pointer changes one bit at a time at the
receiver.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The synchronizers, and the register that records
a core reset on the ``clk_mem`` side, are the only registers with an
asynchronous reset or set. The other registers that need a reset value take it
synchronously while the synchronized reset is low, so the clock must run during
reset and you must hold each reset for at least 4 cycles of its clock. Data
registers have no reset. The slice receives ``rst_core_n`` already
synchronized by the top.

While a domain is in reset, or initializing after it, its ports return no
credits and the cluster ignores a valid on them. The tag and directory clear
takes 256 cycles, one directory set per cycle, and a slice raises ``ready`` when
it is over. Each FIFO half is held empty from the moment either reset is
asserted until the synchronizer of its clock releases it, so either reset
empties both FIFOs.

A credit sender starts at zero after the reset of its domain. A receiver grants
its full depth, one credit per cycle, once the logic behind it is ready. The
cores and the mesh stops of both links are reset with ``rst_core_n``, and the
memory fabric's link stop with ``rst_mem_n``.

.. _spec-core-reset:

Core-domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~

A core-domain reset loses the cache, the directory, the range table and all
outstanding requests. The sequence is:

#. ``rst_core_n`` falls. From the next ``clk_core`` edge all ``clk_core``
   registers are reset. The core links show no valid and return no credits. The
   ``clk_mem`` side records the reset in a register that ``rst_core_n`` sets
   asynchronously, so a reset of any length is seen.
#. The ``clk_mem`` side discards a write packet that is not whole, finishes
   sending a whole one that it holds, and drops all memory responses from
   then on, returning their credits, until its count of requests in flight is
   zero. It keeps dropping until ``rst_core_n`` has risen and the count is zero,
   then reports the end of the drain to ``clk_core``.
#. ``rst_core_n`` rises. Three cycles later, after the top's synchronizer and
   the slice's input register, the slices start their array clear, and they
   raise ``ready`` 256 cycles after that.
#. When all eight slices are ready and the drain has ended, the core ports
   open. The cluster grants 8 credits on ``coreN_req_credit`` and on
   ``coreN_ack_credit``, one per cycle. Inside the cluster each receiver grants
   its depth in the same way.

A response to a request from before the reset cannot reach a tracker that
was allocated after it, however many core resets happen while memory is slow.

.. _spec-memory-reset:

Memory-domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A memory-domain reset loses no data and returns no error. The sequence is:

#. ``rst_mem_n`` falls. From the next ``clk_mem`` edge the ``clk_mem`` side is
   reset, with its count, its packet buffer and the ``mem_`` port registers.
   ``mem_req_valid`` and ``mem_rsp_credit`` stay low. Both FIFOs are held empty.
   On ``clk_core`` the merge chain returns no more credits to the slices, and
   the bridge drops all memory request flits that reach it.
#. The slices go on. Hits, writebacks and invalidations are served, and misses
   take trackers whose memory requests wait.
#. ``rst_mem_n`` rises. After its synchronizer the ``clk_mem`` side grants 8
   credits on ``mem_rsp_credit``, one per cycle, and reports that it is ready to
   ``clk_core``. The fabric's link stop grants its ``mem_req_credit`` depth
   once it is out of reset.
#. The bridge sends each slice a one-cycle pulse on ``mrsp_valid`` with
   ``mrsp_write`` = 1 and ``mrsp_tracker`` = 15. The slice sets its memory
   request credits to zero, empties its memory request queue, drops the partial
   read data in its trackers, and marks each tracker whose memory request is
   not yet answered to send it again.
#. The bridge drops memory request flits for 64 more cycles. The slices' credits
   (16 flits) and the chain's buffers (24 flits) hold at most 40 flits from
   before the pulse, and the chain passes one flit per cycle after 5 cycles of
   latency, so all of them are dropped. The chain then grants each slice its 2
   credits again, and the slices send their requests again.

A write that memory performed but whose acknowledge was lost is written again
with the same data, which does no harm.

If the two resets overlap in time, the cluster ends as after a full reset.

Scan
----

Both levels use muxed scan flops (``SDFH*``). Their output is ``QN``, so each
flop on a chain inverts the shifted data, and a chain of odd length returns its
input inverted. Each slice has two chains (``scan_in[1:0]``,
``scan_out[1:0]``, ``scan_en``) declared in its RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - top chain
     - registers
   * - 2s and 2s+1
     - slice s, its chains 0 and 1
   * - 16 to 18
     - the top's ``clk_core`` registers
   * - 19
     - the top's ``clk_mem`` registers

The top's 20 chains are on the west edge (``scan_in[19:0]``,
``scan_out[19:0]``). No chain crosses a clock domain or a level, so no lockup
latch is needed. Reset synchronizers, the register that records a core reset in
the ``clk_mem`` side and the FIFO synchronizers stay off the chains, because no
scan flop has an asynchronous reset. In ``shift`` the resets are held inactive
by case analysis, ``scan_en`` is 1, the clock gates are open through their test
enable, and the SRAMs are disabled by their wrappers.

Floorplan
---------

The slices face a central east-west spine that holds the shared top logic. Four
slices (0 to 3, west to east, orientation R0) form the north row with their pins
on their south edge. Four mirrored slices (4 to 7, orientation MX) form the
south row with their pins on their north edge. Neighbouring slices in a row are
12 um apart. East of both rows a strip of 74 um joins the spine and holds the
memory bridge. The 40 x 40 um keep-out for the chip's thermal sensor and process
monitor sits at the bottom of that strip, with placement and M1 to M7 routing
blockages.

.. list-table:: Top floorplan, origin at the south-west corner
   :header-rows: 1
   :widths: 35 65

   * - object
     - place (um)
   * - die
     - 870 x 570
   * - south row (slices 4 to 7)
     - y 0 to 220, x 0, 202, 404, 606
   * - spine
     - y 220 to 350
   * - north row (slices 0 to 3)
     - y 350 to 570, x 0, 202, 404, 606
   * - east strip
     - x 796 to 870
   * - keep-out
     - x 830 to 870, y 0 to 40
   * - corridor for the late change
     - x 800 to 830, from the spine to the south edge

The link pins are on the north edge over slices 1 and 2, the memory link pins on
the east edge at the spine, and the clock, reset and scan pins on the west edge
at the spine. The :doc:`integration` give their spans and layers under *Pins*.
The link wires pass over slices 1 and 2 on M7 only (about 220 um, unbuffered,
about 170 ps at the slow corner), so the link port registers sit on the north
side of the spine and the port budget counts that run. The 12 um channels carry
no link wires. The response and invalidation merges of both links sit together
at the middle of the spine, below the inner ends of the two link pin groups. No
slice pin is then more than about 450 um from its merge.

Inside a slice the eight data macros form a row along the far edge in four
facing pairs. In each pair an MY macro and an R0 macro face each other across a
10 um pin channel, which also holds their hold buffers. The tag macro and the
four directory macros form a second row between the data row and the logic
band along the pin edge. The tag macro faces directory way 0, way 1 faces way
2, and way 3 faces the logic band. The slice is routed to M6, and
its supply pins are M6 straps.

.. list-table:: Slice floorplan (north-row orientation)
   :header-rows: 1
   :widths: 35 65

   * - object
     - size and place (um)
   * - outline
     - 190 x 220
   * - data row
     - 8 x 16.72 x 84.0, 4 pairs with 10 um channels, 1.5 um between pairs,
       2 um from the far edge (about 180 um wide)
   * - tag and directory row
     - 33.25 x 46.8 and 4 x 16.72 x 42.0, below the data row with a 5 um gap
       (about 124 um wide)
   * - logic band
     - about 80 um deep along the pin edge, with the port registers next to the
       pins

.. _spec-slice-outline:

Slice outline
~~~~~~~~~~~~~

The outline is sized for 53% utilization after placement, counting macros and
standard cells against the core area. The cell area from synthesis assumes an
average of 0.20 um\ :sup:`2`, because about 40% of the cells are scan flops
(``SDFHx1``, 0.36 um\ :sup:`2`) and the logic averages about 0.09 um\ :sup:`2`.
Check this figure at the first synthesis.

The hold buffers come from the SRAM inputs. A slice has 1,664 of them (8 x 138
on the data macros, 264 on the tag macro, 4 x 74 on the directory macros). At
the fast corner a register gives about 40 ps of clock-to-output against the
58 ps needed (50 ps of hold and 8 ps of uncertainty), and the clock skew between
register and macro adds to the gap. One ``HB2xp67`` adds about 22 ps, so most
pins need one cell and some need two. The estimate allows 1.5 cells for each
pin, about 2,500 cells. A stage on a shared net serves several pins, so the
figure is an upper estimate.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - item
     - count
     - area (um\ :sup:`2`)
   * - data macros, 16.72 x 84.0
     - 8
     - 11,236
   * - tag macro, 33.25 x 46.8
     - 1
     - 1,556
   * - directory macros, 16.72 x 42.0
     - 4
     - 2,809
   * - cells from synthesis
     - 26,000
     - 5,200
   * - hold buffers
     - 2,500
     - 180
   * - taps and clock tree
     -
     - 220
   * - growth from repair, 8 to 24% of the synthesized cells
     -
     - 420 to 1,250
   * - total after placement
     -
     - 21,620 to 22,450

At 190 x 220 um (41,800 um\ :sup:`2`) this gives 52 to 54%, and 53% at the
middle of the growth range. The outline also holds the two macro rows, which
need about 180 x 136 um, and leaves a logic band of about 15,000 um\ :sup:`2`
for about 6,500 um\ :sup:`2` of cells. If the first placement lands outside 52
to 54%, ``TRACKERS`` moves before the outline does.

Spine and die
~~~~~~~~~~~~~

The spine height follows from the horizontal bus wires at its busiest cut,
which lies just west (or east) of the central merges.

.. list-table:: Wires across the busiest cut of the spine
   :header-rows: 1
   :widths: 60 15 25

   * - bus
     - count
     - wires
   * - request broadcast, both links (182 each)
     - 2
     - 364
   * - ACK broadcast, both links (145 each)
     - 2
     - 290
   * - memory response broadcast
     - 1
     - 141
   * - walk and configuration
     - 1
     - 88
   * - response buses of the four slices on that side (143 each)
     - 4
     - 572
   * - invalidation buses of the four slices on that side (58 each)
     - 4
     - 232
   * - memory request chain
     - 1
     - 173
   * - request credits, scan, reset and ready
     -
     - 37
   * - total
     -
     - 1,897

M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 horizontal tracks per um
together. The buses should take at most 40% of them, which leaves the rest for
the spine's logic, the vias of the grid and the detours around the port
registers. That needs 1,897 / (0.4 x 36.5), about 130 um.

The die is 4 x 190 + 3 x 12 + 74 = 870 um wide and 2 x 220 + 130 = 570 um
high, an aspect of 1.53. The east strip of 74 um holds the 40 um keep-out, the
30 um corridor west of it and 4 um of margin. The channels are 12 um, the most
allowed, and carry the top's M7 straps down to the spine. A channel holds about
770 vertical tracks on M3, M5 and M7, against about 1,050 link signals, which
is why the link wires cross the slices instead.

Port and boundary timing
------------------------

Port budgets count from the mean clock arrival at the port registers, and the
port registers of each clock stay within 30 ps of their mean. Each top port is
registered in the top logic nearest its pin, and each ``dir_slice`` port is
registered inside the slice next to its pin. Port drivers are
``BUFx4_ASAP7_75t_R`` and port loads 10 fF at both levels. The planning figure
for a repeated route on M4 to M6 at the slow corner is 0.6 ps per um, and it is
replaced by the first placed top's timing.

.. list-table:: Top port budgets at the slow corner
   :header-rows: 1
   :widths: 28 14 14 44

   * - ports
     - outside
     - inside
     - inside path and margin
   * - ``core0_*``, ``core1_*``
     - 445 ps
     - 633 ps
     - 220 um M7 run (170 ps), via stack and buffer (40 ps), register setup or
       clock-to-output (30 to 90 ps). About 330 ps of slack is planned, and at
       least 130 ps must be kept for the late change.
   * - ``mem_*``
     - 560 ps
     - 652 ps
     - clock-to-output (90 ps), then up to 300 um of route to the later south
       pins (180 ps). About 380 ps of slack is planned at the south pins.
   * - all ports, mode ``shift``
     - 3.0 ns
     - 6.7 ns
     - route to the first or from the last flop of a chain.

The inside column is the period less the outside delay and the setup
uncertainty (33.3 ps for ``clk_core``, 37.5 ps for ``clk_mem``). Hold uses an
outside delay of 0 and 8 ps of uncertainty.

The slice budgets follow from the top's spine paths. The broadcast in
cycle 2 costs the top 90 ps of clock-to-output, up to 500 um of route (300 ps)
and 60 ps of fan-out buffers, 450 ps in all. The return in cycle 7 costs up to
450 um of route (270 ps), the merge (80 ps) and setup (30 ps), 380 ps in all.
The top is given 700 ps on both sides, which leaves the slice 378 ps for the
short run between pin and register, about three times what it needs.

.. list-table:: Slice port budgets
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - mode
     - input and output delay
   * - ``clk_core`` ports except scan
     - ``func``
     - 700 ps (0 for hold)
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``shift``
     - 3.5 ns, the top's 3.0 ns and a 500 ps run from the west edge
   * - other ports
     - ``shift``
     - 700 ps

The SRAM inputs need 50 ps of hold at all corners, provided as described
under :ref:`spec-slice-outline`. Slacks through the SRAMs are estimates.

Power
-----

Each level gets half of the 3% static drop for each rail. The slice takes 1.5%
from its M6 supply pins to its cells and macros, and the top takes 1.5% from the
supply bumps to the slice pins, because the two drops add. The slice grid runs
from the M1 rails to M6 straps, which are its supply pins. The top's grid runs
on M7 to M9 and reaches the slice pins through vias from M7. The top's cell rows
in the spine and the east strip get rails and straps like the slice's.

.. list-table:: SRAM loads for IR drop
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro
     - load
     - per slice
     - cluster
   * - ``fakeram_256x128``
     - 3.0 mW
     - 24.0 mW
     - 192.0 mW
   * - ``fakeram7_64x256``
     - 2.5 mW
     - 2.5 mW
     - 20.0 mW
   * - ``fakeram_256x64``
     - 1.8 mW
     - 7.2 mW
     - 57.6 mW
   * - total
     -
     - 33.7 mW
     - 269.6 mW

The cells' share comes from the activity of the sustained workload.

The bumps are modelled as source points on the M9 straps under 16 um pads, 50
um apart for each rail. VDD bumps sit at x = 25 + 50i and y = 25 + 50j um, 187
of them, and VSS bumps at x = 50 + 50i and y = 50 + 50j um, also 187. The M9
straps run at a 25 um pitch, alternating between the rails, so each pad lies on
a strap of its rail. Chip integration must confirm the pitch.

Late change
-----------

The chip floorplan revision lengthens the mesh links and moves the memory
fabric stop. It is made by ECO on the routed top, as the revision
``anchoveta_dir_eco`` with its own limits. The core-side input and output delay
rises to 555 ps, and the memory link moves to the south edge, west of the
keep-out, at its old budget of 560 ps. The partitions stay frozen, and the clock
tree is frozen (no clock cell added, moved or resized). The ECO adds or moves
at most 8% of the top's cells and stays equivalent to the frozen RTL.

The base design is built for it. The core-side port paths keep at least 130 ps
of setup slack at the slow corner, so the 110 ps rise can close by sizing
alone. The corridor west of the keep-out keeps free M5 and M7 tracks and spare
cells for the 314 memory link signals, which need about 29% of its tracks. The
``clk_mem`` port registers stay where they are, and are placed so that both the
east pins and the later south pins (250 to 300 um away) fit the 652 ps left
inside, less clock-to-output.

Protocol models
---------------

Two small models check the protocol before its RTL, and ``make model`` runs them
outside CI. Both are planned, and their results and counterexamples will be
entered here. Each counterexample becomes a directed test.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - model
     - contents
     - checks
   * - messages
     - three cores (two on one link), two lines that share a directory set, a
       one-way directory so that allocation evicts, two trackers, writeback
       buffers, one range entry and a resize. A message that a state does not
       expect is an error
     - one owner at most, every read returns the last write, writeback and
       recall order, no deadlock
   * - pipeline
     - one slice cycle by cycle, with its tags, directory, trackers,
       pseudo-LRU state, link queues, write slot and bypass, and only the stalls
       and bypasses stated in this document
     - same-set updates, held ways, replay order, no deadlock

A model that runs past five minutes is cut down, and what it leaves out is
listed here.
