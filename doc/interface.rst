Interface
=========

This page specifies what is seen at the ports of ``anchoveta_dir`` and of its
partition ``dir_slice``. It is written so that you can build a testbench or a
core-side agent from it alone. Sizes and field encodings are in
``rtl/common/anchoveta_pkg.sv``.

Channels and credits
--------------------

Every channel is a valid signal with fields, and a credit signal in the other
direction. A credit signal that is high for one cycle returns one credit. A
credit may be spent from the cycle after the one in which its credit signal is
high. A sender may drive valid only while it holds a credit, and spends one
credit for each flit. After either reset every sender holds zero credits. Each receiver
grants its full depth, one credit per cycle, once the logic behind it is ready.
No sender is ever granted more than 16 credits.

The cluster counts the credits that the cores grant on ``coreN_rsp_credit`` and
``coreN_inv_credit`` from the second ``clk_core`` cycle after the one in which
``rst_core_n`` rises (the third if its synchronizer resolves late). Credits
given earlier are lost. A core side that starts to grant them once the link's
first ``coreN_req_credit`` has arrived, as the testbench does, is always safe.
The cluster counts ``mem_req_credit`` in the same way after ``rst_mem_n``
rises, on ``clk_mem``.

Packets of several flits are sent in consecutive flits of their channel and are
never interleaved with another packet on that channel. The flits need not be in
consecutive cycles.

Top-level ports
---------------

All core-side ports are on ``clk_core`` and the memory-side ports on
``clk_mem``. ``N`` is 0 or 1. Cores 0 to 7 use link 0, cores 8 to 15 link 1.

.. list-table:: Core link N
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``coreN_req_valid``
     - in
     - 1
     - request flit valid
   * - ``coreN_req_opcode``
     - in
     - 2
     - 0 shared read, 1 read for ownership, 2 writeback, 3 configuration
   * - ``coreN_req_core``
     - in
     - 4
     - requesting core
   * - ``coreN_req_tag``
     - in
     - 4
     - request tag, returned on every response flit
   * - ``coreN_req_addr``
     - in
     - 44
     - byte address, bits 5:0 ignored
   * - ``coreN_req_data``
     - in
     - 128
     - write beat, or configuration word
   * - ``coreN_req_credit``
     - out
     - 1
     - request credit, cluster depth 8
   * - ``coreN_rsp_valid``
     - out
     - 1
     - response flit valid
   * - ``coreN_rsp_core``, ``coreN_rsp_tag``
     - out
     - 4, 4
     - core and tag of the request
   * - ``coreN_rsp_beat``
     - out
     - 2
     - beat index of a data response, 0 otherwise
   * - ``coreN_rsp_status``
     - out
     - 2
     - 0 data, 1 writeback done, 2 configuration done, 3 configuration error
   * - ``coreN_rsp_data``
     - out
     - 128
     - data beat, 0 for other statuses
   * - ``coreN_rsp_credit``
     - in
     - 1
     - response credit, granted by the cores
   * - ``coreN_inv_valid``
     - out
     - 1
     - invalidation valid
   * - ``coreN_inv_kind``
     - out
     - 1
     - 0 invalidate a shared copy, 1 recall an owned line
   * - ``coreN_inv_line``
     - out
     - 38
     - line address (byte address bits 43:6)
   * - ``coreN_inv_mask``
     - out
     - 8
     - cores of this link that must answer, bit i is core 8N+i, never zero
   * - ``coreN_inv_txn``
     - out
     - 7
     - transaction tag {slice, tracker}, returned on the acknowledge
   * - ``coreN_inv_credit``
     - in
     - 1
     - invalidation credit, granted by the cores
   * - ``coreN_ack_valid``
     - in
     - 1
     - acknowledge flit valid
   * - ``coreN_ack_core``
     - in
     - 4
     - answering core
   * - ``coreN_ack_txn``
     - in
     - 7
     - transaction tag of the invalidation
   * - ``coreN_ack_dirty``
     - in
     - 1
     - the acknowledge carries the line as four beats
   * - ``coreN_ack_data``
     - in
     - 128
     - beat of a dirty acknowledge
   * - ``coreN_ack_credit``
     - out
     - 1
     - acknowledge credit, cluster depth 8

