Timing closure, third routed pass
=================================

The second routed pass (run records Timing closure, second routed pass) left func setup at -2.718 ns at the slow corner with 172 failing endpoints. Its cause is that placement splits a lane's logic across the lane's SRAM rows. A net between cells 200 um apart, one in the lane channel and one in the center band, then runs 1 to 1.5 mm through the spine, and the gates on such nets have a drive strength of 1. This pass tried to keep each lane in its channel, and then buffered the long nets on the routed database.

Lane fences
-----------

Each lane's registers and the gates that feed only them were fenced into the lane's channel for global placement (``odb::dbRegion_create`` with an exclusive region and a group per lane), to be removed again after it. The fan-in classification gave 3,523 to 3,985 cells a lane, 58,652 to 67,314 um2, in channels of 114,112 um2 that reach to 10 um of the spine's center line.

The global placer does not take this. For each fence it subtracted the area of every fixed cell in the core, the nine SRAMs included, from the fence's area:

.. code-block:: text

   [INFO GPL-0015] Region area:                114112.152 um^2
   [INFO GPL-0017] Fixed instances area:       957150.432 um^2
   [INFO GPL-0019] Utilization:                   -10.992 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density -0.0900.

The fences' density penalty then grew to 1e+20 over 1,640 iterations while their overflow stayed at 1.12, and the run was stopped (run gp_trial_fences). The top level, left with the core less the SRAMs and the four fences, was set to a density of 0.96. Fences are therefore not in the flow. The count also shows why the lanes spill: a lane's cells fill 51 to 59% of its channel before padding, and 71 to 81% with the placer's padding of one site a side, against the placement density of 0.62.

Buffers on the routed database
------------------------------

The routed repair can only resize, because every rebuffering attempt on extracted parasitics stops with RSZ-0075. We therefore insert the buffers ourselves. For each func path at the slow corner with a slack under +0.05 ns, every net on the path that loads its driver with more than 30 fF gets a ``buf_8`` (``buf_4`` under 100 fF) beside the driver, with all the net's loads behind it except a path sink within 40 um of the driver. A driver that is itself a smaller buffer is upsized to ``buf_8`` instead.

The first version did this on the routed repair's database and rerouted the 1,815 nets of the 896 new, upsized and moved cells incrementally (run route_eco_trial_incremental). Its global route overflowed by 641 gcell edges, 353 of them on Metal4, and the detailed router stayed between 393 and 570 markers, Metal4 shorts for the most part, from the 4th to the 29th iteration:

.. code-block:: text

   Metal2           69976          2594            3.71%             1 /  2 / 185
   Metal4          240702          8919            3.71%             0 /  2 / 353
   Total           690953         39219            5.68%             5 /  4 / 641

The routed repair of 28f4530 had rerouted as many nets (1,925) with an overflow of 2, but its nets were short. Here the buffered nets run through the spine, whose tracks the first detailed route had used for its own detours, so they could not be routed back. The route_eco stage (flow/route_eco.tcl) therefore inserts the buffers on the first route's database, with that route's extraction, and routes every wire again from a new global route, before the routed repair.

Second route
------------

On the first route of 28f4530, with its extraction, the stage buffered 249 nets and upsized 123 buffers (run route_eco_6f1221b). The new global route had no overflow, and the detailed route ended clean in the same number of iterations as the first (35,332, 18,639, 17,437, 1,150, 29, 3, 3 and 0 markers, then two antenna rounds to 0 markers and 0 antenna nets), with 3.954 m of wire against 3.942 m. Timing became worse:

.. code-block:: text

                                     first route     second route
   func  slow setup worst               -2.790           -5.697 ns
   func  slow setup total             -230.905         -347.400 ns
   func  fast hold  worst               -0.160           -0.214 ns
   shift slow setup worst               +0.293           +0.406 ns

The buffers did what they were meant to on their own nets, but the second route made new detours elsewhere. The worst path now starts in the intake, where a ``nand2_1`` drives a two-pin net to an inverter beside it. The net was 420 um long with 86 fF in the first route, and 2,104 um with 408 fF in the second, on the same placement:

.. code-block:: text

     4    0.44    2.80    2.19    4.53 ^ u_block_path.u_intake.record_fine_distortion[27]$_DFFE_PN0P_/Q (sg13g2_sdfrbp_1)
     1    0.46    4.50    4.67    9.20 v _85981_/Y (sg13g2_nand2_1)
     2    0.10    1.68    2.65   11.85 ^ _85982_/Y (sg13g2_inv_1)
                                 -5.70   slack (VIOLATED)

