Violin-RC engineering changes
=============================

After the netlist freeze the block takes two functional changes. ECO A keeps the first truncation point of a short block wherever the threshold would cut the block to zero length, under the new enable CONTROL.KEEP_SHORT. ECO B adds a sticky flag and a saturating count of searches that end over budget, at the status address 0x34 that the base design reserves. The function is in the specification (Violin-RC specification, section Engineering changes) and the registers are in the interface note (Violin-RC interface, section Engineering changes).

The frozen RTL and testbench stay as they are, so that make still rebuilds the base database. Each change is a unified diff in ``eco/``, applied to a copy.

.. list-table::
   :header-rows: 1

   * - revision
     - patches
     - new flops
   * - base
     - none
     - none
   * - eco_a
     - ``eco/eco_a.patch``
     - 3
   * - eco_b
     - ``eco/eco_a.patch``, then ``eco/eco_b.patch``
     - 12

Use
---

.. code-block:: text

   eco/apply.sh eco_b build/eco/eco_b     # copy rtl/ and tb/, apply the patches, stop on any reject
   eco/bench.sh eco_b                     # apply into build/eco/eco_b, build, run every bench run
   eco/synth.sh eco_b                     # the flow's synthesis on the patched copy
   eco/flop_names.sh build/eco/base/flow/synth/violin_rc.v build/eco/eco_b/flow/synth/violin_rc.v
   python3 model/eco_cases.py             # regenerate tests/cases/eco_*
   python3 model/violin_rc_model.py --revision eco_b --check tests/cases/eco_b_count

``eco/bench.sh`` takes ``base``, ``eco_a`` or ``eco_b`` and optionally a list of runs. It prints one line per run and exits with 1 on any miss. ``RTL_FROM`` swaps another RTL folder in after the patches and ``ECO_OUT`` moves the build, which is how the runs below were tried on the wrong RTL. The patches were written with ``diff -ruN`` between trees holding ``rtl/`` and ``tb/`` and apply with ``patch -p1`` and no fuzz.

ECO A
-----

A block is short when its point 0 is 1 to 15 bytes long. In each lane one test per read feeds every row of the compare: ``short_first`` is ``keep_short`` ANDed with ``read_lengths[15:4]`` zero and ``read_lengths[3:0]`` nonzero. It does not look at the slope of point 0, so a short point 0 counts whether or not it is on the hull. In each row the point 0 term of the one-hot select and of the commit point code becomes ``kept[0] | rescued``, where ``rescued`` is ``short_first`` gated by the probe's bit 16. The commit takes its point from row 0 at the commit threshold, so the same gates cover the search, the commit and the balance, and the committer is unchanged.

A point 0 off the hull brings one more case. When both coarse points remove no distortion, the hull can start at a fine point shorter than point 0. Keeping point 0 only where nothing is kept then makes that block grow as the threshold rises, the over flags of a pass are no longer a run of ones, and the search controller forms a wrong interval. Each lane therefore also tests points 2 and 3 against L0 (``below_first``, a 12-bit zero test and a 4-bit compare each, gated by ``short_first``). A point below L0 gets L0 in the low four bits of its length field (``select_lengths``), and row 0 gives it point code 0. A short block then selects point 0 or a kept point at least as long, and its length never rises with the threshold.

The lane path from the read registers through the slope compare to the sum registers is the one that ECO A must not lengthen. The only gate that the change puts on it is the OR on ``kept[0]``. The ``below_first`` tests and the 4-bit multiplexers work on the length operand of the AND-OR select, which has no compare in front of it, so they add no level to the compare path. This has not been checked by timing analysis yet.

With ``keep_short`` tied low, the eco_a lane is equivalent to the base lane. We checked this once by hand with Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``) at THRESHOLDS 6, with both SRAM read words as free inputs and the clock gate as a wire, and all 860 points were proven. The same run leaves 33 points unproven with ``keep_short`` tied high and 2 with a wrong point 1 code. The script is not kept in the repository.

