ECO layout runs
===============

The layouts of eco_a and eco_b on each base, oldest first, with what each run showed. The scripts are described in Violin-RC engineering changes, section Layout.

The first layouts
-----------------

The first layouts (scripts of aeff754 and 775f24f on the base of cac297e) failed in three ways, and the causes were as follows.

Equivalence failed because some matches rested on the patterns alone. Only 40 of the 397 changed endpoints of eco_a differed from the base in the 2,048 patterns, because the new logic is seldom active. A version was taken as the first new net with the right signature at zero, a base net was reused where its signature matched, and a cone was kept where its trial on the patterns matched, and each of these can be wrong in states that the patterns never reach. The check at the end of the patch passed for the same reason. The proofs of the section above replace these choices.

The count of 568 cells was 354 from the patch, 170 repair buffers and 40 antenna diodes, with 4 base cells moved beside the diodes. The repair buffers came from the read registers, each already at eight loads, where the patch added new loads. Q_N and the mapping of the new logic for cell count now take care of the buffers and part of the patch.

The setup slack of -34.775 ns in func was an artefact of the placement of the new cells. Each new cell went to the mean of all pins on its nets. The enable flop ``cfg_keep_short`` was still at its first place in the register file, and it feeds gates in all four lanes, so the mean pulled those gates, and their neighbours with them, out of the lanes towards the middle of the die. ``u_window.compare_valid``, which reaches all four lanes, did the same. The worst path ran from ``commit_block[7]`` of lane 3 through five new gates, each driving 0.28 to 0.54 pF of wire:

.. code-block:: text

   Fanout     Cap    Slew   Delay    Time   Description
        3    0.28    1.43    1.33    4.07 v u_window.g_lane[3].u_lane.commit_block[7]$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
        5    0.50    2.58    2.03    6.10 v place17775/X (sg13g2_buf_1)
        1    0.09    2.58    3.41    9.51 ^ eco_a_cell_187/Y (sg13g2_nor4_1)
        2    0.11    2.32    2.76   12.27 v eco_a_cell_186/Y (sg13g2_nand4_1)
        3    0.54   13.73   11.04   23.31 ^ eco_a_cell_177/Y (sg13g2_nor4_1)
        1    0.02    2.25    2.97   26.28 v eco_a_cell_413/Y (sg13g2_a221oi_1)
        2    0.53    6.78    5.73   32.00 ^ eco_a_cell_378/Y (sg13g2_a21oi_1)
        1    0.43    6.32    8.55   40.55 v eco_a_cell_377/Y (sg13g2_nand3_1)
                                   -34.77   slack (VIOLATED)

There was no wrong mapping, open or loop on this path, and the timing had extracted parasitics. The nets of new flops and base nets whose own pins span more than 150 um are now left out of the mean. On eco_a placed by the scripts of dc4a432 the estimate of func setup is -1.51 ns, on a base path whose last three gates are new, against -5.16 ns with only the new flops' nets left out. The repair before routing did not fix the long nets of the first layouts, and we did not find out why.

Results
-------

Both revisions were laid out on a fixed copy of the finished base database of 28f4530, at THRESHOLDS 6 with four threads. The base itself stands there at -2.718 ns of setup slack in func at the slow corner (TNS -165.5 ns), +0.031 ns of hold at the fast corner and +0.209 ns of setup in shift, with 0 router markers and one antenna net (run signoff_f1185d2). The clean rebuild of 162730a gives a different base database (run record Clean rebuild and sign-off), on which the revisions have not been laid out.

eco_a is the layout of c516cd8 (run eco_a_c516cd8), made with the scripts of a17a215 and the mapping changes of c516cd8. eco_b was laid out on it with the scripts of 97813e9 (run eco_b_97813e9).

.. code-block:: text

   eco_a  Changed logic: 288 nets proved unchanged, 358 nets changed in place, ..., 15 copied cones
   eco_a  Mapped for area: 421 cells of new logic, 332 after mapping
   eco_a  Patch: 341 cells added (3 flops), 32 base cells removed, 287 pins moved
   eco_a  Check: all 15579 endpoints of the patched netlist agree
   eco_a  Moved base cells: 30
   eco_a  Before sizing: func setup worst -3.487 ns, total -428.4 ns, hold at the fast corner 0.024 ns
   eco_a  Sizing pass 1: 35 of 81 cells changed, func setup worst -3.107 ns, total -403.9 ns
   eco_a  Detailed route: 0 markers, 0 antenna nets
   eco_a  Antenna diodes added: 17
   eco_b  Patch: 77 cells added (9 flops), 27 base cells removed, 27 pins moved
   eco_b  Legalization: no room for every new cell, base cells within 20 um of a new flop free to move
   eco_b  Moved base cells: 96
   eco_b  Before sizing: func setup worst -19.963 ns, total -1152.5 ns, hold at the fast corner 0.024 ns
   eco_b  Sizing pass 1: 34 of 48 cells changed, func setup worst -19.541 ns, total -1113.6 ns
   eco_b  Detailed route: 0 markers, 0 antenna nets
   eco_b  Antenna diodes added: 5

.. list-table:: Cells, from ``cells.txt``
   :header-rows: 1

   * - revision
     - from the patch
     - repair buffers
     - antenna diodes
     - added
     - removed
     - moved
     - added or moved
   * - eco_a
     - 341 (3 flops)
     - 8
     - 17
     - 366
     - 32
     - 33
     - 399, over 300
   * - eco_b
     - 77 (9 flops)
     - 13
     - 5
     - 95
     - 27
     - 96
     - 191

