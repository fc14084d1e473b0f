Timing closure, second routed pass
==================================

The first sign-off run (row signoff_4312809) missed setup by 2.497 ns in func at the slow corner, recovery in both modes and the electrical limits. We read its worst paths and the nets behind them on the finished database before changing the flow.

What the first run showed
-------------------------

Recovery in shift is the raw ``rst_core_n`` through the test bypass. Timing-driven global placement had buffered the reset for fanout into chains of small buffers, one of which drove 275 fF with a 1.73 ns slew:

.. code-block:: text

     8  274.6551    1.7280    1.3205    5.4654 ^ fanout21286/X (sg13g2_buf_1)
     7  106.9822    0.3561    0.7865    6.2520 ^ place16693/X (sg13g2_buf_2)
     8   83.2819    0.5279    0.6011    6.8531 ^ place16692/X (sg13g2_buf_1)
     8   68.3336    0.4372    0.5703    7.4233 ^ place16688/X (sg13g2_buf_1)
     7   51.5277    0.3331    0.4645    7.8878 ^ place16687/X (sg13g2_buf_1)
                                       -0.7148   slack (VIOLATED)

The input delay counts from the mean clock arrival at the registers (2.34 ns), so the tree has about 5 ns. The two func recovery misses come from the reset synchronizer's output through the same tree.

The worst setup path starts at lane 0's ``readout_select[1]``, which synthesis had merged with the equal registers of lanes 1 to 3, so one flop drove all four lanes through a chain of eight buffers. It ends on an ``xor2_1`` that drives 279 fF alone, a net of about 1,400 um into the search controller:

.. code-block:: text

     8  320.8920    0.2577    0.3238    3.1817 ^ place18514/X (sg13g2_buf_8)
     4  184.0371    1.1602    0.8872    4.9684 ^ fanout21294/X (sg13g2_buf_1)
     1  278.5457    3.5571    2.7025   11.0699 ^ _52489_/X (sg13g2_xor2_1)
                                       -2.4966   slack (VIOLATED)

Most slew misses are of the same kind: single gates on long nets, and the nets that the window broadcasts to the four lanes (``write_point``, ``sram_address``, the probe values), which reach the SRAM pins of the far lanes through one ``buf_1``. On the lane 3 length SRAM, ``A_BM[18]`` is driven by ``wire21304`` (``buf_1``, 9 loads, 350 fF, 2.97 ns at the slow corner).

The routed repair could not buffer any net. Every rebuffering attempt stopped with ``RSZ-0075 makeBufferedNet failed``, since the nets had extracted parasitics and no placement estimate.

Changes
-------

- A reset tree of our own (flow/reset_tree.tcl). At placement the reset buffers of global placement are removed and every reset net with more than 200 register pins gets a balanced tree by recursive bisection, at most eight loads a buffer (``buf_4`` at the leaves, ``buf_8`` above). The core reset gets 878 buffers in four levels for 6,143 pins.
- Synthesis keeps equal registers apart (``-keepdc`` on every optimization), which gives each lane its own readout select. The netlist has 26 more flops and 363 more logic cells.
- Each corner's wire estimate carries its extraction scale (1.12 at slow, 0.88 at fast).
- The setup margin of the repair at global route is 0.3 ns, up from 0.05.
- The routed repair locks every cell on the clock tree during legalization, so that no clock net is routed again.

Global route trials
-------------------

The first trial also had ``repair_design -max_wire_length 500`` from placement on, so that no long net would stay on a weak driver. Its global route ended with an overflow of 1,791, and 1,629 of the 1,711 congested gcells had no capacity at all. They lie over the SRAMs of the west column, where Metal2 to Metal4 are blocked and Metal5 runs across, so a vertical route there means that the spine was full. The nets involved join the center band with the lane 0 channel below the lane 0 slope SRAM, mostly the intake's (``distortion_step``, ``record_fine_distortion`` and the intake's clock gate), and a few nets of the reset tree's second level.

The placement stage had inserted 740 buffers in 564 nets for long wires. Legalization then added 8% to the wire length (2.32 to 2.51 m), because buffers that repair_design put on an SRAM moved to the nearest row, often on the other side of it. We ran the same database from global placement three ways (runs gr_trial_*):

