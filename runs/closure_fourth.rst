Timing closure, fourth pass: estimates fitted to the extraction
===============================================================

The clean rebuild of 162730a (run record Clean rebuild and sign-off) ended with func setup at -2.486 ns at the slow corner. Its global route, after repair, had read -0.576 ns. This pass looked for the 2 ns between the two figures on one routed database, and found most of it in the wire capacitance that every estimate before extraction uses.

Same wires, two figures
-----------------------

The worst path of the rebuild runs inside lane 1, from ``read_slopes[16]`` to ``selected_length[25]``. Two of its nets carry most of its delay: the read register's output (327 fF, 1.43 ns) and the output of ``_65260_``, an ``o21ai_1`` in the center band above the lane's slope SRAM whose load sits in the lane channel 155 um below (293 fF, 3.30 ns). The global route had already taken that net through the spine, 1.43 mm, and the detailed route followed it:

.. code-block:: text

   _21600_ global-route guide: Metal5 1108.8 to 1605.6 um, Metal4 in the spine, Metal5 1058.4 to 1605.6 um

So the detour was known before the detailed route. We read the routed database of the rebuild (route stage) twice in one session, first with its extracted parasitics and then, after ``global_route -start_incremental``, with ``estimate_parasitics -global_routing``:

.. code-block:: text

   SPEF:                       wns max -2.58   tns max -244.53   _21600_ wire capacitance 0.298 pF
   global-route estimate:      wns max -0.58   tns max -19.35    _21600_ wire capacitance 0.164 pF

For the same wires the estimate gave the net 55% of its extracted load. The repairs at placement, after the clock tree and at global route had therefore sized the long nets for half their load, and the extraction found the rest.

The platform's wire values
--------------------------

The platform's ``setRC.tcl`` comes from a correlation on five other designs. Its Metal5 capacitance is 0.086 fF/um, about half that of Metal2 to Metal4, while this block puts 0.9 m of its 3.7 m of signal wire on Metal5, most of it on long nets through the spine and over the SRAM rows. ``scripts/fit_wire_rc.py`` fits the capacitance per micron of each layer to the extraction: for every routed net of at least 20 um it takes the routed length on each layer from the DEF and the net's total from the nominal SPEF, and solves for the layer values by least squares. On the route stage of the rebuild (28,338 nets, median error 8.1%):

.. list-table::
   :header-rows: 1

   * - layer
     - routed length
     - platform (fF/um)
     - fitted (fF/um)
   * - Metal2
     - 811 mm
     - 0.169
     - 0.176
   * - Metal3
     - 1,587 mm
     - 0.183
     - 0.203
   * - Metal4
     - 435 mm
     - 0.166
     - 0.202
   * - Metal5
     - 892 mm
     - 0.086
     - 0.204

The fit is written to ``flow/wire_rc.tcl`` (generated, with its source run in its header), and ``read_rc_settings`` in ``flow/common.tcl`` takes it for every layer and for the estimates without a layer (0.197 fF/um, the length-weighted mean), with the platform's resistances and the corners' capacitance scales as before. The generator stops on a SPEF that is not at nominal capacitance and on a routing line that it cannot read.

On the same routed database the fitted values turn the estimate pessimistic: the global-route estimate then reads -3.574 ns where the extraction reads -2.58 ns (run route_repair_trial_gr). A global-route guide is longer than the wire that the detailed router lays along it, so an estimate from guides errs long once the per-micron values are right.

Placement density
-----------------

The run records of the third pass give the placement density as 0.62. The global placer never used it: it found the free area too small for that density and placed at 0.87 in every run, the rebuild's included:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    86.991 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density 0.8700.