The enable follows the path of every configuration bit: ``control_keep_short`` in the register port, ``hold_keep_short`` in the snapshot and ``cfg_keep_short`` in the core copy, taken at a LOAD. That is three flops, because the bit has to cross from ``clk_reg`` like the other 109, and the change to full coverage adds none. The patch touches ``lane``, ``window``, ``violin_rc``, ``register_file``, ``register_port`` and ``core_access``.

Cost
~~~~

Full coverage costs about 140 cells more than the former patch, which tested the slope of point 0 and covered only blocks whose point 0 is on the hull. The per-read logic of one lane maps to 45 cells with ABC's area script (``dc2; dch -f; map -a; mfs2``) against 12 for the former test. We count the layout ECO as follows.

.. list-table::
   :header-rows: 1

   * - logic
     - cells
   * - per-read tests and multiplexers, 4 lanes of 45
     - 180
   * - rescue term in each of the 6 rows, 4 lanes
     - 24 to 48
   * - point code of row 0, 4 lanes
     - 8
   * - enable in the register file
     - about 7
   * - total
     - about 220 to 245

That leaves 55 to 80 cells of the 300 for buffering and resizing during the layout ECO. If that is not enough, the tests of points 2 and 3 can move to the hull engine, which stages every block once, by giving such a point slope 0 under KEEP_SHORT. That saves about 110 cells, but a change of KEEP_SHORT would then act on a block only when it is staged, so the outcome of a LOAD that changes it with blocks in the window would have to be restated.

The flow's synthesis (as ``eco/synth.sh`` runs it, THRESHOLDS 6, flow scripts and RTL of 118de1e) gives the figures below. The whole-block deltas are mostly ABC mapping the netlist again, as the Synthesis section explains, and the lane alone shows the change more closely.

.. list-table::
   :header-rows: 1

   * - run
     - logic cells
     - flops
     - area without ABC buffers (um2)
     - lane alone, logic cells
   * - base
     - 41,154
     - 6,487
     - 616,125
     - 4,382
   * - eco_a, former patch
     - 41,462 (+308)
     - 6,490 (+3)
     - 617,685
     - 4,514 (+132)
   * - eco_a
     - 41,630 (+476)
     - 6,490 (+3)
     - 621,058
     - 4,530 (+148)
   * - eco_b
     - 41,674
     - 6,499 (+12)
     - 620,217
     -

``eco/flop_names.sh`` reports exactly the three enable flops as new on eco_a, and every base flop keeps its name.

ECO B
-----

The search controller already loads OVER_BUDGET once per search. It now also drives ``budget_miss``, the AND of its ``threshold_load`` strobe and ``over_budget``, for one cycle. The flag ``miss_seen`` and the count ``miss_count[7:0]`` sit in ``core_access`` beside the status read, which makes the clear on read a local decode of the read strobe. The patch touches ``search_controller``, ``window``, ``violin_rc``, ``register_file`` and ``core_access``.

A read of 0x34 clears both at the edge that captures them, and a miss at that edge counts after the clear. A core reset clears both. The clear decode checks that the access is a read and not a LOAD or FLUSH, because the automatic load after a core reset latches whatever address the host is showing, which may be 0x34.

Testbench and cases
-------------------

The testbench changes are part of the patches:

- eco_a: CONTROL has two writable bits, and the CONTROL line of a case's config.hex is written last, together with ENABLE. No base case writes CONTROL, so the base runs see the same accesses as before.
- eco_b: an optional reads.hex gives register reads during the stream, and an optional after_reset.hex gives reads after a closing core reset that follows the final status.

Both files start with the generator's comment line. A line of reads.hex is 65 bits: bit 64 marks the end line, bits 63:40 the record at whose first beat the read starts, 39:32 the address and 31:0 the expected value, compared in full. Reads of 0x34 are placed at record 1,043 + 16 k, where update k has ended and update k + 1 cannot yet have finished its search (the argument for the CORE_STATUS reads in Test cases, section Running a case). after_reset.hex has the format of expected_status.hex.

