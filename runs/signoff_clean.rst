Clean rebuild and sign-off
==========================

Every earlier sign-off figure came from a build folder that had grown stage by stage over several commits. To show that make rebuilds the block from committed files alone, commit 162730a was cloned into an empty folder with ``build/`` pointing at an empty scratch folder, and the run was ``make signoff THREADS=8`` (run signoff_clean_162730a). At that commit the target covers the base only: the flow from synthesis to GDS, the views, the sign-off command on every check, and then the four-state reset check, the floorplan check, the clock report, the scan shift simulation and the idle power measurement.

Run
---

.. list-table::
   :header-rows: 1

   * - step
     - finished
     - minutes
   * - synthesis to clock tree
     - 03:00
     - 14
   * - global route
     - 03:16
     - 16
   * - detailed route with two antenna rounds
     - 04:41
     - 85
   * - routed repair
     - 05:29
     - 48
   * - finish and views
     - 05:35
     - 6
   * - sign-off command (``-j 8``), of which DRC 77 minutes
     - 06:53
     - 78
   * - own scripts
     - 07:06
     - 13

The clock tree stage came out different from that of the build folder of 28f4530, although the placement was identical. That folder had run placement and the tree at four threads and the other stages at eight, and the stage stamps did not hold the thread count. They do now (8d5f782), so a stage runs again when ``THREADS`` changes.

Results
-------

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row violin_rc:antenna: remove the row
   OPEN  electrical   6 of 19 items passed
   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -2.4857 ns (at least 0), u_window.g_lane[1].u_lane.read_slopes[16]$_DFF_PN0_/Q
           to u_window.g_lane[1].u_lane.selected_length[25]$_DFF_PN0_/D; 153 of 14185 endpoints miss, by 165.3 ns in all
   OPEN  clocks       10 of 16 items passed
   FAIL  record       20 of 21 items passed
           fail setup_slack_ns: -2.4857, recorded as -2.7184 (within 0.15)
   SIGNOFF FAIL violin_rc (not signed off): 24 passed; failed: antenna, record; open: slack, clocks, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

The lock check does not apply in a clone outside the project's folder, where the specification's lock is not found. The two failures are bookkeeping. The rebuilt layout has no antenna violation, so the row that the earlier database needed is removed. The setup figure moved by more than 2% of the period, so the figures of the checks that give runs/signoff.csv were recorded again from the rebuilt database with ``signoff run --record --only bench,size,placement,routing,slack,power,exceptions,constrained,sdc``.

The electrical check has an item that the earlier runs did not show: 14 scan ports (``scan_out[0]`` to ``[7]`` and ``scan_in[1]`` to ``[6]``) meet the scan stage's gates with no port buffer. The flow buffers the ports in global placement, before the chains are stitched. It stands in the pending row for electrical.

.. list-table:: Before and after, func at the slow corner unless stated
   :header-rows: 1

   * - figure
     - finished database of 28f4530 (signoff_f1185d2)
     - clean rebuild of 162730a
   * - setup, func slow
     - -2.718 ns, 172 endpoints, TNS -165.5 ns
     - -2.486 ns, 153 endpoints, TNS -165.3 ns
   * - setup, func typical and fast
     - +1.442, +2.118 ns
     - +1.445, +2.082 ns
   * - setup, shift slow, typical, fast
     - +0.209, +2.954, +4.454 ns
     - +0.310, +3.021, +4.456 ns
   * - hold, func fast and slow
     - +0.031, +0.142 ns
     - +0.027, +0.154 ns
   * - hold, shift fast and slow
     - +0.031, +0.075 ns
     - +0.030, +0.055 ns
   * - slew over, slow, typical, fast
     - 261, 36, 14 pins
     - 231, 36, 10 pins
   * - capacitance over, slow, typical, fast
     - 99, 71, 32 pins
     - 105, 64, 27 pins
   * - clock pin slew, typical
     - 397 ps on 8 pins
     - 425 ps on 5 pins
   * - port skew of ``engine_enable``, slow
     - 1.78 ns over 0.5
     - 1.78 ns over 0.5
   * - antenna nets
     - 1
     - 0
   * - ``clk_core`` spread (1% to 99%), slow and fast
     - 1.090, 0.507 ns
     - 1.113, 0.515 ns
   * - ``clk_core`` insertion, slow and fast
     - 2.287, 1.014 ns
     - 2.281, 1.011 ns
   * - ``clk_reg`` spread, slow
     - 0.162 ns
     - 0.155 ns
   * - power at the workload
     - 86.27 mW
     - 86.23 mW
   * - IR drop
     - 0.12%
     - 0.122%
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - idle power ratio
     - 0.1214
     - 0.1211
   * - die area
     - 2,198,428.6 um2
     - 2,198,428.6 um2

The project's own scripts gave these verdicts: the four-state reset check passed (no control output unknown in 2,475 samples over 400 core cycles after reset), the floorplan check passed every rule, the scan shift passed on all eight chains, and the clock report failed on the ``clk_core`` spread at both corners, which stands in the pending row clock_spread. Idle power passed with a ratio of 0.1211 (6.614 mW idle against 54.612 mW at load in standard cells, typical corner, extracted). The whole target took 4 h 20 min, with at most 5.5 GB resident, and make ended with an error because the sign-off and the clock report had failed.

