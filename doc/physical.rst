Violin-RC physical design
=========================

Violin-RC is built flat in IHP SG13G2. The nine SRAMs stand in two columns against the west and east edges of the core, the four lanes as sandwiches of a slope and a length SRAM, and the logic fills the lane channels, the spine between the columns and two horizontal bands. The flow is our own Yosys and OpenROAD Tcl in ``flow/``, one script per stage, run by the Makefile, and ``scripts/check_floorplan.tcl`` holds the placed design to the rules below.

Outline
-------

We size the core from synthesis, mapped for delay at 7.5 ns with the slow library. The first synthesis of the complete RTL at the planned THRESHOLDS = 7 came to 44,195 logic cells, and THRESHOLDS was then set to 6, the allowed value nearest the planned 31,000 cells. The outline is derived from the synthesis at 6. The flow now keeps equal lane registers apart, which gives 41,517 logic cells (run synth_keepdc) inside the same outline.

.. list-table:: Synthesis
   :header-rows: 1

   * - item
     - THRESHOLDS = 7
     - THRESHOLDS = 6
   * - logic cells (without ABC buffers and ties)
     - 44,195
     - 41,049
   * - standard-cell area without ABC buffers
     - 658,295 um2
     - 615,474 um2
   * - ABC buffers
     -
     - 12,644 (106,280 um2)
   * - flops
     -
     - 6,485
   * - SRAM area (eight 256x64, one 256x32)
     - 794,932 um2
     - 794,932 um2

The ABC buffers are left out of the area, because the scan stage removes them all and the resizer buffers the netlist again from its placement. Utilization is the synthesized cell area over the core area outside the SRAMs, so at 46% the cells need 1,337,987 um2 of core and the core 2,132,919 um2.

The aspect sets the spine, because the two SRAM columns are each one SRAM wide (784.48 um) and every um of core width beyond them goes to the spine. At 3:2 the core would be 1,788.7 x 1,192.4 um with a spine of 220 um, which overflowed at global route (see Status). We draw the outline at an aspect of 1.6 instead, which is still within 10% of 3:2: 1,847.4 x 1,154.6 um at the same area. On whole sites (0.48 um) and rows (3.78 um) the core is 1,849.92 x 1,152.90 um, 3,854 sites by 305 rows, with an aspect of 1.605, a spine of 280.64 um and a utilization of 46.0%. The die adds 10.08 um at the west and east edges and 11.34 um at the north and south edges for the pins, and measures 1,870.08 x 1,175.58 um.

``check_floorplan`` recomputes the utilization from the latest synthesis and fails outside 45% to 47%, and the outline is then derived again by these rules. Scan flops, port buffers and the resizer's buffers come on top of the synthesized area, and the placed cells fill 60% of the core outside the SRAMs.

Macros
------

The SRAMs are found by master (``RM_IHPSG13_1P_256x64*`` and ``RM_IHPSG13_1P_256x32*``) and told apart by instance name. A lane SRAM must lie under ``u_window`` and name its lane and its role (slope or length), and the store SRAM must lie under ``u_block_path``. The floorplan stops on any SRAM that it cannot place by these rules.

.. list-table:: SRAM placement, lower-left corners in core coordinates
   :header-rows: 1

   * - SRAM
     - orientation
     - x (um)
     - y (um)
   * - lane 0 length
     - MX
     - 0
     - 0
   * - lane 0 slope
     - R0
     - 0
     - 268.38
   * - lane 1 length
     - MX
     - 1,065.12
     - 0
   * - lane 1 slope
     - R0
     - 1,065.12
     - 268.38
   * - store (staging and commit)
     - R0
     - 367.68
     - 457.38
   * - lane 2 length
     - MX
     - 0
     - 597.24
   * - lane 2 slope
     - R0
     - 0
     - 865.62
   * - lane 3 length
     - MX
     - 1,065.12
     - 597.24
   * - lane 3 slope
     - R0
     - 1,065.12
     - 865.62

The SRAM pins are on the lower edge of the LEF view. A slope SRAM is therefore placed R0 and the length SRAM below it MX, and both face the lane channel between them. The store SRAM ends where the west column ends, beside the search controller at the foot of the spine, and faces down toward the committer and the controller. Every SRAM lies on the site and row grid and is fixed. Rows are cut 10.48 um around each SRAM in x and 10 um in y, because the SRAM widths are off the site grid, and a placement blockage over the same area keeps the global placer out of the halo.

