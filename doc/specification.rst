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
asynchronous to it. It holds 104 SRAMs.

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

You will find the ports, packets, encodings, credit depths and cycle counts in
the :doc:`interface` document, which is the contract for the testbench and for
the core side. This document gives the behaviour behind them and the
derivation of the main sizes.

.. list-table:: Units
   :header-rows: 1
   :widths: 10 25 65

   * - level
     - unit
     - function
   * - top
     - link ingress (one per link)
     - REQ and ACK port registers, a request FIFO of 8 flits and the credit
       return. ACK flits go on at once, because the slices always take them.
   * - top
     - range table
     - eight entries, checked on the flit at the head of each link
   * - top
     - dispatch (one per link)
     - slice select from address bits 8:6, 4 request credits for each slice,
       the request broadcast, and the ACK broadcast by transaction tag
   * - top
     - response merge (one per link)
     - a response buffer of one line (4 beats) for each slice, shared by both
       links, and line-granular round robin over the slices and the
       configuration unit onto ``coreN_rsp_``
   * - top
     - invalidation merge (one per link)
     - an invalidation buffer of one message for each slice, and the half of
       its 16-bit sharer vector that belongs to the link onto ``coreN_inv_``
   * - top
     - configuration
     - range writes, directory size, walks and their answers
   * - top
     - memory bridge
     - a one-flit slot for each slice, a merge chain of four column stages,
       two asynchronous FIFOs, and the ``clk_mem`` side with its count of
       requests in flight and the ``mem_`` ports
   * - top
     - reset control
     - reset synchronizers, and the opening of the core ports after the array
       clear and the drain
   * - slice
     - ingress
     - a request queue of 4 flits for each link, ACK and memory response
       inputs
   * - slice
     - pipeline
     - arbitration, tag and directory lookup, victim choice, decision and
       replay, the data array sequence
   * - slice
     - trackers
     - ``TRACKERS`` entries (6 in this design), each with a line buffer of
       four beats
   * - slice
     - output units
     - response output register and credit count, invalidation output and
       memory request output, each picking trackers in round robin
   * - slice
     - walker
     - directory resize and range purge
   * - slice
     - array clear
     - writes every tag and directory set invalid after reset

The trackers are most of the slice, so ``TRACKERS`` was set at the first
synthesis to bring ``dir_slice`` nearest 26,000 cells (see `Size`_). Clock gates
(``ICGx1`` behind a wrapper, test enable on ``scan_en``) are placed on the
tracker line buffers, the FIFO storage, the memory slots and chain stages, and
the range table.

The RTL is frozen at commit ``e39fad8``, the last RTL change, which the
layouts of both levels and of the revision are built from. A later change to
``rtl/`` needs a reason from a sign-off report, a review finding or a failing
test, and the run record of the run that follows it names that reason.
The late change below leaves the RTL as it is.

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
     - slice 26,000 cells and 13 SRAMs, top 15,000 cells, planned here at
       about 33,000 (see `Size`_)

The testbench prints two figures. ``hit_latency_cycles`` is the largest count,
over the uncontended hits of a run, of cycles from the request's flit at
``coreN_req_`` to its first beat at ``coreN_rsp_``. A hit is uncontended when it
is a read that hits in the cache, needs no tracker, and meets no other
operation in its slice or its response merge. Only ``+test=latency`` prints it,
and it gives 8 on the RTL. ``hit_beats_per_link_cycle`` is measured by
``+test=workload`` over a window of 1,000 cycles, as the number of data beats
on ``coreN_rsp_`` divided by the cycles of the window, and the smaller of the
two links counts. The workload offers one hitting read on each link every four
cycles and keeps the two links four slices apart, because a slice sends at most
one beat per cycle for both links together (see `Throughput`_). It gives 1.000
on the RTL. The :doc:`verification` document describes both runs.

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
else the pseudo-LRU way. Cache ways that wait for a fill are neither hits nor
victims. In the directory, ways that a tracker holds are skipped. If the
pseudo-LRU way is not available, the lowest-numbered way that is takes its
place, and if none is the request is replayed. In the directory, every request
that writes its entry in cycle 5, and every reissue, marks that way as the most
recently used. In the cache, a request that hits, a writeback into the cache, a
fill and a reissue that finds the line in the cache mark the way as the most
recently used. A miss marks its way only when its fill is written, and a
directory victim's line write marks nothing.

All macros are single-port and sit behind wrappers. The tag word has no write
mask, so an update writes back the whole 256-bit word that the operation read.
The wrappers hold ``ce_in`` low while ``scan_en`` is 1.

The project writes the simulation models of all three macros, because
``fakeram7_64x256`` ships none and the shipped models of the other two OR each
write into the old word. The models write the word as given. After a read edge
``rd_out`` shows the word that was read, and after a write edge, or an edge with
``ce_in`` low, it is unknown. The design uses ``rd_out`` only in the cycle after
a read, and the unknown value shows any other use in simulation.

The macros have typical Liberty only, so all slacks through them are
estimates and carry a 10% derate. Their inputs need 50 ps of hold at all
corners. A delay stage on each net ahead of its fan-out to the macros provides
it, at about 2,500 cells in a slice (see `Slice outline`_).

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
*Rules for the cores*, and the core agents of the testbench keep the same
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
A request that needs no invalidation writes its entry in its cycle 5, with the
state that will hold when its transaction is over. A request that needs a
recall or invalidations leaves the entry as it is, and its tracker writes the
new entry when all cores have answered. A tracker holds its line until it is
freed, and a coherence tracker also holds the directory way of the entry, so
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
     - recall the line from c and answer with its data
     - S {c} or M (c)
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
core sent a second read for the line before the first was answered. That read
recalls the line like a read from another core. The owner answers a recall at
once while it holds the line, so its answer never waits for the fill of its
own second read, which the recall's tracker would hold back.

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
     - the flit at the head of the link (the port register itself when the
       request FIFO is empty), range check against all eight entries, slice
       select
   * - 2
     - top dispatch register
     - broadcast to the slices (up to about 500 um)
   * - 3
     - slice input register
     - arbitration, tag and directory SRAM address
   * - 4
     - tag and directory SRAM
     - tag compare, directory compare, victim choice, tracker choice, go or
       replay
   * - 5
     - stage-5 register
     - tag and directory write if the operation changes them, tracker
       allocation, data SRAM address for beat 0
   * - 6
     - data SRAM
     - way select into the slice output register
   * - 7
     - slice output register
     - transport to the spine, through the empty response buffer, and the
       response merge
   * - 8
     - top output port register
     - first beat valid at the port