The pictures of the floorplan, the placement, the congestion after placement and after routing, and the finished layout in doc/images are of this rebuild, written by ``make doc_images`` with its build folder as ``FLOW_BUILD``. The rebuild confirms the picture of the earlier runs. Its worst path is the same lane 1 path from ``read_slopes[16]`` to ``selected_length``, and the misses come from the lanes split across their SRAM rows (run records Timing closure, second and third routed pass).

Second rebuild: 3209810
-----------------------

The second clean rebuild cloned 3209810 into an empty folder with ``build/`` pointing at an empty scratch folder and ran ``make route_eco THREADS=8`` (run signoff_clean_3209810). While it ran, the split-net stage was written and committed (1671687). The clone was then brought to 1671687 and ran ``make base_signoff THREADS=8``. The stage stamps showed every stage up to ``route_eco_2`` unchanged, so make went on from ``route_split``; the result equals that of a clean checkout of 1671687 as far as the stages repeat. The runs of the revisions were not part of it.

.. list-table::
   :header-rows: 1

   * - step
     - finished
     - minutes
   * - synthesis to clock tree
     - 21:12
     - 17
   * - global route
     - 22:08
     - 56
   * - detailed route
     - 23:42
     - 94
   * - routed repair
     - 00:05
     - 23
   * - routed ECO, two rounds
     - 00:37
     - 32

Synthesis, scan, floorplan, global placement and placement gave byte-identical databases to those of the build folder. The clock tree stage did not: the same inputs, with equal stamps, gave clock roots created and named in another order (the ``CTS-0001`` line lists them), and every database after it differs. ``flow/cts.tcl`` sorted the clock gates and SRAMs with ``lsort -unique`` on the timer's object handles, whose text follows their memory addresses. Its timing after the tree read the same (-0.182 ns), but the routes that follow are another draw:

::

   stage          build folder (b45a6ba)      clean rebuild (3209810)
                  func setup    hold fast     func setup    hold fast
   route          -1.077 ns     -0.162 ns     -0.011 ns     -0.226 ns
   route_repair   -0.021 ns     +0.026 ns     -1.170 ns     +0.027 ns
   route_eco      +0.024 ns     +0.017 ns     -1.190 ns     -0.016 ns
   route_eco_2    +0.020 ns     +0.017 ns     -1.190 ns     -0.017 ns

The clean rebuild's detailed route came out better than the build folder's, and its routed repair made setup worse by 1.16 ns (TNS -20.6 ns). The repair's worst path, from lane 2's ``readout_select[1]`` to ``upper_pair_sum[74]``, runs through a chain of ``buf_1`` fanout buffers that ``repair_design`` made in that session (``fanout23311`` drives 0.20 pF at 1.25 ns of slew and 0.94 ns of delay). The session times new nets without wires, because only the old nets carry extracted parasitics, so the repair sized those buffers for pin loads alone, and the extraction after its reroute found the wire.

``flow/cts.tcl`` now takes the gates, the SRAMs and the capture clocks in name order (607165f). Two runs of the stage on the build folder's placement at four threads gave byte-identical databases and the same ``CTS-0001`` line. The chain has not been rebuilt with it.

After the routed ECO rounds, the clone was brought to 1671687 and ran ``make base_signoff THREADS=8``: the split-net stage (split ``accumulate_clear`` with two delay cells, found no site for ``net17781``, and put buffers before four far SRAM loads), finish, views, the sign-off command at ``-j 8`` and the project's scripts. Sign-off ended SIGNOFF FAIL with 26 checks passed:

::

   check or figure              result
   verdict                      SIGNOFF FAIL, 26 passed; failed slack, record; open electrical
   func setup, slow             -1.1891 ns on 42 of 14,185 endpoints (TNS -20.72 ns),
                                readout_select[1] of lane 2 to upper_pair_sum[74]
   hold, fast                   -0.0165 ns on 3 endpoints in both modes (commit_block[46] to selected_length[14], lane 3)
   shift recovery, slow         -0.2324 ns on 7 endpoints, rst_core_n to read_slopes[59] of lane 2
   electrical                   place17781 331 fF against 300 (slow); lane 1 length SRAM A_DIN[11] 0.3834 ns
                                against 0.38 (fast); both modes
   record                       failed against runs/signoff.csv (setup -1.1891 against 0.0197 ns), as expected
   power                        86.36 mW
   DRC, LVS, antenna, IR        pass
   bench, gatesim, mutants,     pass
   rtl, equiv, crossings

The project's scripts: the four-state reset check passed (2,475 samples over 400 core cycles), the floorplan check passed, the scan shift passed on all eight chains, and the clock report failed on the ``clk_core`` spread, 0.867 ns at the slow corner and 0.436 ns at the fast one against 0.346 ns (insertion 2.268 and 1.004 ns; ``clk_reg`` 0.161 and 0.068 ns). Idle power passed with a ratio of 0.1210 (6.623 mW idle against 54.718 mW at load in standard cells, typical corner, extracted). make ended with an error, because the sign-off and the clock report failed.

