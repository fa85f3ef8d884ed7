Design review
=============

Each row is a case that breaks the plan when it is worked through step by step,
with its severity, the fix now in the :doc:`specification` and the test or run
that covers it. The testbench, the protocol models and the flow checks have not
run yet, so the last column is planned throughout. A directed case is named
after its row.

.. list-table:: First review
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by (planned)
   * - DR-1
     - Core 3 owns X and sends its writeback, but core 9's read of X reaches the
       slice first. The slice recalls X, core 3 no longer holds it and answers
       clean, and core 9 reads stale data.
     - high
     - Every writeback is answered. The core keeps the line in a writeback
       buffer until then and answers a recall from it dirty. The slice drops a
       coherent writeback from a core that is no longer the owner, and the
       runtime waits for the answers before it clears a range.
     - message model, ``+test=directed``, cases ``dr1_recall_writeback`` and
       ``dr1_nc_writeback_clear``
   * - DR-2
     - A read for ownership sets M (3) in cycle 5, and a recall of the line
       reaches core 3 before its data. With one kind of invalidation, answering
       at once gives stale data, and waiting deadlocks a core that had dropped a
       shared copy.
     - high
     - INV carries a kind, invalidate a shared copy or recall an owned line. A
       core answers a recall after its pending ownership fill.
     - message model, ``+test=directed``, cases ``dr2_recall_before_fill`` and
       ``dr2_dropped_shared``
   * - DR-3
     - Core 2 reads X from a busy slice and then Y from an idle one. Y's beats
       arrive first and are taken as X's.
     - high
     - A 4-bit request tag on REQ, returned on every RSP flit.
     - the scoreboard matches by core and tag in all runs, and
       ``+test=directed``, case ``dr3_out_of_order``
   * - DR-4
     - At 256 entries a tracker recalls W in way 0, two hits move the
       pseudo-LRU to way 0, and a new coherent read evicts way 0. W ends dirty
       at core 5 with no directory entry.
     - high
     - Trackers record the set and way they hold, victim choice skips held
       ways, a set with all ways held replays the request, and the walker comes
       back to held entries.
     - pipeline model, ``+test=directed``, case ``dr4_victim_held``
   * - DR-5
     - With all trackers busy a ninth miss waits in cycle 4 and blocks the
       fills that would free a tracker. A second miss on a held line does the
       same.
     - high
     - A request that cannot go on leaves the pipeline and is replayed from its
       queue entry. Tracker operations and walker steps win arbitration.
     - pipeline model deadlock check, ``+test=directed``, cases
       ``dr5_trackers_full`` (``TRACKERS`` + 1 misses) and ``dr5_same_line``
   * - DR-6
     - At 1,024 entries line L is M at core 3 in set 133. The size drops to
       256, and before the walker reaches set 133 core 12 reads L, allocates a
       new entry in set 5 and gets stale data.
     - high
     - Coherent requests are replayed while the slice's walker runs, and no
       size packet is taken before the last one is answered.
     - message model with a resize, ``+test=directed``, cases
       ``dr6_resize_down`` and ``dr6_resize_up`` in mid-traffic
   * - DR-7
     - A dirty victim's beats are in the clock-crossing FIFO when ``rst_mem_n``
       is asserted. The FIFO is emptied, the write is lost without a report,
       and a later read returns old data.
     - high
     - Memory acknowledges writes, each memory request stays in its tracker
       until it is answered, and the slices send each unanswered request again
       after the restart pulse.
     - ``+test=reset_mem`` with dirty victims in flight, checked against the
       reference model
   * - DR-8
     - A slow read carries epoch 0, ``rst_core_n`` pulses twice, and a new miss
       reuses the tracker with epoch 0, so the old response fills the new line.
     - medium
     - The memory side counts requests in flight and drops responses after a
       core-domain reset until the count is zero. The core ports stay closed
       until then.
     - ``+test=reset_core``, case ``dr8_double_reset`` with a slow memory
   * - DR-9
     - A allocates X in set s and writes in its cycle 5, and C reads set s in
       the same cycle. C either misses X's entry and overwrites it, or loses its
       read.
     - high
     - No lookup issues in a cycle in which an update writes, and the next
       operation takes the update from the bypass.
     - pipeline model, ``+test=directed``, case ``dr9_same_set`` at spacings of
       one, two and three cycles
   * - DR-10
     - The shipped SRAM models OR each write into the old word, so a sharer
       vector written from 0x0003 to 0x0004 reads back 0x0007.
     - high
     - The project's own plain-write models of the three macros, with
       ``rd_out`` unknown after a write or with ``ce_in`` low.
     - wrapper test of write, overwrite and read-back on each macro model
   * - DR-11
     - A slice has 1,664 SRAM inputs that need hold buffers, and repair grows
       the cells by 8 to 24%, which takes a 185 x 215 um slice past 53%.
     - medium
     - An outline of 190 x 220 um, sized for 53% after placement with hold
       buffers and growth.
     - utilization check on each placed and routed slice
   * - DR-12
     - The north row reaches the north edge under the link pins, so no top cell
       lies near them, and a 12 um channel holds about 770 tracks against about
       1,050 link signals.
     - medium
     - The link port registers sit on the north side of the spine, the wires
       cross the two middle slices on M7 only, and the port budget counts the
       220 um run. The ``clk_mem`` port allowance is 652 ps less
       clock-to-output.
     - port timing at the slow corner in the base and in the late-change
       revision