Beats 1 to 3 follow in cycles 9 to 11. Other operations use the same stages 3
to 6.

.. list-table:: Operations
   :header-rows: 1
   :widths: 16 20 32 32

   * - operation
     - source
     - tag and directory
     - data
   * - request
     - head of a link queue (a writeback once its 4 flits are stored)
     - lookup, directory write when the entry changes, tag write for a
       writeback
     - a hit reads 4 beats, a writeback writes 4, a miss with a dirty cache
       victim reads the victim into its tracker
   * - fill
     - fetch tracker with its memory data
     - tag write of the reserved way, clean
     - writes 4 beats from the line buffer and sends them
   * - reissue
     - coherence tracker once all cores have answered
     - writes the final directory entry, no lookup
     - sends the dirty data and writes it on a cache hit, or sends the hit
       line, or starts a memory read
   * - answer
     - coherence tracker with its memory data
     - none
     - sends 4 beats from the line buffer
   * - line write
     - directory victim tracker with dirty data
     - tag lookup, dirty bit on a hit
     - writes 4 beats on a hit, else starts a memory write
   * - walker step
     - walker
     - reads one directory set, clears one entry that must leave
     - none

Issue
~~~~~

In cycle 3 the slice issues at most one operation. Tracker operations go
first, in round robin over the trackers that are ready, then a walker step,
then the heads of the two link queues, alternating between the links when both
wait. A link has at most one request in the pipeline, so a link's requests to
a slice are taken in queue order.

Every operation except a walker step reserves the data array, all eight macros
together, from its cycle 4. An operation that moves no data frees it after
cycle 5. One that moves a line keeps it through cycle 8, and a writeback that
first moves a dirty victim out keeps it through cycle 12. The next operation
other than a walker step therefore issues at least three cycles later, four
after an operation that moves a line and eight after such a writeback, and its
beats follow the previous ones without a gap. No operation issues in a cycle
in which the operation in cycle 5 writes the tag or directory SRAM. The
assertion ``data_ops_spaced`` checks the three-cycle spacing in every
simulation.

Same-set requests
~~~~~~~~~~~~~~~~~

Because requests and tracker operations are at least three cycles apart, each
one issues after the cycle-5 write of the one before it. It reads the updated
tag and directory words, and the updated replacement state, from the arrays. A
same-set request that reaches the slice in the next cycle waits at the head of
its queue for the next issue slot, three or four cycles later, and is not
replayed.

A walker step is the only operation that can issue in the cycle after another
one, because it does not use the data array. When the operation ahead of it
writes the same directory set in cycle 5, the step takes the new words from
stage 5 by a bypass, and it also sees the ways and lines that stage 5 gives to
trackers in that cycle. Walker steps follow each other two cycles apart, or
three after a step that clears an entry.

This meets the requirement that a directory lookup, victim choice and sharer
update are visible to a same-set request on the next cycle in a different way
from the plan. The plan issued one updating operation every two cycles and
passed the update to a request in the next cycle by a bypass. The RTL issues no
request in the next cycle, so no request can see a stale set. The rate given up
is that of operations without data, which the design does not need, because
the data array already limits a slice to one line every four cycles. The
pipeline model checks a superset of this issue pattern (see `Protocol
models`_), and the change is row DR-20 of the :doc:`design_review`.

Throughput
~~~~~~~~~~

A slice's peak is one line every four cycles, which is one beat per cycle from
its data array for both links together. The top grants each slice four response
credits, one line, and a credit comes back to the slice four cycles after its
beat has left the slice. A slice whose hits follow each other back to back
therefore sends one line every ten cycles. The cluster returns one beat per
link per cycle when each link's requests are spread over the slices, as
consecutive lines are, and ``+test=workload`` measures that case. Eight slices
at one line every ten cycles give 3.2 beats per cycle, against the 2 that the
two links take. A stream of hits to one slice gets 0.4 beats per cycle. This is
an open difference, row DR-21 of the :doc:`design_review`.

Replay
~~~~~~

In cycle 4 a request leaves the pipeline, and stays at the head of its queue,
when any of these holds:

* it needs more free trackers than there are (up to three, see `Trackers`_),
* its line is held by a tracker, or by one that stage 5 is allocating,
* it must allocate a directory entry and all four ways of the set are held,
* it must allocate a cache way and all eight ways of the set wait for fills,
* it is coherent, a walk is running in the slice, and it was not queued when a
  range purge started,
* it answers and the slice lacks the response credits, four for a line and one
  for a writeback done.

A request replayed for lack of response credits is retried at once. Any other
replayed request waits until a tracker is released or a walk ends. The queue
entry, and so the request credit, stays allocated until the request is taken.
While a walk runs, coherent heads are not issued, but for those that were
queued when a range purge started (see `Walker`_). Only a coherent request
that issued just before a resize walk started is replayed. A tracker
operation that cannot go on is retried by its tracker in the same way.

Responses
~~~~~~~~~

The slice has no response queue. An operation that answers spends its credits
in cycle 5 and sends its beats in consecutive cycles from the slice output
register. Data come from the array or from the tracker's line buffer, and a
writeback done is one flit with zero data.