The cases are written by ``model/eco_cases.py``, which runs the model at every THRESHOLDS from 6 to 14 and asserts the property each case is for.

.. list-table::
   :header-rows: 1

   * - case
     - revisions
     - stream and checks
   * - eco_a_short_off
     - eco_a, eco_b
     - 1,223 blocks at one per 137 cycles, ALLOWANCE 95, 430 short blocks, most with point 0 slopes of about 59,900 to 61,200, and near cases (L0 of 16, point 0 off the hull, no coarse cleanup). KEEP_SHORT off: 308 short blocks are cut to zero length, as in the base.
   * - eco_a_short_on
     - eco_a, eco_b
     - the same stream with KEEP_SHORT on. No short block is cut to zero length, the thresholds of all 13 updates rise, and the codestream differs from the off case.
   * - eco_a_off_hull
     - eco_a, eco_b
     - 1,223 blocks at one per 137 cycles, ALLOWANCE 95, KEEP_SHORT on, with 299 short blocks whose point 0 is off the hull. They are of three kinds: a coarse cleanup that removes no distortion, a point 0 passed over by a steeper point 1, and coarse points without distortion under a fine cleanup that is shorter than point 0. No short block is cut to zero length. At their commit thresholds 223 of them keep point 0 where the hull keeps nothing, and 71 keep it in place of a shorter fine point.
   * - eco_a_zero_on
     - eco_a, eco_b
     - ALLOWANCE 0 with KEEP_SHORT on. The short blocks alone leave every window over budget, so all five updates give THRESHOLD 0xFFFF with OVER_BUDGET, and exactly the short blocks are committed. This case fails if a probe of 0x10000 selects a short point.
   * - eco_b_count
     - eco_b
     - ALLOWANCE 0xFFFF and BALANCE_CAP 64, with 64 or 65 steep blocks in each window, so that 12 of the 24 updates are over budget in a set pattern. Seven reads of 0x34 during the stream give 0x201, 0x101, 0x101, 0, 0x301, 0x201 and 0: the count, the flag held through windows within budget, and the clear. The count is 0x301 at the closing core reset, after which 0x34 reads 0.
   * - eco_b_saturate
     - eco_b
     - 5,813 blocks as fast as taken, ALLOWANCE 0 and a steep block in every group, so all 300 updates are over budget. The final status reads 0x0000FF01 at 0x34 and then 0. The stream wraps around 4,032 slots whose descriptors repeat.
   * - eco_b_budget_edge
     - eco_b
     - the budget_edge stream with the eco_b value at 0x34 (0x201, two windows over budget). The bench runs budget_edge from this folder on eco_b.

The base cases are unchanged, and ``python3 model/cases.py`` rewrites them byte for byte. The generator also runs every base case at each revision and stops if anything other than 0x34 differs from the base. Only budget_edge differs, and only on eco_b.

The model's selftest checks the ECO A rule on hand-made and random blocks, among them short blocks whose hull starts below L0, against a brute-force L(t) and the search at THRESHOLDS 6, 7 and 14. With point 0 kept only where no point is kept, the selftest reports L(t) rising and a wrong search result at all three THRESHOLDS.

eco_a_off_hull fails on the former patch and passes on the new one (commit 118de1e):

