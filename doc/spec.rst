Violin-RC specification
=======================

Violin-RC is the rate controller and codestream builder of an HTJ2K constant-bit-rate broadcast encoder. It takes one record per 32x32 code-block from the HT block coders, keeps the newest 1,024 blocks in a sliding window, and every 16 blocks finds the distortion-per-byte threshold at which the window fits its byte budget. The 16 oldest blocks are then truncated at that threshold. Once a precinct is complete, its packet header is coded and spliced with the segments read back from the chip's segment buffer into a 64-bit codestream. The block is flat, in IHP SG13G2, with 41,049 logic cells at THRESHOLDS = 6 and nine single-port SRAMs, and runs at 133 MHz.

The ports, formats, registers and resets are in the interface note (Violin-RC interface). This document gives the function that decides the output, the schedule, the units and the physical plan.

Rates
-----

The chip's one encoder runs 2160p60 4:2:2, 0.97 M blocks per second. At 133 MHz that is one block every 137 cycles, or 16 blocks in 2,190 cycles. Every unit below is sized against that rate.

Truncation points
-----------------

Each record gives two candidate bit-planes, coarse and fine, each with a cleanup segment and a refinement segment (the HT SigProp and MagRef passes). The intake forms four truncation points in fixed order, each a cumulative length L and a cumulative distortion reduction D.

.. list-table::
   :header-rows: 1

   * - point
     - content
     - L
     - D
     - coding passes
   * - 0
     - coarse cleanup
     - cc_length
     - cc_distortion
     - 1
   * - 1
     - coarse cleanup and refinement
     - cc_length + cr_length
     - cc_distortion + cr_distortion
     - 3
   * - 2
     - fine cleanup
     - fc_length
     - fc_distortion
     - 1
   * - 3
     - fine cleanup and refinement
     - fc_length + fr_length
     - fc_distortion + fr_distortion
     - 3

Slopes are kept in the log domain. For an integer x of 1 or more, with e the position of its leading one, lg(x) = 256 e + f, where f is the eight bits below the leading one, ``f = floor(x * 256 / 2^e) - 256``. This is the piecewise-linear log2 with eight fraction bits. The slope from a point (L_p, D_p) to a point (L_k, D_k) is ``min(lg(D_k - D_p) - lg(L_k - L_p) + 59392, 65535)``. It lies between 55,297 and 65,535. The offset puts the steepest point that a single segment can give (one byte that removes a distortion of 0xFFFFFF) at exactly 65,535, so the over-budget outcome of the search can occur. Only a difference of two summed distortions can go beyond that, and it is limited to 65,535.

The hull is built in point order, starting from the origin (0, 0).

.. code-block:: text

   hull = empty stack of (point, slope)
   for k in 0, 1, 2, 3:
       skip k if k = 1 and L0 = 0, or k = 3 and L2 = 0
       repeat:
           (Lp, Dp) = point on top of hull, or (0, 0) if hull is empty
           if Lk <= Lp or Dk <= Dp: k is off the hull, stop
           s = slope(Dk - Dp, Lk - Lp)
           if hull is not empty and s >= slope on top of hull: pop, repeat
           push (k, s), stop

A point on the final hull keeps its slope. Every other point gets slope 0, and so do all four points of an empty block. The window stores the four raw cumulative lengths and these four slopes. Along the hull, lengths rise and slopes fall strictly.

A point is kept at threshold t when its slope is at least max(t, 1). The selected point of a block is the highest-numbered kept point, and its selected length is that point's L, or 0 if no point is kept. Because slope 0 is never kept, only hull points are selected, and the selected length never rises with t. The window length L(t) is the sum of the selected lengths of all blocks in the window.

Threshold search
----------------

The search finds c, the number of thresholds t in 0 to 65,535 with L(t) over the budget. Since L(t) never rises, c is the smallest t with L(t) within budget, and c = 65,536 means that even 65,535 leaves the window over budget. The search reports THRESHOLD = min(c, 65535) and OVER_BUDGET = (c = 65,536).

In practice L(t) is the full window below 55,297, so the first passes of a search settle the top of the range. OVER_BUDGET is set only when the points of slope 65,535 alone exceed the budget.