Trackers
--------

A slice has ``TRACKERS`` trackers, numbered from 0. The value 15 of a tracker
field is not a tracker, and is used by the memory restart pulse. A tracker
records its line, the directory set and way that it holds (if any), the cache
way that it reserves (if any), the requester (link, core, tag, opcode), the
cores that must still acknowledge, a line buffer of four beats with a dirty
flag, and the state of its memory request.

.. list-table:: Tracker jobs
   :header-rows: 1
   :widths: 16 30 30 24

   * - job
     - started by
     - sends and waits for
     - ends with
   * - fetch
     - a read that misses the cache and needs no invalidation
     - memory read, four beats
     - fill into the way reserved at the miss, which answers the requester
   * - coherence
     - a coherent read that needs a recall or invalidations
     - INV to the cores, their ACKs
     - reissue, then a memory read and an answer if the line is neither
       dirty nor in the cache
   * - directory victim
     - an allocation that evicts an entry with sharers, or a walker removal
     - INV to the entry's cores, their ACKs
     - line write if dirty data came back, else freed at once
   * - cache victim
     - a miss or writeback that evicts a dirty line
     - memory write, its acknowledge
     - freed

The cache victim is chosen when the miss is taken, and a separate tracker takes
it. The request's own data operation moves the victim's four beats into that
tracker in cycles 5 to 8, and the way is reserved for the fill from then on. A
request can therefore need up to three trackers (directory victim, fetch and
cache victim), and a writeback needs one when it evicts a dirty line.

* A tracker holds its line from allocation until it is freed. A coherence job
  also holds the directory set and way of the request's entry, which victim
  choice and the walker skip, until its reissue. The entry keeps its old
  value meanwhile.
* A coherence job sends its invalidations first, as one INV message with its
  kind and 16-bit sharer vector. The top splits it onto the two links. Each
  ACK clears its core, and a dirty ACK writes its beats into the line buffer
  and sets the dirty flag.
* When all cores have answered, the reissue writes the new entry. Dirty data
  are sent to the requester and written into the cache on a tag hit, or else
  to memory. Clean data come from the cache on a hit, or from a memory read
  that does not allocate in the cache.
* A directory victim's dirty data go to the cache on a tag hit, else to memory.
* A memory request, read or write, stays in its tracker until memory
  answers it.

Walker
------

The walker removes directory entries after a size change (resize) and inside a
newly set range (range purge). The configuration unit starts it in all slices
with a one-cycle pulse on ``walk_start``. Every slice answers each
``walk_start`` with exactly one pulse on ``walk_done``.

A range purge first takes the requests that were in the slice when it
started. Each ingress queue counts the flits that reached its port up to and
including the cycle of ``walk_start``, and the count falls as they are taken.
Those heads keep issuing while the purge runs, and the walker reads its first
set only when both counts are zero, so the purge finds every entry that they
allocate. The wait lasts as long as they wait for trackers, up to a memory
latency. A resize walk starts at once.

A walk steps through all 256 physical directory sets in order. An entry at set
s with tag T belongs to the line {T, s[5:0], slice}. In a resize it must leave
when the line's index under the new size differs from s, which covers both
directions. In a range purge it must leave when the line lies in
[``walk_first``, ``walk_last``]. A step clears one entry that must leave and
hands its line to a directory victim job when the entry has sharers, and the
set is read again until nothing is left in it. When no tracker is free the step
waits for a release. An entry that a tracker holds is skipped, and the walk
makes another pass over all sets until a pass finds no held entry.

After its last pass the walker waits until no directory victim job is busy in
the slice, including jobs started before the walk, and only then pulses
``walk_done``. A job counts as busy from the cycle in which the pipeline
allocates it, so the walker also waits for the job of the step that removes
its last entry. The walker applies this to resizes too. A range walk therefore
ends with no back-invalidation of a line in the range outstanding, which is the
rule that the message model found (``range_waits_for_victim`` in the
:doc:`protocol_models`). A request for a line that any other tracker still
holds is replayed until that tracker is freed, so it sees the tracker's
result. A pass
over a directory with nothing to remove takes about 512 cycles, one step every
two cycles.

While a slice's walker runs, its coherent requests wait, but for those queued
when a range purge started, and its non-coherent requests go on. Operations
that issued before ``walk_start`` finish under the old size, and the walk finds
the entries that they wrote.

Configuration
-------------

A configuration packet is one REQ flit with opcode 3. The configuration unit
takes it from the head of its link, handles one packet at a time, alternating
between the links when both wait, and answers on the same link with the
packet's core and tag. A packet that arrives during another one waits at the
head of its link and holds back the link's later requests.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - packet
     - handling
   * - range entry, valid 1
     - The entry is written when the packet is taken and is in force from the
       next cycle on both links. A range purge runs in all slices, and later
       requests on the link that sent it are held until the answer. The packet
       is answered done when all eight slices have reported ``walk_done``.
   * - range entry, valid 0
     - The entry is written and the packet is answered done at once.
   * - directory size, a new size
     - The size takes effect in every slice from its ``walk_start`` and a
       resize walk starts. The link is not held. The packet is answered done
       when all eight slices are done.
   * - directory size, the size in force
     - The packet is answered done at once.
   * - size code 3, or kind 2 or 3
     - The packet is answered with configuration error, and nothing changes.

After a core-domain reset all range entries are invalid and the directory has
1,024 entries. Bits outside the fields of the configuration word are ignored.

Top logic
---------

**Ingress and range check.** The range check is made on the flit at the head
of the link. That is the port register when the request FIFO is empty, and the
FIFO's oldest entry otherwise. A shared read or read for ownership whose line
lies in a valid entry's [start line, end line] and whose core equals the
entry's owner becomes a non-coherent read (slice opcode 4), and such a
writeback becomes a non-coherent writeback (slice opcode 6). The later flits of
a writeback keep the opcode of its first flit. A request credit is returned
when the flit leaves the FIFO.