.. list-table:: Timing from ``eco/timing.tcl``, worst slack and total negative slack (ns)
   :header-rows: 1

   * - revision
     - mode
     - setup, slow
     - setup, fast
     - hold, fast
     - hold, slow
   * - eco_a
     - func
     - -3.099 (-415.2)
     - 2.118
     - 0.024
     - 0.129
   * - eco_a
     - shift
     - 0.207
     - 4.453
     - 0.024
     - 0.076
   * - eco_b
     - func
     - -9.505 (-852.4)
     - 1.920
     - 0.024
     - 0.129
   * - eco_b
     - shift
     - -0.197 (-0.9)
     - 4.308
     - 0.024
     - 0.079

Sign-off ran in full on each revision (runs signoff_eco_a and signoff_eco_b, ``-j 4``), with the results below. Scan shift passed on all eight chains of both final netlists. The frozen check of eco_b failed in its first run on two antenna diodes in its exception list, which the check does not count, and passed in a run of its own once they were left out (``eco/frozen_except.py`` now leaves diodes out).

.. list-table:: Sign-off by check (runs signoff_eco_a and signoff_eco_b)
   :header-rows: 1

   * - check
     - eco_a
     - eco_b
   * - equiv, frozen, bench, coverage, gatesim, mutants
     - pass
     - pass, frozen in a second run
   * - structure, placement, grid, routing, antenna, parasitics, macros, crossings, corners
     - pass
     - pass
   * - drc, lvs
     - pass, pass
     - pass, pass
   * - slack
     - fails: func setup -3.099 ns at the slow corner
     - fails: func setup -9.505 ns slow and -2.037 ns typical, shift recovery -0.196 ns
   * - electrical
     - fails: slew over on 376, 38 and 13 pins, capacitance on 113, 88 and 49
     - fails: slew over on 471 pins at the slow corner, capacitance on 130
   * - clocks
     - fails: the base's port skew and clock pin slew
     - fails: the same
   * - power, ir
     - configuration error, then pass (86.75 mW, 0.121%)
     - pass (86.85 mW, 0.121%)
   * - record
     - no row yet, then written
     - pass, on the row that a run with ``--record`` wrote while it ran (run signoff_eco_b_record)
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL

eco_a's sign-off run named its power workload by the base's run name, which the revision's plusargs do not give, so power and IR stopped with a configuration error. They were run again with the corrected name and ``--record`` (run signoff_eco_a_record), which also wrote the revision's first row in runs/signoff.csv. There power and IR passed, at 86.75 mW for the workload (SRAMs 30.83 mW, clock network 22.86 mW) and 0.121% (1.45 mV) of static drop. The project's own checks on eco_a's views gave an idle power ratio of 0.1205 (6.645 mW idle, 55.130 mW at load) and a clock report that fails the base's spread target as the base does (1.105 ns at the slow corner, 0.521 ns at fast), with every leaf within the fanout limit of 8. On eco_b the same checks gave 0.1217 (6.723 mW idle, 55.233 mW at load) and a spread of 1.104 and 0.521 ns, and its power and IR passed at 86.85 mW and 0.121%.

On the base of the build folder
-------------------------------

eco_a was laid out again on the build folder's finished base after the split-net stage of d62b20a (setup +0.020 ns, hold +0.016 ns), with the scripts of d095e61, which also size base cells in place (run eco_a_d095e61):

.. code-block:: text

   eco_a  Patch: 342 cells added (3 flops), 32 base cells removed, 287 pins moved
   eco_a  Repair: 352 new cells with the repair's buffers, 0 base cells resized
   eco_a  Moved base cells: 14
   eco_a  Before sizing: func setup worst -2.778 ns, total -207.1 ns, hold at the fast corner 0.018 ns
   eco_a  Sizing pass 2: 11 of 78 cells changed, func setup worst -1.126 ns, total -21.0 ns
   eco_a  Resized: 27 new cells, 16 base cells in place
   eco_a  Antenna diodes added: 13
   eco_a  func  slow setup worst  -0.891 ns, total   -13.910 ns     (extracted, finished database)
   eco_a  func  fast hold  worst   0.013 ns
   eco_a  shift slow setup worst   0.223 ns
   eco_a  Cells: 365 added, 32 removed, 14 moved, 16 resized
   eco_a  count_cells: 379 cells added or moved, over the limit of 300
   eco_a  SCAN_SHIFT PASS

Its sign-off run (``-j 4``) ended SIGNOFF FAIL with 27 checks passed, equiv and frozen among them. Slack (-0.8906 ns), electrical (30 pins over the slew limit and 8 over capacitance at the slow corner) and clocks (the new ``control_keep_short`` flop at 156 ps of clock slew at typical) stay open. Record failed against the old layout's figures, since the run was not made with ``--record``.

eco_b was laid out on this eco_a with the same scripts. Its patch added 77 cells (9 flops), removed 27 and moved 96 base cells aside for the flops, as on the old base, and its sizing estimate read -12.934 ns (TNS -355.1 ns) after 26 new and 18 base cells were resized. Finished, it reads -7.352 ns of func setup extracted (TNS -201.2 ns), -0.189 ns in shift and +0.014 ns of hold, and counts 187 cells (91 added, 96 moved), within the limit; scan shift passes (run eco_b_d095e61). It was not signed off on this base.

Against the old base (-3.099 ns at sign-off, 399 cells), eco_a's miss is smaller, because this base meets setup and the sizing now takes base cells. It is still the lane path through the new select gates. The count stays over the limit: the patch itself adds 342 cells, 13 antenna diodes come on top, and 14 base cells move aside for the new flops.