Third rebuild: 6b46199
----------------------

The third rebuild ran in a clone of the project, with the build folder's synthesis, scan, floorplan, global placement and placement databases copied in. Their stage stamps were equal, and the second rebuild had shown those stages byte-identical from an empty folder, so make went on from the clock tree (run chain_6b46199). The chain was run stage by stage while the routed repair and the split-net stage were changed, and each stage that ran used the scripts committed at the time; the stamps show that a clean checkout of 6b46199 repeats the same stages with the same inputs.

Two trees were built from the same placement, side by side at eight threads: the tree of 607165f with one root a gate (run route_607165f), and one with a root for each band that a gate's registers sit in (run cts_trial_bands). At the route stage the band roots cut the ``clk_core`` spread from 1.144 to 0.654 ns at the slow corner and from 0.588 to 0.273 ns at the fast one, with setup at -0.333 ns against -0.211 ns. The band roots were taken into the flow (9bf232f) and the other chain was stopped after its routed repair (run route_repair_607165f, -0.251 ns).

The routed repair, taken on the clean rebuild's route database of 3209810, had read -1.170 ns. With the placement estimate behind the extraction it read -1.149 ns, because hold buffers on three of lane 3's ``commit_block`` nets sent their reroute 2 mm round through the spine (run route_repair_trial_estimate). With the 686 nets across SRAM rows kept as routed, it read +0.059 ns (run route_repair_trial_kept). On the new route databases it first stopped in the setup repair with ``GRT-0703``: a buffer removal merged two nets, and the incremental global route found no route segment at a pin. The repair now removes no buffer (e5d72c8).

::

   stage          func setup   TNS        hold fast   shift setup
   clock tree     -0.445 ns    -7.35 ns   +0.040 ns   +0.991 ns   (placement estimate)
   global route   -0.312 ns    -7.96 ns   +0.026 ns   +0.398 ns   (global-route estimate)
   route          -0.333 ns    -5.14 ns   +0.008 ns   +0.840 ns   (extracted, as below)
   route_repair   -0.329 ns    -2.42 ns   +0.030 ns   +0.842 ns
   route_eco      -0.328 ns    -2.54 ns   +0.031 ns   +0.831 ns
   route_eco_2    -0.328 ns    -2.54 ns   +0.031 ns   +0.831 ns
   route_split    -0.129 ns    -1.36 ns   +0.019 ns   +0.822 ns

After the routed ECO rounds the worst path ran into the store SRAM's ``A_DIN[31]`` (-0.328 ns). That SRAM shares a branch buffer with the registers that capture its read data, so its clock pin takes the edge at 0.50 ns, 2 ns before the registers that write it, while its read data had +2.678 ns to spare. The split-net stage of 6b46199 puts four ``buf_4`` before its clock pin, which moves that path out of the worst list. The remaining miss is lane 1's select path into ``selected_length[80]`` to ``[95]`` and ``commit_block[66]`` (-0.129 ns), the path that the second routed pass already named: its nets cross lane 1's SRAM rows, and the routed repair keeps those nets and their cells as routed, so it cannot size them.

The split-net stage found no net over a limit and no endpoint short of hold on this database. Its hold-endpoint pass was tried on the chain of the trial above (run route_split_trial_hold): 26 endpoints short of hold after its split got 27 delay cells, and hold went from -0.019 ns to +0.014 ns, but one delay cell found its site across lane 3's length SRAM row and cost 0.3 ns of setup. The stage now keeps delay cells in their loads' band (fbd674c); that version has not run on a database with hold misses.

The clone then ran ``make base_signoff THREADS=8`` (run signoff_clean_6b46199): the views, the sign-off command at ``-j 8`` (56 min) and the project's scripts. Sign-off ended SIGNOFF FAIL with 26 checks passed:

::

   check or figure              result
   verdict                      SIGNOFF FAIL, 26 passed; failed record; open slack, electrical
   func setup, slow             -0.12938 ns on 18 of 14,185 endpoints (TNS -1.356 ns),
                                lane 1 read_slopes[33] to selected_length[85]
   func setup, typical / fast   +1.521 / +2.127 ns
   shift setup, slow/typ/fast   +0.825 / +3.238 / +4.558 ns
   hold, fast / typical / slow  +0.021 / +0.050 / +0.095 ns, both modes
   electrical                   lane 1 slope SRAM A_DOUT[27] 64.97 fF against 64 at the slow corner, both modes
   clocks                       pass (clock pin slew, port skew)
   record                       failed: excepted_endpoints 13352 against 13356 recorded; the run was not
                                made with --record, since slack is open
   power                        86.10 mW
   IR drop                      0.0695% (0.834 mV)
   DRC, LVS, antenna, routing   pass
   bench, gatesim, mutants,     pass
   rtl, equiv, crossings,
   coverage