**Dispatch.** Each dispatch holds 4 credits for each slice and sends the flit at
the head of its link to the slice that address bits 8:6 select. If that slice
has no credit, the head waits. A writeback's four flits go to one slice in
order. ACK flits go to the slice named in their transaction tag without a
credit, because a slice takes each ACK at once.

**Response merge.** Each slice's ``rsp_`` output feeds a buffer of 4 beats in
the top, shared by both links, for which the top grants the slice 4 credits.
The merge of each link takes whole lines in round robin from the slices whose
buffer head is for its link. An answer of the configuration unit goes first
whenever no line is in progress. The buffer is bypassed when it is empty, which
gives the uncontended hit its cycle 7.

**Invalidation merge.** Each slice's ``inv_`` output feeds a buffer of one
message (1 credit). A message goes to link 0 when sharer bits 7:0 are not all
zero and to link 1 when bits 15:8 are not, each with its 8-bit half as
``coreN_inv_mask``. It leaves the buffer, and its credit returns, when both
halves are sent. A message with an empty mask is dropped, although a slice
never sends one.

**Memory bridge.** Each slice's ``mreq_`` output feeds a slot of one flit (1
credit). The slots join a chain of four column stages from west to east, where
column c holds slices c and c + 4. Each stage takes flits in round robin from
its north slot, its south slot and the stage before it, and keeps a write
packet together. The chain ends in the request FIFO (8 flits), which crosses
to ``clk_mem``. Its ``clk_core`` side is reset by a memory-domain reset only,
so a core-domain reset leaves whole packets in it. The ``clk_mem`` side sends a
read at once and starts a write only once its four beats are in the FIFO. It
counts the requests in flight, one for each read or write sent and minus one
for each response. Memory responses cross back through the response FIFO (8
flits, matching the 8 ``mem_rsp_`` credits) and go to the slice named in
``mem_rsp_id``. ``mem_req_line`` is {``mreq_addr``, slice} and ``mem_req_id``
is {slice, tracker}.

Clocks and resets
-----------------

``clk_core`` runs the whole cluster except the ``clk_mem`` side of the memory
bridge. Both clocks enter on the west edge. The top's ``clk_core`` tree drives
the top's registers and the eight slice clock pins, balanced against the slice's
insertion delay from its timing view. ``clk_mem`` runs as a trunk of buffers
along the spine to the bridge at the east end, where a small tree drives the
``clk_mem`` side. No clock is divided.

Each clock's skew is held to 5% of its period (55.6 ps for ``clk_core``). It is
measured in the flat timing of a level, as the spread of the late clock arrival
over the clock pins of every rising-edge register of the clock, the top level's
own and all eight slices' inner registers alike, at each corner. It so bounds
every pair of registers, whether or not a path joins them, and the slices'
registers, which the top's tree reaches through the slices' own trees, set most
of it.

The tree builder balances each slice's clock pin at the insertion delay of
the slice's routed timing view and the top's own registers within a skew limit
of 30 ps, of which it keeps back about 35 ps for routing. A slice's registers
then lie 220 to 250 ps behind its clock pin at the slow corner (release 1.3), and the
spread over every sink is the top's window and the eight slices' windows
taken together. In release 1.3 the late arrivals over every sink span 643.0
to 696.1 ps at the slow corner, 53.1 ps, and 33.3 ps at the fast one: within
the limit of 55.6 ps, but 0.3 ps over the project's aim of 52.8 ps (5% of the
bound in hand). The spread rests on where the slice pins
land in the tree: a skew limit of 20 ps and a pass of ``repair_clock_tree``
left the routed spread of a trial build at 49.1 and 49.3 ps, and no balance step of the project's own
holds the slice pins to the top's window. Any rebuild of the base that
changes the top's tree, the slice's tree or the slice's timing views must
check the margin again (``make check-targets``).

The clocks meet in the bridge's two asynchronous FIFOs (Gray pointers through
two-stage synchronizers behind a wrapper), in the synchronized core reset that
the ``clk_mem`` side reads, in the drain flag that ``clk_core`` reads, and in
the synchronizer of ``rst_mem_n`` on ``clk_core``. Each crossing keeps a maximum
delay of 1.111 ns, one ``clk_core`` period, instead of a false path, so that a
Gray pointer changes one bit at a time at the receiver.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock. The synchronizers are the only registers with
an asynchronous reset, and no scan flop has one. Every other register that
needs a reset value takes it synchronously from the synchronized reset, so the
clocks must run during reset and you must hold each reset for at least 2
cycles of its clock. The ``clk_mem`` side sees a core-domain reset only through
a synchronizer of the top's synchronized core reset, which two cycles of
``clk_core`` make long enough to be sampled. Data registers have no reset. The
slice receives ``rst_core_n`` already synchronized by the top.

While a domain is in reset, or initializing after it, its ports return no
credits and the cluster ignores a valid on them. The tag and directory clear
takes 256 cycles, one directory set per cycle, and a slice raises ``ready`` when
it is over. A memory-domain reset empties both FIFOs. A core-domain reset
empties neither, and the drain below handles what they hold.

A credit sender starts at zero after the reset of its domain. A receiver grants
its full depth, one credit per cycle, once the logic behind it is ready. The
cores and the mesh stops of both links are reset with ``rst_core_n``, and the
memory fabric's link stop with ``rst_mem_n``.

Core-domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~

A core-domain reset loses the cache, the directory, the range table and all
outstanding requests. The sequence is:

#. ``rst_core_n`` falls. From the next ``clk_core`` edge all ``clk_core``
   registers are reset. The core links show no valid and return no credits.
   Two cycles later the memory chain is emptied.
