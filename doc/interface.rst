Violin-RC interface
===================

Violin-RC takes one record per code-block from the HT block coders, decides how much of each block is kept so that the codestream holds a constant bit rate, and writes the packets of every precinct to a 64-bit codestream output. Segment bytes never pass through the block's own memories. They are read back from the chip's segment buffer while the packet is spliced. This note gives what can be seen at the ports and registers. The algorithms that decide the output bytes are in the specification (sections Truncation points, Threshold search, Budget balance and Packets), and the reference model in ``model/`` follows both documents.

Ports
-----

All ports except the register port are synchronous to ``clk_core``. The register port is synchronous to ``clk_reg``. The two clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - clk_core
     - in
     - 1
     -
     - core clock, 133 MHz (7.5 ns)
   * - clk_reg
     - in
     - 1
     -
     - register port clock, 25 MHz (40 ns)
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - rst_reg_n
     - in
     - 1
     - async
     - register port reset, active low
   * - rec_valid, rec_ready
     - in, out
     - 1, 1
     - clk_core
     - record beat handshake
   * - rec_data
     - in
     - 64
     - clk_core
     - record beat
   * - rec_last
     - in
     - 1
     - clk_core
     - last beat of a record
   * - seg_req_valid, seg_req_ready
     - out, in
     - 1, 1
     - clk_core
     - segment buffer read request handshake
   * - seg_req_addr
     - out
     - 24
     - clk_core
     - word address of one 64-bit word
   * - seg_ret_valid
     - in
     - 1
     - clk_core
     - returned word, no back-pressure
   * - seg_ret_data
     - in
     - 64
     - clk_core
     - returned word
   * - cs_valid, cs_ready
     - out, in
     - 1, 1
     - clk_core
     - codestream handshake
   * - cs_data
     - out
     - 64
     - clk_core
     - codestream bytes, first byte in bits 7:0
   * - cs_keep
     - out
     - 8
     - clk_core
     - valid bytes of the word, bit i for byte i
   * - cs_last
     - out
     - 1
     - clk_core
     - last word of a tile-part
   * - reg_req, reg_ack
     - in, out
     - 1, 1
     - clk_reg
     - four-phase register handshake
   * - reg_write
     - in
     - 1
     - clk_reg
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 8
     - clk_reg
     - byte address of a 32-bit register
   * - reg_wdata, reg_rdata
     - in, out
     - 32, 32
     - clk_reg
     - write and read data
   * - test_mode
     - in
     - 1
     - static
     - 1 in scan test, 0 in functional mode
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - both
     - scan chains 0 to 7 (chain 7 on clk_reg)

A transfer on a valid/ready pair happens at a rising clock edge at which both are high. Once raised, ``seg_req_valid`` and ``cs_valid`` stay high with their data unchanged until the transfer. ``rec_valid`` may be raised and dropped freely by the coders, and the block samples ``rec_data`` and ``rec_last`` only in a transfer. Every input except ``cs_ready`` and ``seg_req_ready`` is registered behind its port, and every output comes from a register. The two ready inputs load the two-entry output buffers of their interfaces in the same cycle, so that no word is sent twice or lost.

Records
-------

A record is three beats, and ``rec_last`` is high on the third. Lengths are in bytes and distortions are reductions of squared error in one common, unsigned scale.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 15:0
     - coarse cleanup length (cc_length)
   * - 0
     - 31:16
     - coarse refinement length (cr_length)
   * - 0
     - 47:32
     - fine cleanup length (fc_length)
   * - 0
     - 63:48
     - fine refinement length (fr_length)
   * - 1
     - 23:0
     - coarse cleanup distortion (cc_distortion)
   * - 1
     - 47:24
     - coarse refinement distortion (cr_distortion)
   * - 1
     - 59:48
     - slot number
   * - 1
     - 62:60
     - reserved, ignored
   * - 1
     - 63
     - first block of a tile-part
   * - 2
     - 23:0
     - fine cleanup distortion (fc_distortion)
   * - 2
     - 47:24
     - fine refinement distortion (fr_distortion)
   * - 2
     - 63:48
     - reserved, ignored

A record is misframed when ``rec_last`` comes on its first or second beat, or does not come on its third. In the second case the beats after the third are dropped up to and including the next beat with ``rec_last``. A record whose cc_length plus cr_length, or fc_length plus fr_length, exceeds 65,535 is malformed. A misframed or malformed record still takes its place in the window as an empty block, whose four truncation points have zero length and are never kept, so block numbering, slots and precinct positions stay aligned. Each one adds 1 to MISFRAMED.COUNT.

