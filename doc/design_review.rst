Design review
=============

The findings R1 to R13 come from the review of the plan before design work, made against the requirements and the plan alone, and each is a fault shown on a concrete case. A second reading of the plan against the requirements added the cases S1 to S5, and the synthesis and layout runs added L1 to L12, findings that change the design. F1 and F2 are defects of the RTL found after its freeze. Each finding below has its failing case, its severity, the fix that the specification now carries (or the reason for none), and the test or run that covers it. Bench runs are named as in the testbench (``+test=NAME``).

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
   * - L1
     - Setup with extracted parasitics falls 2.5 to 3.2 ns below the global route's figure (func slow +0.025 ns at global route, -3.222 ns after detailed route, -2.497 ns after the routed repair). The detailed router detours weak drivers through the spine (net ``_07401_`` of a ``nand2_1``, 0.18 pF at global route, 0.36 pF extracted, 1,644 um routed), and the slow corner's 12% of extra capacitance was applied by no estimate before extraction.
     - high
     - The estimates before extraction take each corner's capacitance scale, and the repair at global route works with a margin for the detours. The routed repair is allowed to buffer.
     - sign-off slack, setup met in both modes (+0.020 ns func at the slow corner, run signoff_ff6f1d8): the fitted wire values of L7, then the routed ECO stage, which buffers the nets that the extraction finds over a limit without moving a cell of the repaired database (run record Timing closure, fourth pass)
   * - L2
     - The core reset reaches about 6,300 register reset pins (6,338) through a buffer tree left to repair_design. Its chains miss recovery in shift (-0.715 ns on 460 endpoints, ``rst_core_n`` through the test bypass under its 7.5 ns bound) and in func (-1.160 ns on 2 endpoints).
     - high
     - The reset net gets a balanced buffer tree of its own after placement, built from the positions of its pins, in place of the buffers that placement and repair_design add.
     - sign-off slack, recovery met in func and shift (runs signoff_28f4530 and signoff_f1185d2)
   * - L3
     - ``clk_core`` insertion is 2.229 ns at the slow corner and the register arrivals spread by 1.078 ns, large for a 7.5 ns period, and ``report_clock_skew`` reads a different figure again. No skew figure or target was defined.
     - medium
     - The clock report gives mean insertion, the max - min and 1st to 99th percentile spread, the tool's figure apart, and the skew on the 20 worst setup paths. The target of 0.346 ns on the percentile spread is derived from the period (Violin-RC physical design, section Clock tree), and the report fails on a miss.
     - open, ``scripts/clock_report.tcl`` on the finished database of ff6f1d8 reads a spread of 0.985 ns at the slow corner against 0.346 ns; the late tail is lane 3's gated tree, whose center-band leaves hang on branch buffers across the length SRAM row (L6). Since 9bf232f a gate's registers get one root for each band: on the route database the spread is 0.654 ns slow and 0.273 ns fast, against 1.144 and 0.588 ns with one root a gate from the same placement (runs cts_trial_bands, route_607165f). The clock pin slew is met since the routed ECO gives far clock pins a leaf of their own
   * - L4
     - Idle standard-cell power is 0.306 of full load against at most 0.15 (17.56 mW idle, 57.31 mW at load, finished database of 4312809, extracted), The clock-tree database showed 1,792 flops clocked in idle, all 663 of the ungated segment fetch among them.
     - high
     - Clock gates for the segment fetch and the splicer's output, and the idle registers of the intake and search controller on their units' gates (RTL of a244a1e). The clock-tree database with placement parasitics gives 0.117 (estimate).
     - ``scripts/idle_power.sh`` at the slow corner on the finished base of the RTL repair's rebuild, 0.1233 (run signoff_clean_9f881fa); 0.1214 at the typical corner on the finished database of 28f4530 (run idle_power_28f4530)
   * - L5
     - THRESHOLDS at the allowed value nearest 31,000 cells (R8) is 6, and the design is still 41,049 logic cells (41,517 once equal lane registers are kept apart). The planned size cannot be reached, because THRESHOLDS 3 to 5 need seven or eight passes and miss the update limits.
     - medium
     - The planned size is corrected to 41,517 logic cells at THRESHOLDS = 6, under the ceiling of 62,000, with nothing left out of the function (Violin-RC specification, section Size).
     - runs table rows synth_t6, synth_t7 and synth_keepdc, bench ``workload`` (``FIGURE update_cycles`` 1,680 at THRESHOLDS = 6)
   * - L6
     - Global placement puts part of each lane's logic on the far side of the lane's SRAM rows, nearer the center band that it talks to (lane 3: 66% of its cells in its channel on 28f4530). Every net between the parts runs through the spine, 1 to 1.5 mm for cells 200 um apart, on drivers of strength 1, and lane 3's gated clock tree has branch nets of about 1.9 mm across its length SRAM (450 fF). Which nets detour changes from one detailed route to the next (an intake net of 420 um became 2,104 um in a second route of the same placement).
     - high
     - None yet. Buffers on the long nets with a second route, fences for global placement and channels widened to 180 um each failed, and lane cells moved back into their channels after global placement doubled the wires across the rows that face the center band and failed legalization (run record Timing closure, third routed pass). A register on every signal that leaves a lane channel is needed, with room in the channels for the lane, and it is a change of the plan to be reviewed like it.
     - open (runs gp_trial_fences, route_eco_trial_incremental, route_eco_6f1221b, gr_trial_channels, place_trial_lane_hold)
   * - L7
     - The estimates before extraction took the platform's wire capacitance, which comes from other designs: 0.086 fF/um on Metal5 where this block's extraction gives 0.204, and 0.166 on Metal4 against 0.202. On the routed database of the clean rebuild of 162730a the global-route estimate read -0.58 ns where the extraction of the same wires read -2.58 ns (net ``_21600_``: 0.164 pF estimated, 0.298 pF extracted), so every repair before routing sized the long nets for about half their load.
     - high
     - The capacitance per layer is fitted to the block's own extraction (``scripts/fit_wire_rc.py``, generated ``flow/wire_rc.tcl``) and the estimates from the clock tree's database on take it, with the platform's resistances. The placement and the clock tree keep the platform's values, since with the fitted values there the first global route overflowed by 2,250 (run signoff_clean_0df30d1).
     - runs route_b45a6ba and route_trial_platform_rc: extracted func setup after the detailed route -1.077 ns (TNS -1.094 ns) against -2.816 ns (TNS -233.2 ns) from the same clock-tree database with the platform's values; -0.021 ns on one endpoint after the routed repair, and met after the routed ECO (L1).
   * - L8
     - The clock tree stage did not repeat. From an identical placement with equal stage stamps, the clean rebuild of 3209810 created and named its clock roots in another order than the build folder (the ``CTS-0001`` lines differ), because ``flow/cts.tcl`` sorted clock gates and SRAMs by the timer's object handles, whose text follows memory addresses. Every later stage differed, and the routed repair read -1.170 ns of func setup where the build folder's read -0.021 ns.
     - high
     - The stage takes the gates, the SRAMs and the capture clocks in name order (607165f).
     - run cts_trial_name_order: two runs byte-identical; the chain was rebuilt from the tree on with it and with the band roots of 9bf232f (run chain_6b46199, run record Clean rebuild and sign-off, section Third rebuild)
   * - L9
     - The routed repair can make setup worse. In the clean rebuild of 3209810 the detailed route read -0.011 ns and the repaired database -1.170 ns (TNS -20.6 ns): ``repair_design`` built a chain of ``buf_1`` fanout buffers on lane 2's ``readout_select[1]`` (``fanout23311`` at 0.20 pF, 1.25 ns of slew), sized in a session that times new nets without wires.
     - high
     - The repair session sets the placement estimate before it reads the extraction, so that each net the resizer changes or adds carries the fitted wire load. That alone read -1.149 ns (run route_repair_trial_estimate): three of lane 3's ``commit_block`` nets, which the first route took across the length SRAM row on the tracks beside the core edge, came back 2 mm longer through the spine once hold buffers were put on them. The stage therefore keeps every net with pins on both sides of an SRAM row (686 nets): they are dont_touch for the resizer, their cells are locked in legalization and keep their size, so their wires stay. Pins are no longer swapped, since a swap moves no cell and its nets would keep wires that end on each other's pins, and no buffer is removed, since merging a removed buffer's nets stopped the incremental global route (``GRT-0703``). A trial without ``buf_1`` and ``buf_2`` had read -0.908 ns (run route_repair_trial_nobuf12).
     - run route_repair_trial_kept on the clean rebuild's route database: func setup +0.059 ns, hold +0.016 ns, shift +0.813 ns, against -1.170 ns with the former stage; in the chain of 6b46199 the repair read -0.329 ns from a route at -0.333 ns (TNS -5.14 to -2.42 ns), losing nothing (run chain_6b46199)
   * - L10
     - An SRAM shares a branch buffer with the registers that capture its read data (plan, section Memories), so its clock pin takes the edge about 2 ns before the registers that write it. In the chain of 6b46199 the store SRAM's ``A_DIN[31]`` missed setup by 0.328 ns after the routed ECO rounds, with its clock at 0.50 ns and the launching register at 2.51 ns, while its read data kept +2.678 ns.
     - medium
     - The split-net stage puts buffers before the clock pin of an SRAM whose write inputs miss setup, where the read data keeps 1 ns and the write inputs 0.3 ns of hold: four ``buf_4`` on the store SRAM.
     - run chain_6b46199: func setup -0.129 ns after the split-net stage against -0.328 ns, the store SRAM out of the worst paths; sign-off of that database in the run record (Clean rebuild and sign-off, section Third rebuild)
   * - L11
     - The routed ECO rounds buffer nets and reroute them without a hold repair afterwards, and the clean rebuild of 3209810 kept three endpoints 17 ps short of hold to sign-off.
     - medium
     - The split-net stage gives every endpoint short of hold at the fast corner, in either mode, a delay cell in its band, timed with the split nets' short loads once a size in each mode.
     - run route_split_trial_hold: hold -0.019 to +0.014 ns, with 0.3 ns of setup lost to a delay cell placed across an SRAM row, since kept in its band (fbd674c); the band-bound version has not yet met a hold miss. In the closing rebuild the step found no endpoint under its 0.02 ns target (5a8e89e), while the last reroutes took the intake's ``port_data`` input registers to +0.0014 ns at sign-off (run signoff_clean_11eb5b1): met, with a thin margin, and a hold step after the last reroute has not been tried
   * - L12
     - Lane 1's read paths from the slope SRAM's read registers ``read_slopes`` to ``selected_length[80]`` to ``[95]`` and ``commit_block[64]`` and ``[66]`` miss func setup by up to 0.131 ns after the routed ECO rounds (chains of 6b46199 and 4694a63). Their nets cross lane 1's SRAM rows, so the routed repair keeps them as routed (L9) and cannot size them, while the paths that start at those registers have 1.3 to 3.4 ns of setup, one of them 0.324 ns.
     - medium
     - The split-net stage takes a register whose data input misses func setup at the slow corner behind up to four ``buf_4`` on its leaf, at most eight registers a chain and within their band, where the paths from it keep 0.15 ns and its input 0.25 ns of hold before the shift; a register with less room takes fewer buffers where they still cover its miss (4694a63, 6b6b340). The register at the lane boundary (L6) would remove the cause, but it is an RTL change after freeze.
     - runs chain_4694a63 and route_split_6b6b340: func setup -0.053 ns (TNS -0.105 ns) from -0.328 ns after the routed ECO rounds, hold +0.011 ns; open, since a chain takes the largest count of its group (``selected_length[88]`` took two buffers, and ``low_sum[18]`` after it misses by 0.053 ns), and three of lane 1's ``selected_length`` endpoints that passed before lost up to 0.04 ns in the reroute (run record Clean rebuild and sign-off, section Fourth rebuild). Since 6956d00 the step runs again on the extraction after its reroute, and the registers of a leaf are grouped by equal count: the sign-off of 6956d00 (run signoff_6956d00) leaves one endpoint, ``selected_length[40]`` at -0.038 ns, whose register found no free site for a ``buf_4`` in its band; 04e1226 takes a smaller buffer there (section Fifth rebuild). Since 7beb6cb the step also takes registers under 0.05 ns of slack, and the closing clean rebuild meets func setup at +0.0457 ns with SIGNOFF PASS (run signoff_clean_11eb5b1, section Sixth rebuild); closed
   * - E1
     - (ECO A, reviewed like the plan) The former patch kept point 0 only on the hull, so a short point 0 off the hull was still cut to zero length wherever the threshold kept no point. In bench ``eco_a_off_hull``, whose 299 short blocks all have point 0 off the hull, update 0 then ends at THRESHOLD 0xEF22 in place of 0xEF2C. Keeping point 0 wherever no point is kept is not enough either. When both coarse points remove no distortion, the hull can start at a fine point shorter than point 0 (L0 = 12, L2 = 5). That block takes 5 bytes at thresholds up to the slope of point 2 and 12 bytes above it. L(t) then rises with t, the over flags of a pass no longer run 1 to 0, and the next interval (R13) is wrong. With point 0 kept only where nothing is kept, update 1 of ``eco_a_off_hull`` ends at 0xEF2D in place of 0xEF2E.
     - high
     - A block is short when L0 is 1 to 15 bytes, tested on the length alone. It selects point 0 when no point is kept or the kept point is shorter than L0, and its selected length is then at least L0 and never rises with t. The hull engine stages points 2 and 3 that are shorter than L0 with slope 0 when KEEP_SHORT is set, so that no threshold keeps them, and in each lane the point 0 term of every row becomes ``kept[0] | rescued``, with row 0's point code taking bit 2 cleared for a rescued block (Violin-RC specification, section Engineering changes; Violin-RC engineering changes, section ECO A). On the lane's compare path the only new gate is the OR into ``chosen[0]``; the tests against L0 sit on the staging path into the store, which has no compare in front of it. A block staged before a LOAD that changes KEEP_SHORT keeps the former setting for points 2 and 3 (Violin-RC interface, section Engineering changes).
     - bench ``eco_a_off_hull`` (fails on the former patch, on the patch without the hull engine's test, and on the patch with the base point code), ``eco_a_short_on``, ``eco_a_zero_on`` and the model's self-test. Layout: eco_a on the RTL repair's base meets func setup at the slow corner by +0.0632 ns and ends SIGNOFF PASS (run eco_a_d0bf8da, repeated in a second clone); the hull engine's new test into the store SRAM is not among its five worst ``clk_core`` paths, which have +0.118 ns or less
   * - F1
     - (found after RTL freeze) The coders stop after the first beat of a record and the host clears ENABLE with a LOAD, then writes FLUSH. The intake held ``rec_ready`` low for want of ENABLE before it looked at the flush hold, while the flush waited for the intake to settle, so FLUSH_BUSY stayed high for 50,000 cycles and more.
     - high
     - Under the flush hold ``rec_ready`` opens for the rest of a record in progress whatever ENABLE is, so the flush completes and stages it and ends on its own (7104e47). The interface note says so at ENABLE and in section Flush.
     - bench ``flush_paused`` (fails on the RTL before 7104e47 with FLUSH_BUSY high 16,000 cycles after the FLUSH)
   * - F2
     - (found after RTL freeze) Searches alternate between THRESHOLD 0 within budget and THRESHOLD 65,535 over budget, and CORE_STATUS is read back to back. OVER_BUDGET was loaded at the last select strobe and THRESHOLD one cycle later, so about one read in 1,500 paired the fields of two searches.
     - high
     - THRESHOLD is ``commit_base`` plus one, and ``commit_base`` and OVER_BUDGET load at the same edge (7104e47). No other status register takes fields of one event at different edges. eco_b's ``budget_miss`` keeps a flop of its own for its pulse.
     - bench ``status_pairs`` (6,307 reads over 220 searches; 4 mixed reads on the RTL before 7104e47, 3 to 9 with eight other seeds), and ``eco_b_status_pairs`` on eco_b