#. The ``clk_mem`` side sees the reset through its synchronizer and starts a
   drain. It drops all memory responses, returning their credits. Whole packets
   in the request FIFO are still sent, and a write whose beats are not all
   there is dropped once the core side is out of reset. The drain ends when,
   with the core side out of reset, nothing is in flight, queued or being sent
   for two cycles in a row.
#. ``rst_core_n`` rises. Two cycles later the slices start their array clear,
   and they raise ``ready`` 256 cycles after that.
#. The core ports open when all eight slices are ready, the drain has ended and
   at least 8 cycles have passed since the synchronized reset rose. The cluster
   then grants 8 credits on ``coreN_req_credit`` and on ``coreN_ack_credit``,
   one per cycle. Inside the cluster each receiver grants its depth in the
   same way.

A response to a request from before the reset cannot reach a tracker that
was allocated after it, however many core resets happen while memory is slow.

Memory-domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A memory-domain reset loses no data and returns no error. The sequence is:

#. ``rst_mem_n`` falls. From the next ``clk_mem`` edge the ``clk_mem`` side is
   reset, with its count and the ``mem_`` port registers, and
   ``mem_req_valid`` and ``mem_rsp_credit`` stay low. On ``clk_core`` the
   synchronized reset empties both FIFOs, the slots and the chain. The bridge
   drops the memory request flits that reach it and grants no credits.
#. The slices go on. Hits, writebacks and invalidations are served, and misses
   take trackers whose memory requests wait.
#. ``rst_mem_n`` rises. After its synchronizer the ``clk_mem`` side grants 8
   credits on ``mem_rsp_credit``, one per cycle. The fabric's link stop grants
   its ``mem_req_credit`` depth once it is out of reset.
#. One ``clk_core`` cycle after its synchronizer releases, in cycle p, the
   bridge sends every slice the restart pulse (``mrsp_valid`` with
   ``mrsp_write`` = 1 and ``mrsp_tracker`` = 15). It drops every memory request
   flit that reaches it up to cycle p + 1 and takes them from cycle p + 2.
#. On the pulse the slice sets its memory request credits to zero, abandons a
   write packet that it has partly sent, drops the partial read data in its
   trackers, and marks every tracker whose memory request is not yet answered
   to send it again whole. It sends them once the top grants its credit again.

A write that memory performed but whose acknowledge was lost is written again
with the same data, which does no harm. The bridge clears its credit count and write beat number for every slice on
the restart pulse, so the first new credit reaches a slice three cycles after
the pulse and a resent write is numbered from beat 0.

If the two resets overlap in time, the cluster ends as after a full reset.

Scan
----

Both levels use muxed scan flops (``SDFH*``). Their output is ``QN``, so each
flop on a chain inverts the shifted data, and a chain of odd length returns its
input inverted. Each slice has two chains (``scan_in[1:0]``,
``scan_out[1:0]``, ``scan_en``) declared in its RTL. The flops are swapped in
after the floorplan and stitched by location after the first global placement.

At the top, each chain is ordered again once the clock tree stands. It keeps
its flops and its first flop, and takes the flops of one leaf of the tree in a
row, and the leaves under one buffer in a row, in the order in which the chain
first reached them. A shift step between flops on two leaves sees the derated
clock path below their common buffer: in release 1.0, a third of such steps
missed hold at the fast corner without a hold buffer, and 3,890 of the top's
4,763 hold buffers stood at scan inputs. Ordered by leaf, the chains cross
between leaves about 1,400 times, against about 11,000 before, and the
routed top holds 469 hold buffers in all.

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
``scan_out[19:0]``). Each chain holds registers of one clock and one level, so
no lockup latch is needed. The synchronizers of the resets, of the FIFO
pointers, of the core reset and of the drain flag stay off the chains. In
``shift`` the resets are held inactive by case analysis, ``scan_en`` is 1, the
clock gates are open through their test enable, and the SRAMs are disabled by
their wrappers.

Floorplan
---------

The slices face a central east-west spine that holds the shared top logic. Four
slices (0 to 3, west to east, orientation R0) form the north row with their pins
on their south edge. Four mirrored slices (4 to 7, orientation MX) form the
south row with their pins on their north edge. East of both rows a strip of
70 um joins the spine and holds the memory bridge. The 40 x 40 um keep-out for
the chip's thermal sensor and process monitor sits at the bottom of that strip,
with placement and M1 to M7 routing blockages. The channels between slices
carry no cells.

.. list-table:: Top floorplan, origin at the south-west corner of the die
   :header-rows: 1
   :widths: 35 65

   * - object
     - place (um)
   * - die
     - 909.09 x 574.56, core 2.16 inside it
   * - south row (slices 4 to 7)
     - y 2.16 to 218.16, x 2.16, 213.84, 425.52 and 637.20
   * - spine
     - y 218.16 to 356.40
   * - north row (slices 0 to 3)
     - y 356.40 to 572.40, x as the south row
   * - east strip
     - x 836.89 to 906.93
   * - keep-out
     - x 869.09 to 909.09, y 0 to 40
   * - corridor for the late change
     - x 836.89 to 869.09, from the spine to the south edge

The link pins are on the north edge over slices 1 and 2, the memory link pins on
the east edge at the spine, and the clock, reset and scan pins on the west edge
at the spine. The :doc:`integration` give their spans and layers under *Pins*.
The link wires pass over slices 1 and 2 on M7 only (about 220 um, unbuffered,
about 170 ps at the slow corner), so the link port registers sit on the north
side of the spine and the port budget counts that run. The channels carry no
link wires. The response and invalidation merges of both links sit together at
the middle of the spine, below the inner ends of the two link pin groups. No
slice pin is then more than about 450 um from its merge.