On the finished base of 6956d00 (fifth clean rebuild), the same scripts laid out eco_a again (run eco_a_6956d00). The patch added 349 cells (3 flops), removed 32 base cells and moved none; the sizing took 25 new and 19 base cells to other sizes, and the antenna rounds added 29 diodes. Extracted, func setup reads -3.308 ns (TNS -73.2 ns), shift +0.805 ns and hold +0.016 ns, and the count is 395 (389 added, 6 moved, 32 removed, 19 resized). The worst path runs from lane 3's ``commit_block[45]`` to ``commit_block[65]`` through the new ``eco_a_cell_1380`` (``nand3b_1``), which drives 0.37 pF in 4.22 ns: the new cell stands far from its load, and the sizing, which only changes drive strengths, cannot mend that. Placing each new gate at the centre of its pins, or buffering its output net, was not tried. eco_b was not laid out on this base.

Closing base
------------

The buffer stage of 176feca (section How it works) was first tried by hand on the patched and routed eco_a of run eco_a_6956d00 (run eco_a_buffer_trial). It buffered 18 long nets with 22 buffers. Before sizing, func setup read -1.701 ns against -5.669 ns without the buffers, and extracted on the finished database it read -1.209 ns (TNS -8.1 ns) against -3.308 ns (TNS -73.2 ns). The same stage on eco_b of that trial buffered 54 nets with 67 buffers, one of them a ``buf_4`` where no ``buf_8`` found room. Finished, eco_b read -6.604 ns (TNS -178.9 ns) against -8.097 ns (TNS -367.3 ns). Its worst paths are base nets at the foot of the spine, which the reroute round the 87 moved base cells took to 0.3 to 0.67 pF, and a buffer beside such a driver still drives the detour. A trial that let eco_b's ``clk_core`` flops take free stretches up to 600 um away moved 83 base cells instead of 87 and put one flop 1,004 um from its logic, and it was stopped.

The closing clean rebuild laid out both revisions on its finished base (run signoff_clean_11eb5b1, eight threads). eco_a (run eco_a_11eb5b1):

.. code-block:: text

   eco_a  Patch: 346 cells added (3 flops), 32 base cells removed, 287 pins moved
   eco_a  Long nets: 10 buffered with 11 buffers
   eco_a  Before sizing: func setup worst -2.105 ns, total -15.5 ns
   eco_a  Estimate: func slow setup worst -1.189 ns
   eco_a  Antenna diodes added: 39
   eco_a  func  slow setup worst  -1.159 ns, total    -7.041 ns     (extracted, finished database)
   eco_a  shift slow setup worst   0.762 ns
   eco_a  Cells: 409 added, 32 removed, 6 moved, 9 resized
   eco_a  count_cells: 415 cells added or moved, over the limit of 300
   eco_a  SCAN_SHIFT PASS

Its worst path runs from lane 1's ``read_slopes[33]`` to ``selected_length[82]``. Lane 1 is the base's most critical lane, whose select registers the base's split-net stage clocks late to meet setup. On that path, four new gates of the select row follow a base chain of four rebuffer cells. The patch maps its copied logic for cell count, not for delay, and the ECO may not move the lane's register clocks. Sign-off of this layout (``-j 4``, beside the make run) passes equiv, electrical, routing, DRC, LVS, power, IR and bench. Slack (-1.1594 ns) and clocks (``control_keep_short`` at 152.72 ps of clock slew against 150) stay open under their rows. Its [frozen] check failed on the exception list, which held the moved cells of an earlier base, so the list was generated again from this run's cell count (ea6c2cc). Its hold reads -0.003 ns in the ECO's own timing, on the base's ``port_data`` registers, which sign-off reads at +0.0014 ns on the base.

eco_b on that eco_a (run eco_b_11eb5b1) moved 87 base cells aside for its nine flops, as before. The buffer stage buffered 65 long nets with 76 buffers, and sizing took the estimate from -5.387 ns to -3.010 ns. Seven resized cells found no room and went back to their former size. The antenna rounds added 24 diodes, and the count is 276 (189 added, 87 moved), within the limit. Extracted, func setup reads -7.959 ns (TNS -241.6 ns) on ``op_address[0]`` to ``core_read_data[27]``, where the base's ``nor3_1`` ``_72043_`` drives 0.53 pF in 8.2 ns. That net's base loads were routed again round the moved cells, and the stage buffers only the new and moved loads of a base driver. A trial that buffered every load of such a net (87 buffers, run eco_b_trial_all_loads) read -8.385 ns before sizing against -5.387 ns, and it was stopped. Shift reads +0.520 ns and scan shift passes.

Release run
-----------

The release run (run signoff_clean_5d0e0ea) laid out both revisions on the finished base of its own clean rebuild, which repeats the closing base of 11eb5b1 (section Closing base) to the last digit. Since that base, the patch takes the tests of points 2 and 3 into the hull engine (e8f2fb7), new flops that are legal in their chosen gap or window stay locked while the gates are legalized (c5920d8), the buffer stage buffers nets over 0.03 pF of wire under 0.3 ns of slack (68545c8), and a cell that moves in a legalization may go 40 um along its row and 20 um across (93d7b7a). A resized cell that finds no room even at its former size goes back to its former place (5d0e0ea): eco_b's sizing step stopped without it at 2e77c39.

eco_a (run eco_a_5d0e0ea):