.. list-table::
   :header-rows: 1

   * - trial
     - wire estimates
     - long-wire buffers
     - overflow
     - setup WNS after repair
   * - first
     - scaled per corner
     - yes (500 um)
     - 1,791
     - not reached
   * - v1
     - nominal
     - yes (500 um)
     - 529
     - not reached
   * - v3
     - scaled per corner
     - no
     - 0
     - -0.553 ns

The nets that join column cells in different bands (a rough count of nets that must run through the spine) were 595 after global placement, 750 after the tree without long-wire buffers and 820 with them. The long-wire buffers are therefore left out, and the reset tree's two lowest levels are grouped by band.

In the v3 trial the repair rounds read -1.048, -2.270, -0.553 and -0.553 ns. The worst path left is inside lane 1, from ``read_slopes[48]`` (a ``sdfrbp_1`` driving 0.29 pF with a 1.51 ns slew, which cannot be upsized because every flop stays ``sdfrbp_1``) to ``selected_length[40]``, with the capture clock 0.4 ns earlier than the launch clock.

Detailed route
--------------

The route stage took the repaired global route of 28f4530 to 0 markers and 0 antenna nets in 100 minutes at 8 threads. Markers by iteration were 36,583, 18,877, 17,699, 662, 71, 38, 38, 19, 3 and 0, then 33 antenna nets took a round of diodes and rerouting (1,706 markers down to 0), and one more net a second round. The wire length is 3.94 m.

With extracted parasitics:

.. code-block:: text

   func  slow setup worst  -2.790 ns, total  -230.905 ns
   func  fast hold  worst  -0.160 ns, total    -2.864 ns
   shift slow setup worst   0.293 ns, total     0.000 ns
   shift fast hold  worst  -0.160 ns, total    -2.844 ns

.. list-table::
   :header-rows: 1

   * - extracted, before the routed repair
     - first pass (a1b2c8b)
     - second pass (28f4530)
   * - func setup WNS
     - -3.222 ns
     - -2.790 ns
   * - func setup TNS
     - -516.3 ns
     - -230.9 ns
   * - shift setup WNS (the reset bypass)
     - -0.159 ns
     - +0.293 ns
   * - fast hold WNS
     - -0.107 ns
     - -0.160 ns

The reset tree closes recovery in both modes. Setup fell from -0.553 ns at global route to -2.790 ns, and the worst path is the one that global route showed, inside lane 1:

.. code-block:: text

     2    0.36    1.86    1.57    4.25 v u_window.g_lane[1].u_lane.read_slopes[16]$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
     1    0.34    3.11    2.35    7.79 v _65584_/Y (sg13g2_nand2_1)
     1    0.03    1.13    1.76    9.55 ^ _65590_/Y (sg13g2_a221oi_1)
                                 -2.79   slack (VIOLATED)

``_65584_`` stands at (1,662.7, 430.9) um in the center band and ``_65590_`` at (1,669.9, 234.4) um in the lane 1 channel, with the lane 1 slope SRAM between them. The two gates are 196 um apart, but the net has to run through the spine, 590 um to the west, and back, so a ``nand2_1`` drives 0.34 pF. Placement split lane 1's compare logic across its SRAM row, because nothing in it knows that an SRAM row blocks Metal2 to Metal4. This is the cause that remains: every net from a lane channel to the center band, or between a far part of a band and its neighbour across an SRAM row, runs 1 to 1.5 mm through the spine. The fix is a register where such a signal leaves its channel, or a placement that keeps each lane's logic inside its channel.

Repair on the routed database
-----------------------------

The route_repair stage read the extracted SPEF of each corner, fixed 114 slew and 105 capacitance violations with 33 buffers and 22 resized cells, resized 243 cells and swapped pins on 187 for setup, and inserted 187 hold buffers. Every rebuffering attempt for setup stopped again with ``RSZ-0075 makeBufferedNet failed`` (1,001 times), so setup was repaired by sizing alone. Legalization locked the 8,454 cells on the clock tree. The 1,925 nets of the 1,054 changed cells were routed again to 0 markers, but one antenna net (``u_window.g_lane[3].u_lane.commit_block[16]``, a cumulative ratio of 497 against 200) was left after two rounds of diodes.

.. code-block:: text

   func  slow setup worst  -2.718 ns, total  -165.459 ns
   func  fast hold  worst   0.031 ns, total     0.000 ns
   shift slow setup worst   0.209 ns, total     0.000 ns
   shift fast hold  worst   0.031 ns, total     0.000 ns