Inside a slice the eight data macros form a row along the far edge in four
facing pairs. In each pair an MY macro and an R0 macro face each other across a
pin channel of 15.24 um, which also holds their hold buffers. The four
directory macros sit below the inner macros of the pairs (data ways 1, 2, 5
and 6), facing the same channels, and the tag macro sits below the backs of
the two middle pairs. The logic band along the pin edge holds the port
registers next to the pins, with link 0 to the west and link 1 to the east.
The slice is routed to M6, and its supply pins are M6 straps.

.. list-table:: Slice floorplan (north-row orientation)
   :header-rows: 1
   :widths: 35 65

   * - object
     - size and place (um)
   * - die
     - 199.69 x 216.00, core 195.37 x 211.68 with a 2.16 margin
   * - data row
     - 8 x 16.72 x 84.0 along the far edge of the core, 4 pairs with
       15.24 um channels, 0.216 um between pairs
   * - directory and tag macros
     - 4 x 16.72 x 42.0 and 33.25 x 46.8, below the data row
   * - logic band
     - about 80 um deep along the pin edge

Slice outline
~~~~~~~~~~~~~

The width comes from the data row, 8 x 16.72 um of macros, 4 x 15.24 um of
shared channels and 3 x 0.216 um between the pairs, which gives a core
195.37 um wide on the grid of sites. A channel is wider than
14 um plus both macro halos, because shorter rows beside a macro get no taps.

The height comes from the area at placement. The first synthesis gave
4,481 um\ :sup:`2` of cells. The swap to scan flops adds 632 um\ :sup:`2`, and
2,500 hold buffers (``BUFx2``, see below) add 182 um\ :sup:`2`. That sum grows
by 12% for repair to 5,930 um\ :sup:`2`, and the macros add
15,601 um\ :sup:`2`. At 53% utilization, less 0.4% for taps, the core needs
21,531 / (194.72 x 0.526) = 210.3 um of height, rounded up to 211.68 um on the
2.16 um grid of rows and macro pin tracks.

The hold buffers come from the SRAM inputs. A slice has 1,664 of them (8 x 138
on the data macros, 264 on the tag macro, 4 x 74 on the directory macros). At
the fast corner a register gives about 40 ps of clock-to-output against the
58 ps needed (50 ps of hold and 8 ps of uncertainty), and the clock skew between
register and macro adds to the gap. The estimate allows 1.5 cells for each
pin, about 2,500 cells. A stage on a shared net serves several pins, so the
figure is an upper estimate.

The trial placement run placed the slice at 51.3% utilization, which projects
to 53.4% with the hold buffers and the repair growth. If a later placement
lands outside 52 to 54%, ``TRACKERS`` moves before the outline does.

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

The spine is sized for 2,500 wires, the upper end of the first estimate, which
leaves about 30% over this count for the detours around the port registers.
M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 horizontal tracks per um
together, and the buses may take half of them. That needs 2,500 / (0.5 x (1 /
0.048 + 1 / 0.064)) = 137.1 um, rounded up to 138.24 um.

The slice columns sit on a 0.432 um grid, where rows and the slices' M5 pin
tracks meet, at most 12 um apart, which makes the channels 11.988 um. The die
is 4 x 199.69 + 3 x 11.99 + 70.04 + 2 x 2.16 = 909.09 um wide and 2 x 216.00 +
138.24 + 2 x 2.16 = 574.56 um high, an aspect of 1.582. The east strip holds the
40 um keep-out and the 32 um corridor west of it. A channel holds about 750
vertical tracks on M3, M5 and M7, against about 1,050 link signals, which is
why the link wires cross the slices instead.

Spine repeaters
~~~~~~~~~~~~~~~

A ``BUFx4`` stage on the spine costs least per 100 um of wire at a spacing of
about 200 um on M4 (76 ps at the slow corner, 77 ps at 150 um and 81 ps at
300 um) and within 1 ps of the least on M6 (63 ps at 200 um, 62 ps at 300 um),
from the stage delays of the record *Cell growth of the routed top*. The spine
therefore takes its repeaters one slice column apart: the columns stand 199.69
+ 11.99 = 211.68 um apart, the spacing of least delay on M4 to within 1 ps per
100 um, and ``repair_design`` cuts no unbuffered wire longer than 200 um, the
spacing of least delay. The top is built in five steps:

#. The spine buses are estimated and globally routed on M4 to M7, the layers
   that size the spine's height above and the vertical layers that join them
   to the slices' M5 pins, not on the placement estimate of 32.3 ohm/um, which
   counts M2 and M3 in. The detailed router follows the global routes; kept
   as a rule of the nets there, the layers sent its pin access to the slices
   into a search four times as long.
#. Timing-driven placement keeps none of its own repairs. Its early pass of
   ``repair_design`` ran on cells still spreading and left short chains of small
   inverters on the buses, about one per 70 um. The placer then places only
   the synthesized netlist (7,480 um\ :sup:`2` with the scan flops), and the
   repeaters, repairs and trees add about 2,200 um\ :sup:`2` after it. At the
   target density of 0.35 that release 1.0 used, they were legalized into the
   placer's clusters: the 16 x 16 um window below the south-east corner of
   slice 1, where the core links come down off the slice, held 39% of its area
   in cells against 26% in release 1.0, and the revision by ECO could not be
   routed there. A target of 0.24 leaves that window at 24% and the global
   routes with 191 congested edges, against 506 in release 1.0 (0.28 left 34%
   and 1,026).
#. Each net that a top cell drives into the slices gets, at each slice column
   that it reaches, a tap buffer for the column's pins and, towards a further
   column, a chain buffer beside it, so that no stage drives both a column's
   branches and the wire to the next column. A column within 60 um of the
   driver gets none. The buffers stand in a band 60 um high along the middle
   of the spine, each net on its own track in the order of the drivers; on
   the drivers' own rows beside the slices' pins the global routes of the
   chain wires ran up to 1.8 times their length around the crowded pin rows,
   and their slew at the next buffer reached 740 ps. Chain buffers start as
   ``BUFx6f`` and taps as ``BUFx4``, and each grows one size at a time, up to
   ``BUFx16f``, until the pins that it drives keep 190 ps of slew on the
   estimate, which leaves room under the slices' input limits of 232 to
   246 ps for the coupling of the routed buses. ``repair_design`` then runs
   with the wire limit of 200 um.