We set the SRAMs by their origin and orientation rather than with ``place_macro``. That command moves a macro by up to a track to align a few of its pins, which pushed the east column out of the core.

Corridors
---------

.. code-block:: text

                          north: seg_*
    +----------------------------------------------------------+
    |  north band 168.5 um: packet builder, segment fetch,     | east:
    |  splicer                                                  | cs_*
    |  [lane 2 slope R0 ]   spine 280.6 um   [lane 3 slope R0 ]|
    |   lane channel 149.6 um                                   |
    |  [lane 2 length MX]        |           [lane 3 length MX]|
    |  intake  [store R0]  controller  committer, 210.1 um      |
    |  [lane 0 slope R0 ]        |           [lane 1 slope R0 ]|
    |   lane channel 149.6 um                                   |
    |  [lane 0 length MX]  register file    [lane 1 length MX]|
    +----------------------------------------------------------+
    west: rec_*     south: reg_*, clocks, resets, test (spine)

.. list-table:: Corridors
   :header-rows: 1

   * - corridor
     - size
     - rule
   * - spine
     - 280.64 um wide
     - at least 120 um, all the width that the columns leave
   * - lane channels
     - 149.60 um between pin edges
     - 100 to 150 um
   * - center band
     - 210.08 um high
     - store SRAM with both halos, and its read registers below
   * - north band
     - 168.50 um high
     - packet builder, segment fetch and splicer

The columns touch the core edges on three sides, with no west, east or south strip. Rows in a strip narrower than the TopMetal1 pitch would cross no stripe of their own net, and all the free width then goes to the spine, where every vertical wire has to pass anyway. The lower length SRAMs stand on the south edge for a different reason. A south band under them filled up with lane 0 and lane 1 logic, since the placer spreads cells evenly over all free rows, and the global router then took those nets straight across the length SRAM, where Metal2 to Metal4 have no tracks. The register file, the reset synchronizers and the test control sit at the foot of the spine, above their pins.

The lane channels are at the top of their range, because the logic of a lane does not fit a 127 um channel at the placement density and spills into the spine and the center band.

Wires across the SRAM rows
--------------------------

The SRAMs block Metal1 to Metal4, so a wire that joins logic above an SRAM row to logic below it runs through the spine on Metal2 or Metal4. The spine carries 584 tracks of each at the 0.48 um pitch, 1,169 in all, and the crossing wires must stay under 60% of them. ``check_floorplan`` counts, for each row, the signal nets with pins both below and above it on the placed design.

.. list-table:: Wires across each SRAM row, detailed placement at THRESHOLDS = 6
   :header-rows: 1

   * - row
     - wires across
     - share of 1,169 tracks
   * - lane 0 and 1 length
     - 2
     - 0%
   * - lane 0 and 1 slope
     - 369
     - 32%
   * - lane 2 and 3 length
     - 343
     - 29%
   * - lane 2 and 3 slope
     - 67
     - 6%

The count leaves out the local wiring of the cells placed in the spine itself, so it is a necessary rule and not a sufficient one. The global route of the placed design is the real test (see Status).

Pins
----

Pins are placed by edge inside the span of the unit that they serve, each interface as one group in bit order, at least two tracks apart.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - ports
     - count
     - layers
     - span
   * - west
     - rec_*
     - 67
     - Metal3, Metal5
     - the center band, beside the intake
   * - north
     - seg_*
     - 91
     - Metal2, Metal4
     - west core edge to the spine's center line
   * - east
     - cs_*
     - 75
     - Metal3, Metal5
     - the north band, beside the splicer
   * - south
     - reg_*
     - 75
     - Metal2, Metal4
     - from 10 um inside the spine's west edge to 30 um west of its center line
   * - south
     - clk_reg, rst_core_n, rst_reg_n, test_mode, scan_en
     - 5
     - Metal2, Metal4
     - 30 um to 5 um west of the spine's center line
   * - south
     - clk_core
     - 1
     - Metal2, Metal4
     - within 5 um of the spine's center line, under the clock trunk
   * - south
     - scan_in*, scan_out*
     - 16
     - Metal2, Metal4
     - 5 um to 80 um east of the spine's center line

The supply pins are the TopMetal1 stripes of the grid.

Power grid
----------

