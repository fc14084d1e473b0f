Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the requirements and the plan. They worked concrete cases through it and reported only faults that they could show. A second reading of the plan against the requirements later added the cases S1 to S5. Each finding below has its failing case, its severity, the fix that the specification now carries (or the reason for none), and the test or run that covers it. Bench runs are named as in the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A registered ``cs_ready`` reaches the splicer a cycle late, so a word is either shown twice or lost. The same holds for segment requests, where a duplicate request brings an extra word into a buffer that cannot stall.
     - high
     - ``cs_ready`` and ``seg_req_ready`` load two-entry output buffers in the same cycle. These two inputs are the only ones not registered at the port, and they are timed to their port budgets.
     - bench ``backpressure`` (both readies toggling every cycle, random stalls, every word and request checked once)
   * - R2
     - Eight requests outstanding at a 12-cycle latency and a two-cycle core reset. The old untagged returns arrive after the restart and are spliced as new data.
     - high
     - After a core reset the segment fetch makes no request and discards every return for DRAIN_CYCLES (default 512) core cycles.
     - bench ``core_reset`` (reset with all eight return credits claimed at a long latency, two requests held in the block by ``seg_req_ready`` low, the buffer still returning old words)
   * - R3
     - A record with ``rec_last`` on its second beat either stalls the block numbering or leaves a stale entry in a precinct.
     - high
     - A misframed or malformed record becomes an empty block with four zero-length points, so numbering stays aligned, and it is counted in MISFRAMED.COUNT.
     - bench ``misframe``
   * - R4
     - At T = 3 the update (2,175 cycles) and the loop (2,240) miss 2,150 and 2,190, so staging fills.
     - high at T = 3
     - The update table counts commit writes and moves for every T, and THRESHOLDS is chosen from 6 to 14.
     - bench ``workload`` prints ``FIGURE update_cycles``, held to 1,800 by the goal bench_update_cycles
   * - R5
     - At T = 15 the 65,537 search outcomes do not fit 16^4, so the over-budget flag is a guess.
     - medium
     - T = 15 is not offered. T = 6 to 14 resolve all 65,537 outcomes with their pass counts.
     - bench ``budget_edge`` (L(65535) one byte over and one byte under the budget)
   * - R6
     - Per-lane sums, probes, write bus, commit results and store data need 68 to 84% of the vertical tracks beside the SRAM columns.
     - high
     - Lane pairs are added at the spine and sent to the controller in two beats. The controller broadcasts the interval start and step. The wire count per SRAM row is kept under 60% of the tracks.
     - global-route congestion map and overflow of the placed run (Violin-RC physical design, section Corridors)
   * - R7
     - The first outline gives 42.7% utilization, not 46%.
     - medium
     - The outline is derived from 46% and an aspect near 3:2 after the first synthesis.
     - ``scripts/check_floorplan`` in CI (utilization, aspect, corridor widths)
   * - R8
     - The locked cell ceiling of 62,000 lets synthesis reach 93,000 cells.
     - medium
     - No change. The ceiling is kept, and THRESHOLDS is set to the allowed value nearest 31,000 cells at the first synthesis, with both counts recorded.
     - runs table and README (first synthesis count and chosen THRESHOLDS)
   * - R9
     - ECO flops have no room on a frozen clock tree at fanout 8.
     - medium
     - Leaves in the lanes, search controller, committer and register file drive at most six sinks.
     - clock tree leaf report of the CTS stage, and the ECO runs
   * - R10
     - When records stop, the last 1,024 blocks are never committed and the tile-part never ends.
     - medium
     - A FLUSH command commits every remaining block 16 at a time at the last threshold and ends the tile-part, with ``rec_ready`` low meanwhile.
     - bench ``short_flush`` and every run that ends with a flush
   * - R11
     - A register reset during a load, or a core reset during a status read, changes data while the other domain samples it.
     - medium
     - The interface note gives the outcome of each meeting. The data that crosses sits in holding registers that the other domain's reset never clears.
     - bench ``core_reset`` and ``reg_reset`` (each reset alone in mid-traffic, an access in the first cycle after it)
   * - R12
     - The wrappers name a pin (B_DLY) that single-port macros lack.
     - low
     - The wrappers tie A_DLY high and name only the macros' own pins.
     - synthesis and the sign-off check macros (model and LEF pins agree)
   * - S1
     - The budget covers only the blocks in the window. With 1,024 detailed blocks alternating with 1,024 black ones, every window fits, yet the output runs over its allowance (the reference model gives 15% over in each steady 2,048-block period).
     - high
     - The search budget is a running balance: each group adds 16 times ALLOWANCE, each commit subtracts its selected bytes, capped by BALANCE_CAP.
     - reference model's self-test (alternating pattern, committed bytes held to ALLOWANCE times the blocks plus BALANCE_CAP), bench ``workload``
   * - S2
     - Descriptors waiting for the committer block the segments that would free it, and the block hangs while ``cs_ready`` is low.
     - high
     - The committer never reads the segment buffer. The packet builder fetches the descriptors itself, in block order, and consumes every return it requested.
     - bench ``backpressure``
   * - S3
     - After a core reset alone, the core's block count restarts at 0 while the coders continue, so every later block is paired with the wrong slot.
     - high
     - Records carry a slot number and a first-of-tile-part flag. After a reset or a flush, records are discarded until that flag, and numbering continues from its slot.
     - bench ``core_reset``
   * - S4
     - A 48-block precinct followed by a 12-block one stalls the commit, because the store holds only two precincts.
     - medium
     - The commit store is a ring of 96 entries allocated by block, and the committer waits only when the ring is full.
     - bench ``precincts``
   * - S5
     - Nothing marks the end of a frame's tile-part in continuous video, and ``cs_last`` is undefined.
     - medium
     - The descriptor has a last-of-tile-part flag, and ``cs_last`` marks the last word of each tile-part. FLUSH is kept for the end of a stream.
     - bench ``precincts`` and ``workload``
   * - R13
     - (architecture change, reviewed like the plan) The plan has every lane form its own T probes from a broadcast start and step. Once the next start is known, about four cycles of the 11-cycle turnaround remain, so each lane would need T adders of 17 bits, 4T in all.
     - medium
     - The controller forms the probes once and shifts them to the lanes, two per beat (17 ceil(T/2) wires, about as many as start and step). Because the over-budget flags always run 1 to 0, the next start is the probe at the change, taken from the controller's own copy, and no multiply of the step by k is needed.
     - bench ``budget_edge`` and ``workload`` (thresholds checked against the model at every update), update cycles in ``workload``