.. code-block:: text

   git show 3008ccd:eco/eco_a.patch > build/eco_work/eco_a_former.patch
   mkdir -p build/eco_work/former && cp -r rtl tb build/eco_work/former/
   patch -s -d build/eco_work/former -p1 < build/eco_work/eco_a_former.patch
   RTL_FROM=build/eco_work/former/rtl ECO_OUT=build/eco_work/former_bench \
     eco/bench.sh eco_a eco_a_short_off eco_a_short_on eco_a_off_hull eco_a_zero_on

   eco_a_short_off  eco_a_short_off          PASS       1.7
   eco_a_short_on   eco_a_short_on           FAIL       1.2
   eco_a_off_hull   eco_a_off_hull           FAIL       1.2
   eco_a_zero_on    eco_a_zero_on            FAIL       1.5
   ERROR test=eco_a_off_hull t=1076993.7 ns cycle=143586: update 0, CORE_STATUS read at record 1043:
     expected THRESHOLD ef2c OVER_BUDGET 0, seen THRESHOLD ef22 OVER_BUDGET 0

   ECO_OUT=build/eco_work/eco_a eco/bench.sh eco_a eco_a_short_off eco_a_short_on eco_a_off_hull eco_a_zero_on

   eco_a_short_off  eco_a_short_off          PASS       2.5
   eco_a_short_on   eco_a_short_on           PASS       1.8
   eco_a_off_hull   eco_a_off_hull           PASS       2.5
   eco_a_zero_on    eco_a_zero_on            PASS       2.1

eco_a_short_on and eco_a_zero_on fail on the former patch as well, because their near cases include short blocks with point 0 off the hull, which the new rule keeps. The same four runs were made on copies of the new RTL with one fault in the lane each.

.. list-table::
   :header-rows: 1

   * - fault in the lane
     - runs that fail
   * - no test of points 2 and 3 against L0 (point 0 kept only where nothing is kept)
     - eco_a_off_hull
   * - short test on the slope of point 0, as in the former patch
     - eco_a_short_on, eco_a_off_hull, eco_a_zero_on
   * - probe 0x10000 not gated
     - eco_a_zero_on
   * - 32-byte limit instead of 16
     - eco_a_zero_on
   * - commit point code left as in the base
     - eco_a_short_on, eco_a_off_hull, eco_a_zero_on

Bench results
-------------

The table gives ``eco/bench.sh`` on each revision at commit 288d69b, whose RTL, patches and cases are those of 118de1e.

.. list-table::
   :header-rows: 1

   * - run
     - base
     - eco_a
     - eco_b
   * - workload, idle, backpressure, latency, core_reset, reg_reset, misframe, budget_zero, precincts, short_flush, budget_probes
     - pass
     - pass
     - pass
   * - budget_edge
     - pass
     - pass
     - pass (eco_b expectations)
   * - eco_a_short_off, eco_a_short_on, eco_a_off_hull, eco_a_zero_on
     -
     - pass
     - pass
   * - eco_b_count, eco_b_saturate
     -
     -
     - pass

The runs take 0.1 to 6.6 s each in Verilator. On eco_b the unpatched base testbench fails two runs at 288d69b, both on a register that the revision defines:

.. code-block:: text

   ERROR test=idle ... writable bits: register 00 expected 00000001, seen 00000003
   ERROR test=budget_edge ... expected_status.hex: register 34 expected 00000000, seen 00000201

Every new test was seen to fail on a bad input. The rows for the testbench and the lane were run again at 288d69b, each lane fault on a copy of the eco_a RTL with ``RTL_FROM``. The other rows are from the runs of f47d643 and were not repeated.

.. list-table::
   :header-rows: 1

   * - bad input
     - runs that fail
   * - frozen RTL under the eco_b testbench
     - idle, budget_edge, eco_a_short_on, eco_a_off_hull, eco_a_zero_on, eco_b_count, eco_b_saturate (eco_a_short_off passes, as it should)
   * - eco_a RTL under the eco_b testbench
     - budget_edge, eco_b_count, eco_b_saturate
   * - lane: no test of points 2 and 3 against L0
     - eco_a_off_hull (update 1 ends at THRESHOLD 0xEF2D in place of 0xEF2E)
   * - lane: short test on the slope of point 0, as in the former patch
     - eco_a_short_on, eco_a_off_hull, eco_a_zero_on
   * - lane: probe 0x10000 not gated
     - eco_a_zero_on
   * - lane: short test on ``read_lengths[15:5]`` and ``read_lengths[4:0]``, a 32-byte limit
     - eco_a_short_on, eco_a_zero_on
   * - lane: commit point code left as in the base
     - eco_a_short_on, eco_a_off_hull, eco_a_zero_on
   * - core_access: count wraps instead of saturating
     - eco_b_saturate (reads 0x00002C01)
   * - core_access: no clear on read
     - eco_b_count, eco_b_saturate
   * - core_access: every core status read clears
     - eco_b_count, eco_b_saturate
   * - core_access: flag and count without reset
     - eco_b_count (0x301 after the closing core reset)
   * - model at the base revision on eco_a_short_on and eco_b_count
     - ``--check`` reports both as different
   * - model selftest with the short point's slope left as is, or with a wrapping count
     - selftest fails
   * - ``eco/flop_names.sh`` on a netlist with one lane flop renamed, or on an empty file
     - exits 1 and names the flop
   * - ``eco/apply.sh`` with an RTL that already carries eco_a, or with one line of ``lane.sv`` changed
     - exits 1 (patch detects the reversed patch or the failed hunk)