.. list-table:: Grid
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - use
   * - Metal1
     - horizontal
     - 0.44 um
     - every row
     - cell rails
   * - Metal5
     - horizontal
     - 2.2 um
     - 50.4 um, VDD and VSS 25.2 um apart
     - over each SRAM, with vias down to its Metal4 supply pins
   * - TopMetal1
     - vertical
     - 4.0 um
     - 75.6 um, VDD and VSS 37.8 um apart
     - block supply pins, via stacks down to the rails

The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) stand upright on Metal4 over the full height of the macro, VDDARRAY! from 45.5 um up. Stripes 50.4 um apart put at least two VDD and two VSS stripes across every 118.78 um high SRAM, and at least one VDD stripe across the VDDARRAY! pins. The Metal5 stripes join the TopMetal1 stripes at every crossing.

Over the standard cells Metal5 carries no stripes. Stripes there would run parallel to the rails and could not feed them, and pdngen could not close the channels that they left between the rails (PDN-0179). The rails take via stacks straight up to TopMetal1, and Metal5 stays free for horizontal signals. One VDD and one VSS stripe straddle the spine's center line, 18.9 um to either side, so that the short rows in the spine are fed.

The pitch is set by the routing and by the spine rather than by the drop. A vectorless estimate of the placed design on the first outline, at the slow corner (input activity 0.1, ideal clocks) gives 117 mW, and ``analyze_power_grid`` with that power reads a worst static drop of 7.7 mV on VDD (0.71%) and 7.9 mV on VSS (0.73%), against the limit of 2.5%. These are estimates. The drop at the workload's power, fed where the chip feeds the block, is measured at sign-off.

Scan
----

Every flop becomes ``sg13g2_sdfrbp_1`` in the scan stage, before the power grid. Until the chains are stitched, each scan data input is tied to its own flop's output and each scan enable to ``scan_en``. After global placement the flops are ordered along bands ten rows high, alternately west to east and east to west. Chains 0 to 6 take the clk_core flops in seven equal stretches of that order, and chain 7 all the clk_reg flops. A chain that would end on a synchronizer's first stage ends on the flop before it instead.

Each ``scan_in`` and ``scan_out`` port passes through an AND gate with ``scan_en``. The scan data pins of ``sg13g2_sdfrbp_1`` have setup and hold checks with no condition, so in functional mode the gates keep the 18 ns shift budget of the scan ports off the 7.5 ns clock, and the scan outputs hold still.

.. list-table:: Chains at THRESHOLDS = 6
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 6
     - clk_core
     - 882 or 883
   * - 7
     - clk_reg
     - 309

Clock tree
----------

``clk_core`` enters at the south edge under the spine. A root buffer at the pin drives one trunk net up the spine, and each band has a tap buffer on it. A tap drives the clock gates of its band, each placed beside the register that drives its enable, together with those registers and the root of the band's ungated registers. An SRAM shares a branch buffer with the registers that capture its read data, and an SRAM whose read registers sit behind a gate is clocked from that gate's tap. The tree builder grows the rest below these roots, with leaves of at most six sinks in the lanes, the search controller, the committer and the register file, and at most eight on every clock net. The subtrees are then balanced to the latest mean arrival with delay buffers ahead of their roots. ``clk_reg`` is built the same way from its own pin.

Skew target
~~~~~~~~~~~

We derive the target from the period. Setup uncertainty takes 0.23 ns of the 7.50 ns period, and a path that fills the rest under the 5% late derate has (7.50 - 0.23) / 1.05 = 6.92 ns of nominal delay. We give the tree 5% of that, the same share as the OCV, so the register clock arrivals must spread by no more than 0.35 ns (0.346 ns) from the 1st to the 99th percentile at each corner. The same rule gives ``clk_reg`` (40 ns) a target of 1.89 ns. A register-to-register path among the 20 worst setup paths may not have a skew (launch minus capture arrival) above the target either.

The percentiles leave out about 60 registers at either end of ``clk_core``, so one late leaf does not set the figure. Clock gate enable registers and SRAMs are left out of the spread, because their taps are early on purpose. A worst path that ends at one of them is listed but not held to the target.

Clock report
~~~~~~~~~~~~