.. list-table:: Memory link
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``mem_req_valid``
     - out
     - 1
     - memory request flit valid
   * - ``mem_req_write``
     - out
     - 1
     - 1 for a write of four flits, 0 for a read of one
   * - ``mem_req_id``
     - out
     - 7
     - {slice, tracker}, returned on the response
   * - ``mem_req_line``
     - out
     - 38
     - line address
   * - ``mem_req_data``
     - out
     - 128
     - write beat, beats 0 to 3 in order
   * - ``mem_req_credit``
     - in
     - 1
     - request credit, granted by the memory fabric
   * - ``mem_rsp_valid``
     - in
     - 1
     - memory response flit valid
   * - ``mem_rsp_write``
     - in
     - 1
     - 1 for a write acknowledge of one flit, 0 for read data of four
   * - ``mem_rsp_id``
     - in
     - 7
     - id of the request
   * - ``mem_rsp_data``
     - in
     - 128
     - read beat, beats 0 to 3 in order
   * - ``mem_rsp_credit``
     - out
     - 1
     - response credit, cluster depth 8

Scan ports are ``scan_en`` and ``scan_in[19:0]``, ``scan_out[19:0]``. Chains
2s and 2s+1 pass through slice s, chains 16 to 18 hold the top's ``clk_core``
registers and chain 19 its ``clk_mem`` registers.

Packets
-------

.. list-table::
   :header-rows: 1

   * - packet
     - channel
     - flits
   * - shared read, read for ownership
     - REQ
     - 1
   * - writeback
     - REQ
     - 4, beats 0 to 3, every flit with the same opcode, core, tag and address
   * - configuration
     - REQ
     - 1
   * - read data
     - RSP
     - 4, beats 0 to 3
   * - writeback done, configuration done or error
     - RSP
     - 1
   * - invalidation
     - INV
     - 1
   * - clean acknowledge
     - ACK
     - 1
   * - dirty acknowledge
     - ACK
     - 4, beats 0 to 3
   * - memory read, read data
     - memory link
     - 1, 4
   * - memory write, write acknowledge
     - memory link
     - 4, 1

.. list-table:: Configuration word in ``coreN_req_data``
   :header-rows: 1

   * - bits
     - range entry (kind 0)
     - directory size (kind 1)
   * - 1:0
     - 0
     - 1
   * - 3:2
     - entry index bits 1:0
     - size: 0 is 1,024, 1 is 512, 2 is 256 entries, 3 is refused
   * - 4
     - entry index bit 2
     - ignored
   * - 5
     - valid
     - ignored
   * - 9:6
     - owning core
     - ignored
   * - 47:10
     - start line
     - ignored
   * - 85:48
     - end line
     - ignored

A read or writeback whose line lies in a valid entry's [start line, end line]
and whose core equals that entry's owner is non-coherent. It bypasses the
directory. A range write is in force from the cycle after the cluster takes
it. A range write that sets an entry valid also back-invalidates every
directory entry of a line inside the range in all slices, and is answered once
all slices are done and no directory victim of any slice is still
outstanding. Until then, later requests on the link that sent it are held, and
coherent requests from either link wait inside the slices, but for those that
were already there, which are taken first. A range write that
clears an entry, and a size packet of the size already in force, are answered
without a walk. The cluster handles one configuration packet at a time.

Rules for the cores
-------------------

The cluster relies on these rules, and the testbench's core agents keep them.

* A core answers an invalidation of a shared copy at once with a clean
  acknowledge. If its shared read of that line is outstanding, it may use that
  fill for the one read and must not keep the line.
* A core that holds the line owned, or holds it in its writeback buffer,
  answers a recall at once from there, dirty if it holds data in either, also
  while a second read of that line is outstanding. A core that never wrote its
  owned line may answer clean or dirty. A core that holds neither and has a
  read for ownership of the line outstanding answers only after the fill of
  the oldest such read has arrived and been used, even when it holds a shared
  copy, and then answers from the line. Otherwise it answers clean.
* A core may send a second coherent read of a line before the first is
  answered. The cluster recalls the line from the core before it answers that
  read, so the fill of every coherent read is a grant in the directory's
  order, and the core keeps it as it keeps the fill of a single read. A second
  non-coherent read bypasses the directory and is answered from the cache or
  memory like the first, so it does not return data that the core holds and
  has written.
* Every owned line leaves a core by a writeback, clean or dirty, and stays in
  the core's writeback buffer until the writeback is answered. A core sends no
  new request for a line in its writeback buffer, and no writeback of a line
  while a read of that line is outstanding.
* Cores and mesh stops on both links are reset with ``rst_core_n``. The memory
  fabric's link stop is reset with ``rst_mem_n``.

Addresses
---------

Byte address bits 8:6 select the slice, bits 14:9 the cache set, bits 43:15 are
the cache tag. The directory set is bits 16:9 at 1,024 entries, 15:9 at 512 and
14:9 at 256.

