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

Next run
--------

- Repair design and timing after global route, with global-route parasitics, ahead of detailed routing.
- Find why timing-driven placement leaves intake flops in the spine (the intake's clock gate and its enable register are pulled to the spine tap by the tree script, and its neighbours may be pulled with them at placement) and keep each gate and its enable register inside its unit, with the tap wire going to them instead.
- Judge the result at global route before starting detailed routing again.

Detailed routing was started on the unrepaired database to measure its run time and marker count. It was stopped after its second iteration (about 40 minutes, 28,156 markers left at 40% of that iteration), since it could not meet timing and was not converging fast. No detailed route, GDS or full sign-off run exists yet.