``scripts/clock_report.tcl`` checks the tree on the database of ``CLOCK_STAGE`` (default ``finish``). Each corner is measured in an OpenROAD session of its own, in mode func, with the extracted SPEF on a routed database and the placement estimate on an earlier one. An arrival is the mean of the early and late arrival at the clock pin.

.. list-table:: Clock report
   :header-rows: 1

   * - figure
     - per
     - checked
   * - leaf fanout by region
     - clock net
     - ``LEAF_LIMIT`` (6) in the held regions, ``FANOUT_LIMIT`` (8) on every net
   * - insertion delay, mean arrival at the registers
     - clock and corner
     - no
   * - spread of register arrivals, max - min
     - clock and corner
     - no
   * - spread of register arrivals, 1st to 99th percentile
     - clock and corner
     - against the target, or ``SPREAD_TARGET`` (ns) for every clock
   * - ``report_clock_skew -setup``
     - clock and corner
     - no
   * - skew on the 20 worst setup paths
     - path, func at the slow corner
     - against the target, register ends only
   * - clock gate against its enable register
     - gate and corner
     - no

The script stops with a nonzero exit and names the figure on any miss. It also stops when a figure cannot be computed, for example a missing database or SPEF, fewer than 100 registers on a clock, a clock without a ``setup skew`` line, fewer than 20 setup paths between clocked cells, or a ``SPREAD_TARGET`` that is not a number.

The tool's ``report_clock_skew`` figure is printed beside ours and is not checked. It takes the worst pair of all clocked pins, early enable registers included, and adds the 0.23 ns uncertainty and the derates on both latencies. On the finished database it reads 2.276 ns at the slow corner, where the register arrivals spread by 1.078 ns.

Results
~~~~~~~

.. list-table:: Clock figures in ns, ``clk_core`` / ``clk_reg``
   :header-rows: 1

   * - database
     - corner
     - insertion
     - max - min
     - 1st to 99th
     - ``report_clock_skew``
     - result
   * - global route, commit a1b2c8b, placement estimate with nominal wires
     - slow
     - 2.341 / 1.255
     - 0.399 / 0.166
     - 0.361 / 0.165
     - 2.212 / 1.339
     - fail (``clk_core``)
   * - global route, same run
     - fast
     - 1.226 / 0.557
     - 0.462 / 0.077
     - 0.443 / 0.077
     - 1.101 / 0.706
     - fail (``clk_core``)
   * - global route, commit 28f4530, placement estimate scaled per corner
     - slow
     - 2.434 / 1.296
     - 0.645 / 0.146
     - 0.368 / 0.144
     - 2.328 / 1.364
     - fail (``clk_core``)
   * - global route, same run
     - fast
     - 1.202 / 0.556
     - 0.508 / 0.065
     - 0.362 / 0.062
     - 1.231 / 0.708
     - fail (``clk_core``)
   * - finished, commit 4312809, route_repair SPEF
     - slow
     - 2.229 / 1.290
     - 1.078 / 0.153
     - 0.826 / 0.152
     - 2.276 / 1.383
     - fail (``clk_core``)
   * - finished, commit 4312809, route_repair SPEF
     - fast
     - 0.990 / 0.541
     - 0.541 / 0.072
     - 0.398 / 0.071
     - 1.083 / 0.711
     - fail (``clk_core``)
   * - clock tree, commit 28f4530, placement estimate scaled per corner
     - slow
     - 2.429 / 1.305
     - 0.640 / 0.141
     - 0.367 / 0.137
     - 2.331 / 1.369
     - fail (``clk_core``)
   * - clock tree, same run
     - fast
     - 1.182 / 0.557
     - 0.488 / 0.067
     - 0.347 / 0.065
     - 1.232 / 0.711
     - fail (``clk_core``)
   * - finished, commit 28f4530, route_repair SPEF
     - slow
     - 2.287 / 1.350
     - 1.268 / 0.165
     - 1.090 / 0.162
     - 2.278 / 1.429
     - fail (``clk_core``)
   * - finished, same run
     - fast
     - 1.014 / 0.564
     - 0.573 / 0.067
     - 0.507 / 0.065
     - 1.072 / 0.723
     - fail (``clk_core``)