Sizing gained 0.07 ns on the worst path and 65 ns of TNS. The ``nand2_1`` that drives the 0.34 pF net across the lane 1 SRAM row needs a buffer in the spine, which the routed repair cannot insert.

Sign-off run
------------

The full ``signoff run --record`` on the finished database of 28f4530 ends SIGNOFF FAIL (runs/runs.csv row signoff_28f4530, runs/signoff.csv). Two checks failed outright: antenna, whose one net had no pending row when the run started, and record, whose pending row was stale once the run wrote runs/signoff.csv. Both rows are corrected, and ``signoff run --only antenna,record`` afterwards read the antenna check as OPEN (the record check cannot run without the other checks' figures). Every other miss is OPEN under its pending row. The project's own scripts ran on the same database beside it: the floorplan check, the four-state reset check, the scan shift through all eight chains and idle power pass, and the clock report fails its spread target. A later full run with ``--record`` on the same database (row signoff_f1185d2) ends SIGNOFF OPEN, with antenna, slack, clocks and electrical open under their rows and the same figures.

.. list-table::
   :header-rows: 1

   * - class
     - first run (4312809)
     - this run (28f4530)
   * - func setup, slow
     - -2.497 ns, 244 endpoints, TNS -195.5 ns
     - -2.718 ns, 172 endpoints, TNS -165.5 ns
   * - recovery
     - func 2 endpoints (-1.160 ns), shift 460 (-0.715 ns)
     - met in both modes
   * - hold
     - met
     - met
   * - slew over the limit (slow, typical, fast)
     - 349, 35, 20 pins
     - 261, 36, 14 pins
   * - capacitance over the limit (slow, typical, fast)
     - 116, 76, 39 pins
     - 99, 71, 32 pins
   * - clock pin slew at typical
     - 2 pins, 381 ps
     - 8 pins, 397 ps
   * - port skew
     - met
     - one register (``engine_enable``), 1.78 ns from the mean
   * - antenna nets
     - 0
     - 1
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - IR drop (VDD, VSS)
     - 0.14%, 0.08%
     - 0.08%, 0.12%
   * - idle power ratio
     - 0.306
     - 0.1214
   * - clock spread, ``clk_core`` 1st to 99th percentile (slow, fast)
     - 0.826, 0.398 ns
     - 1.090, 0.507 ns

The port-skew miss is new. Since a244a1e the intake's ``engine_enable`` is set by ``rec_valid`` and ``rec_ready`` as well, so it is a port register, and as the enable register of the intake's clock gate the tree clocks it ahead of the gate, at 0.50 ns against a mean of 2.28 ns at the slow corner. Its clock pin needs about 1.7 ns of delay (the gate's enable path has more than 4 ns to spare), or the port term needs a register of its own.

Local utilization in 40 um bins across the spine (x from 805 to 1,065 um, cells counted by their centers, fill left out) has a mean of 72.0%, a 90th percentile of 88.7% and a maximum of 101%, with 13 of 203 bins over 90%. The first run's finished database gives 71.0%, 87.1% and 99.5%, also with 13 bins over 90%.

Not done
--------

- No RTL register where a lane signal leaves its channel, and no placement that keeps a lane's logic in its channel. Both are needed for setup.
- The routed repair still cannot insert buffers on extracted parasitics. An engineering-change round that reads the SPEF and runs repair_design and repair_timing with an estimate of the changed nets was not tried.
- The antenna net, the ``engine_enable`` clock delay and the clock leaf of lane 3 were not repaired on the routed database.

Next run
--------

- Keep each lane's logic in its channel: either a register stage in the lane on every signal that leaves the channel (an RTL change after freeze, with turnaround and ``FIGURE update_cycles`` measured), or placement regions built from the lane's flops and their fan-in, judged by the count of nets that join column cells in different bands (595 after global placement here) and by setup at global route.
- Delay the clock pin of ``engine_enable`` to the mean arrival after the tree, with an assertion or proof that the intake gate's enable still arrives in time.
- Route the clock leaves before the signal nets, or with a non-default rule, and compare the spread at global route and after extraction.
- Repair the last antenna net and the lane 3 leaf in a scripted stage on the routed database.