Synthesis
---------

``eco/synth.sh`` runs the flow's synthesis script on the patched copy at THRESHOLDS 6, as make synth does on the base. The figures below are from commit 288d69b, whose RTL, patches and flow scripts are those of 118de1e.

.. list-table::
   :header-rows: 1

   * - revision
     - logic cells
     - flops
     - area without ABC buffers (um2)
   * - base
     - 41,154
     - 6,487
     - 616,125
   * - eco_a
     - 41,630 (+476)
     - 6,490 (+3)
     - 621,058
   * - eco_b
     - 41,674 (+44 over eco_a)
     - 6,499 (+9 over eco_a)
     - 620,217

These deltas are mostly ABC mapping the whole netlist again, not the change itself. eco_b comes out smaller in area than eco_a, and on the RTL of f47d643 a rewrite of one select term in the base lane into an equivalent form gave 41,122 logic cells against 41,049 with the same flops. The gates that ECO A needs are counted in section ECO A (about 220 to 245 cells), and a count by hand gives about 60 for ECO B including its nine flops. The layout ECO must therefore insert these gates at the existing select logic and not take the resynthesized lane, whose remapping alone would pass the 300-cell limit.

Every base flop keeps its instance name in both netlists (``eco/flop_names.sh``). The new flops are:

.. list-table::
   :header-rows: 1

   * - revision
     - flop instance
     - clock
   * - eco_a
     - ``u_register_file.u_register_port.control_keep_short$_DFFE_PN0P_``
     - clk_reg
   * - eco_a
     - ``u_register_file.hold_keep_short$_DFF_P_``
     - clk_reg, behind the snapshot clock gate
   * - eco_a
     - ``cfg_keep_short$_DFFE_PN0P_``
     - clk_core
   * - eco_b
     - ``u_register_file.u_core_access.miss_seen$_DFFE_PN0P_``
     - clk_core
   * - eco_b
     - ``u_register_file.u_core_access.miss_count[0]$_DFFE_PN0P_`` to ``miss_count[7]``
     - clk_core

Not done yet
------------

- The layout ECO scripts on the routed database, their placement of the new flops on existing clock leaves and scan chains, and the cell count that they add or move.
- Equivalence of each ECO netlist with its patched RTL, and the sign-off configurations of eco_a and eco_b with their [frozen] tables. A make target that applies the patches is also missing.
- ``hold_keep_short`` to ``cfg_keep_short`` is a new qualified crossing, which the eco_a configuration must list beside the other snapshot bits.
- Timing is not checked. ECO A adds one OR level between the slope compare and the length select of every row, and ECO B a path from the search controller to the register file.
- The bench ran on RTL only, in Verilator. No gate-level, four-state or scan shift run has been made on an ECO netlist, and the sign-off mutants and coverage have not been run on the patched RTL.
- Not tested at the ports: a LOAD that changes KEEP_SHORT while an update runs, a miss in the same core cycle as a read of 0x34, and a read of 0x34 dropped by a register reset. Their outcomes are stated in the interface note and rest on review of the RTL.