The slot number and the first-block flag are read only while the block waits for a tile-part to start, which it does after a core reset and after a flush. In that state every record without the flag is discarded and adds 1 to MISFRAMED.DISCARDED, and a misframed record is discarded too, counted in DISCARDED only. The first record with the flag starts the stream, even if it is malformed, in which case the stream starts with an empty block. Its slot number, which must be below SLOT_COUNT, is the slot of that block, and each later block takes the next slot, modulo SLOT_COUNT.

Segment buffer
--------------

The block coders write each block into its slot. Slot s starts at word address ``SEG_BASE + s * SLOT_STRIDE`` (modulo 2^24). Word 0 of the slot is the descriptor. The four segments follow from word 1, each starting on a word boundary, in the order coarse cleanup, coarse refinement, fine cleanup, fine refinement. So the coarse cleanup segment starts at word 1, the coarse refinement at ``1 + ceil(cc_length/8)``, the fine cleanup at ``1 + ceil(cc_length/8) + ceil(cr_length/8)`` and the fine refinement at ``1 + ceil(cc_length/8) + ceil(cr_length/8) + ceil(fc_length/8)``. Within a word, the first byte of a segment is in bits 7:0.

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
     - use
   * - 4:0
     - zero bit-planes
     - missing MSBs coded for the fine candidate; the coarse candidate is coded with one more; at most 30
   * - 9:5
     - coarse candidate bit-plane
     - not read by this block
   * - 25:10
     - precinct number
     - not read by this block
   * - 28:26
     - x position of the block in its band, 0 to 7
     -
   * - 31:29
     - y position of the block in its band, 0 to 7
     -
   * - 32
     - last block of its band
     -
   * - 33
     - last block of its precinct
     - also ends the band
   * - 34
     - last block of its tile-part
     - also ends the precinct
   * - 63:35
     - reserved
     - ignored

Blocks arrive grouped by precinct in codestream order, bands in order within a precinct and blocks in raster order within a band. A precinct holds at most 48 blocks.

The block reads one descriptor per committed block, then the segments of the included blocks, each as a run of word requests. Returns come back in request order, one word per ``seg_ret_valid``, with no back-pressure. The block never has more requests outstanding than its return buffer (8 words) can hold, so the buffer's latency does not affect correctness. What the update needs of the segment buffer's return latency is in the integration notes (Violin-RC integration notes, section Segment buffer). Descriptor requests go ahead of segment requests when both are waiting.

Codestream
----------

The output carries the packets of each tile-part, one packet per precinct in arrival order, with no marker segments. Each packet is its header followed by its body, as the specification's section Packets defines. Bytes are packed without gaps. Every word is full (``cs_keep`` 0xFF) except the last word of a tile-part, which has ``cs_last`` high and its valid bytes in the lowest positions. The next tile-part starts in a new word. A tile-part ends at a block whose descriptor has the tile-part flag, or at the last block of a flush.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Unlisted addresses read 0 and ignore writes, and so do reserved bits and bits outside the listed fields. The configuration registers are copied into the core by a LOAD command, and the core runs on its copy until the next load. A LOAD of SEG_BASE or SLOT_STRIDE applies at once to the segment reads that follow it, also for packets of a flushed stream that are still draining, and a LOAD of SLOT_COUNT takes effect at the next commit. These three must therefore be changed only after the flushed tile-part's last word (``cs_last``) has left the output. Status registers are read from the core at the time of the read.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - description
   * - 0x00
     - CONTROL
     - RW
     - 0: ENABLE
     - 0
     - accept records. Clearing it pauses a record in progress, which continues when the bit is set again.
   * - 0x00
     - CONTROL
     - RW
     - 1: reserved
     - 0
     - reserved for a later revision, reads 0
   * - 0x04
     - COMMAND
     - W
     - 0: LOAD, 1: FLUSH
     -
     - write 1 to start; reads bit 0 as 1 while a load is pending
   * - 0x08
     - ALLOWANCE
     - RW
     - 15:0
     - 0
     - bytes allowed per block
   * - 0x0C
     - BALANCE_CAP
     - RW
     - 25:0
     - 0x3FFFFFF
     - ceiling of the budget balance
   * - 0x10
     - SLOT_COUNT
     - RW
     - 11:0
     - 0
     - slots in the segment buffer, 0 means 4,096
   * - 0x14
     - SLOT_STRIDE
     - RW
     - 13:0
     - 256
     - words per slot
   * - 0x18
     - SEG_BASE
     - RW
     - 23:0
     - 0
     - word address of slot 0
   * - 0x1C
     - DRAIN_CYCLES
     - RW
     - 15:0
     - 512
     - core cycles without requests after a core reset
   * - 0x20
     - PORT_STATUS
     - R
     - 0: CORE_RESET, 1: ABORTED
     - 0
     - core in reset now; a core access met a core reset (cleared by this read)
   * - 0x24
     - CORE_STATUS
     - R
     - 0: FLUSH_BUSY, 1: WINDOW_FULL, 2: OVER_BUDGET, 31:16: THRESHOLD
     - 0
     - from the core
   * - 0x28
     - MISFRAMED
     - R
     - 15:0: COUNT, 31:16: DISCARDED
     - 0
     - saturating counts, from the core
   * - 0x2C
     - COMMITTED
     - R
     - 31:0
     - 0
     - blocks committed since the core reset, from the core
   * - 0x30
     - BALANCE
     - R
     - 26:0
     - 0
     - budget balance, two's complement, from the core
   * - 0x34
     - reserved
     - R
     -
     - 0
     - reserved for a later revision, reads 0
   * - 0x38
     - UPDATE_CYCLES
     - R
     - 11:0
     - 0
     - longest update since the core reset, in core cycles, saturating at 4,095, from the core