Every database misses the 0.346 ns target on ``clk_core`` at both corners, and ``clk_reg`` meets its 1.89 ns. With the placement estimate the spread stays within 0.1 ns of the target, and the clock tree of 28f4530 misses it by 0.021 ns at the slow corner and 0.001 ns at the fast one. Its global route moves the spread little (0.368 and 0.362 ns). The finished database of 4312809, routed from the global route of a1b2c8b, spreads more than twice as far at the slow corner as that global route, with the latest registers in lane 3 (``selected_length[31]`` at 3.058 ns). We have not yet separated the share of the reroute after the routed repair from that of extraction. The finished database of 28f4530 repeats the pattern: 0.368 ns at its global route and 1.090 ns finished, with the latest register again in lane 3 (``selected_length[93]`` at 3.245 ns). Its routed repair locked every cell on the clock tree, so the growth comes from the detailed route of the clock leaves in the crowded spine and east center band, or from extraction, not from the repair.

The late arrivals come from lane 3's own tree. Placement put part of lane 3's registers in the center band, below the lane's length SRAM, so branch nets of the lane's gated clock join leaf buffers in the lane channel with leaf buffers in the center band. The detailed router can only take such a net round the SRAM row through the spine. On the routed repair's database of 28f4530, ``clknet_4_8__leaf_u_window_g_lane3_u_lane_u_clock_gate_u_cell_root_clk20354`` drives one leaf buffer at (1,692, 741) um and three at (1,673 to 1,685, 524 to 562) um, a bounding box of 327 um, and is routed over about 1.9 mm of Metal4 and Metal5 by way of x = 949 um, with 450 fF extracted at the slow corner. Of the ten clock nets with the most capacitance (337 to 458 fF), eight serve lane 3, one lane 1 and one the intake, each with a bounding box under 370 um. We read the route of the net above only. Global routing spreads such a net over the gcells of its bounding box and does not see the detour, which is why the spread only grows after the detailed route. The remedy is the same as for setup: a lane's registers must stay in their channel.

The build of b45a6ba repeats it. On its routed repair's database 29 leaf buffers of lane 3's gated clock stand in the center band and hang on branch buffers in the lane channel across the length SRAM row, whose nets reach them with slews of 0.42 to 0.78 ns at the slow corner. Their registers take the clock at 2.93 to 3.53 ns (late arrival, slow corner) against a median of 2.37 ns, and they make up most of the top 2% of arrivals. The routed ECO stage gives the few registers whose own pins exceed the clock slew limit a short leaf, but it does not move this spread. That needs a tree built per band, with the SRAM rows as boundaries, and a new run from the clock tree on.

Since 9bf232f the clock tree stage gives the registers behind a clock gate one root buffer for each band that they sit in, beside the gate like the SRAM branches, and the tree builder grows each band's subtree below its own root. The balance then works on 40 subtrees of ``clk_core`` in place of 29. Of the clock nets that have pins on both sides of an SRAM row, 16 remain against 40, and 3 leaf nets against 17; the rest are the roots and SRAM branches, which a gate drives across the row by design. From the build folder's placement, the clock report on the route database reads 0.654 ns at the slow corner and 0.273 ns at the fast one, against 1.144 and 0.588 ns with one root a gate (runs cts_trial_bands and route_607165f). The slow corner still misses the target. At the tree stage the split costs setup: -0.445 ns against -0.182 ns before the global route's repair, mostly on the intake's hull engine, whose registers now hang on two band roots.

The skew does not cause the setup misses. On the finished database the register paths among the 20 worst have skews of -0.151 to +0.198 ns, and the worst path (-2.497 ns, lane 0 ``readout_select`` to ``lower_pair_sum``) sees -0.151 ns, which helps it. On the clock tree database of 28f4530 one of the 20 worst paths ends at an early tap, the store SRAM's ``A_DIN`` (skew +1.816 ns, slack +0.065 ns). An earlier tree put the search controller's ``datapath_clock_enable`` among them too (+1.629 ns, +0.285 ns). Such paths close at the tree stage, but they lose about a quarter of the cycle to the tree and will be the first to fail if it grows. At the global route of 28f4530 the 20 worst paths run from lane 1's ``read_slopes`` to its ``selected_length`` registers, with slacks down to -0.673 ns on the placement estimate and skews of +0.103 to +0.131 ns, so the tree costs them about a fifth of their miss.

We ran the script once with ``SPREAD_TARGET=0.01`` on the finished database. It failed with 15 misses, every clock and corner and 11 of the 20 worst paths, and exit code 1. ``SPREAD_TARGET=x`` stopped before any session with ``SPREAD_TARGET 'x' is not a number``. With ``SPREAD_TARGET=2.0`` an earlier clock tree database passed with exit code 0.