#. Setup repair, at placement, after the clock tree and on the global routes,
   sizes cells on the spine paths but does not buffer the spine trees again.
   Left free, its first pass buffered every tree anew as a whole with small
   inverters, and took three times the repeaters. ``repair_design`` and hold
   repair stay free on the spine after placement.
#. On the global routes, hold is repaired ahead of setup. Setup repair takes
   all its changes back when a hold miss that it cannot mend remains, and at
   a target density of 0.28 it did so, on shift paths in the memory bridge
   up to 30 ps short of hold.

With these steps the routed top holds 53,323 cells and 9,610 um\ :sup:`2`
(release 1.0: 67,697 and 10,345.1). Its 9,832 spine repeaters stand about
140 um of wire apart, not 200 um: ``repair_design`` buffers the driver's own
net up to the first chain buffers on each side, and on the global routes it
sizes about 1,100 chain buffers down and buffers their wires once more,
which it takes to be too close to the slew limit for the wires to come
(*Spine repeater recovery, release 1.1*).

Port and boundary timing
------------------------

Each port budget counts from the clock arrival at one reference register, the
top-level register of the port's clock whose arrival lies nearest the mean over
all of the top level's own registers of that clock, taken at each corner. The
slices' inner registers are not among them, since the top sees each slice
through its timing view. This is the arrival that the chip's clock plan must
balance the mesh stops and the memory fabric stop to. The sign-off runs of the
layouts of ef06cc1 put the mean at 578 ps for ``clk_core`` and 444 ps for
``clk_mem`` at the slow corner, and 367 ps and 291 ps at the fast corner. The
project's flat timing takes its reference the same way, among the top level's
registers only. Each top port is
registered in the top logic nearest its pin, and each ``dir_slice`` port is
registered inside the slice next to its pin. Port drivers are
``BUFx4_ASAP7_75t_R`` and port loads 10 fF at both levels.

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
       clock-to-output (30 to 90 ps). At least 130 ps of slack must be kept
       for the late change.
   * - ``mem_*``
     - 560 ps
     - 652 ps
     - clock-to-output (90 ps), then up to 300 um of route to the later south
       pins (180 ps)
   * - all ports, mode ``shift``
     - 3.0 ns
     - 6.7 ns
     - route to the first or from the last flop of a chain

The inside column is the period less the outside delay and the setup
uncertainty (33.3 ps for ``clk_core``, 37.5 ps for ``clk_mem``). Hold uses an
outside delay of 0 and 8 ps of uncertainty. At the trial placement, with ideal
clocks and estimated wires, the core ports keep 152 ps of output slack and
192 ps of input slack, and the memory ports 410 ps or more. These figures are
estimates.

The slice budgets follow from the top's spine paths. The top keeps 667 ps, 60%
of the period, of each path between a top register and a slice port register.
That covers about 60 ps of clock-to-output or setup, up to 500 um of buffered
wire at about 60 ps per 100 um, and the merge. The slice keeps the other
411 ps, after uncertainty, for its port buffer and the register next to the
pin.

.. list-table:: Slice port budgets
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - mode
     - input and output delay
   * - all ports except ``clk_core``
     - ``func``
     - 667 ps (0 for hold)
   * - all ports except ``clk_core``
     - ``shift``
     - 4.0 ns, the top's 3.0 ns and up to 1.0 ns of top wiring

The SRAM inputs need 50 ps of hold at all corners, provided as described
under `Slice outline`_. Slacks through the SRAMs are estimates.

Constraints
-----------

The constraints are one file for each level and mode. Each timing exception is
listed here with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - exception
     - reason
   * - SRAM cells derated by 10%, early and late
     - The macros have a typical view only.
   * - ``scan_en`` at 0 by case analysis in ``func``
     - The tester holds scan enable low in functional operation.
   * - ``slice_id`` not timed in the slice
     - It is tied at the top and never changes.
   * - ``rst_core_n`` and ``rst_mem_n`` bounded at 1.111 ns, no hold check
     - Each is asserted asynchronously and released through a synchronizer.
   * - crossings between ``clk_core`` and ``clk_mem`` bounded at 1.111 ns, no
       hold check
     - Gray pointers and single synchronized bits, which must arrive within one
       cycle of each other.
   * - top scan ports in ``func``, 9 cycles for setup and 8 for hold
     - They carry data only in shift, shown below.

With ``scan_en`` at 0 the scan ports carry no functional data. A ``scan_in``
port reaches only the scan input of the first cell of its chain, which is the
``SI`` pin of a scan flop or the scan leg of the multiplexer in front of a
flop that keeps its cell. Both select the functional input while ``scan_en``
is 0, so no register depends on a ``scan_in`` port. The scan check of
``make checks`` shows this on each routed layout: it follows each ``scan_in``
port through buffers and inverters and fails if the port reaches any input
other than the first element of its chain. A ``scan_out`` port is
driven only by the last cell of its chain. It shows a functional register while
``scan_en`` is 0, and nothing outside the cluster samples it in functional
operation. The only transfers on these ports are therefore those of shift, at
the tester's 10 ns period, and nine ``func`` cycles (10.0 ns) give them the
same timing as in ``shift``. Hold is moved back to the launch edge. The chains
through the east slices cross about 800 um of the top, which one cycle would
not allow, and a false path would leave those routes untimed in ``func``.

Power
-----