Partition ports
---------------

``dir_slice`` has one clock, ``clk_core``, and the reset ``rst_core_n`` that
the top has already synchronized. ``slice_id`` is tied at the top. ``ready``
rises once the tag and directory arrays are cleared after reset.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - notes
   * - requests, per link
     - ``reqN_valid``, ``reqN_opcode[2:0]``, ``reqN_core``, ``reqN_tag``,
       ``reqN_addr[43:9]``, ``reqN_data``, ``reqN_credit`` (out)
     - opcode 0 shared read, 1 read for ownership, 2 writeback, 4
       non-coherent read, 6 non-coherent writeback. A writeback is taken once
       all four flits are in the slice
   * - acknowledges, per link
     - ``ackN_valid``, ``ackN_core``, ``ackN_tracker``, ``ackN_dirty``,
       ``ackN_data``
     - always accepted, no credit
   * - memory responses
     - ``mrsp_valid``, ``mrsp_write``, ``mrsp_tracker``, ``mrsp_data``
     - always accepted, no credit
   * - responses
     - ``rsp_valid``, ``rsp_link``, ``rsp_core``, ``rsp_tag``, ``rsp_beat``,
       ``rsp_status``, ``rsp_data``, ``rsp_credit`` (in)
     - credit per flit
   * - invalidations
     - ``inv_valid``, ``inv_kind``, ``inv_addr[43:9]``, ``inv_sharers[15:0]``,
       ``inv_tracker``, ``inv_credit`` (in)
     - credit per message
   * - memory requests
     - ``mreq_valid``, ``mreq_write``, ``mreq_tracker``, ``mreq_addr[43:9]``,
       ``mreq_data``, ``mreq_credit`` (in)
     - credit per flit
   * - walks
     - ``walk_start``, ``walk_resize``, ``walk_size``, ``walk_first[43:6]``,
       ``walk_last[43:6]``, ``walk_done`` (out)
     - ``walk_start`` is a one-cycle pulse, and the slice takes
       ``walk_resize``, ``walk_size``, ``walk_first`` and ``walk_last`` in
       its cycle. For a range purge, the flits that reached ``req0_`` and
       ``req1_`` up to and including the cycle of ``walk_start`` are taken
       before the purge reads the directory, and later coherent ones wait for
       ``walk_done``. Every slice answers each ``walk_start`` with exactly one
       pulse on ``walk_done``, sent only when no directory victim of the
       slice is outstanding, including those of the walk's last step

Memory restart pulse
--------------------

When the top's memory side comes out of a memory-domain reset, the top gives
every slice one cycle of ``mrsp_valid`` = 1 with ``mrsp_write`` = 1 and
``mrsp_tracker`` = 15, in cycle p at the slice's pins. ``mrsp_data`` carries no
meaning. No tracker has the number 15, so the slice takes this as the restart
and not as a write acknowledge. On the pulse the slice sets its ``mreq_``
credits to zero, abandons a write packet that it has partly sent, drops the
partial read data in its trackers, and sends again, whole and in any order,
every memory request whose response has not arrived. The top drops every
``mreq_`` flit that reaches it up to cycle p + 1, takes them again from cycle
p + 2, and grants the slice its credit again.

Credits inside the cluster
--------------------------

.. list-table::
   :header-rows: 1

   * - channel
     - sender
     - receiver
     - depth granted
     - granted from
   * - ``reqN_``
     - top dispatch
     - slice
     - 4 flits for each link
     - the cycle after ``ready`` rises
   * - ``rsp_``
     - slice
     - top response buffer
     - 4 flits, one line
     - the opening of the core ports
   * - ``inv_``
     - slice
     - top invalidation buffer
     - 1 message
     - the opening of the core ports
   * - ``mreq_``
     - slice
     - top memory slot
     - 1 flit
     - the opening of the core ports, and again after each restart pulse

Timing at the ports
-------------------

An entry of N cycles means that a cause at the input port in cycle t has its
first effect at the output port in cycle t + N, with nothing else in the way.
The figures follow from the registers of the design. The floorplan may add one
register stage on the request broadcast or on the way back to the response
merge, which adds one cycle to every path through it, and the hit latency must
stay at 9 or less. Paths across the clock domains depend on the synchronizers
and are given as ranges. Across the clock domains, the first figure counts to
the edge that writes the clock-crossing FIFO, and the second counts edges of
the other clock after it.