A pass sums L at T thresholds at once, where T is the parameter THRESHOLDS (6 to 14). With B = T + 1 and P passes such that B^P is at least 65,537, the search keeps a start ``lo`` (0 at first) and a step ``s`` (B^(P-1) at first). Each pass sums L at the probes ``p_j = lo + j s - 1`` for j = 1 to T, where a probe above 65,535 keeps no point. With k the number of probes at which L is over the budget, the next pass has ``lo = lo + k s`` and ``s = s / B``. After the last pass, c = lo.

.. list-table:: Passes
   :header-rows: 1

   * - T
     - passes
   * - 6 to 8
     - 6
   * - 9 to 14
     - 5

Budget balance
--------------

The budget of a search is a running balance, so that bytes committed from earlier windows are charged. The balance is a signed 27-bit count of bytes.

- A core reset and the end of a flush set it to 0.
- Each group of 16 blocks moved into the window adds 16 times ALLOWANCE, and the result is limited to BALANCE_CAP.
- Each group committed subtracts the sum of the selected lengths of its 16 blocks at the commit's threshold. The result does not go below -2^26.

The search's budget is the balance, or 0 when the balance is negative. A window is over budget when L at the probe exceeds that budget. Header bytes are not counted, so ALLOWANCE is set net of the expected header overhead.

Window and update loop
----------------------

Block n (counted from the start of the stream) lives in lane n mod 4 at address (n / 4) mod 256. A group is 16 consecutive blocks starting at a multiple of 16, and occupies four addresses in every lane. New blocks are written to the staging area first. The staging area holds one group, block n in entry n mod 16.

A staged block moves into the window when its slots are free, which is while the window holds fewer than 64 groups. A move writes one point a cycle with bit-masked writes to the block's field in the lane's length and slope SRAMs. A group counts as in the window when its 16th block has moved.

An update starts when the window holds 64 groups. It runs the P passes of the search, then commits the oldest group: it reads the group's four addresses in every lane, selects each block's point at the new threshold, and writes two commit records per block to the commit store. The update ends when the 16th block's records are written. Moves of the next group then start, and once its 16th block has moved the next update starts.

.. list-table:: Update cycles
   :header-rows: 1

   * - T
     - passes
     - search, P x 267
     - update with commit
     - loop with moves
     - limit
   * - 6 to 8
     - 6
     - 1,602
     - 1,641
     - 1,706
     - 1,800
   * - 9 to 14
     - 5
     - 1,335
     - 1,374
     - 1,439
     - 1,800

A pass reads addresses 0 to 255 of all four lanes, one a cycle, and has at most 11 cycles of turnaround. The turnaround is 7 cycles plus the beats that carry the probes to the lanes, ceil(T / 2), so 11 at T = 7 and 10 at T = 6. The reads of the next pass start before its probes arrive, because only the compare stage needs them. The table gives the plan's estimate. The longest update measured in the testbench's sustained workload is 1,688 cycles at T = 7 (bench run ``workload``), where the commit sends one block every three cycles, matching the committer's two writes per block. The loop must close within the 2,190 cycles in which 16 blocks arrive, or the staging area fills and ``rec_ready`` falls. T of 3 to 5 needs seven or eight passes and misses one of these limits, so THRESHOLDS is chosen from 6 to 14. UPDATE_CYCLES reports the longest update, from the cycle the update starts to the cycle the last record of its group is written. The limits hold while the codestream output and the segment buffer keep up. When the output stalls, the commit waits for free commit store entries, and the update grows with the stall.

Commit
------

The committer receives, for each of the 16 blocks in block order, the selected point at the commit's threshold and the block's four cumulative lengths. It writes two 32-bit records per block into the commit store, a ring of 96 entries filled in block order. The ring position is kept across a flush, and only a core reset returns it to entry 0. It writes a block only when its entry is free, which the packet builder signals once a packet is sent.