The project's scripts: the four-state reset check passed (2,475 samples over 400 core cycles), the floorplan check passed, the scan shift passed on all eight chains, and idle power passed with a ratio of 0.1229 (6.694 mW idle against 54.456 mW at load in standard cells, typical corner, extracted). The clock report failed at the slow corner only: ``clk_core`` spreads 0.652 ns there and 0.271 ns at the fast corner against 0.346 ns, with insertion 2.412 and 1.063 ns; ``clk_reg`` spreads 0.207 and 0.081 ns against 1.89 ns. make ended with an error, because the sign-off and the clock report failed.

Against the second rebuild, func setup went from -1.189 to -0.129 ns (42 to 18 endpoints), hold from -0.017 to +0.021 ns, shift recovery from -0.232 ns to met, the electrical misses from two pins (331 fF on ``place17781``, a fast-corner slew) to one SRAM output 1 fF over its limit, and the fast-corner spread from 0.436 to 0.271 ns. The remaining setup miss is the lane 1 path of design review L6. The revisions were not laid out on this base.

Fourth rebuild: 4694a63 on a replaced machine
---------------------------------------------

The machine that held the build folder of the third rebuild was replaced, and every database was lost with it. ``make finish THREADS=8`` from an empty build folder (run chain_4694a63) rebuilt the block from committed files. Synthesis gave 41,517 logic cells and 6,513 flops, and every stage up to the second routed ECO round gave the third rebuild's figures to the last digit, so the flow repeats across machines at a fixed thread count:

::

   stage          func setup   TNS          hold (fast)  shift setup
   cts            -0.445 ns    -7.353 ns    +0.040 ns    +0.991 ns
   route          -0.333 ns    -5.140 ns    +0.008 ns    +0.840 ns
   route_repair   -0.329 ns    -2.415 ns    +0.030 ns    +0.842 ns
   route_eco      -0.328 ns    -2.538 ns    +0.031 ns    +0.831 ns
   route_eco_2    -0.328 ns    -2.538 ns    +0.031 ns    +0.831 ns

The split-net stage of 4694a63 takes on the two misses of the third rebuild's sign-off. First, sign-off extracts afresh and read lane 1's slope SRAM output ``A_DOUT[27]`` at 64.97 fF against its 64 fF limit, where the flow's extraction left it under, as it had left ``A_DIN[10]`` of the same SRAM 2 ps under its slew limit in the build of b45a6ba. The stage therefore judges pins against the limits with 5% more wire capacitance than its extraction. As extracted, one pin was over a limit (lane 3 slope SRAM ``A_DIN[46]``, 0.61 ns against 0.60); with the margin, 10 drivers, lane 1's ``slope_word[21]``, ``[22]`` and ``[27]`` among them, got a buffer of their own, and after the split 10 loads over the slew limit got a buffer beside them, lane 1's ``A_DIN[10]`` among them. Second, a register whose data input misses func setup at the slow corner, while the paths from it have room, takes its clock behind ``buf_4`` cells hung on its leaf, at most eight registers a chain and within its band. Lane 1's 18 registers short of setup (``selected_length[80]`` to ``[95]``, ``commit_block[64]`` and ``[66]``, -0.011 to -0.131 ns) have 1.3 to 3.4 ns of setup on the paths from them, except ``selected_length[88]`` (0.324 ns). Seventeen took two buffers in eight chains, and the timer's estimate before routing read +0.104 to +0.183 ns on them, with hold at their inputs 0.19 to 0.27 ns. ``selected_length[88]`` was left, because two buffers would take its outputs under the 0.15 ns room.

The stage then stopped at its reroute (``ODB-0269``, unable to open ``1.980215/drc.rpt``): the register step used the name of the stage's output folder variable for a slack. A smoke run of the step on the clock tree's database had left the reroute out, so it had not shown this. 6b6b340 renames the variable and lets a register whose outputs lack room for the margin take fewer buffers where they still cover its miss, which gives ``selected_length[88]`` one buffer. The split-net stage of 6b6b340 then ran on the same database (run route_split_6b6b340), and the finish stage streamed it to GDS:

::

   stage                 func setup   TNS          hold (fast)  shift setup
   route_eco_2           -0.328 ns    -2.538 ns    +0.031 ns    +0.831 ns
   route_split 6b6b340   -0.053 ns    -0.105 ns    +0.011 ns    +0.806 ns

The 18 registers took 16 ``buf_4`` in eight chains, and the router left 0 markers and 0 antenna nets. The miss moved to four endpoints of lane 1. ``low_sum[18]`` (-0.053 ns) starts at ``selected_length[88]``: the room rule gave that register one buffer, but it shares its leaf with ``[89]`` and ``[92]``, and a chain takes the largest count of its group, so it took two and its outputs lost the room. A group should be formed of registers with equal counts; that change has not run. ``selected_length[40]``, ``[35]`` and ``[33]`` (-0.04 to 0.00 ns) start at ``read_slopes[33]``, and passed before the stage, so the reroute of lane 1's leaves or of the split SRAM outputs took their margin; the cause was not traced.

Sign-off's timing checks alone were then run on the finished database (run signoff_partial_6b6b340, ``--only slack,electrical,clocks``); the other checks were not run:

::

   check        result
   clocks       pass, 16 of 16 items
   slack        open: func setup -0.052877 ns at the slow corner on 5 of 14,185 endpoints (TNS -0.1048 ns),
                selected_length[88] to low_sum[18]; hold +0.014 ns
   electrical   open: slew on 3 pins at the slow corner in both modes: lane 2 length SRAM A_REN 0.7207 ns
                against 0.5952 (also over at typical and fast), and route_split_cell_22853/A 2.585 ns against
                2.507; A_DOUT[27] within its capacitance limit

The capacitance miss of ``A_DOUT[27]`` is gone, but two new slew misses sit on nets that the stage changed: the stage put a buffer before lane 2's slope SRAM ``A_REN``, and ``route_split_cell_22853`` is the buffer that it put before ``_78790_/B1``, a load over the slew limit. How the length SRAM's ``A_REN`` came to 0.72 ns was not traced. The stage does not judge the other pins of a net whose load it buffers; it should extract and check once more after its last reroute. The pictures could not be made on this machine, which has no ``xvfb-run``; the committed pictures are those of 6b46199.

Fifth rebuild: 79c6542 on a replaced machine
--------------------------------------------

The machine was replaced again, and ``make finish THREADS=8`` rebuilt the block from an empty build folder in 2 h 25 min (run chain_79c6542). Every stage up to the second routed ECO round gave the figures of the fourth rebuild to the last digit. The split-net stage of 79c6542 adds a last check after its final reroute: it extracts once more, and every net with a pin over a limit with the 5% margin is split at its driver, as the first step splits drivers. The register clock step now forms its groups of registers that need equal buffer counts, so ``selected_length[88]`` took one buffer of its own (setup +0.036 ns before routing, with 0.210 ns left on the paths from it), and the 18 lane 1 registers took 18 ``buf_4``.

The last check found 13 pins on 6 nets over the limits after the final reroute: lane 2's length SRAM ``A_REN`` (on a net that also feeds lane 0's two ``A_REN`` pins), lane 0's slope SRAM ``A_DIN[36]``, ``[52]`` and ``A_DOUT[52]``, and three nets of lane 3's intake (``_30077_``, ``_30014_``, ``_30081_``) whose weak drivers reach their far loads at about 2.5 ns, among them the inputs of the buffers that the stage had put before such loads. It split all six, four of them with a ``buf_2``, since the search took the first buffer that fitted beside the driver before a stronger one further on. Four pins stayed over with the margin: ``_78784_/B1`` and ``place17419/A`` at 2.55 ns against 2.51 on a fourth such net, and lane 2's ``A_REN`` and lane 1's length SRAM ``A_DIN[11]`` 0.01 ns over.

::

   stage                 func setup   TNS          hold (fast)  shift setup
   route_eco_2           -0.328 ns    -2.538 ns    +0.031 ns    +0.831 ns
   route_split 79c6542   -0.034 ns    -0.036 ns    +0.011 ns    +0.803 ns

Sign-off's timing checks on the finished database (run signoff_partial_79c6542, ``--only slack,electrical,clocks``, the other checks not run) found every pin within its slew, capacitance and fanout limits, with the 5% margin of the stage covering what its own extraction read over; electrical failed only because its pending row had nothing left under it, and the row is removed. Clocks pass. Slack stays open on two endpoints: func setup -0.033832 ns at the slow corner (TNS -0.03612 ns), lane 1's ``read_slopes[33]`` to ``selected_length[40]``, which met setup before the stage's reroutes and so was not among the registers that the clock step took. Hold is +0.014327 ns.

That sign-off also failed routing and DRC: 7,884 Metal2, 1,477 Metal3 and 443 Metal4 wires under the minimum area, and 11 Metal2 spacing markers (run signoff_clean_79c6542), where the stage's router had reported none. ``extract_parasitics`` takes the router's patches off every wire, and the stage of 79c6542 wrote its database after the last check's extraction, with no detailed route after it; the earlier stages had always routed again after their last extraction. A layout ECO on that database stopped at its first detailed route on non-orthogonal wires at SRAM pins and ports (``DRT-1010``). Since 6956d00 the stage writes a copy of its database and extracts it in an OpenROAD session of its own, and reads only the SPEF back. The same commit takes the strongest buffer that finds a site on the way before a weaker one beside the driver, splits a net at its driver where a cell input on it is over the slew limit (a buffer beside such a load has the same limit at its own input), gives only an SRAM pin a buffer beside it, runs the register clock step a second time on the extraction after its reroute, and checks the limits in two rounds after the last reroute.

The split-net stage of 6956d00 ran on the same second routed ECO round (run route_split_6956d00). The second register pass found ``selected_length[33]``, ``[35]`` and ``[40]`` short by 0.002 to 0.034 ns and gave the first two a ``buf_4`` each; ``[40]`` found no free site for one within 160 um in its band. The last check split three nets and then buffered four SRAM pins, and left no pin over a limit with the margin.

::

   stage                 func setup   TNS          hold (fast)  shift setup
   route_eco_2           -0.328 ns    -2.538 ns    +0.031 ns    +0.831 ns
   route_split 6956d00   -0.038 ns    -0.038 ns    +0.016 ns    +0.802 ns