.. list-table:: Top level, in ``clk_core`` cycles unless marked
   :header-rows: 1

   * - from
     - to
     - cycles
     - case
   * - ``coreN_req_valid``
     - ``coreN_req_credit``
     - 3
     - the flit leaves the request FIFO at once
   * - ``coreN_req_valid``
     - ``coreN_rsp_valid``, first beat
     - 8 (limit 9)
     - an uncontended read hit
   * - ``coreN_req_valid``, last writeback flit
     - ``coreN_rsp_valid``, writeback done
     - 9
     - the slice takes the writeback at once
   * - ``coreN_req_valid``
     - ``coreN_inv_valid``
     - 8
     - a request that starts a recall or invalidation
   * - ``coreN_req_valid``
     - ``coreN_rsp_valid``, configuration done or error
     - 3
     - a packet answered without a walk, or refused
   * - ``coreN_req_valid``
     - ``coreN_rsp_valid``, configuration done
     - more than 512
     - a packet with a walk, no entry to remove
   * - ``coreN_req_valid``
     - ``mem_req_valid``
     - 8 to 11, then 4 to 5 of ``clk_mem``
     - a read miss, into the request FIFO by slice column (east first), then
       to the port
   * - ``coreN_ack_valid``
     - ``coreN_ack_credit``
     - 3
     - always
   * - ``coreN_ack_valid``, last flit
     - ``coreN_rsp_valid``, first beat
     - 8
     - the acknowledge that completes a recall or invalidation
   * - ``coreN_rsp_credit``
     - ``coreN_rsp_valid``
     - 3
     - a response waiting for the credit
   * - ``coreN_inv_credit``
     - ``coreN_inv_valid``
     - 3
     - an invalidation waiting for the credit
   * - ``mem_req_credit``
     - ``mem_req_valid``
     - 3 of ``clk_mem``
     - a request waiting for the credit
   * - ``mem_rsp_valid``
     - ``mem_rsp_credit``
     - 6 to 8 of ``clk_mem``
     - the flit leaves the response FIFO at once
   * - ``mem_rsp_valid``, last beat
     - ``coreN_rsp_valid``, first beat
     - 1 of ``clk_mem``, then 11 to 12
     - read data that completes a miss
   * - ``rst_core_n`` rising
     - ``coreN_req_credit``, ``coreN_ack_credit``
     - 260 to 261
     - no memory response outstanding at the reset
   * - ``rst_mem_n`` rising
     - ``mem_rsp_credit``
     - 3 to 4 of ``clk_mem``
     - always

.. list-table:: ``dir_slice``, in ``clk_core`` cycles
   :header-rows: 1

   * - from
     - to
     - cycles
     - case
   * - ``reqN_valid``
     - ``rsp_valid``, first beat
     - 5
     - a read hit with the slice idle
   * - ``reqN_valid``
     - ``reqN_credit``
     - 3
     - the request is taken at once
   * - ``reqN_valid``, last writeback flit
     - ``rsp_valid``, writeback done
     - 6
     - the writeback is taken at once
   * - ``reqN_valid``
     - ``inv_valid``
     - 4
     - a request that starts a recall or invalidation
   * - ``reqN_valid``
     - ``mreq_valid``
     - 4
     - a miss
   * - ``ackN_valid``, last flit
     - ``rsp_valid``, first beat
     - 6
     - the acknowledge that completes a tracker with a waiting request
   * - ``mrsp_valid``, last beat
     - ``rsp_valid``, first beat
     - 6
     - read data that completes a miss
   * - ``rsp_credit``, the last one that a line or flit needs
     - ``rsp_valid``
     - 5 to 8
     - an operation replayed for lack of response credits, retried at once
   * - ``inv_credit``, ``mreq_credit``
     - ``inv_valid``, ``mreq_valid``
     - 2
     - a flit waiting for the credit
   * - ``walk_start``
     - ``walk_done``
     - at least 512
     - one step every two cycles over 256 sets
   * - ``rst_core_n`` rising
     - ``ready``
     - 256
     - always

Every output of a domain shows no valid and no credit from the first clock edge
after its reset is asserted. The cluster ignores valids on a port until the
cycle before its first credit since the reset, and a sender must not drive
valid before it holds a credit. Each credit depth is granted one credit per
cycle. After a memory-domain reset alone the core links keep their credits and
go on.

Ordering and outcomes
---------------------