Runs at 0.72 and 0.80 gave the same counts of lane cells in and out of each channel as 0.62, and were stopped after global placement. The standard cells, scan flops and placement padding fill 87% of the rows outside the SRAM halos, so the lanes cannot spill for want of a higher density setting. What the placer puts across a row differs by lane (scratch classification of the rebuild's global placement by the registers each gate feeds): lane 1's compare and select logic (191 gates), lane 3's sums and select (1,100 gates), lane 2's sums (170 gates), lane 0's probe shift and SRAM write data (290 gates).

Other changes in this pass
--------------------------

- The scan ports now get a port buffer when the chains are stitched (the 14 scan ports without one in the rebuild's electrical check).
- The intake's engine enable register, which an input port reaches, hangs on its band's ungated root rather than on its gate's tap. On the clock-tree database of a trial it is clocked at 2.497 ns (slow, placement parasitics) with 4.93 ns of gating slack, where the rebuild had it at 0.50 ns against a mean of 2.28 ns.

Fitted values everywhere: the global route overflowed
------------------------------------------------------

The first clean run with the fitted values on every stage (run signoff_clean_0df30d1, ``make signoff THREADS=8``) stopped at the global route:

.. code-block:: text

   Global route overflow: 2250        Metal2 757, Metal3 383, Metal4 811, Metal5 299
   global-route wire length 6.47 m    (5.00 m in the rebuild of 162730a)
   first global route 12 min 27 s     (1 min 46 s)

Its placement was no longer than the rebuild's (half-perimeter wire length 2.497 m against 2.477 m), but the placement's electrical repair had inserted 201 buffers against 143, and the repairs of the placement and the clock tree had worked against estimates with the fitted values, which on the rebuild's routed database read about 1 ns below the extraction. The two trials that were to separate the causes (the rebuild's clock-tree database with the fitted values, and this run's with the platform's) were cut off with the machine. Those repairs work on a placement at 87% of the free rows, where every upsized gate and buffer in the spine takes a track that the route needs; the global-route repair, in contrast, works on routed guides and legalizes its changes against an incremental route.

The flow therefore keeps the platform's values on the databases before the clock tree (``platform_rc_stages`` in ``flow/settings.tcl``) and takes the fitted ones from the clock tree's database on, that is for the global-route repair, the routed repair and the ECOs. The run that follows shows whether the global route then matches the rebuild's and what the fitted values gain at extraction.

Fitted values from the clock tree on: results
---------------------------------------------

Commit b45a6ba was built from an empty build folder at eight threads (runs gr_b45a6ba, route_b45a6ba and signoff_b45a6ba in runs/runs.csv). The placement's repair inserted 143 buffers, as in the rebuild of 162730a, and the first global route had no overflow. To separate the wire values from everything else, a trial took the same clock-tree database through global and detailed route with the platform's values kept (run route_trial_platform_rc):

.. list-table::
   :header-rows: 1

   * - func, slow corner
     - platform values at global route
     - fitted values at global route
   * - first global route, before repair
     - -10.831 ns (estimate)
     - -13.213 ns (estimate)
   * - after the global-route repair
     - -0.239 ns (estimate), 150 buffers in round 1
     - -0.300 ns (estimate), 427 buffers in round 1
   * - detailed route, extracted
     - -2.816 ns, TNS -233.2 ns
     - -1.077 ns, TNS -1.094 ns, 2 endpoints
   * - after the routed repair, extracted
     - (not run)
     - -0.021 ns, 1 endpoint

With the fitted values the repair at global route sizes the long nets for the load that the extraction then finds, and the loss from global route to extraction falls from 2.6 ns to 0.8 ns. The one endpoint left, ``u_window.lower_pair_sum[37]``, sits behind an ``xor2_1`` whose net carries 0.22 pF at a slew of 2.84 ns against 2.51. It failed the same way after the detailed route, and the routed repair did not buffer it:

.. code-block:: text

   1    0.22    2.84    2.23    8.62 ^ _53458_/X (sg13g2_xor2_1)
                2.84    0.08    8.70 ^ u_window.lower_pair_sum[37]$_DFF_PN0_/D (sg13g2_sdfrbp_1)
                                -0.02   slack (VIOLATED)

The routed repair's ``repair_design`` reported 18 slew violations on the route stage's database, inserted 20 buffers and left this net over the limit; why it left it was not traced.

An ECO on the routed database
-----------------------------

``flow/route_eco.tcl`` reads the violations from the extracted timing of the repaired database and puts a buffer (``buf_8``) beside the driver of each net over the slew or capacitance limit, clock and port nets left out. Its first run buffered 33 nets (203 cells new or moved in legalization, 419 nets routed again, 0 router markers) and made things worse: func setup -0.258 ns on two pair-sum endpoints and hold -0.185 ns at the fast corner, where the buffer on ``accumulate_clear`` sped up a net that the hold repair had slowed with a chain of ``buf_1`` (run route_eco_b45a6ba_1). A second run repaired hold in both modes and then setup after the buffers (run route_eco_b45a6ba_2) and read -0.060 ns of setup and -0.180 ns of hold at extraction. After ``insert_buffer`` the driver's net keeps the extracted parasitics of the whole wire and the new net from the buffer has none, so the repairs in the same session worked on wrong loads and did not see the hold path behind ``accumulate_clear``. A third run left out the nets whose loads have less than 0.25 ns of extracted hold slack (``accumulate_clear`` at 0.070 ns and one other) and made no repair in the session (run route_eco_b45a6ba_3). Hold then held in both modes (+0.025 ns) and ``lower_pair_sum[37]`` passed, but ``upper_pair_sum[32]`` and ``[31]`` failed at -0.317 and -0.18 ns behind an ``xnor2_1`` whose net grew to 0.18 pF when the reroute took it again, as in the first run: legalization moves about 150 cells beside the new buffers, and their nets take new detours. The stage stayed outside the chain to the finished database after these three runs.

The routed ECO in the chain
---------------------------

Four more runs of the stage on the same repaired database found why the buffers hurt (runs route_eco_b45a6ba_4 to _7):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - func setup (ns)
     - hold, fast (ns)
     - cells new or moved
   * - _4
     - base cells within 15 um of a new cell free to move; loads short of hold room left on the driver; far clock pins on a new leaf
     - -0.651
     - -0.218
     - 187
   * - _5
     - no base cell moves, new cells on free row stretches; accumulate_clear and net23012 left out
     - +0.020
     - -0.034
     - 31
   * - _6
     - the new clock leaf fed from the old one; loads short of hold room behind a buffer of their own
     - -0.177
     - +0.016
     - 34
   * - _7
     - that buffer only where those loads are themselves over a limit
     - +0.024
     - +0.017
     - 33

Every loss traced to a net that the reroute took again. In run _4 the legalization moved 153 base cells by up to 40 um, and the net of ``_78601_``, moved 8 um, cost 0.651 ns at ``level1_minimum[71]``. Splitting off the loads that have hold room does not protect the others: the lighter driver of ``accumulate_clear`` took 0.29 ns of hold from the hold chain that stayed on it. The stage therefore moves no cell of the repaired database. It places each buffer on the nearest free stretch of a row, which is hard in the lane channels, because the repaired rows keep their free sites mostly as gaps of two sites between cells:

::

   free stretches   1-4 sites   5-7 sites   8+ sites
   route_repair       40,109       6,299      2,423

Where no stretch for a ``buf_8`` or ``buf_4`` lies within 30 um of the driver, the search moves a quarter, a half and then three quarters of the way to the loads and then takes a ``buf_2``, so that the buffer acts as a repeater. Run _7 placed 14 ``buf_8``, 4 ``buf_4`` and 13 ``buf_2``, and a ``buf_4`` before the two SRAM inputs of lane 2 that had too little hold slack for a buffer at their driver.

The clock pins over the slew limit get a short leaf. ``drain_count[8]`` moves to the leaf buffer beside it, and lane 3's ``commit_block[40]`` and ``[44]``, in the center band below the length SRAM, get a ``buf_8`` of their own. Fed from the net above their leaf, that buffer clocked them 0.09 ns earlier at the fast corner and their paths to ``selected_length[76]`` missed hold by 0.034 ns (run _5). Fed from their own leaf, they keep their arrival.

With extracted parasitics after run _7, func setup is +0.024 ns at the slow corner, shift +0.238 ns and hold +0.017 ns at the fast corner in both modes. Three pins stay over their limits at the slow corner:

::

   u_window.accumulate_clear$_DFF_PN0_/Q    cap  0.38 pF   limit 0.30
   upper_pair_sum[31]/D (_50827_/Y)          slew 2.52 ns   limit 2.51
   lane 3 slope SRAM A_DOUT[0]               cap  0.07 pF   limit 0.06

``accumulate_clear`` is left out on purpose, since every change that lightens its driver speeds up the hold chain behind it. The other two came with the reroute. The sign-off of this build (run signoff_2e018e4) read the same: func setup +0.024 ns, hold +0.017 ns, every clock pin within its slew limit, and electrical open on these pins alone.

A second round of the same script (``ROUTE_ECO_ROUND=2``, stage ``route_eco_2``) works on the first round's database and extraction. It put a ``buf_2`` beside ``_50827_`` and beside lane 3's slope SRAM pin and rerouted 4 nets, which leaves func setup at +0.020 ns and hold at +0.017 ns (run route_eco_2_b45a6ba). ``flow/finish.tcl`` reads its database. The first round, run again on the committed script, gave a byte-identical database.

A scratch session of the second round tried the next flop size for ``accumulate_clear`` (run route_eco_2_trial_resize). ``sdfrbp_2`` fits in place and has a 0.6 pF limit, and since a resize leaves the net's extracted parasitics valid, the session's hold figures hold. They fell from +0.070, +0.104 and +0.138 ns to -0.115, -0.088 and -0.059 ns at the three loads, and no delay cell found a free stretch within 60 um of them. That pin stays over its limit, and its fix needs a hold repair that sees the split net's extracted parasitics.

Sign-off of the finished database
---------------------------------

The finished database of the second round was signed off in the build folder with ``--record`` (run signoff_ff6f1d8), and the project's scripts of ``make base_signoff`` ran after it:

::

   check or figure              result
   verdict                      SIGNOFF OPEN, 28 passed, electrical open
   func setup, slow             +0.020 ns, TNS 0
   shift, slow                  +0.239 ns (recovery), setup +2.614 ns
   hold, fast                   +0.017 ns in both modes
   clock pin slew, typical      113 ps worst (limit 150)
   capacitance                  1 pin: accumulate_clear Q 379 / 341 / 304 fF (limit 300)
   slew, fanout                 met at every corner
   power (workload, typical)    86.24 mW
   IR drop                      0.07% VDD, 0.12% VSS
   DRC, LVS                     0 violations, clean
   idle power ratio             0.1213
   scan shift, reset, floorplan pass

The clock report fails on the spread alone (0.985 ns at the slow corner and 0.496 ns at fast, against 0.346 ns). Its late tail is lane 3's gated tree, whose leaf buffers in the center band hang on branch buffers in the lane channel across the length SRAM row (physical design note, section Clock tree).

Split nets
----------

``flow/route_split.tcl`` (stage ``route_split``, between ``route_eco_2`` and ``finish``) takes the nets that are still over a slew or capacitance limit after the two routed ECO rounds. On the database of ff6f1d8 that was ``accumulate_clear`` alone, with seven loads:

::

   load                 place (um)      hold slack (ns)   setup slack, func (ns)
   hold23033/A          1490, 508       0.073             4.877
   place19130/A         1502, 500       0.107             3.847
   place19125/A         1450, 512       0.141             0.539
   place19133/A         1419, 259       0.845             2.441
   _54482_/A            1184, 466       0.915             0.349
   place19143/A         1141, 251       0.830             1.567
   ANTENNA_92/A         1141, 246       -                 -

The driver sits among its three hold buffers, and the 379 fF come from the wire to the four far loads, 250 to 600 um away. The stage keeps the loads with less than 0.25 ns of hold slack on the driver and puts the others behind a buffer near it, on the nearest free stretch within 30 um of the driver or of a point up to 30% of the way to the far loads. The split nets are then routed and extracted in the same session. The loads that fell under 0.05 ns of hold slack go behind one delay cell near them, which takes the next larger size and then a second cell in front of it, while they stay short and their setup slack keeps 0.15 ns of room.

Three scratch trials on the route_eco_2 database of ff6f1d8 at four threads (runs route_split_trial_1 to _3):

- In the first, no buffer found a free stretch within 30 um of the driver.
- In the second, a ``buf_2`` at 1449, 484 um took the four far loads, and after extraction the three loads on the driver read -0.234, -0.214 and -0.201 ns of hold. The faster driver had taken 0.31 to 0.34 ns from each. Each load then looked for a delay cell site of its own within 80 um, and only the first found one.
- In the third, one delay cell served all three. The nearest stretch lay 80 um away at 1484, 586 um. ``dlygate4sd3_1`` left -0.005 ns before routing and a ``dlygate4sd1_1`` in front of it +0.087 ns, with setup at 1.538 ns. After the reroute and extraction, func setup was +0.020 ns, shift +0.238 ns and hold +0.016 ns at the fast corner in both modes, with 0 router markers and 0 antenna nets. No pin was over its capacitance limit. Lane 1's slope SRAM ``A_DIN[10]`` read 0.60 ns of slew against 0.60 at the slow corner, shown as -0.00, and was not over it before the stage. Its net was not among the nets whose wires the stage destroyed, so the cause was not found: the detailed router may have taken a neighbouring wire again, or a new wire adds coupling to it.

The split moved the far wire off the driver, and setup at ``place19125`` rose from 0.539 to 2.127 ns before the delay cells. So the hold loss was the only cost of a split, and the delay cells have room for it.

The stage as committed in d62b20a ran in the build folder at eight threads with the same result as the third trial (func setup +0.020 ns, hold +0.016 ns). Sign-off's timing and electrical checks on the finished database (``--only parasitics,slack,electrical,clocks``, run split_check_d62b20a) passed slack and clocks and left one pin open: lane 1's slope SRAM ``A_DIN[10]`` at 0.5974 ns of slew against 0.5952 at the slow corner, in both modes. Its net, ``net18701``, runs 540 um from ``place18701``, a ``buf_4`` in the center band, down to the lane channel, with 0.25 pF; the SRAM pin is its far end, and its setup slack is 5.7 ns. The stage therefore got a last step: after the delay cells' reroute it extracts again, and each load pin then over the slew limit gets a buffer beside it (``buf_4`` or ``buf_2`` within 60 um), where its setup slack keeps 0.45 ns. Such a buffer delays the load, so it costs no hold. A driver over its limit is still split, and a load over the slew limit is left to this step.