.. code-block:: text

   eco_a  Patch: 176 cells added (3 flops), 19 base cells removed, 129 pins moved
   eco_a  Proofs: 962 claims put to z3, 255 refuted, 0 not settled in 20 s
   eco_a  Clock: cfg_keep_short 47.8 um, hold_keep_short 36.0 um, control_keep_short 116.7 um from the sinks of their leaves
   eco_a  Moved base cells: 0
   eco_a  Long nets: 37 buffered with 39 buffers (9 of them smaller for want of room, 1 taken out)
   eco_a  Before sizing: func setup worst -0.364 ns, total -2.2 ns
   eco_a  Estimate: func slow setup worst -0.155 ns (11 new cells and 2 base cells in place resized)
   eco_a  Antenna diodes added: 6
   eco_a  func  slow setup worst  -0.252 ns, total -0.983 ns     (extracted, finished database)
   eco_a  func  fast hold  worst  -0.002 ns
   eco_a  shift slow setup worst   0.783 ns
   eco_a  Cells: 238 added, 19 removed, 15 moved, 2 resized: 253 within the limit of 300
   eco_a  SCAN_SHIFT PASS

The 15 moved cells are 13 base logic cells and 2 base antenna diodes, which the legalization of the buffers and of the resized cells moved by up to 11 um along their rows. The worst path runs from the hull engine's ``length[56]`` through the new test of points 2 and 3 against L0 to the store SRAM's ``A_DIN[29]``. The buffer stage put a ``buf_8`` beside ``length[56]`` on its long net, which found no room there and went down to a ``buf_2``. That ``buf_2`` drives 0.49 pF in 0.92 ns, and the ``or4_1`` after it takes 1.26 ns on the slow edge. Lane 1's ``selected_length[35]`` and ``[32]`` follow at -0.172 and -0.138 ns. The stage places a buffer beside its driver or nowhere, and letting it stand further along its net, where a row has room, was not tried. Its sign-off in the release run ended SIGNOFF FAIL with 28 checks passed: slack open under its row (-0.25182 ns at the slow corner; +1.518 ns typical, +2.125 ns fast; hold +0.0020 ns at the fast corner), and electrical failed on two base pins that the patch loaded, lane 1's slope SRAM ``A_DIN[1]`` (0.856 ns of slew against 0.595 at the slow corner, over at every corner) and the hull engine's ``length[30]`` (311.2 fF against 300), for which no row was listed at the time. Frozen, equiv, routing, antenna, DRC, LVS, clocks, IR (0.0703%) and power (86.36 mW) pass. Idle power is 0.1227 and the clock report fails the spread target at the slow corner as on the base (0.673 ns).

eco_b (run eco_b_5d0e0ea):

.. code-block:: text

   eco_b  Patch: 73 cells added (9 flops), 26 base cells removed, 27 pins moved
   eco_b  Proofs: 58 claims put to z3, 8 refuted, 0 not settled in 20 s
   eco_b  Clock: the nine flops on five clk_core leaves, 43 to 197 um from their sinks
   eco_b  Moved base cells: 0
   eco_b  Long nets: 63 buffered with 67 buffers
   eco_b  Before sizing: func setup worst -9.781 ns, total -301.2 ns
   eco_b  Estimate: func slow setup worst -5.055 ns (67 new cells and 22 base cells in place resized; 37 back to their former size, 2 back to their former place)
   eco_b  Detailed route: 5 markers, 0 antenna nets; antenna diodes added: 6
   eco_b  func  slow setup worst  -7.090 ns, total -181.412 ns   (extracted, finished database)
   eco_b  func  fast hold  worst  -0.003 ns
   eco_b  shift slow setup worst  -0.408 ns, total -108.299 ns
   eco_b  Cells: 161 added, 26 removed, 48 moved, 22 resized: 209 within the limit of 300
   eco_b  SCAN_SHIFT PASS

The 161 added cells are 73 from the patch, 15 repair buffers, 67 buffers on long nets and 6 antenna diodes. The 48 moved base cells moved along their rows, by up to 10 um, in the legalization of the buffers and of the resized cells, since the patch itself moved none: every new flop found a row window. The worst path runs from the register file's ``op_address[1]`` through the read decode to ``core_read_data[14]``. On it ``op_address[1]`` drives 0.47 pF, the base ``inv_2`` ``_71804_`` 0.59 pF and the base ``nor2_2`` ``_72054_`` 0.46 pF, and the long-net buffer ``eco_b_long_4723013`` went back from a ``buf_8`` to a ``buf_1`` for want of room and drives 0.50 pF. The decode's nets gained the patch's new loads for the status address 0x34, which the placement put at the mean of their pins, and in the full rows at the foot of the spine neither the buffers nor the larger sizes found room. About 40 pins exceed the slew limit at the slow corner in the ECO's own report, all on these nets. The detailed route after the antenna rounds left 5 shorts of the buffer net ``eco_b_long_50_net23016`` with the VDD and VSS stripes on Metal5, where the incremental route, with every track and no layer reserve, crossed the grid; the earlier layouts of eco_b had none. Its sign-off in the release run ended SIGNOFF OPEN with 26 checks passed, and slack, electrical, routing and LVS open under their rows: func setup -7.090 ns slow and -0.898 ns typical, shift recovery -0.406 ns slow from ``rst_core_n`` (470 endpoints), hold +0.0013 ns at the fast corner; LVS finds the shorts as one short between VDD, VSS and the buffer net. Frozen, equiv, DRC, clocks, IR (0.0703%) and power (86.49 mW) pass. Idle power is 0.1243 and the clock spread 0.677 ns at the slow corner.

A remedy for both revisions is room: a buffer of the long-net stage that may stand further along its net where a row has space, and spare rows left for the ECO at the foot of the spine and beside the hull engine. Neither was tried.

RTL repair run
--------------

The flush and CORE_STATUS repairs (7104e47) changed the frozen RTL, so both revisions were laid out again on the new base of run chain_7104e47 (run signoff_clean_9f881fa). Both patches were written again on the repaired RTL. eco_b's ``budget_miss`` now takes a flop of its own one cycle after the last select strobe, because THRESHOLD no longer has a load strobe (section ECO B). After the antenna rounds the layout now reroutes any net that a router marker names, with the flow's layer reserve (section How it works).