``make base_signoff THREADS=8 SIGNOFF_ARGS=--record`` on its finished database (run signoff_6956d00) ended SIGNOFF OPEN with 27 checks passed and wrote its figures to runs/signoff.csv:

::

   check            result
   routing, drc     pass: no router marker, no DRC violation (SRAMs as the kit's black boxes, density not checked)
   electrical       pass in both modes
   clocks           pass, 16 of 16 items
   slack            open: func setup -0.038146 ns at the slow corner on 1 of 14,185 endpoints,
                    read_slopes[33] to selected_length[40]; typical +1.521 ns, fast +2.127 ns;
                    shift +0.807 / +3.243 / +4.563 ns; hold +0.0195 / +0.0496 / +0.0950 ns (fast, typical, slow)
   ir, power        0.0695% (0.834 mV); 86.25 mW
   record           19 figures written, not compared
   lock             not applicable: the run was made outside the project's home folder
   project scripts  reset check, floorplan check, scan shift pass; idle power 0.1225 pass; clock report fails
                    at the slow corner (clk_core 0.664 ns against 0.346, insertion 2.413 ns; fast 0.275 ns,
                    insertion 1.063 ns; clk_reg 0.207 / 0.081 ns); spine 79.3% over its rows, largest 40 um bin
                    92.9% at the foot of the spine, 7 of 203 bins at 90% or more

04e1226 lets the register clock step take a ``buf_2`` or ``buf_1`` where no ``buf_4`` fits in the band.
Its split-net stage on the same database (run route_split_04e1226) gave ``selected_length[40]`` a smaller buffer and ``[33]``, ``[35]`` and ``[36]`` one each in the second register pass. Extracted, func setup reads -0.004 ns on ``selected_length[42]`` (from ``read_slopes[33]``) and hold -0.001 ns at the fast corner on the intake's ``port_data[62]``. Sign-off's slack, electrical, clocks and routing checks alone on its finished database (run signoff_partial_04e1226) read func setup -0.003917 ns on that one endpoint and hold +0.0034 ns, and pass the other three. The other checks were not run. Each reroute moves a few endpoints that met by a few picoseconds under zero, so the register clock step should also take registers within a small margin above zero; that has not been tried.

Sixth rebuild
-------------

Each reroute of the split-net stage moves endpoints that met by a few picoseconds. After the second register pass of 04e1226, ``selected_length[42]`` read +0.02 ns and was not taken, and sign-off read it at -0.0039 ns. Since 7beb6cb the register clock step takes every register under 0.05 ns of func setup slack at the slow corner, with at least one buffer.

The stage of 7beb6cb ran on the second routed ECO round of the build folder (run route_split_7beb6cb). Its first register pass took 23 registers and placed 22 clock buffers, its second took 5 and placed 4 (``selected_length[34]``, ``[37]``, ``[41]``, and ``[42]`` with ``[43]``). Extracted, func setup reads +0.046 ns and hold -0.003 ns at the fast corner, on the intake's input registers ``port_data[62]`` and ``[46]``. Those endpoints read +0.00 ns before the later reroutes. Sign-off of its finished database in the worktree (run signoff_7beb6cb, ``-j 4``, no ``--record``) passed 28 checks. Slack failed only because its pending row had nothing left under it: func setup +0.045692 ns at the slow corner, hold +0.0014 ns at the fast corner. The row was removed in 2b37227.

5a8e89e lets the hold step take every endpoint under 0.02 ns of hold at the fast corner. In the run below it found none, because the port registers lose their margin in the steps after it. Their hold therefore stays at +0.0014 ns at sign-off. A hold step after the last reroute would cover that, and it has not been tried.

The closing run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clone of 7beb6cb with ``build/`` linked to an empty folder (run signoff_clean_11eb5b1). The clone was fast-forwarded while the routed stages ran. It reached 5a8e89e before the split-net stage began, and 11eb5b1 before the base's sign-off and the revisions began. Between 7beb6cb and 11eb5b1 the inputs of every stage up to the second routed ECO round are the same. Every stage from synthesis to ``route_eco_2`` repeated the earlier rebuilds to the last digit: -0.329 ns after the routed repair and -0.328 ns (TNS -2.538 ns) after the second ECO round. The split-net stage and finish gave DEF files that equal those of route_split_7beb6cb byte for byte.

::

   stage                 func setup   TNS          hold (fast)  shift setup
   route_eco_2           -0.328 ns    -2.538 ns    +0.031 ns    +0.831 ns
   route_split 5a8e89e   +0.046 ns     0.000 ns    -0.003 ns    +0.797 ns

Its base sign-off ended **SIGNOFF PASS** for ``violin_rc`` with 29 checks passed, and wrote 19 figures to runs/signoff.csv. Excerpt of the command's output:

::

   PASS  lock         2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS violin_rc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

   mode   corner   setup         hold
   func   slow     +0.045692 ns  +0.093276 ns
   func   typical  +1.519443 ns  +0.048462 ns
   func   fast     +2.126064 ns  +0.001377 ns
   shift  slow     +0.800888 ns  +0.093276 ns
   shift  typical  +3.237637 ns  +0.048462 ns
   shift  fast     +4.559722 ns  +0.001377 ns

IR drop is 0.0695% (0.834 mV), power 86.19 mW, die 2,198,429 um2, 0 router and 0 DRC violations. The project's scripts in the same run: the reset check (2,475 samples), the floorplan check and the scan shift of all eight chains pass. The clock report fails at the slow corner: ``clk_core`` arrivals spread 0.668 ns from the 1st to the 99th percentile (insertion 2.414 ns) against 0.346 ns, and 0.279 ns at the fast corner (insertion 1.064 ns); ``clk_reg`` spreads 0.207 ns and 0.081 ns against 1.894 ns. The spine's rows are 79.3% full, the median 40 um bin 79.8%, the largest 92.9% at its foot, 7 of 203 bins at 90% or more, and the core 76.1%.

The same ``make signoff`` then laid out eco_a and eco_b on this base, built the views of all three revisions and signed off both revisions (Violin-RC engineering changes, section Closing base). eco_a's sign-off ran beside the make on the same checkout, and the make's own eco_a sign-off was stopped so that eco_b's could start. eco_a ended SIGNOFF FAIL with 28 checks passed: slack (-1.1594 ns) and clocks (152.72 ps) open, and record failed against its earlier layout's figures. eco_b ended SIGNOFF FAIL with 27 checks passed: slack (-7.9594 ns), electrical and clocks open, and record failed. Both revisions' idle power passes (0.1221 and 0.1231), their scan shift passes, and their clock reports fail at the slow corner (0.673 and 0.676 ns). The make took 318 minutes and ended with status 2, because the base's clock report and the revisions' parts failed.

Seventh rebuild: release run
----------------------------

The machine was replaced again, and the release run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clone with ``build/`` linked to an empty folder (run signoff_clean_5d0e0ea). ``make finish`` first rebuilt the base from empty at 43e3794. Every stage repeated the closing rebuild of 11eb5b1 to the last digit (route_repair -0.329 ns, TNS -2.415 ns; route_split +0.046 ns, hold -0.003 ns in the flow's own timing). The first ``make signoff`` started at 2e77c39 and signed off the base. Its eco_a was laid out, and eco_b's sizing step then stopped on DPL-0036: a resized buffer without room went back to its former size eight times. 5d0e0ea sends such a cell back to its former place as well. ``make signoff`` ran again at 5d0e0ea in the same folder. It signed off the base again with the same figures. eco_a's buffer and sizing steps ran again, since ``eco/reroute.tcl`` is one of their inputs, and wrote the same databases, so the steps after them did not run. eco_b was then laid out. The clone was fast-forwarded to 1f524c0 before the revisions' sign-off runs began; that commit holds the revisions' frozen exceptions from their cell counts and their open items. The two sign-off runs went side by side at ``-j 6`` each. eco_a's idle power and clock report stopped in the make: its checks ran in a make of their own beside the sign-off make, both evaluated the same stamps, and one removed the other's new stamp file. They were run again alone with ``make eco_a_checks`` on the same folder, and 7533b41 runs the checks in the sign-off's own make. Release 1.0 is the tag ``v1.0`` on 1f524c0.

::

   revision  verdict                   func setup slow / typ / fast       shift slow       hold fast   cells (limit 300)
   base      SIGNOFF PASS, 29 passed   +0.0457 / +1.519 / +2.126 ns       +0.801 ns        +0.0014 ns  -
   eco_a     SIGNOFF FAIL, 28 passed   -0.2518 / +1.518 / +2.125 ns       +0.786 ns        +0.0020 ns  253 (238 added, 15 moved)
   eco_b     SIGNOFF OPEN, 26 passed   -7.090  / -0.898 / +2.124 ns       -0.406 ns        +0.0013 ns  209 (161 added, 48 moved)

eco_a failed on electrical, with no row listed at the time: lane 1's slope SRAM ``A_DIN[1]`` reads 0.856 ns of slew against 0.595 at the slow corner, and the hull engine's ``length[30]`` drives 311.2 fF against 300. Its slack miss is open under its row. eco_b's slack, electrical, routing and LVS are open under their rows: its router left 5 shorts of one buffer net with the Metal5 supply stripes. IR drop is 0.0695% on the base and 0.0703% on both revisions, and power 86.19, 86.36 and 86.49 mW. Idle power is 0.1228, 0.1227 and 0.1243 of full load. Scan shift passes on all three. The clock report fails at the slow corner on all three (0.668, 0.673 and 0.677 ns against 0.346). The views of all three revisions were built. The second ``make signoff`` took 96 minutes and ended with status 2.

Eighth rebuild: repaired RTL
----------------------------

The flush repair and the CORE_STATUS repair (7104e47) change the frozen RTL, so the base and both revisions were laid out again from an empty build folder on a replaced machine, at eight threads (run chain_7104e47). The repair removes the 16 THRESHOLD flops, and synthesis gives 41,337 logic cells and 6,496 flops against 41,517 and 6,513.

The new netlist took another draw of the clock tree's legalization. It moved two of the intake's gates between ``record_fine_distortion`` and the hull engine's ``distortion`` across the store SRAM's row, and the global route's repair rounds then ended worse than they began:

::

   stage          func setup   TNS         hold fast
   clock tree     -0.519 ns    -4.60 ns    +0.040 ns   (placement estimate)
   global route   -2.276 ns    -51.56 ns   +0.031 ns   (rounds -6.601, -1.965, -1.041, -2.276 ns)
   route          -2.592 ns    -38.43 ns   +0.003 ns   (extracted)
   route_repair   -2.593 ns    -38.46 ns
   route_eco      +0.088 ns    0           +0.029 ns
   route_eco_2    +0.088 ns    0           +0.029 ns
   route_split    +0.088 ns    0           +0.010 ns

At the route stage all 18 failing endpoints were on that path. Its ``nor2_1`` ``_86594_`` drove 0.42 pF at 5.3 ns of slew. The routed repair keeps the 643 nets that cross an SRAM row as routed, so it left the path alone. The first routed ECO round put a buffer on the net as one of 18 on drivers over their limits, and setup went to +0.088 ns.

A trial limited every legalization of the clock tree and the global route to 20 rows up and down, less than an SRAM with its halos (run cts_trial_legalize_rows). Six of the tree's legalizations found no site within the limit and fell back to the default search, the tree read -1.744 ns, and the global route overflowed by 45. It was not taken.

The clone, fast-forwarded to 9f881fa, which changes no input of the flow, then ran ``make base_signoff THREADS=8 SIGNOFF_ARGS=--record`` beside ``make eco_layout`` (run signoff_clean_9f881fa). Sign-off ended SIGNOFF PASS with 29 checks passed:

::

   mode   corner   setup         hold
   func   slow     +0.087967 ns  +0.141166 ns
   func   typical  +1.716845 ns  +0.068236 ns
   func   fast     +2.235060 ns  +0.010005 ns
   shift  slow     +0.384770 ns  +0.141166 ns
   shift  typical  +2.990574 ns  +0.072599 ns
   shift  fast     +4.450609 ns  +0.030056 ns

IR drop is 0.0942% (1.131 mV) and power 85.65 mW, of which the SRAMs take 30.78 mW. The reset check (2,475 samples), the floorplan check and the scan shift of all eight chains pass. Idle power is now measured at the slow corner: 5.379 mW idle against 43.625 mW at load in standard cells, a ratio of 0.1233. The clock report fails at the slow corner only, with ``clk_core`` arrivals spread 0.618 ns (insertion 2.424 ns) against 0.346 ns, and 0.259 ns at the fast corner. The spine's rows are 79.2% full, the median 40 um bin 79.5%, the largest 92.8% at its foot, and 10 of 203 bins are at 90% or more.

``make eco_layout`` laid out both revisions beside the base's sign-off. Their frozen exceptions and open items were written from their cell counts and committed (aba7b09 for eco_a, 5609a89 for eco_b), and the clone was fast-forwarded to each before that revision's sign-off run, with the command line of ``make eco_signoff`` at ``-j 6`` and ``--record``. No input of a layout step differs between 9f881fa and 5609a89. ``make eco_checks`` stopped after eco_a's clock report failed, because it ran without ``-k``, and ``make eco_b_checks`` was run after it on the same folder.

::

   revision  verdict                   func setup slow / typ / fast       shift slow       hold fast   cells (limit 300)
   base      SIGNOFF PASS, 29 passed   +0.0880 / +1.717 / +2.235 ns       +0.385 ns        +0.0100 ns  -
   eco_a     SIGNOFF OPEN, 28 passed   -0.2305 / +1.715 / +2.234 ns       +0.428 ns        +0.0120 ns  278 (255 added, 23 moved)
   eco_b     SIGNOFF OPEN, 28 passed   -0.2063 / +1.715 / +2.234 ns       -1.0595 ns       +0.0126 ns  160 (109 added, 51 moved)

eco_a misses func setup on the hull engine's ``length[54]``, whose flop drives 290.6 fF once the patch's load is on its net, and two electrical limits: the base ``buf_1`` ``place17845`` took a patch load and drives 423.6 fF, and lane 2's length SRAM ``A_DOUT[12]`` reads 67.03 fF against 64. eco_b carries both and misses shift recovery at its new flops' reset pins, behind two ``buf_1`` of the patch's repair. Against release 1.0, eco_b's func setup went from -7.090 to -0.206 ns, and its router left no marker, where release 1.0 had 5 shorts with the Metal5 supply stripes; LVS is clean. The session after the antenna rounds that reroutes nets named by router markers (``eco/markers.tcl``) found no marker to act on in either revision: the sizing's reroute already ended clean, and eco_b needed no antenna round. The shorts are therefore gone with the new layout's routes, and the markers session has worked only on a report written by hand (a net of the base's route database, rerouted in one round). IR drop is 0.0942% on the base and eco_a and 0.0942% on eco_b, power 85.65, 85.82 and 85.94 mW. Idle power at the slow corner is 0.1233, 0.1231 and 0.1245 of full load. Scan shift passes on all three. The clock report fails at the slow corner on all three (0.618, 0.622 and 0.624 ns against 0.346). The views of all three revisions were built.