Stages before routing are measured with the placement estimate, scaled per corner as in the flow, and not with the global route's own parasitics, so their figures are estimates.

Constraints
-----------

``constraints/violin_rc.sdc`` serves both modes, selected by the Tcl or environment variable ``MODE`` (``func`` or ``shift``). Port budgets count from the mean clock arrival at the port registers, as the sign-off command's ``at_mean_arrival`` gives it, so after the clock tree the flow sets ``clock_tree_built`` and reads the SDC again. The functional interfaces keep their budgets in shift mode too, and the scan ports have theirs in shift mode only. The flow repairs with ``test_mode`` and ``scan_en`` free, so that their nets get buffer trees and the shift paths are timed on the functional clock. Hold in shift mode is repaired in shift mode after the tree.

Flow
----

.. list-table:: Stages
   :header-rows: 1

   * - make target
     - script
     - work
   * - synth
     - flow/synth.tcl
     - read_slang, flat synthesis, register names kept, ABC mapping for delay, cell count
   * - scan
     - flow/scan.tcl
     - ABC buffers removed, tie cells spread, scan flops swapped in
   * - floorplan
     - flow/floorplan.tcl
     - outline, tracks, SRAMs, halos, pins, power grid
   * - global_place
     - flow/global_place.tcl
     - port buffers, global placement, scan chains, checks
   * - place
     - flow/place.tcl
     - electrical and setup repair, legalization, reports
   * - cts
     - flow/cts.tcl
     - clock tree, constraints read again, setup and hold repair
   * - global_route
     - flow/global_route.tcl
     - global route, setup repair on its parasitics, antenna diodes
   * - route
     - flow/route.tcl
     - detailed route, antennas, extraction
   * - route_repair
     - flow/route_repair.tcl
     - electrical, setup and hold repair on extracted parasitics, with the nets across SRAM rows and their cells kept as routed; incremental reroute
   * - route_eco
     - flow/route_eco.tcl
     - buffers on the nets that the repaired database's extraction finds over the slew or capacitance limit, on free row stretches with no base cell moved, far clock pins on a leaf of their own, incremental reroute, extraction
   * - route_eco_2
     - flow/route_eco.tcl (``ROUTE_ECO_ROUND=2``)
     - the same on the first round's database and extraction, for the nets that its reroute left over a limit
   * - route_split
     - flow/route_split.tcl
     - pins judged against the slew and capacitance limits with 5% more wire capacitance than the extraction; a driver over a limit: loads with hold room behind a buffer near it, loads short of hold room left on it; after reroute and extraction, one or two delay cells in their band before those that fell under 0.05 ns of hold slack and before every endpoint under 0.02 ns of hold; after another extraction, a buffer beside each SRAM pin over the slew limit and a split at the driver of a cell input over it, buffers before the clock pin of an SRAM whose write inputs miss setup, and ``buf_4`` chains on a leaf before registers whose data input has less than 0.05 ns of func setup slack where the paths from them have room, once more after a reroute and extraction; a last check in two rounds after the final reroute, which splits again or buffers each pin still over a limit; antennas; every extraction in an OpenROAD session of its own on a copy of the database
   * - finish
     - flow/finish.tcl
     - fill, netlist, DEF, GDS of the split nets' database
   * - views
     - flow/views.tcl
     - LEF abstract, Liberty models, SPEF and SDC for the chip
   * - check_floorplan
     - scripts/check_floorplan.tcl
     - floorplan and scan targets on the globally placed design
   * - images
     - flow/images.tcl
     - floorplan, placement and congestion pictures in build/flow/images

Every stage reads the previous stage's database from ``build/flow/STAGE/violin_rc.odb`` and writes its own there. A stage runs again only when the hash of its inputs' contents changes, kept in ``inputs.sha`` beside its database: the scripts, the settings, the SDC, the tool version and the previous stage's output. A touched but unchanged file starts nothing, nor does a stage that writes the same output again. ``THREADS`` (default 8) sets the thread count of every tool, and ``THRESHOLDS`` (default 6) the parameter of the top.

The global placement stage stops the flow, and make deletes its database, on any of these:

- an SRAM that is not fixed, lies outside the core or off the grid, overlaps another or has a row in its halo,
- a supply pin that is not on VDD or VSS, or a supply grid that is not connected,
- in either mode, read in a session of its own, a name in the SDC that matches nothing, an unconstrained endpoint, an output without a delay, or an input without a delay that reaches an endpoint.

Status
------

Placement and the checks above have run on the complete RTL at THRESHOLDS = 6. At the slow corner in functional mode, with ideal clocks and placement parasitics, the worst setup slack after detailed placement is +0.20 ns, and no endpoint fails. The worst path runs from lane 0's readout select to the pair sum of lanes 0 and 1.

Global routing of that placement on Metal2 to Metal5, with the kit's tracks, leaves one global-route cell over capacity by one track at adjustments of 0.3 on Metal2 and Metal3 and 0.15 above, and none at 0.15 and 0.05, which the settings now use. The first outline, at an aspect of 1.5 with a 64 um south band and 127 um lane channels, overflowed in 1,215 cells, almost all of them over the lane 0 length SRAM (run record Global-route overflow of the first placement).

After the clock tree, with each clock gate moved beside its enable register, the functional setup slack is +0.018 ns at the slow corner and the hold slack +0.041 ns at the fast corner. Global routing of that tree has no overflow, and one round of repair with global-route parasitics, legalized without cell padding, gives +0.025 ns setup and, after hold repair in both modes, -0.001 ns hold. The route stage takes that database to 0 router markers and 0 antenna nets, and the repair on the routed database to -2.497 ns functional setup and +0.025 ns hold with extracted parasitics. The loss between global route and extraction comes mostly from detours of the detailed router in the crowded spine (run record First clock tree and routing). The finished database streams to GDS, and the sign-off results stand in the README.

The second pass (commit 28f4530) adds a balanced reset tree at placement, keeps equal lane registers apart in synthesis, scales each corner's wire estimate like its extraction and repairs at global route with a 0.3 ns setup margin. Global route has no overflow and reads -0.553 ns after repair. The detailed route has 0 markers, and with extracted parasitics after the routed repair functional setup is -2.718 ns, hold +0.031 ns, and recovery is met in both modes. The worst paths run between a lane channel and the center band, or between the far part of a band and its neighbour, across an SRAM row. Such nets run 1 to 1.5 mm through the spine, which placement does not foresee, so timing closure needs a register where a lane signal leaves its channel or a placement that keeps each lane inside its channel (run record Timing closure, second routed pass). A trial with long-wire buffers from placement on overflowed the spine, because legalization moved buffers placed on SRAMs across the rows.

A third attempt buffered the long nets of the slowest extracted paths (249 buffers and 123 upsized buffers) and routed the design again. The second route made new detours elsewhere, and func setup fell to -5.697 ns, so the stage was taken out of the flow. Fencing each lane into its channel for global placement failed in the placer, which counts the SRAMs against every fence, and channels widened to 180 um kept no more of the lanes in them while the narrower center band overflowed at global route. The lanes reach across their SRAM rows for their connections to the center band (run records Timing closure, third routed pass).

A trial that moved each lane's cells back into its channel after global placement doubled the wires across the SRAM rows that face the center band (355 to 691 and 370 to 703) and failed legalization in lane 3's channel. The lanes therefore need both a register where their signals leave the channel and room in the channel, which is a change of the plan. A rebuild of the flow of 28f4530 from a clean checkout of 162730a, at eight threads for every stage, reads -2.486 ns of functional setup at sign-off, with the same worst path in lane 1, and has no antenna violation (run record Clean rebuild and sign-off).

The fourth pass fits the wire capacitance per layer to the block's own extraction (Metal5 0.204 fF/um against the platform's 0.086) and gives it to the estimates from the clock tree's database on, while placement and the clock tree keep the platform's values, with which their repairs leave the spine routable. From the same clock-tree database, the detailed route then reads -1.077 ns of functional setup with extracted parasitics on two endpoints, against -2.816 ns on many with the platform's values, and the routed repair leaves -0.021 ns on one endpoint, an ``xor2_1`` on a 0.22 pF net (run record Timing closure, fourth pass). The same build buffers the scan ports and hangs the intake's engine enable register on its band's ungated root, and its sign-off no longer shows either among the electrical and clock misses.

