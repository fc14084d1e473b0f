First full sign-off run
=======================

We ran the whole sign-off command on the finished database of commit 4312809 (the first detailed route, repaired on the routed database, filled and streamed to GDS), in modes func and shift, with `signoff run signoff/violin_rc.toml -j 8 --out build/signoff/full`. The run took 75 minutes, most of it the DRC decks. Its verdict is SIGNOFF FAIL, because eight pending rows written before the run named checks that now pass (routing, antenna, power, ir, drc, lvs, corners and parasitics). Those rows are gone, and every check that fails now has its own row in signoff/pending with its figure.

Results
-------

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings
     - pass
   * - placement, macros, grid, routing, antenna, parasitics, corners
     - pass (routing: 0 router markers)
   * - sdc, constrained, exceptions
     - pass
   * - power, ir
     - pass (88.85 mW at the workload, 30.80 mW of it in the SRAMs and 23.86 mW in the clock network; worst static drop 0.14% on VDD and 0.08% on VSS at the workload's power, fed over the block's TopMetal1 straps)
   * - lvs
     - pass
   * - drc
     - pass, 0 violations without waiver (the SRAMs are the kit's black boxes, and density was not checked)
   * - slack
     - open: func setup -2.497 ns on 244 endpoints (TNS -195.5 ns), func recovery -1.160 ns on 2, shift recovery -0.715 ns on 460; hold met in both modes at every corner (table below)
   * - electrical
     - open: slew on 349, 35 and 20 pins at the slow, typical and fast corners, capacitance on 116, 76 and 39 pins
   * - clocks
     - open: clock pin slew 381 ps on 2 of 6,485 pins at the typical corner
   * - record
     - open: no runs/signoff.csv yet
   * - levels, goals, faults
     - goals pass (update cycles 1,680, SRAM area 794,933 um2); levels and faults not applicable
   * - frozen, rebuilt
     - not applicable (nothing frozen, no rebuilt view listed)

The functional setup figure is the flow's own (-2.497 ns in the routed repair's report), so the flow's extraction and corner scaling agree with the command's.

Worst slack of each mode and corner, in ns, from the command's reports (setup with recovery, hold with removal):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - -2.497
     - +0.045
   * - func
     - typical
     - +1.410
     - +0.067
   * - func
     - fast
     - +2.086
     - +0.025
   * - shift
     - slow
     - -0.715
     - +0.045
   * - shift
     - typical
     - +2.555
     - +0.067
   * - shift
     - fast
     - +4.371
     - +0.025

Causes
------

- Setup and recovery: weak drivers on nets that the detailed router lengthened in the spine and the lane channels (run record First clock tree and routing). The reset bypass in shift mode reaches 6,338 reset pins from ``rst_core_n`` through one buffer tree, which its 7.5 ns bound does not allow everywhere.
- Electrical: the repair on the routed database used wire-load models for the nets it changed and inserted no buffer, so nets that grew in routing kept their drivers. The worst slew at the typical and fast corners is on the bit-mask pins (``A_BM``) of the lane 3 length SRAM (1.76 ns against 0.48 ns at typical), whose driving net was not examined yet.
- Clocks: two flops of lane 3 sit on a leaf that the reroute lengthened.

Own scripts on the same database
--------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/scan_shift.sh`` (final netlist)
     - pass, eight chains
   * - ``scripts/idle_power.sh`` (typical corner, extracted)
     - fail, ratio 0.306 against 0.15
   * - ``scripts/xcheck_reset.sh``
     - pass, no control output unknown in 2,475 samples over 400 core cycles
   * - ``scripts/check_floorplan.tcl``
     - pass (utilization, aspect, keep-outs, pin sides, macro orientation, 6,485 flops in eight chains, routing layers)
   * - ``scripts/clock_report.tcl`` (finished stage)
     - pass; clk_core insertion 2.229 ns mean with 1.078 ns skew at slow (0.990 ns and 0.541 ns at fast), clk_reg 1.290 ns with 0.153 ns; leaves of at most 6 sinks in the lanes, search controller, committer and register file; each gate within 1 ps of its enable register