.. list-table:: Commit record
   :header-rows: 1

   * - word
     - bits
     - field
   * - A
     - 15:0
     - cleanup segment length of the selected candidate
   * - A
     - 31:16
     - refinement segment length, 0 if the point has one pass
   * - B
     - 13:0
     - word offset of the cleanup segment in the slot
   * - B
     - 15:14
     - passes code: 0 not included, 1 one pass, 2 three passes
   * - B
     - 16
     - coarse candidate selected
   * - B
     - 28:17
     - slot number
   * - B
     - 29
     - last block of a flush: ends band, precinct and tile-part
   * - B
     - 31:30
     - reserved, 0

For point 0 the cleanup length is L0 and the offset 1. For point 1 the cleanup length is L0, the refinement length L1 - L0 and the offset 1. For point 2 the cleanup length is L2 and the offset ``1 + ceil(L0/8) + ceil((L1 - L0)/8)``. For point 3 the refinement length is L3 - L2 and the offset as for point 2. The refinement segment starts ``ceil(cleanup length / 8)`` words after the cleanup segment. A block with no selected point has passes code 0 and zero lengths. The store holds words A and B of entry r at addresses 64 + 2r and 65 + 2r. Addresses 0 to 63 are the staging area, with point j of staging entry e at address 4e + j, length in bits 15:0 and slope in bits 31:16.

Packets
-------

The packet builder takes the commit records in block order and reads each block's descriptor. A precinct is complete when its last block (descriptor flag, or the flush flag in the record) has both. The packet of a precinct has one quality layer and follows the packet syntax of the JPEG 2000 core coding system (ISO/IEC 15444-1, Annex B.10), with the HT coding passes of Part 15.

Bands are separated by the band-end flag. A band's code-block grid is W x H, where W and H are one more than the largest x and y position among its blocks. A position with no block counts as not included, with 31 zero bit-planes.

Header bits are written most significant first. After a byte of 0xFF, the next byte carries only seven bits, and its most significant bit is 0. At the end, a partial byte is padded with 0 bits, and if the last byte is 0xFF a byte 0x00 follows.

The header is:

1. One bit, 1 if any block of the precinct is included, else 0, which ends the header.
2. For each band in order, for each of its blocks in arrival order:

   a. Inclusion: the inclusion tag tree, coded for the block's leaf with threshold 1. A leaf is 0 when the block is included and 1 when it is not.
   b. For an included block, the zero bit-planes: the zero bit-plane tag tree, coded for the leaf with no threshold (until the value is known). The leaf is the descriptor's zero bit-planes for the fine candidate, and one more for the coarse. A block that is not included takes the descriptor's value.
   c. The number of passes: ``0`` for one pass and ``1100`` for three.
   d. Lblock, which starts at 3: with one pass, Lblock = max(3, bits(cleanup length)); with three, Lblock = max(3, bits(cleanup length), bits(refinement length) - 1), where bits(x) is the bit length of x. It is sent as Lblock - 3 ones and a zero.
   e. The cleanup length in Lblock bits, and with three passes the refinement length in Lblock + 1 bits.

A tag tree has levels of ceil(W / 2^l) x ceil(H / 2^l) nodes, up to a 1 x 1 root, and each node's value is the minimum of the leaves below it. Every node keeps a lower bound ``low`` (0 at the start of the band) and a flag ``known``. Coding a leaf with threshold t walks from the root to the leaf:

.. code-block:: text

   low = 0
   for node from root to leaf:
       if low > node.low: node.low = low
       else: low = node.low
       while low < t:
           if low >= node.value:
               if not node.known: write 1, node.known = true
               stop
           write 0
           low = low + 1
       node.low = low

The zero bit-plane tree is coded with t larger than any value. The body follows the header: for each included block in header order, its cleanup segment bytes and then its refinement segment bytes, read from its slot. The precinct's commit store entries are freed once its body has been requested.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - intake
     - intake
     - port registers, framing, points, log2, hull and slopes; writes staging
   * - lane (x4)
     - lane
     - read registers at the SRAM pins, T x 4 slope compares, one-hot length select, T accumulators of 24 bits, commit select
   * - search controller
     - search_controller
     - update schedule, passes and addresses, cross-lane sums, budget compare, next probes, balance; forms the T probes of each pass and sends them to every lane, two per beat
   * - committer
     - committer
     - commit records, moves from staging, flush sequence
   * - store
     - store
     - the staging and commit SRAM and its port arbiter
   * - packet builder
     - packet_builder
     - descriptors, tag trees, pass counts, Lblock and lengths, bit stuffing, segment order
   * - segment fetch
     - segment_fetch
     - request arbitration, slot addressing, return buffer, post-reset drain
   * - splicer
     - splicer
     - byte-aligned merge of header and segment bytes through a two-stage 64-bit byte rotator
   * - register file
     - register_file
     - four-phase port, configuration, status, crossings