.. list-table:: Second review
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by (planned)
   * - DR-13
     - Core 9 holds X in M from before a task. The runtime sets a range with
       owner 3 that covers X, and core 3's non-coherent read of X returns the
       cache's old data while core 9's entry stays in the directory.
     - high
     - A range write that sets an entry valid starts every slice's walker to
       back-invalidate the directory entries inside the range, and is answered
       when all slices finish. Meanwhile the link's later requests are held and
       coherent requests are replayed.
     - message model with a range entry, ``+test=directed``, case
       ``dr13_range_purge``
   * - DR-14
     - Core 3 holds X shared and asks for ownership. Core 9's read for
       ownership recalls X from core 3 before the fill arrives, core 3 answers
       clean from its old copy, then takes the fill and writes, and both cores
       own X.
     - high
     - With an ownership request pending, a core answers a recall only after
       that fill, even when it holds a shared copy. It never requests a line
       that is in its writeback buffer.
     - message model, ``+test=directed``, case ``dr14_upgrade_recall``
   * - DR-15
     - Core 4's shared read of X is taken, and core 7's read for ownership
       invalidates core 4 before the fill arrives. Core 4 acknowledges, then
       keeps the fill as a copy that no later invalidation reaches.
     - high
     - The core uses such a fill for the one read and does not keep the line.
     - message model, ``+test=directed``, case ``dr15_inv_before_fill``
   * - DR-16
     - Core 2 drops a clean owned line without a message. Its next read for
       ownership finds M (2), the slice recalls the line from core 2, and core 2
       waits for its own fill, which waits for that answer.
     - high
     - Every owned line, clean or dirty, leaves by a writeback, and the core
       sends no new request for it until the writeback is answered.
     - message model deadlock check, ``+test=directed``, case
       ``dr16_clean_owned``
   * - DR-17
     - ``rst_core_n`` is asserted while a dirty victim's write is half sent on
       the memory link. The fabric waits for the rest of the packet, the count
       of requests in flight never reaches zero, and the core ports never open.
     - high
     - A write goes onto the memory link only once the ``clk_mem`` side holds
       the whole packet in storage that a core-domain reset does not touch.
       Incomplete packets are discarded at a core-domain reset.
     - ``+test=reset_core``, case ``dr17_write_in_flight``
   * - DR-18
     - After a core-domain reset alone the mesh stops keep their old credits and
       the cores keep lines that the new directory does not know. The cores can
       overrun the request FIFO or read stale data.
     - high
     - Cores and mesh stops on both links are reset with ``rst_core_n``. Every
       sender starts with zero credits and each receiver grants its full depth
       once ready, the cluster after its array clear.
     - ``+test=reset_core``, case ``dr18_first_cycle``, and the four-state
       reset simulation