The count of nets over 0.3 pF was 187 after the first route and 195 after the second. Where a net runs is decided by the detailed router's detours round the SRAM rows and through the crowded spine, and these change from one route to the next, so a fix of the nets that one route made long is undone by the next route. The stage was stopped before the routed repair, and it is not in the flow. Its script is in the history at 6f1221b.

Wider channels
--------------

To see whether room alone keeps a lane in its channel, we placed the same netlist with channels of 180.18 um instead of 149.60 um, taking the 61 um from the center band (211.68 to 181.44 um) and the north band (run gr_trial_channels, a scratch copy of the settings). The share of each lane's cells (its registers and the gates that feed only them) that global placement put in the lane's own channel changed little:

.. list-table::
   :header-rows: 1

   * - lane
     - channels of 149.60 um (28f4530)
     - channels of 180.18 um
   * - 0
     - 79.6%
     - 81.7%
   * - 1
     - 90.0%
     - 99.0%
   * - 2
     - 91.8%
     - 83.2%
   * - 3
     - 66.3%
     - 70.8%

Setup after placement read +0.09 ns on the placement estimate, but the global route overflowed by 5,175 gcell edges, almost all between y = 300 and 700 um west of the spine, in the narrower center band and over the SRAM rows beside it. The lanes therefore spill because of their connections to the center band, not only for want of room, and the center band cannot give up the room.

Lanes moved back after global placement
---------------------------------------

Since the placer's fences cannot be used, we tried the same in a step of our own on the global placement of the clean rebuild of 162730a (run place_trial_lane_hold). Every lane cell (the same classification as the fences) that lay in the SRAM columns outside its own channel went to a random row of its channel at the same x, and the placement stage followed. Cells in the spine stayed where they were.

.. code-block:: text

   global placement lane 0: 4311 cells, 3525 in the channel, 369 in the spine elsewhere, 417 moved in
   global placement lane 1: 3773 cells, 3391 in the channel, 1 in the spine elsewhere, 381 moved in
   global placement lane 2: 3798 cells, 3488 in the channel, 23 in the spine elsewhere, 287 moved in
   global placement lane 3: 3796 cells, 2511 in the channel, 6 in the spine elsewhere, 1279 moved in

The floorplan check counts the wires across each SRAM row. Holding the lanes doubled them at the two rows that face the center band, because the cells that the placer had put across the row talk to the center band more than to their own lane:

.. list-table::
   :header-rows: 1

   * - row
     - global placement
     - lanes moved back
   * - lane 0/1 slope
     - 355 (30% of the spine's tracks)
     - 691 (59%)
   * - lane 2/3 length
     - 370 (32%)
     - 703 (60%, over the limit)

The setup estimate after the move fell from 0.00 to -1.99 ns, and legalization in the placement stage failed (DPL-0036) on 36 cells of the codestream output and packet path at the east end of lane 3's channel, which the 1,279 cells of lane 3 had filled. The run stopped there. A lane therefore does not fit its channel together with the logic that shares the channel, and where it does not spill, the spill moves to the nets between the lane and the center band. This makes the first remedy below the more likely one.

Result
------

This was the third attempt at setup, after the first pass and the second (reset tree, registers kept apart, scaled estimates, a larger margin at global route). All three missed, and the lanes moved back after global placement (above) did not get past legalization. The best figure stays the second pass's -2.718 ns (172 endpoints), and the miss stands in ``signoff/pending``.

The cause is in the floorplan and the lane's boundary rather than in the repair. Global placement puts part of each lane's logic on the far side of an SRAM row, nearer the center band that it talks to, and every net between the parts runs through the spine. The same split makes lane 3's clock tree cross its length SRAM (physical design note, section Clock tree). Wider channels alone do not keep the lanes in place and overflow the center band. We expect a fix from one of these, each a change of the plan that needs its own review:

- a register on every signal that leaves a lane channel, so that a spine crossing is a whole cycle from a flop, with turnaround and ``FIGURE update_cycles`` measured;
- a placement step of our own that holds each lane's cells in its channel, since the placer's fences count the SRAMs against every fence. The trial above shows that this also needs room in the channels, taken from the logic that shares them, and doubles the wires across the rows that face the center band.