The top, ``violin_rc``, holds the reset synchronizers and four groups of units: ``window`` (lanes and search controller), ``block_path`` (intake, committer and store), ``packet_path`` (packet builder, segment fetch and splicer) and ``register_file``.

Size
~~~~

The requirements planned about 31,000 cells. Synthesis gives 41,049 logic cells at THRESHOLDS = 6 and 44,195 at 7 (run record First synthesis and the choice of THRESHOLDS), under the ceiling of 62,000. A threshold costs about 3,100 cells against the 1,650 first assumed, and the search controller, the packet builder and the segment fetch return buffer came out larger than estimated. Nothing was left out of the function and no logic was added for size. Since the flow keeps registers that are equal in every lane apart, instead of merging them into lane 0, the netlist has 41,517 logic cells and 6,513 flops (run synth_keepdc).

The size cannot be brought down by the parameter, because 6 is the smallest THRESHOLDS that meets the update limits in this architecture. The bench run ``workload`` measured a longest update of 1,680 cycles at T = 6 and 1,688 at T = 7, both with six passes. At T = 4 or 5 a search needs seven passes, and at T = 3 eight. Every added pass reads all 256 addresses again, and below T = 6 the turnaround is at most one cycle shorter per pass, so the update takes at least:

- 1,680 + 256 - 7 = 1,929 cycles at T = 4 or 5, over the 1,800-cycle limit,
- 1,680 + 512 - 8 = 2,184 cycles at T = 3, over the 2,150 allowed there.

These are bounds from the measured figure, not measurements. No update was measured at T = 3 to 5. A ``workload`` run on the RTL built at THRESHOLDS 3, 4 and 5 would give those figures.

Unit interfaces
---------------

Between the groups every transfer is a valid/ready pair or a one-cycle pulse, all on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - move_valid, move_ready, move_lane, move_address, move_point, move_length, move_slope
     - committer, window
     - write one point of a staged block into its lane; ready is low during an update or a flush commit
   * - group_moved
     - committer, window
     - pulse: a group is in the window
   * - flush_start
     - committer, window
     - pulse: the intake has stopped and no complete group is staged; finish any update, then commit every group held, oldest first, at the last threshold, without searching
   * - flush_end
     - committer, window
     - pulse: every staged block has been moved
   * - flush_done
     - window, committer
     - pulse: after flush_end, the window holds no group; the balance is 0
   * - commit_valid, commit_ready, commit_point, commit_lengths
     - window, committer
     - one block per transfer, 16 per group in block order: selected point 0 to 3, or 4 for none, and the four cumulative lengths (point i in bits 16i+15:16i)
   * - group_recorded
     - committer, window
     - pulse: the last record of the group being committed is written
   * - record_read_valid, record_read_ready, record_read_address
     - packet builder, store
     - read one word of the commit store
   * - record_read_return, record_read_data
     - store, packet builder
     - the word, in request order
   * - record_written
     - committer, packet builder
     - pulse: both words of the next record are written
   * - record_freed
     - packet builder, committer
     - pulse: the oldest ring entry is free again

In a flush that ends on a partial group, the window still commits 16 blocks of that group, and the committer writes records only for the blocks that arrived.

Configuration reaches the units as ``cfg_*`` signals from the register file, which change only at a LOAD or a core reset. ``flush_request`` is a one-cycle pulse.

Clock-domain crossings
----------------------

The register file carries every access to the core over one four-phase channel. The register side raises a request, and the core side answers either with an acknowledge, once it has served the access, or with a refusal, for a request that it saw before or during its own reset. Each of these three signals, the core reset seen from ``clk_reg`` and the need for an automatic load cross through two-flop synchronizers.