Each level gets half of the 3% static drop for each rail. The slice takes 1.5%
from its M6 supply pins to its cells and macros, and the top takes 1.5% from the
supply bumps to the slice pins, because the two drops add. The slice grid runs
from the M1 and M2 rails through M5 straps to M6 straps, which are its supply
pins. The slice's M5 straps stand clear of every SRAM's pin edge, so that no
via onto an SRAM's supply pin comes within the M4 tip-to-tip spacing of a
signal wire's end at the SRAM's pins. The top's grid runs on M7 to M9 and
reaches the slice pins through vias from M7. Its M7 pairs stand 10.584 um
apart, twenty to a slice pitch, with a VSS and a VDD strap flanking the middle
of each slice, where the IR analysis draws the slice's current from its pins.
M8 pairs of 2 um straps stand every 6 um, and M9 straps of 2 um every 10 um
for each rail, one of them under each column of that rail's bumps. The top's
cell rows in the spine and the east strip get rails and straps like the
slice's.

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
um apart for each rail. VDD bumps sit at x = 25 + 50i and y = 25 + 50j um, 198
of them on this die, and VSS bumps at x = 50 + 50i and y = 50 + 50j um, also
198. An M9 strap of each rail runs under each column of its bumps, and the
M9 straps of the two rails alternate every 5 um. Chip integration must confirm
the pitch.

Size
----

The first synthesis ran ``dir_slice`` at each allowed ``TRACKERS`` value.
Six trackers come nearest the 26,000-cell estimate, and the design uses them.

.. list-table:: ``dir_slice`` at the first synthesis
   :header-rows: 1
   :widths: 30 70

   * - ``TRACKERS``
     - cells
   * - 6
     - 26,895 (8,669 registers, 2.9% SLVT)
   * - 8
     - 30,337
   * - 10
     - 33,581
   * - 12
     - 36,921

The top synthesized to 33,074 cells with 15,391 registers, more than twice the
requirements' estimate of 15,000 cells. Its required storage alone is about
15,000 registers: the response buffers of one line for each slice, the two
request FIFOs of 8 flits, the range table, the two asynchronous FIFOs, the
memory slots and chain stages, and the port registers. The plan's size for the
top is therefore about 33,000 cells. The ``cells`` limits bound the synthesized
count of each level (52,000 for the slice and 30,000 for the top), and the
sign-off command accepts up to 1.5 times them, so both sizes lie within their
limits while the requirements' estimates stay the figures that the README
compares against.

Late change
-----------

The chip floorplan revision lengthens the mesh links and moves the memory
fabric stop. It is made by ECO on the routed top, as the revision
``anchoveta_dir_eco``. The core-side input and output delay rises to 555 ps,
and the memory link moves to the south edge, west of the keep-out, at its old
budget of 560 ps. The partitions stay frozen, and the clock tree is frozen (no
clock cell added, moved or resized). The ECO adds or moves at most 8% of the
top's cells and stays equivalent to the frozen RTL, so no RTL or test changes.

The base design was built for it. The core-side port paths keep more than
110 ps of setup slack at the slow corner, so the rise of the outside delay
needs no repair there. The corridor between the south-east slice and the
keep-out is free of cells and carries the memory link. The ``clk_mem`` port
registers stay at the east end of the spine, and the 652 ps left inside the
cycle, less clock-to-output, covers the 250 to 300 um to the south pins.

The ECO is a script on the routed base database, which ``make eco`` runs on a
copy. Its steps, in order:

#. Hold every clock net and every cell that drives one, take out the fillers
   and lock every placed cell.
#. Place the 314 memory link pins on every second free M5 and M7 track of the
   south edge from x 837.89 to 868.09 um, 1 um clear of the slice and of the
   keep-out and clear of the supply straps, in their old order.
#. Move each pin's port cell into the rows just above its pin, and unroute the
   nets whose pins moved.
#. Buffer the unrouted nets for slew, capacitance and a wire length of at most
   150 um, with every other net on its extracted parasitics, and legalize the
   new and moved cells alone.
#. Route the changed nets, extract, and repair setup, hold, slew and
   capacitance where they miss, for up to three rounds.
#. Fill, check the grid and the wiring, and stop if any clock cell changed.

The core-side budget is a patch in ``eco/`` that make applies to a copy of the
functional constraints. The revision has its own sign-off configuration with
the same limits, the 555 ps budget as its own target, a ``[frozen]`` table that
keeps the ports, the logic, the clock tree and the outline of the base, and a
goal that added and moved cells stay within 8% of the top's.

Protocol models
---------------

The protocol and the slice pipeline were checked in two Murphi models before
the RTL, and ``make model`` runs them outside CI. The :doc:`protocol_models`
document gives their contents, sizes, what they leave out and their results.
All eight checks pass, every broken variant fails, and each counterexample is a
case of ``+test=protocol``, or of ``+test=ordering`` for the second read and
the range purge of queued requests.

The models added one rule to this document. A range walk is done only when no
tracker holds a line in the range, including directory victims started before
the walk (counterexample ``range_waits_for_victim``). The RTL meets it with the
end of walk described under `Walker`_. The RTL differs from the models'
decisions in three places, each shown safe here.

* The pipeline model lets an operation issue in the cycle after an update and
  take it by a bypass. The RTL spaces requests and tracker operations by at
  least three cycles and keeps the bypass for walker steps (see `Same-set
  requests`_). Every issue pattern of the RTL is one that the model allows.
* The models' walker waits at an entry that a tracker holds. The RTL walker
  skips it and makes another pass, and ends only after a pass that finds none.
  No coherent request issues while the walk runs, so no entry appears behind
  it, and each held entry is written by its tracker and removed by a later
  pass.
* The message model writes a request's directory entry when its tracker
  completes. The RTL does that for requests that need a recall or
  invalidations, and writes the entry in cycle 5 for the others. Both hold the
  line until the tracker is freed, which the models' decisions allow.