eco_a (run eco_a_9f881fa):

.. code-block:: text

   eco_a  Patch: 194 cells added (3 flops), 24 base cells removed, 129 pins moved
   eco_a  Proofs: 1032 claims put to z3, 280 refuted, 0 not settled in 20 s
   eco_a  Clock: cfg_keep_short 30.0 um, hold_keep_short 56.8 um, control_keep_short 57.0 um from the sinks of their leaves
   eco_a  Moved base cells: 0
   eco_a  Long nets: 40 buffered with 42 buffers
   eco_a  Before sizing: func setup worst -0.899 ns, total -33.3 ns
   eco_a  Sizing pass 4: func setup worst -0.045 ns (20 new cells and 7 base cells in place resized; 12 back to their former size)
   eco_a  Detailed route: 0 markers, 0 antenna nets; antenna diodes added: 3; markers: 0
   eco_a  func  slow setup worst  -0.231 ns, total -0.738 ns     (extracted, finished database)
   eco_a  func  fast hold  worst   0.012 ns
   eco_a  shift slow setup worst   0.427 ns
   eco_a  Cells: 255 added, 24 removed, 23 moved, 7 resized: 278 within the limit of 300
   eco_a  SCAN_SHIFT PASS

The 255 added cells are 194 from the patch, 16 repair buffers, 42 buffers on long nets and 3 antenna diodes. The worst path runs from the hull engine's ``length[54]`` through the new test of points 2 and 3 against L0 (``nor4_1``, ``nand4_1``, ``or4_1``, ``and2_2``) and three buffers to the store SRAM's ``A_DIN[16]``. The flop ``length[54]`` drives 290.6 fF at 1.50 ns of slew once the patch's load is on its net, and the sizing, which takes only new cells and base logic cells on failing paths, does not size a flop. Sign-off ended SIGNOFF OPEN with 28 checks passed, and slack and electrical open under their rows: func setup -0.2305 ns slow, +1.715 ns typical and +2.234 ns fast, hold +0.0120 ns fast. The base buffer ``place17845`` (``buf_1``) took the patch's load ``eco_a_cell_701`` and drives 423.6 fF against 300 at the slow corner, so its 8 loads see 2.719 ns of slew against 2.507. Lane 2's length SRAM ``A_DOUT[12]`` reads 67.03 fF against 64. IR drop is 0.0942% and power 85.82 mW.

eco_b (run eco_b_9f881fa):

.. code-block:: text

   eco_b  Patch: 79 cells added (10 flops), 27 base cells removed, 29 pins moved
   eco_b  Proofs: 54 claims put to z3, 2 refuted, 0 not settled in 20 s
   eco_b  Clock: the ten flops on existing clk_core leaves, 31 to 185 um from their sinks
   eco_b  Moved base cells: 0
   eco_b  Long nets: 13 buffered with 13 buffers
   eco_b  Before sizing: func setup worst -0.235 ns, total -1.1 ns
   eco_b  Sizing pass 2: func setup worst -0.233 ns (9 base cells in place resized)
   eco_b  Detailed route: 0 markers, 0 antenna nets; antenna diodes added: 0; markers: 0
   eco_b  func  slow setup worst  -0.206 ns, total -0.406 ns     (extracted, finished database)
   eco_b  func  fast hold  worst   0.013 ns
   eco_b  shift slow setup worst  -1.060 ns, total -15.215 ns
   eco_b  Cells: 109 added, 27 removed, 51 moved, 9 resized: 160 within the limit of 300
   eco_b  SCAN_SHIFT PASS

The 109 added cells are 79 from the patch, 17 repair buffers and 13 buffers on long nets. The 51 moved base cells moved along their rows in the legalization of the buffers and resized cells. This time the patch's gates found room near the register file's read decode, and func setup misses only on eco_a's path. Shift mode misses recovery at the 16 reset pins of the new flops (``miss_count[0]`` the worst, -1.0595 ns): the patch's repair put two ``buf_1`` fanout buffers (``fanout25442`` on 116.7 fF and ``fanout25440`` on 96.2 fF, 0.74 and 0.73 ns) between the reset tree's leaf ``reset_tree_47482_0_636`` and those pins, and in mode shift ``rst_core_n`` has a 7.5 ns bound to every reset pin. The sizing times func only, so it did not see this path. Sign-off ended SIGNOFF OPEN with 28 checks passed, and slack and electrical open under their rows: func setup -0.2063 ns slow, +1.715 ns typical and +2.234 ns fast, shift -1.0595 ns slow, hold +0.0126 ns fast. The electrical misses are eco_a's. Routing, LVS, DRC, frozen and equiv pass, IR drop is 0.0942% and power 85.94 mW.

The remedies not tried are the same for both: a larger flop or a buffer at ``length[54]`` and at ``place17845``, and for eco_b the new flops' reset pins taken straight from reset tree leaves with room, timed in mode shift.

Where eco_b goes wrong
----------------------

ECO B puts nine flops and about 70 gates at the foot of the spine, beside the register file, where the rows are full. No stretch of 38 free sites lies within 600 um of the flops' first place, and no row window within 60 um has enough small gaps either, so room was made 20 um round each flop and 96 base cells moved by up to 27 um. Their nets and the patch's nets were then routed again into the most crowded part of the die. On eco_a before sizing (run eco_b_trial_room) the incremental global route of 331 nets overflowed by 198, and base nets of 0.05 to 0.08 pF came out at 0.5 to 0.87 pF, so func setup read -22.5 ns on a base path from ``op_address[1]`` to ``core_read_data``. Removing the wires of 2,047 nets near the change as well did not help, because the incremental global route took only the nets whose pins had changed (run eco_b_trial_near_nets). Giving the incremental global route every track cut its overflow to 18, and the antenna rounds' routes took the worst path down to -9.505 ns. That path still runs through moved base cells of the segment fetch (``place14641`` drives 0.42 pF and ``_81405_`` 0.48 pF). The remedy is fewer moved cells, from spare room left for the ECO at the foot of the spine or from flops that take the nearest whole stretch at the price of longer data wires, and neither was tried.