The routed ECO stage then takes the repaired database in two rounds. It buffers each net that the extraction finds over a slew or capacitance limit on the nearest free stretch of a row, with no cell of the repaired database moved, and gives the register clock pins far from their leaf a leaf of their own. Sign-off of the finished database of ff6f1d8 reads func setup +0.020 ns and hold +0.017 ns, every clock pin within its slew limit, and one pin over its capacitance limit, the output of ``accumulate_clear``, whose loads include a scan hop with no hold to spare (run record Timing closure, fourth pass).

The split-net stage then takes each driver still over a limit: its loads with hold room go behind a buffer near it, and the hold buffers left on the faster driver get one or two delay cells, judged on the split nets' extraction. After one more extraction a load over the slew limit gets a buffer beside it. On the build folder this ended the capacitance miss of ``accumulate_clear`` with func setup +0.020 ns and hold +0.016 ns (run record Timing closure, fourth pass, section Split nets).

A clean rebuild of 3209810 showed that the clock tree stage did not repeat: it took clock gates and SRAMs in the order of the timer's object handles, which follows their memory addresses, so the same placement gave roots in another order and another tree. That rebuild's routed repair read -1.170 ns of func setup against -0.021 ns in the build folder (run record Clean rebuild and sign-off, second rebuild). The stage now takes them in name order, and two runs gave byte-identical databases.

A third rebuild from the clock tree on (run chain_6b46199, run record Clean rebuild and sign-off, section Third rebuild) takes the band roots of the clock tree, a routed repair that keeps the 692 nets across SRAM rows as routed, and buffers before the store SRAM's clock pin in the split-net stage. The routed repair no longer loses setup (-0.333 ns at route, -0.329 ns after it), and the finished database misses func setup by 0.129 ns on lane 1's select path, whose nets cross its SRAM rows (L6), with hold +0.019 ns and no slew or capacitance miss in the flow's report.

On a replaced machine, a rebuild from an empty build folder repeated the third rebuild's figures at every stage from synthesis to the second routed ECO round (run chain_4694a63). The split-net stage since 4694a63 holds pins to the limits with a 5% margin on the extraction, since sign-off read an SRAM output 1 fF over its limit where the flow's extraction left it under, and it hangs lane 1's select registers behind two clock buffers each, whose read paths from the slope SRAM miss by up to 0.131 ns while the paths from them have 1.3 to 3.4 ns. That is useful skew, chosen here because the routed repair keeps those nets as routed and the register at the lane boundary (L6) is an RTL change. The first run stopped at its reroute on a variable clash, fixed in 6b6b340 (run record Clean rebuild and sign-off, section Fourth rebuild).

Since 79c6542 the split-net stage checks the limits once more after its last reroute, and splits each net with a pin over a limit at its driver. The first run of that check (run chain_79c6542) found 13 pins on 6 nets, and sign-off then found every pin within its limits, but also thousands of Metal2 to Metal4 wires under the minimum area (run signoff_clean_79c6542): ``extract_parasitics`` takes the router's patches off every wire, and the stage had written its database after an extraction with no detailed route behind it. Since 6956d00 the stage extracts a copy of its database in an OpenROAD session of its own, and reads only the SPEF back. The same commit runs the register clock step a second time on the extraction after its reroute, since the reroute took ``selected_length[40]`` of lane 1 to -0.034 ns, and splits a net whose cell input is over the slew limit at its driver, because a buffer beside such a load has the same limit at its own input. Only an SRAM pin, whose slew limit is a quarter of a cell's, gets a buffer beside it (run record Clean rebuild and sign-off, section Fifth rebuild).

Each reroute after a step moves endpoints that met by a few picoseconds: ``selected_length[42]`` read +0.02 ns after the second register pass of 04e1226 and -0.0039 ns at sign-off, and the intake's ``port_data[62]`` went from +0.00 ns to -0.003 ns of hold within the stage of 7beb6cb. Since 7beb6cb the register clock step takes every register under 0.05 ns of setup slack, and since 5a8e89e the hold step takes every endpoint under 0.02 ns of hold slack at the fast corner. In the closing rebuild the register step took 23 and then 5 registers, and sign-off met func setup at +0.0457 ns (run signoff_clean_11eb5b1). The hold step found no endpoint under its target there, because the port registers lose their margin in the reroutes after it, and hold ends at +0.0014 ns at the fast corner (run record Clean rebuild and sign-off, section Sixth rebuild).