Where requests can meet on one address or resource, the outcome is as given
below. Where the order is free, the outcome is that of one of the possible
orders, and every response and invalidation agrees with that order.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Requests of both links for one line in the same cycle
     - The order is free. Both go to the same slice, which takes one of them
       first. The second sees the directory and tags that the first left, so two
       reads for ownership end with the second requester as owner after a
       recall from the first.
   * - A same-set request in the next cycle
     - A slice issues requests at least three cycles apart, four after one
       that moves a line and eight after a writeback that evicts a dirty line.
       The second request waits in its queue until then, reads the set that
       the first one wrote, and is not replayed. Its response comes up to that
       many cycles later than in an idle slice.
   * - Hits to one slice back to back
     - The slice sends one line every ten cycles, because the top grants it
       the credits of one line. Hits spread over the slices are not slowed.
   * - Two requests of one link
     - Requests to one slice are taken in link order. Requests to different
       slices are free in order, and their responses can arrive in any order.
   * - Two requests of one core for one line
     - They are taken in link order. A read that finds the entry in M for its
       own core recalls the line from that core, which answers at once from
       its owned copy, and is answered with that data. A shared read then
       leaves S {c}, a read for ownership M (c).
   * - A range write and a later request on the same link
     - The request is held until the range write is answered, and is checked
       against the new entry.
   * - A range write and an earlier request on the same link
     - The request was checked against the old table. If it allocated a
       directory entry inside the range, the purge removes it before the range
       write is answered. A request still in its slice's queue when the purge
       starts there, waiting or replayed, is taken before the purge reads the
       directory, so this holds for it too.
   * - A range write and a request on the other link
     - The order is free. The entry is in force from the cycle after the
       cluster takes the range write, and a request sent to its slice before
       then is handled under the old table. It is in the slice's queue when the
       purge starts, so the purge removes any entry that it allocates inside
       the range. A coherent request sent after then waits until its slice's
       purge is over and keeps its directory entry, so the task runtime must
       not let other cores use a range while it sets it.
   * - A range write and a directory victim of a line in the range
     - The range write is answered only after the victim's invalidation has
       been acknowledged and its dirty data written, also when the victim was
       started before the range write.
   * - A range clear and non-coherent traffic of its owner
     - Requests checked before the clear stay non-coherent. The runtime waits
       for every writeback of the task to be answered before it clears the
       range.
   * - A resize and traffic
     - The new size is in force in a slice from its ``walk_start``. Coherent
       requests wait in a slice until its walk is over, and
       non-coherent requests go on. Entries that no longer index are
       back-invalidated before the packet is answered.
   * - A configuration packet while another one is handled
     - It waits at the head of its link's request FIFO, holding back that
       link's later requests, and is handled after the first is answered.
   * - A writeback and a recall of the same line
     - If the writeback is taken first, the entry is removed and the recall is
       never sent. If the recall's tracker starts first, the writeback is
       replayed, the core answers the recall dirty from its writeback buffer,
       and the writeback is then dropped and answered done. Either way a later
       read returns the written data.
   * - A writeback and a directory victim or walker removal of its line
     - The core answers the invalidation dirty from its writeback buffer, the
       data are written into the cache, and the writeback is then dropped and
       answered done.
   * - A request for a line that a tracker holds
     - The request is replayed until the tracker is freed, and then sees the
       state that the tracker left.
   * - An invalidation that overtakes a shared fill
     - The core acknowledges at once, uses the fill for the one read and does
       not keep the line.
   * - A recall that overtakes an ownership fill
     - The core answers after the fill has arrived and been used, dirty if it
       wrote the line.
   * - A core-domain reset alone
     - Every request outstanding at the reset is lost without a response, with
       the cache, the directory and the range table. Write packets that were
       whole in the memory request FIFO are completed in memory, and a partial
       one is dropped. The core ports open once the arrays are cleared and
       every memory response from before the reset has been dropped.
   * - A memory-domain reset alone
     - No request is lost. Every memory request without a response is sent
       again after the restart pulse, and the core links go on throughout.
       Responses to the cores are delayed, never wrong.
   * - Both resets overlapping
     - The cluster ends as after a full reset.
   * - A request in the first cycle after a core-domain reset ends
     - The reset ends with the first credit. A request sent in the cycle after
       the first credit is handled as after power-up. It misses the cache and the directory, is coherent,
       and its memory response can only be its own.
   * - A request in the first cycle after a memory-domain reset ends
     - The request is handled normally. If it misses, its memory request waits
       until the top grants the slice new credits after the restart pulse, and
       its order against the requests sent again is free.
   * - The first memory link transfer after a memory-domain reset
     - The cluster sends on ``mem_req_`` only after the fabric has granted a
       credit, and takes ``mem_rsp_`` flits only after granting its own.