The data that crosses sits in holding registers: the opcode, the address and a snapshot of the 109 configuration bits on the register side, and the read data on the core side. A holding register changes only when a new access starts, after both answers are seen low, so it is stable whenever the other side samples it. These holding registers have no reset. A register reset that cleared the snapshot while the core copies it would give the core a mixture, and a core reset that cleared the read data between the answer and its capture would turn an answered read into 0 without ABORTED.

A transfer in flight when the register side sees the core in reset ends at once as refused, so a core held in reset never leaves the port waiting. The outcome of every meeting of an access with a reset is in the interface note (Violin-RC interface, section Resets).

Engineering changes
-------------------

Two functional changes follow the netlist freeze, each as a patch on the frozen RTL. The revisions are base, eco_a (base with ECO A) and eco_b (eco_a with ECO B). Their registers are in the interface note (Violin-RC interface, section Engineering changes).

ECO A, short first points
~~~~~~~~~~~~~~~~~~~~~~~~~

With CONTROL.KEEP_SHORT set, a short block is never cut to zero length. A block is short when its point 0 is 1 to 15 bytes long (0 < L0 < 16), whether or not point 0 is on the hull. A block without a coarse cleanup (L0 = 0) and an empty block are not short. At a threshold t of 0 to 65,535, let k be the highest-numbered point with a slope of at least max(t, 1), as before. The selected point of a block becomes:

- point 0, if KEEP_SHORT is set, the block is short, and either no point is kept or L_k < L0
- otherwise k, or none if no point is kept

The rule holds for the search sums, the commit, the balance and the flush commits alike. A probe above 65,535 still selects nothing, so that the search cannot find a window over budget beyond the top of the range. The over-budget outcome now occurs when the points of slope 65,535 and the short points together exceed the budget.

The second condition (L_k < L0) matters only when point 0 is off the hull. If point 0 ever enters the hull, every later hull point is longer than it. A hull point shorter than L0 therefore needs both coarse points to remove no distortion, and then the hull can start at a fine point shorter than point 0 (for example L0 = 12 and L2 = 5). Keeping point 0 only where nothing is kept would let that block grow from 5 to 12 bytes as t rises past the slope of point 2. L(t) could then rise, and the search relies on it never rising. With the rule above, a short block selects point 0 or a kept point at least as long, so its selected length is at least L0 and never rises with t, and the search needs no change.

The commit takes its point from row 0 of the lane compare at the commit threshold, so the committer is unchanged. The change lies in the hull engine and the lanes. Under KEEP_SHORT the hull engine stages points 2 and 3 of a short block that are shorter than L0 with slope 0, so that no threshold keeps them. In each lane the short test is made once per read and feeds every row: point 0 of a short block counts as kept at every probe below 0x10000, and row 0 gives a rescued block that keeps no point the point code 0. Since the points that a threshold keeps run from the start of the hull, whose lengths rise, the two parts together select the point that the rule above gives. KEEP_SHORT crosses with the other configuration bits at a LOAD (110 bits instead of 109) and reaches the hull engine and the lanes as ``cfg_keep_short``. The hull engine reads it when it stages a block and the lanes at every compare, so a LOAD that changes it while blocks are in the window acts on those blocks in part (Violin-RC interface, section Engineering changes).

ECO B, budget misses
~~~~~~~~~~~~~~~~~~~~

A search whose outcome is over budget, so that even the most restrictive threshold 0xFFFF leaves the window over its budget, is a budget miss. It is the search that sets CORE_STATUS.OVER_BUDGET. The core keeps a sticky flag and an 8-bit count of misses that saturates at 255 (BUDGET_MISSES at 0x34). Flush commits run no search and are never counted.

The search controller raises ``budget_miss`` for one cycle when it loads an over-budget result, and the flag and the count sit beside the status read in the core end of the register channel. A read of BUDGET_MISSES captures and clears both at the same core clock edge. A miss at that edge is counted after the clear, so no miss is lost. A core reset clears both, and a register reset leaves them.