A write to COMMAND with both bits set performs the load first. A FLUSH written while a flush runs is ignored. THRESHOLD and OVER_BUDGET are those of the last search. WINDOW_FULL is high while the window holds 64 groups, until the update that commits the oldest one ends. The partial group that a flush moves in counts as a group.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds it until ``reg_req`` falls. It then drops ``reg_ack``, and the host may raise ``reg_req`` again once ``reg_ack`` is low. A configuration register is read or written within a few ``clk_reg`` cycles. A status read from the core and a LOAD cross into ``clk_core`` and back, which takes about eight ``clk_reg`` cycles.

Resets
------

Each reset is asserted asynchronously and released on its own clock, two edges after the pin rises. Both resets may be applied together or alone, at any time.

A core reset alone empties the window, the staging area, the commit store, the packet builder and the return buffer, and clears the core's copy of the configuration to the reset values above. ``rec_ready``, ``seg_req_valid`` and ``cs_valid`` are low during the reset and for at least one cycle after it. A word that was on the codestream output and not taken is lost, and so is the rest of its tile-part. The register port keeps working. Once the core reset has ended, the register side loads the configuration into the core again on its own, with no command. Until that load arrives, the core runs with ENABLE at 0 and DRAIN_CYCLES at 512. With no core access in flight, the load takes effect at the 23rd to 35th ``clk_core`` edge after ``rst_core_n`` rises. The range covers the phase between the two clocks and one extra edge at each of the three synchronizers on the way. For DRAIN_CYCLES core cycles after the reset ends, the block makes no segment request and discards every returned word, because the segment buffer may still return words requested before the reset. The default of 512 cycles suits a buffer whose longest return latency is under 512 core cycles. Records are taken from the automatic load on (with ENABLE set, the first beat at the 25th to 37th edge), and only segment requests wait for the drain.

A register reset alone returns the configuration registers to their reset values and holds ``reg_ack`` low. The core keeps running on its own copy of the configuration until the next LOAD.

A status read from the core, a LOAD and a FLUSH are core accesses. In the table, edge 1 is the first rising edge of ``clk_reg`` that samples ``reg_req`` high, and the edges after it are numbered on from there. The register side passes a core access to the core at edge 4, unless an automatic load goes first. A core reset is in effect at an edge while ``rst_core_n`` is low and until the second ``clk_core`` edge after it rises. Where a core reset begins or ends close to one of these edges, either of the outcomes on the two sides of that edge can occur.

Where an access meets a reset, the outcome is one of these.

.. list-table::
   :header-rows: 1

   * - access
     - meets
     - outcome
   * - status read, LOAD or FLUSH
     - core reset in effect at edge 1, 0 to 1 ``clk_reg`` cycle after ``reg_req`` rises
     - waits until the core has left reset and taken the automatic load, and is then served
   * - status read, LOAD or FLUSH
     - core reset that begins after edge 1 and ends before the access reaches the core at edge 4 (3 to 4 cycles after ``reg_req`` rises), that is, one no longer in effect at edge 3 (2 to 3 cycles after), or one in effect at no ``clk_reg`` edge that ends at least one ``clk_core`` cycle before edge 4
     - does not meet the access, which is served as usual after the reset and ahead of the automatic load. A read returns the value after the reset, a LOAD is applied, and a FLUSH runs on the emptied block.
   * - status read, LOAD or FLUSH
     - any other core reset that begins after edge 1 and before the core answered
     - completes at once, also while the core is held in reset, with ``reg_rdata`` 0, and sets PORT_STATUS.ABORTED. A lost FLUSH goes with the contents that the reset clears.
   * - status read from the core
     - core reset after the core answered
     - completes with the value read
   * - LOAD
     - core reset
     - the load may be lost, and the automatic load after the reset brings the configuration in
   * - any access
     - register reset
     - the access is dropped, ``reg_ack`` is low until the host starts a new access after the reset
   * - LOAD
     - register reset
     - the core either takes the complete configuration as it stood before the reset, or keeps its old copy; never a mixture
   * - host holding ``reg_req`` high through a register reset
     -
     - taken as a new access once the reset ends
   * - first access after either reset ends
     -
     - served as usual

