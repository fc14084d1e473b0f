First placement at full size
============================

The full design at THRESHOLDS 6 was taken through scan replacement, floorplan, global and detailed placement (``make place``, 8 threads). The floorplan is the plan's: two columns of lane sandwiches, slope SRAM R0 over length SRAM MX facing a 127 um channel, the staging and commit SRAM in the center band, and the spine between the columns. The outline comes from the synthesized standard-cell area (615,474 um2) at 46% of the core outside the SRAMs and an aspect of 1.5 (Violin-RC physical design, section Outline).

Timing
------

At the slow corner in func mode, with placement parasitics and ideal clocks, the worst setup slack is +0.47 ns and TNS is 0. The worst paths run inside the packet builder's tag tree:

.. code-block:: text

   u_packet_path.u_packet_builder.scan_leaf[13]  ->  u_tag_tree.level1_minimum[6]    +0.47
   u_packet_path.u_packet_builder.scan_leaf[13]  ->  u_tag_tree.level1_minimum[36]   +0.48
   u_register_file.hold_seg_base[23]             ->  cfg_seg_base[23] (crossing)     +5.93

Hold is -0.42 ns before the clock tree, which the tree stage repairs. The placed design meets the trial-netlist goal of a func WNS of -0.375 ns or better with margin.

Congestion
----------

A trial global route of this placement overflows in 1,215 gcells (1,472 tracks). The picture of that run (doc/images/congestion_first_outline.png, kept from the first outline) shows the spine at 80 to 100% from the south edge to the lane 2/3 row, and the lane 1 channel near the spine.

.. list-table::
   :header-rows: 1

   * - layer adjustment (Metal2, Metal3, above)
     - overflowing gcells
   * - 0.3, 0.3, 0.15
     - 1,215
   * - 0.15, 0.15, 0.1
     - 582, with Metal4 only 10% used

An earlier placement at THRESHOLDS 7, whose outline gave a 268 um spine, overflowed in only 244 gcells with the same adjustments. The heat map suggested the spine. Sorting the congestion report by position later showed otherwise: 1,080 of the 1,215 gcells lie over the lane 0 length SRAM, where lane logic placed in the south band was wired straight across the macro, and only 13 in the spine. The fix and its result are in the run record Global-route overflow of the first placement.

Checks
------

``scripts/check_floorplan.tcl`` passes on this placement: nine SRAMs in their orientations and lane sandwiches, 46.1% utilization, aspect 1.502, 10 um halos, 330 pins on their edges and layers, signal layers Metal2 to Metal5, nothing on TopMetal2. ``signoff run --early`` passes lock, sdc, constrained and exceptions in both modes.
