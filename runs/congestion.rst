Global-route overflow of the first placement
============================================

The first placement at THRESHOLDS 6 (run record First placement at full size) met timing but overflowed at a trial global route in 1,215 global-route cells. The heat map showed the spine at 80 to 100% from the south edge to the lane 2/3 row, so the spine was taken to be too narrow. The congestion report says otherwise.

Cause
-----

We sorted the 1,215 overflowing cells of the report by position. Only 13 lie in the spine. 1,080 lie over the lane 0 and lane 1 length SRAMs and have a capacity of 0, because the SRAMs block Metal2 to Metal4 and Metal5 carries no vertical wires:

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:_22944_ net:u_window.g_lane\[0\].u_lane.commit_block\[36\]
           comment: capacity:0 usage:2 overflow:2
           bbox = (417.6000, 165.6000) - (424.8000, 172.8000) on Layer -

.. list-table:: Overflowing cells of the first placement
   :header-rows: 1

   * - where
     - vertical
     - horizontal
   * - over the lane 0 length SRAM (capacity 0)
     - 837
     - 182
   * - over the lane 1 length SRAM (capacity 0)
     - 25
     - 36
   * - south band, beside the register port pins
     - 16
     - 74
   * - spine
     - 0
     - 13
   * - die margin
     - 16
     - 13

The cells over the SRAM belong to 74 nets, most of which run the full 117 um height of the macro (16 cells each): lane 0's ``commit_block`` and ``length_word`` nets, and the port buffers of the register port. The placer spreads the cells evenly over every free row at the target density of 0.62, since the placed cells already fill 60% of the free area. It therefore filled the 64 um south band under the length SRAMs with lane 0 and lane 1 logic (249 of the lanes' flops), which a 127 um lane channel could not hold. The router then had the choice between a detour of several hundred um through the spine and a straight path over the SRAM, and took the second. The register port pins also stood under the lane 0 length SRAM, 420 um to 60 um west of the spine's center line, so their nets to the register file in the spine foot crossed the macro too.

Fix
---

The floorplan was changed in three ways, without moving a target:

- The lower length SRAMs stand on the core's south edge, like the columns on its west and east edges. The register file, the reset synchronizers and the test control take the foot of the spine, and their pins on the south edge now lie inside the spine's width.
- The lane channels are 149.6 um between pin edges, the top of the plan's range of 100 to 150 um.
- The outline is drawn at an aspect of 1.6 (1,849.92 x 1,152.90 um at the same area). Each column is one SRAM wide, so the spine grows from 219.7 um to 280.6 um. The north band gives up 19 um.

Utilization stays at 46.0%, the aspect is 1.605 (within 10% of 3:2), and every other rule of ``check_floorplan`` still holds.

Results
-------

Both global routes use the layers Metal2 to Metal5 and the tracks of the floorplan (0.48 um in x, 0.42 um in y). Timing is at the slow corner in func mode with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - aspect
     - spine
     - utilization
     - adjustments (Metal2, Metal3, Metal4, Metal5)
     - overflowing cells
     - setup WNS
   * - first placement
     - 1,788.96 x 1,190.70
     - 1.502
     - 219.7 um
     - 46.1%
     - 0.3, 0.3, 0.15, 0.15
     - 1,215 (1,472 tracks)
     - +0.47 ns
   * - first placement
     - 1,788.96 x 1,190.70
     - 1.502
     - 219.7 um
     - 46.1%
     - 0.15, 0.15, 0.1, 0.1
     - 582
     - +0.47 ns
   * - new outline
     - 1,849.92 x 1,152.90
     - 1.605
     - 280.6 um
     - 46.0%
     - 0.3, 0.3, 0.15, 0.15
     - 1 (1 track)
     - +0.20 ns

The one remaining cell is horizontal, in the center band just east of the spine, where the commit results cross toward the committer:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:23 usage:24 overflow:1
           bbox = (1094.4000, 432.0000) - (1101.6000, 439.2000) on Layer -

The worst setup path is now lane 0's readout select to the pair sum of lanes 0 and 1 at +0.20 ns, since the lanes of a pair lie 61 um further apart. The packet builder's tag tree, which limited the first placement, no longer does. The wire count across each SRAM row falls to at most 369, or 32% of the spine's 1,169 Metal2 and Metal4 tracks.

Route settings
--------------

The router stage should use the settings' adjustments (0.3 on Metal2 and Metal3, 0.15 on Metal4 and Metal5) with the kit's tracks, as this run did. That global route took 8 minutes on 8 threads. The kit's faster set for detailed routing (0.65 on Metal2, 0.5 on Metal3, 0.15 above) was tried on the same placement and had not finished after 12 minutes, so it was stopped. Its overflow is unknown, but the extra iterations point to congestion, as 0.65 on Metal2 gave on the first outline at THRESHOLDS 7 (2,135 cells).

Checks
------

The flow was then run again from synthesis with the final scripts, and placement gave the same timing report. ``check_floorplan`` passes on the globally and on the detailed placed design, now with the south pins held inside the spine's width, and ``signoff run --early`` passes lock, sdc, constrained and exceptions.

Not checked
-----------

The detailed route, and the timing after the clock tree, have not run on this placement. Timing with global-route parasitics read -4.25 ns in the same session, but that session routes the clock nets without a tree, so it says nothing about the routed design. The heat map of the new placement (``make images``) still shows the spine at 80 to 100% from the lane 0/1 slope row to the lane 2/3 length row, and the center band east of it just as full, so the detailed route there may be slow. The placement and congestion pictures of this placement are made by ``make doc_images``.