What failed or was not checked
------------------------------

The misses of the RTL repair's run are listed in section RTL repair run, and those of release 1.0 in section Release run. The items below were found on the earlier layouts, and the figures in them belong to those runs.

- eco_a adds or moves 399 cells against the limit of 300 (patched RTL with the kept point code override, scripts of a17a215 with the two changes of ``eco/patch.tcl`` in section Cost, base of 28f4530, four threads). It adds 366 and moves 33. The patch gives 341 of the added cells (3 flops, 332 gates mapped from 421 copied ones and 6 inverters on Q_N), the repair 8 buffers and the antenna rounds 17 diodes. No hold cell was needed. Of the moved cells, 30 made room for the three enable flops beside their logic and 3 sit beside diodes. The former layout of 407 added 364 from the patch, 2 hold cells, 18 buffers and 23 diodes and moved none. The copies left are row 0 of the lanes (one length bit copied in each lane and ``point_code[0]`` in three, where no combination of new versions passes z3) and the new point 0 term of rows 1 to 5, which takes 2 to 5 cells a row where one gate was planned. Keep attributes on the select-length bits, on the lane tests and on a rescue term per row all gave more cells (section Cost). The option of section Cost (the tests of points 2 and 3 in the hull engine, about 110 cells fewer) changes what a LOAD does and was not taken.
- eco_a misses func setup by 3.099 ns at the slow corner, 0.38 ns more than its base. The sizing takes only other drive strengths of the new cells, and buffering, moving new cells or sizing base cells was not tried.
- eco_b misses func setup by 9.505 ns and shift setup by 0.197 ns at the slow corner, on base nets that detour round the crowded foot of the spine after its 96 moved cells (section Where eco_b goes wrong).
- The sizing guards hold in func at the fast corner only. Shift and the slow corner were checked afterwards (above).
- In the layout of c516cd8, made before the rule for the 40 ns register clock (97813e9), room was made beside their logic for the two register-file flops of ECO A, which moved 30 base cells. With the rule they take free stretches 413 and 465 um from the sinks of their leaves and move no base cell (placement trial on the same base), but eco_a has not been laid out again with it.
- The row windows of the flop placement found no window at the foot of the spine, so eco_b fell back on room of 20 um all round.
- An endpoint whose patched cone reaches no new flop counts as unchanged on the patterns alone. Sign-off's equiv check covers these.
- No four-state simulation has been made on an ECO netlist (sign-off's gate-level runs are two-state).
- Neither revision has been laid out on the clean rebuild of 162730a, and ``make signoff`` with the revisions (a39dd2f and later) has not run from a clean checkout.

Resets and limits
-----------------

Release 1.1 left eco_b's shift recovery at -1.0595 ns and eco_a's electrical limits open (runs eco_a_9f881fa and eco_b_9f881fa). Both came from the ECO scripts, so the scripts were mended and both revisions were laid out again on the same routed base (finished database of run chain_7104e47, whose sign-off stands as run signoff_clean_9f881fa).

Causes:

- The patch gave the reset pins of all new flops one base net, the leaf ``reset_tree_47482_0_636``, up to 650 um from eco_b's flops. The repair then split its fanout with two ``buf_1``, and the sizing timed mode func only.
- The buffer stage buffered a net for its slack and wire only, so ``place17845`` (``buf_1``, 271.5 fF on the base) kept the patch's load and read 423.6 fF. Lane 2's ``A_DOUT[12]`` was not loaded by the patch at all. The buffer stage's reroute took its wire from 0.050 to 0.058 pF nominal.

Changes, in the order they were made:

- 4175e92: reset pins of new flops on nearby leaves of their own tree, or on new leaf buffers; sizing with test_mode and scan_en free; a 10% margin on every limit in the buffer stage; a limit pass after sizing; resized cells step down one size at a time.
- b2bfc49: base drivers' nets buffered for slack only over 0.15 pF of wire.
- 67a3df8: the limit pass sizes the driver first, and buffers all loads when no logic cell of the patch is among the new ones.
- 23f0849: a base driver's net is also buffered where the new loads widen its pins' half-perimeter by more than 20 um.

Runs:

::

   run                layout                          func slow     shift slow   cells   electrical
   eco_a_9f881fa      release 1.1                     -0.2305 ns    +0.428 ns    278     place17845 423.6 fF, A_DOUT[12] 67.03 fF
   eco_a_4175e92      stopped in sizing               -1.066 est.   -            -       12 nets over a limit after the reroute
   eco_a_b2bfc49      finished                        -0.159 ns     +0.432 ns    274     place17845 334.7 fF
   eco_a_trial_q_n    finished, not taken             -0.440 ns     +0.448 ns    294     not checked
   eco_a_67a3df8      signed off, replaced            -0.1172 ns    +0.431 ns    274     pass
   eco_a_23f0849      signed off                      -0.1206 ns    +0.406 ns      281     pass
   eco_b_9f881fa      release 1.1                     -0.2063 ns    -1.0595 ns   160     eco_a's two
   eco_b_67a3df8      finished, not signed off        -1.028 ns     +0.379 ns    162     not checked
   eco_b_23f0849      signed off                      -0.1232 ns    +0.344 ns      163     pass

The first run (eco_a_4175e92) buffered 57 nets. Among them were the hull engine's length registers, whose new loads sit among their base loads. The buffer stage's reroute laid the base loads' wires again, and in the crowded rows round the hull engine they came out four to five times as long (``length[17]`` 0.074 to 0.297 pF, ``length[49]`` 0.092 to 0.483 pF, with global route guides 330 um past the pins). The run was stopped. Leaving base drivers' nets of under 0.15 pF alone (b2bfc49) helped eco_a, but it left eco_b's read decode bare. There ``_71234_`` (``nor3_1``) drove 0.084 pF at 1.65 ns of slew, and func read -1.028 ns (eco_b_67a3df8). The reach rule (23f0849) buffers such a net, whose new load is 121 um outside its base pins, and still leaves the length registers (0 to 11 um) alone.

A trial on a branch (eco_a_trial_q_n) had the new logic read each base flop's free Q_N, so that no base flop net is loaded. Its estimate after sizing was +0.026 ns, but it read -0.440 ns extracted after the sizing stage's reroute, with 294 cells. It was not taken.

The patch's area mapping gave 189 cells for ECO A's new logic in release 1.1 and 193 in these runs, from the same netlist, because the order in which the new logic is written for ABC is not fixed. The 4 cells and the new reset leaf buffer account for most of eco_a's count rising from 278 to 281. eco_b's count rose from 160 to 163, with its five new reset leaf buffers. Both counts are within the 300 limit but above release 1.1's. The markers session (``eco/markers.tcl``) found no router marker in any of these runs, and it stays in the flow, since it acts only on a marker.

Not checked: the trial's electrical limits and sign-off, and eco_b on the trial's eco_a.

Sign-off of both, each with ``-j 6`` and ``--record``, the two side by side (runs signoff_eco_23f0849): each at the commit that wrote its frozen list. Both ended SIGNOFF OPEN with 29 checks passed and slack the only open check:

::

   revision  func slow / typ / fast           shift slow / typ / fast        hold fast   IR       power
   eco_a     -0.1206 / +1.716 / +2.234 ns     +0.406 / +2.970 / +4.393 ns    +0.0130 ns  0.0942%  85.83 mW
   eco_b     -0.1232 / +1.715 / +2.234 ns     +0.344 / +2.930 / +4.368 ns    +0.0185 ns  0.0942%  85.94 mW

Idle power at the slow corner is 0.1231 of full load on eco_a and 0.1245 on eco_b (``make -k eco_checks``). The clock report fails at the slow corner on both, with ``clk_core`` arrivals spread 0.626 and 0.628 ns against 0.346 ns. Scan shift passes on both, and the views of both were built.

Sizing in place
---------------

The layouts of 23f0849 missed func setup by 0.12 ns although the sizing stage had estimated +0.003 ns on eco_a (runs eco_a_23f0849 and eco_b_23f0849). Two things made the gap. The legalizer of the sizing stage's reroute found no room for nine of the larger cells that the sizing chose, and stepped them down again, three of them on the worst path. And the worst path started at a base scan flop, the hull engine's ``length[54]`` (``sg13g2_sdfrbp_1``), which drove 280.2 fF at 1.45 ns of slew after the patch's route and which the sizing may not resize. On eco_a's finished database of 23f0849, the two flops at the head of the failing paths (``length[54]`` and ``u_window.compare_valid``) resized to ``sg13g2_sdfrbp_2`` gave +0.0023 ns at once. The larger flop is 0.96 um wider and has every pin but Q and Q_N where the smaller one has it, and both flops had 0.96 um free beside them before fill.

4663818 adds a stage after the sizing stage's reroute (``eco/close.tcl``, Violin-RC engineering changes, section How it works): cells on paths with less than 0.03 ns of slack take a larger size only where it fits in place, scan flops included, on the extraction of the routed database. Both revisions were laid out again with it on the same base (finished database of run chain_7104e47), with eight threads. The stages before it gave eco_a's figures of 23f0849 again, to the last digit of each estimate.

eco_a's new stage started at -0.1204 ns, against -0.1206 ns at sign-off, and sized six cells in one pass: ``length[54]``, ``compare_valid`` and lane 1's ``read_slopes[19]`` to ``sg13g2_sdfrbp_2``, two ``inv_1`` to ``inv_2`` and a ``nor3_1`` to ``nor3_2``. It estimated +0.025 ns, and the reroute of their 24 nets took 5 minutes. The finished database read +0.031 ns. The six are resized base cells, which the cell count lists apart from the cells added or moved, so eco_a's count stayed at 281 (258 added, 23 moved; 12 resized in all). eco_b's sizing stage, on eco_a's new database, already reached +0.031 ns, and its new stage found no path below the margin and changed nothing. eco_b's count fell to 161 (110 added, 51 moved), from a patch of 79 cells.

Sign-off of both with ``-j 6`` and ``--record`` (runs signoff_eco_4663818), beside eco_b's layout and the views: eco_a's first run, at 84e3c0b, failed only on its own pending row for slack, whose check now passed. With the row removed, the same command at a5f4887 gave SIGNOFF PASS with 30 checks passed, and so did eco_b's at 3add5d4, with its row removed too:

::

   revision  func slow / typ / fast           shift slow / typ / fast        hold fast / typ / slow        IR       power
   eco_a     +0.0305 / +1.716 / +2.234 ns     +0.406 / +2.970 / +4.393 ns    +0.0121 / +0.0712 / +0.1412   0.0942%  85.83 mW
   eco_b     +0.0305 / +1.715 / +2.234 ns     +0.356 / +2.938 / +4.374 ns    +0.0183 / +0.0723 / +0.1411   0.0942%  85.94 mW

Both worst func paths run from lane 1's ``read_slopes[18]`` to ``selected_length[43]``. Idle power at the slow corner is 0.1231 of full load on eco_a and 0.1245 on eco_b (``make -k eco_checks``, with the views written by ``make eco_views`` at four threads). The clock report fails at the slow corner on both, with ``clk_core`` arrivals spread 0.626 and 0.628 ns against 0.346 ns, as before. Scan shift passes on both.

Not tried: a margin other than 0.03 ns for the new stage.

Repeatable patch order
----------------------

Both revisions' committed frozen lists failed sign-off when ``make signoff`` ran from a clean checkout on other machines: eco_a removed ``place16019``, which its list did not name, and eco_b placed six cells of one row elsewhere and no longer changed seven listed cells. The patch walked lists of database handles sorted as text. A handle is the object's address, which differs from run to run, so the order of the changed nets, their targets and loads, the removal of dead gates and the logic written for ABC changed with it, and so did the cells that the patch made. The area mapping's 189 and 193 cells from one netlist (section Resets and limits) had the same cause. d194284 walks these lists in the order of database ids instead (Violin-RC engineering changes, section How it works).

The machine had been replaced, so the base was built again from an empty build folder with ``make finish THREADS=8`` at 80f1ef5 (run chain_80f1ef5). Its figures equal those of chain_7104e47 at every stage: global route -2.276 ns, func setup +0.088 ns and hold +0.010 ns on the finished database. ``make base_signoff THREADS=8 SIGNOFF_ARGS=--record`` gave SIGNOFF PASS with 29 checks passed, and its record left runs/signoff.csv unchanged (run signoff_clean_80f1ef5). The clock report failed at the slow corner as before (0.618 ns).

Both revisions were then laid out with ``make eco_layout THREADS=8 ECO_THREADS=8`` in this build folder (runs eco_a_80f1ef5 and eco_b_80f1ef5), and at the same time in a second clone of 80f1ef5 with its own build folder on the same base database (``ECO_BASE_DB``, run eco_repeat_80f1ef5). The two eco_a layouts were the same: patch report, decisions, region netlists before and after mapping, buffer, sizing and sizing-in-place reports, ``cells.txt``, finished DEF and netlist, timing reports and scan result compare equal byte for byte, and the GDS files differ only in the dates of their library and structure records. eco_b's patch stage in the second clone gave the same patch report, decisions, chains and region netlists. The second clone was then stopped, so eco_b's later stages were not compared.

eco_a's frozen lists came out as those of the earlier layout (the same 3 flops, 24 removed and 22 moved cells), which the other machines' runs did not give. The layout no longer meets func setup:

::

   stage (eco_a_80f1ef5)      report
   patch                      199 cells (3 flops), 248 cells of new logic mapped to 191, 24 removed, 0 base cells moved
   buffers                    37 long nets with 39 buffers
   sizing                     from -0.998 ns; 21 new cells and 11 base cells in place; 4 limit buffers (buf_8); -0.054 ns estimated
   sizing reroute             8 cells back to their former size for want of room
   sizing in place            from -0.3851 ns: compare_valid to sdfrbp_2 and a nor3_1 to nor3_2; -0.385 ns estimated
   finished                   func -0.384 ns slow; count 264 added, 23 moved: 287 within 300, 13 resized

The worst path runs from the hull engine's ``length[63]`` through the limit pass's buffer before its five loads, which had no room for a ``buf_8`` and stepped down to a ``buf_2`` (``eco_a_limit_425439``, 0.50 pF at 1.58 ns of slew, 0.95 ns), then through the new test of points 2 and 3 against L0 and the select buffers to the store SRAM's ``A_DIN[16]``. The sizing in place may resize a buffer only where the larger cell fits, so it left this one.

eco_b, on this eco_a, was sized with the same scripts:

::

   stage (eco_b_80f1ef5)      report
   patch                      78 cells (10 flops) on 5 new reset leaf buffers, 80 cells of new logic mapped to 68, 27 removed
   buffers                    16 long nets with 16 buffers
   sizing                     from -0.391 ns; 2 base cells in place, 1 driver resized for a limit; -0.391 ns estimated
   sizing in place            from -0.3908 ns: nothing fits in place
   finished                   func -0.391 ns slow; count 114 added, 51 moved: 165 within 300, 3 resized

Its worst path is eco_a's, and its frozen lists also came out as those of the earlier layout (10 flops, 27 removed, 50 moved).

Sign-off with ``-j 6`` and ``--record``, eco_a at eaae488 and eco_b at aef05cb, each at the commit that wrote its frozen list and pending row (runs signoff_eco_80f1ef5). Both end SIGNOFF OPEN with 29 checks passed and slack open under its pending row. Frozen passes on both:

::

   revision  func slow / typ / fast           shift slow / typ / fast        hold fast / typ / slow        IR       power
   eco_a     -0.3839 / +1.715 / +2.234 ns     +0.419 / +2.984 / +4.406 ns    +0.0244 / +0.0725 / +0.1412   0.094%   85.83 mW
   eco_b     -0.3908 / +1.715 / +2.234 ns     +0.361 / +2.947 / +4.382 ns    +0.0301 / +0.0723 / +0.1412   0.094%   85.94 mW

Views were written with ``make eco_a_views`` and ``make eco_b_views``, and ``make eco_a_checks`` and ``make eco_b_checks`` followed. Idle power at the slow corner is 0.1231 of full load on eco_a and 0.1245 on eco_b. The clock report fails at the slow corner on both, with ``clk_core`` arrivals spread 0.628 and 0.630 ns against 0.346 ns. Scan shift passes on both.

Not tried: a layout that closes the path, for example a limit buffer placed where a ``buf_8`` has room, or room kept free beside the hull engine's length registers.
