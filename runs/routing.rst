First clock tree and routing
============================

The clock tree and the routing ran on the placement of the current outline (aspect 1.605, spine 280.6 um, run record Global-route overflow of the first placement), with the flow's own tree: a trunk up the spine, a tap per band, and each clock gate hung on its tap together with the register that drives its enable, so that an enable is never launched later than its gate sees the clock.

Clock tree
----------

After the tree, the SDC read again with the tree built, and setup and hold repair at the slow and fast corners:

.. code-block:: text

   func  slow setup worst  -0.196 ns, total    -0.637 ns
   func  fast hold  worst   0.036 ns, total     0.000 ns
   shift slow setup worst  -0.003 ns, total    -0.015 ns
   shift fast hold  worst   0.036 ns, total     0.000 ns
   Balanced 29 subtrees to 2.375 ns, spread of means 0.076 ns   (clk_core)
   Balanced 2 subtrees to 1.289 ns, spread of means 0.006 ns    (clk_reg)

The first run of the tree stopped, because placement had put a buffer between the packet builder's clock gate and its enable register, and the tree script looked for a register right at the gate's enable pin. The script now looks through buffers.

Global route
------------

With layer adjustments of 0.3 on Metal2 and Metal3 and 0.15 above, one gcell east of the spine stayed over capacity after 50 rounds of congestion iterations. With 0.15 on Metal2 and Metal3 and 0.05 above, the same database routes with no overflow:

.. code-block:: text

   Metal2          282319        122341           43.33%             0 /  0 /  0
   Metal3          371314        223744           60.26%             0 /  0 /  0
   Metal4          330737         42512           12.85%             0 /  0 /  0
   Metal5          415823        119182           28.66%             0 /  0 /  0
   Global route overflow: 0

Timing with global-route parasitics is far worse than after the tree:

.. code-block:: text

   func  slow setup worst  -7.756 ns, total  -635.411 ns
   func  fast hold  worst  -0.320 ns, total    -8.000 ns

The worst path starts at ``u_block_path.u_intake.skid_valid``, which placement put in the spine at (822, 548) um, 770 um east of the intake logic that it feeds at the west edge. Its buffer chain ends in ``sg13g2_buf_1`` cells and ``nand2_1`` gates driving 0.17 to 0.36 pF, which the placement estimate (0.173 fF/um, straight wires) counted much lower. The flow has no repair after global routing, so nothing corrected those drivers before detailed routing.

Repair at global route
----------------------

To test the first of the changes below, the same tree database was routed globally again and repaired with global-route parasitics (repair_design, then setup repair with a 0.05 ns margin and hold repair with 0.03 ns, legalization and an incremental global route), in a scratch session:

.. code-block:: text

   [INFO RSZ-0034] Found 117 slew violations.
   [INFO RSZ-0036] Found 49 capacitance violations.
   [INFO RSZ-0038] Inserted 160 buffers in 147 nets.
   [INFO RSZ-0094] Found 263 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 34 hold buffers.

.. list-table::
   :header-rows: 1

   * - func, global-route parasitics
     - before repair
     - after repair
   * - setup WNS, slow
     - -7.76 ns
     - -0.18 ns
   * - setup TNS, slow
     - -635.4 ns
     - -1.33 ns
   * - hold WNS
     - -0.320 ns
     - +0.03 ns

So a few long nets on weak drivers caused nearly all of the loss. The route stage now has this repair, followed by a check that the incremental global route leaves no overflow. The overflow after the repair was not reported in this scratch session, so the next run of the stage must show it.

Clock gates beside their enable registers
-----------------------------------------

The tree stage pulled each enable register to its clock gate. It now moves the gate beside its register instead, so the register stays among the logic that it feeds, and it repairs setup once more after legalizing the hold buffers. After the tree:

.. code-block:: text

   func  slow setup worst   0.018 ns, total     0.000 ns
   func  fast hold  worst   0.041 ns, total     0.000 ns
   shift slow setup worst   0.134 ns, total     0.000 ns

The global route of this tree has no overflow at the same adjustments, and setup reads -3.37 ns before repair. A trial at 0.4, 0.3, 0.1 and 0.1 left overflow after 47 of its 50 extra iterations, so the adjustments stay.

Repair at global route
----------------------

The worst paths at global route are nets on weak drivers whose routes run round an SRAM row through the spine, for example the intake's ``skid_valid`` fan-out tree of ``sg13g2_buf_1`` cells driving 0.38 pF. Setup repair with global-route parasitics met its 0.05 ns margin each time, but the legal, rerouted database did not:

.. code-block:: text

   Repair round 1: setup worst -7.300 ns, overflow 0
   Repair round 2: setup worst -6.639 ns, overflow 0
   Repair round 3: setup worst -3.886 ns, overflow 0
   Repair round 4: setup worst -5.871 ns, overflow 11