Flush
-----

A FLUSH command commits every block left in the window and in the staging area, 16 at a time, at the threshold of the last search, or at threshold 0 (every hull point kept) if no search has run since the reset. Every beat taken before the flush starts belongs to the stream, so a record in progress is completed and staged first. ``rec_ready`` opens for the remaining beats of that record alone, also when ENABLE 0 has paused it, and the flush waits for them. A complete group of 16 blocks that is in the staging area when the flush starts, or that the completed record fills, moves in and takes its own update first, as it would without the flush. Only then do the commits without a search begin, so the result does not depend on when the command reaches the core. Apart from those beats, ``rec_ready`` stays low while the flush runs and CORE_STATUS.FLUSH_BUSY is high. The last block committed by the flush ends its band, precinct and tile-part, so its packet ends with ``cs_last``. When the flush ends, the block is empty and waits for a record that starts a tile-part, as after a core reset. FLUSH_BUSY falls when the last commit record is written, whatever ENABLE is, and the packet output may still be draining.

Shared resources
----------------

These are the places where requests meet on one resource, with the order the block keeps.

.. list-table::
   :header-rows: 1

   * - resource
     - requesters
     - order
   * - staging and commit SRAM
     - staging writes, staging reads by moves, commit record writes, commit record reads by the packet builder
     - fixed priority in that order, one access a cycle; the order of two requesters is not visible at the ports
   * - window lanes
     - search passes, commits, moves of staged blocks
     - moves only between updates; a search sees exactly the 1,024 newest blocks
   * - segment requests
     - descriptors, segments
     - descriptors first; returns in request order
   * - register port
     - register access, register reset, core reset
     - as in section Resets

Engineering changes
-------------------

Two revisions follow the netlist freeze: eco_a adds ECO A to the base, and eco_b adds ECO B to eco_a. Their function is in the specification (section Engineering changes). Everything else in this note holds for all three revisions. In the base revision, CONTROL bit 1 and address 0x34 stay reserved and read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - revision
     - description
   * - 0x00
     - CONTROL
     - RW
     - 1: KEEP_SHORT
     - 0
     - eco_a, eco_b
     - select point 0 of a block whose point 0 is 1 to 15 bytes long, on the hull or not, wherever the threshold keeps no point or only a point shorter than point 0, so that the block is never cut to zero length
   * - 0x34
     - BUDGET_MISSES
     - R
     - 0: MISSED, 15:8: COUNT
     - 0
     - eco_b
     - searches over budget at threshold 0xFFFF since the last read or core reset, COUNT saturating at 255, from the core (cleared by this read)

KEEP_SHORT is copied into the core by a LOAD, like the other configuration bits, and comes back with the automatic load after a core reset.

BUDGET_MISSES clears on read, because a host that polls it wants the count since its last look, and a read that also clears cannot lose a miss that falls between a read and a separate clear. PORT_STATUS.ABORTED already behaves this way. A core reset also clears it, and a register reset does not. Writes to 0x34 are ignored.

.. list-table::
   :header-rows: 1

   * - access
     - meets
     - outcome
   * - read of BUDGET_MISSES
     - a search that ends over budget in the core cycle in which the read is served
     - the read returns the value before that search, and the new miss is counted after the clear
   * - read of BUDGET_MISSES
     - core reset that sets PORT_STATUS.ABORTED (section Resets)
     - completes with ``reg_rdata`` 0 and PORT_STATUS.ABORTED set, and the reset clears the count
   * - read of BUDGET_MISSES
     - register reset after the core answered
     - the access is dropped, and the count has been cleared, so its value is lost
   * - LOAD that changes KEEP_SHORT
     - an update in progress
     - each pass and the commit of that update may use either setting, so its threshold and commits can match neither. Blocks staged before the LOAD keep the former setting for their points 2 and 3, which the hull engine sets at staging, while the lanes apply the new one at once. Until those blocks have left the window, later updates can therefore match neither setting: with KEEP_SHORT newly set, such a block is still never cut to zero but may select a point shorter than its point 0, and with KEEP_SHORT newly cleared it may select no point where the base would select point 2 or 3. The codestream stays well formed. To avoid this, KEEP_SHORT is changed only while the window is empty (after a flush or a core reset, before the next record).