Sizing alone, without new buffers, gave the same loss (-0.18 ns repaired, -5.33 ns legal), so the buffers were not the cause. Comparing places before and after legalization showed resized cells moved up to 212 um, from the intake's corner at the west edge to the lane 0 channel below the slope SRAM, and from the spine's foot up to the next band. The placement legalizes with one site of padding on each side of every cell, so a resized cell found no room beside its neighbours and took the nearest free site, often across an SRAM row. Its nets then ran round the row.

Legalization after a repair now pads no cell. The largest move fell to 20 um, and two rounds met setup:

.. list-table::
   :header-rows: 1

   * - func, global-route parasitics
     - padded legalization
     - unpadded legalization
   * - largest move
     - 212 um
     - 20 um
   * - setup WNS after round 1
     - -7.30 ns
     - -0.03 ns
   * - setup WNS after round 2
     - -6.64 ns
     - +0.07 ns
   * - setup TNS after round 2
     - not recorded
     - 0

Hold repair in both modes on that database then took 59 buffers and left one scan-data endpoint (``g_readout[2].low_sum[21]`` of lane 1, fed straight from ``last_threshold[5]``) at -0.184 ns, with setup unchanged. The route stage takes both repairs. The first detailed route of the unrepaired database was stopped, as before.

First detailed route
--------------------

The route stage took the repaired global route to 0 markers in eight iterations (32,019, 14,481, 14,215, 668, 44, 2, 2, 0), then cleared 38 antenna violations and one more in two rounds of diodes and rerouting, in 100 minutes at 8 threads. Metal2 carried nearly all markers of the first three iterations (7,379 shorts and 4,928 spacing faults of 14,215).

With extracted parasitics timing is far worse than the global route promised:

.. code-block:: text

   func  slow setup worst  -3.222 ns, total  -516.322 ns
   func  fast hold  worst  -0.107 ns, total    -1.510 ns
   shift slow setup worst  -0.159 ns, total    -1.463 ns

The worst paths are again weak drivers on long nets, from the lanes to the pair adders and the search controller. On one of them (``_49556_``, a ``nand2_1``, net ``_07401_``) the load is 0.03 pF with the placement estimate, 0.18 pF with global-route parasitics and 0.36 pF extracted at the slow corner. Its routed length in the DEF is 1,644 um, about 1.6 times the length that 0.18 pF gives at the platform's 0.17 to 0.18 fF/um. The extracted capacitance per um (0.195 fF/um at nominal) is close to the platform's, and the slow corner adds its 12% on top, which no estimate before extraction applies. So most of the gap is the detailed router's detours in the crowded spine and channels, and the rest is the corner scaling.

Repair on the routed database
-----------------------------

The route_repair stage reads the extracted SPEF of each corner and repairs setup and then hold in both modes. The resizer has no estimate for nets that it changes (EST-0027), so it used wire-load models and inserted no setup buffer. It resized 447 cells and swapped pins on 205, and hold repair inserted 134 buffers. Legalization without padding moved no cell more than 34 um, and the 1,868 nets of the 1,014 changed cells were rerouted to 0 markers and 0 antenna nets.

.. list-table::
   :header-rows: 1

   * - extracted, slow setup and fast hold
     - route
     - route_repair
   * - func setup WNS
     - -3.222 ns
     - -2.497 ns
   * - func setup TNS
     - -516.3 ns
     - -197.1 ns
   * - func hold WNS
     - -0.107 ns
     - +0.025 ns
   * - shift setup WNS
     - -0.159 ns
     - -0.716 ns
   * - markers, antenna nets
     - 0, 0
     - 0, 0

The shift-mode miss is the raw ``rst_core_n`` reaching every register through the test bypass, against its 7.5 ns bound, and the repair did not work on shift setup.

Next run
--------

- Give the estimates before extraction the slow corner's 12% of extra capacitance, and repair at global route with a setup margin that covers the detours (about 1.6 times the global route's length on the worst nets), or lower the crowding of the spine so that the detours shrink.
- Repair shift setup on the reset bypass tree, or buffer that tree by hand from the pin.
- A second repair round on the routed database, with buffering allowed on global-route parasitics of the changed nets.

Weaknesses
----------

- Local utilization reaches 90 to 100% in 40 um bins along the spine and at the records' pins, against 64% for the core outside the SRAMs after the tree, because the tree's delay buffers and the placement's repair buffers stack there.
- Nets from one band to another on the same side of the spine must run through the spine, since the SRAMs block Metal1 to Metal4 and Metal5 runs horizontally. The placement does not see this, and the repair at global route corrects it only where timing fails.
