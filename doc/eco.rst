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
     - 13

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

A block is short when its point 0 is 1 to 15 bytes long. In each lane one test per read feeds every row of the compare: ``short_first`` is ``keep_short`` ANDed with ``read_lengths[15:4]`` zero and ``read_lengths[3:0]`` nonzero. It does not look at the slope of point 0, so a short point 0 counts whether or not it is on the hull. In each row the point 0 term of the one-hot select becomes ``kept[0] | rescued``, where ``rescued`` is ``short_first`` gated by the probe's bit 16. The commit takes its point from row 0 at the commit threshold, so the same gates cover the search, the commit and the balance, and the committer is unchanged.

A point 0 off the hull brings one more case. When both coarse points remove no distortion, the hull can start at a fine point shorter than point 0. Keeping point 0 only where nothing is kept then makes that block grow as the threshold rises, the over flags of a pass are no longer a run of ones, and the search controller forms a wrong interval. The hull engine therefore stages points 2 and 3 that are shorter than point 0 with slope 0 when KEEP_SHORT is set (``staged_hull`` in ``hull_engine``: its own short test on ``length[0]``, and for each point a 12-bit zero test and a 4-bit compare). No probe keeps a point of slope 0, so the lanes select point 0 in its place. Along the hull the lengths rise and the slopes fall, so the points that a threshold keeps are a run from the first hull point, and where the longest of them is shorter than L0 all of them are. The masked points are therefore exactly those that the rule of the specification replaces by point 0, and a short block selects point 0 or a kept point at least as long.

Row 0 forms the commit point code as the base code of the highest kept point (``hull_code``) with bit 2 cleared for a rescued block. A block with no kept point has code 4 and a rescued one code 0, and the two differ in bit 2 alone.

The lane path from the read registers through the slope compare to the sum registers is the one that ECO A must not lengthen. The change puts two gates on it: the OR on ``kept[0]`` and the gate on bit 2 of the point code. The tests against L0 sit in the hull engine, on the staging path into the store, which has no compare in front of it. The layout nevertheless loses setup in the new logic, because the patch maps the select rows again for cell count (section Layout).

With ``keep_short`` tied low, ``rescued`` and the hull engine's test are 0 and both units reduce to the base logic. Sign-off's equivalence check compares each revision's routed netlist with its own patched RTL.

The enable follows the path of every configuration bit: ``control_keep_short`` in the register port, ``hold_keep_short`` in the snapshot and ``cfg_keep_short`` in the core copy, taken at a LOAD. That is three flops, because the bit has to cross from ``clk_reg`` like the other 109. The core copy feeds the lanes and the hull engine. The hull engine reads it when it stages a block and the lanes read it at every compare, so a LOAD that changes it while blocks are in the window acts on those blocks in part (Violin-RC interface, section Engineering changes). The patch touches ``hull_engine``, ``intake``, ``block_path``, ``lane``, ``window``, ``violin_rc``, ``register_file``, ``register_port`` and ``core_access``.

Cost
~~~~

The patch step gives 176 cells for ECO A on the base of the release run (run eco_a_5d0e0ea: 3 flops and the new logic after area mapping), and the layout adds or moves 253 in all (section Release run); 177 and 221 on the closing base of 11eb5b1 with the buffer stage's former thresholds (run eco_a_e8f2fb7). The former patch made the tests of points 2 and 3 in every lane, with the two tests, eight length multiplexers and a wider point code per lane, and its patch step gave 336 to 346 cells, so that the layout added or moved 379 to 415 against the limit of 300. The rest of this section records how that patch was costed and what was tried on it.

Former patch in the lanes
^^^^^^^^^^^^^^^^^^^^^^^^^

Full coverage in the lanes cost about 140 cells more than the first patch, which tested the slope of point 0 and covered only blocks whose point 0 is on the hull. The per-read logic of one lane maps to 45 cells with ABC's area script (``dc2; dch -f; map -a; mfs2``) against 12 for the first test. The layout ECO was estimated as follows.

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

The patch step places more than this. The table gives its ``Patch:`` line on the base of 28f4530, from trials stopped after placement (``ECO_PLACE_ONLY``) and, in the last row, from the full layout run, whose scripts were those of a17a215 with the two changes of ``eco/patch.tcl`` below.

.. list-table::
   :header-rows: 1

   * - patched RTL
     - patch script
     - new logic, before and after mapping
     - cells from the patch
   * - point code folded into each arm (118de1e)
     - 162730a
     - 425, 349
     - 364
   * - same
     - unchanged nets kept
     - 444, 344
     - 353
   * - point code with the kept override
     - unchanged nets kept
     - 421, 331
     - 340
   * - same
     - also a fifth area script
     - 421, 327
     - 336
   * - same, full layout
     - same, with the flop placement of c4cd151
     - 421, 332
     - 341

Two changes of ``eco/patch.tcl`` and one of the RTL give the 23 cells:

- A net whose function has not changed now keeps its driver and its cone. The claim is proved with z3 before it is taken. The 288 upper bits of the rows' selected lengths are the case that matters, because their cones reach ``cfg_keep_short`` through ``rescued`` although a rescued block has ``read_lengths[15:4]`` zero. Each of them used to be rebuilt on new versions of its inputs, and in lane 1 some of their AND terms were copied.
- The point code override (section ECO A) lets the patch gate the base code of row 0, where it copied the code before.
- The copied logic is also mapped with ``dch -f; map -a; mfs2`` followed by ``dch -f; map -a``, which gives 4 to 12 cells fewer than the four former scripts.

In the trial of 336 cells each lane takes 73 to 86 cells, and the register file 5. Of the 73 in lane 0, 42 are the short test, the two tests against L0, the eight multiplexers and four inverters on Q_N. Rows 1 to 5 take 2 to 5 cells each for the new point 0 term (18 in all), one bit of row 0 is copied (5) and the point code takes 8. The rows cost more than the estimate because their base select terms have no input that can simply be gated. The copy in row 0 remains because its select shares terms with the point code, and no combination of new versions that matches the patterns passes z3 within 16 tries.

These trials did not help:

- keep on the eight multiplexed bits of ``select_lengths``: 413 cells with the former script and 398 with the new one. ABC builds the rows from inner nodes of the multiplexers, so the kept nets do not reach them.
- keep on ``short_first`` and ``below_first``: 387 with the former script, 337 with the new one and the override.
- keep on ``rescued``: 362 with the former script.
- the point 0 select term as the base term ORed with a kept rescue term per row: 379.
- 16 proofs per gate kept in place instead of 4 and 6: 336, no change.

The change was not restated in the one-hot terms (point 2 and point 3 masked where they are below L0, point 0 chosen in their place). That needs two gated terms and a wider point 0 term in every row, about 5 cells a row, against the present 2 to 5 a row and 12 a lane for the multiplexers, so no gain was expected.

The limit of 300 leaves about 240 cells for the patch after repair buffers, hold cells, antenna diodes and moved cells, and that patch stayed about 100 above it. The present patch moves the tests of points 2 and 3 to the hull engine, which stages every block once, by giving such a point slope 0 under KEEP_SHORT. The outcome of a LOAD that changes KEEP_SHORT with blocks in the window is restated for it in the interface note.

The flow's synthesis (as ``eco/synth.sh`` runs it, THRESHOLDS 6, flow scripts and RTL of 118de1e, before the point code override) gives the figures below. The whole-block deltas are mostly ABC mapping the netlist again, as the Synthesis section explains, and the lane alone shows the change more closely.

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

The search controller already loads OVER_BUDGET once per search, at the last pass's select strobe. It now also drives ``budget_miss`` for one cycle, the AND of ``over_budget`` and ``search_done``, a new flop set in the cycle after that strobe. The flag ``miss_seen`` and the count ``miss_count[7:0]`` sit in ``core_access`` beside the status read, which makes the clear on read a local decode of the read strobe. The patch touches ``search_controller``, ``window``, ``violin_rc``, ``register_file`` and ``core_access``.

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
   * - eco_b_status_pairs
     - eco_b
     - the status_pairs stream with the eco_b value at 0x34 (0x6E01, 110 searches over budget). The bench runs status_pairs from this folder on eco_b.

The base cases are unchanged, and ``python3 model/cases.py`` rewrites them byte for byte. The generator also runs every base case at each revision and stops if anything other than 0x34 differs from the base. Only budget_edge and status_pairs differ, and only on eco_b, in the value at 0x34.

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

These deltas are mostly ABC mapping the whole netlist again, not the change itself. eco_b comes out smaller in area than eco_a, and on the RTL of f47d643 a rewrite of one select term in the base lane into an equivalent form gave 41,122 logic cells against 41,049 with the same flops. The gates that ECO A needs are counted in section ECO A (about 220 to 245 cells), and a count by hand gives about 60 for ECO B including its ten flops. The layout ECO must therefore insert these gates at the existing select logic and not take the resynthesized lane, whose remapping alone would pass the 300-cell limit.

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
   * - eco_b
     - ``u_window.u_search_controller.search_done$_DFF_PN0_``
     - clk_core, behind the search controller's clock gate

Not done yet
------------

- eco_a misses func setup by 0.2305 ns and two electrical limits, and eco_b carries them and misses shift recovery by 1.0595 ns (section RTL repair run); both stand in signoff/pending.
- Not tested at the ports: a LOAD that changes KEEP_SHORT while an update runs, a miss in the same core cycle as a read of 0x34, and a read of 0x34 dropped by a register reset. Their outcomes are stated in the interface note and rest on review of the RTL.

Layout
------

Each revision is made on the routed database of the one before it. eco_a starts from the base's finished database, which ``ECO_BASE_DB`` names (by default ``build/flow/finish``), and eco_b from eco_a's. The script takes the revision's patched synthesis netlist as it comes and changes only what it must. Every base cell keeps its place, the clock tree gets no new buffer, and the new flops join existing clock leaves and scan chains. Nothing in the scripts names a cell or net of one base run, so they work on any finished base database.

How it works
~~~~~~~~~~~~

The patched netlist is linked on its own (``eco/netlist.tcl``) and read beside the routed database (``eco/patch.tcl``). Register names match between the two, gate and net names do not. Every flop output, input port and macro or clock-gate output is a cut point, shared by both netlists. The cut points get the same 2,048 random bits in both, and each net of both netlists gets a signature. A net of the patched netlist is new when its cone reaches a flop that the base lacks.

The signatures only propose. Every choice that reuses base logic is proved with z3 over both netlists, cut at the same points, before it is taken:

- a base net that stands in for a patched net, in either polarity
- a base gate kept in place on new versions of its inputs, or on one replaced input, against the patched net it must give
- a base cone with some nets replaced by their new versions, kept in place or copied
- an old function built as one gate over two base nets, or as a base net combined by one gate with new logic (``kept[0] OR rescued`` is the typical case)
- an old input of a copied gate replaced by a base net, and two patched nets taken as one target

A claim that z3 refutes, or does not settle in 20 s, is dropped and the next candidate is tried. The last resort is a copy of the patched gates down to base nets that are proved equal. On the base of 28f4530, 300 of about 1,700 claims for eco_a were refuted, and matches of this kind made the first layouts differ from their netlists.

An endpoint (the data or reset pin of a flop, a macro input, a clock-gate enable or an output port) has changed when its signatures differ or its patched cone is new. The changed logic is mapped as follows.

- Nets are visited backwards from the changed endpoints. A net whose loads all want the same new function is changed in place. Its driver keeps its place and takes new versions of its inputs, where a new version is a new net whose signature with the new flops at zero equals the base net. Every combination of the candidate versions is tried, because a select term on L2 and the same term on its replacement both qualify.
- Where no combination gives the target, one input may take a new net, or the nearest nets further down the cone that have new versions take them, provided that no net in between has a load outside.
- Otherwise the loads move to a new net, built as described in the list above. ``flow/eco/changes.txt`` gives the decision for every net and the reason for each copy.
- Gates left without loads are removed, with the antenna diodes on their nets.

The copied logic keeps the structure that ABC gave the whole lane for delay. It is therefore cut out as one netlist, with the base nets it reads as inputs and the nets that leave it as outputs, and mapped again by ABC through Yosys with four area scripts (``flow/eco/region.v``). ABC reads a copy of the slow Liberty in which every cell has area 1, since the limit counts cells. The smallest result replaces the copy if it has fewer cells. Each flop gives one input for both its pins, so an inverter on a flop costs nothing, as the flop's Q_N is free.

The read registers of the lanes (``commit_block[63:0]``) already drive eight loads, the kit's fanout limit. Where a new gate reads one of them, it takes Q_N if the library has a cell that reads that input inverted (a NOR4 of zero tests becomes an AND4), and the new loads left over share one inverter on Q_N. Without this the first layouts spent 170 repair buffers on these nets.

The whole patched database is then simulated again, and every endpoint must equal the patched netlist, or the script stops.

New flops are sg13g2_sdfrbp_1 cells with their own names, first placed among the base flops of their unit. Each takes a leaf net under its own clock source (the port or the clock gate of the patched netlist) that drives fewer than eight sinks. Among the leaves within 300 um, the flop takes the leaf and the free stretch of 38 sites in one row, within 40 um and then 150 um of the leaf's sinks or of the flop, for which the distance to the sinks plus the distance to the flop's first place is least. The first sets the length of the leaf's wire, the second that of the data wires. A flop on ``clk_reg`` (40 ns) may also take a stretch up to 600 um away, because moving base cells would cost the cell limit and its paths have time. The rows near the register file at the foot of the spine seldom have such a stretch. A ``clk_core`` flop then goes to the leaf nearest its first place, into the nearest row window 33 sites wider than the flop whose gaps add up to its width, and the cells in that window close up against its ends. A window that holds a flop, a fixed cell, or a clock or reset buffer is not used. Where no window is found within 60 um, the base cells within 20 um of the flop may move aside in the legalization, clock and reset buffers excepted. Flops never move aside, so the room grows by 20 um and then 60 um if the legalization fails. A far stretch cost eco_b data wires of about 900 um, and a room of 20 um all round moved 96 base cells by up to 27 um (section Results). A new flop goes into the scan chain right after the nearest base flop on the same leaf, so both shift on one clock, and takes that flop's scan enable net. The chain record is ``flow/eco/chains.txt``.

The patch gives every new flop on one reset the same base net, and nearly every leaf of the base's reset tree already drives eight pins. Each new flop's reset pin therefore goes onto a leaf of its own tree near it: a leaf with a free load whose pins lie within 50 um, or else a new leaf buffer (the tree's ``buf_4``) shared by up to eight new flops within 80 um of each other, placed at their centre on the nearest net with a free load that drives leaves. The new reset pins then sit at the depth of the base's own, with no fanout for the repair to split, and their recovery paths in both modes are like those of the base. ``flow/eco/patch.txt`` gives each choice and the estimated recovery slack at the new reset pins in each mode.

The other new cells are placed at the mean of the pins they connect to. Nets of the new flops, and base nets whose own pins span more than 150 um, are left out of the mean (see the section on the first layouts). The new cells are legalized with every base cell locked, which is lifted afterwards.

The new cells and the nets whose pins changed are then repaired for slew, capacitance and fanout (``repair_design``), with every other net and every base cell without a pin on a changed net set dont_touch, and legalized again. ``repair_timing`` is not run, because its moves stop on pins of dont_touch nets (ODB-0372). A new flop far from its leaf's sinks gets its clock late, so delay cells go in front of its data pin (func) and scan pin (shift) until the estimated hold slack is 0.1 ns.

Every net whose pins changed loses its wires, and an incremental global route and a detailed route follow. The incremental global route has every track, with none of the flow's layer reserve, because the change is routed into a full design. With the reserve it took eco_b's nets round the crowded foot of the spine (section Results).

The routed patch is then extracted, and its long nets get buffers (``eco/buffer.tcl``). A new cell placed at the mean of its pins can stand on the far side of an SRAM row from a load or a driver, and the row blocks Metal2 to Metal4, so the net detours round it. The estimates of the patch's repair see none of this: on eco_a of 6956d00 (run eco_a_6956d00) the new ``nand3b_1`` ``eco_a_cell_1380`` drove 0.37 pF in 4.22 ns, and a base flop of lane 3 drove 0.45 pF once the patch had added a load across the row. A net gets a buffer when its driver is new or moved, or it has a new or moved load, and it has more than 0.03 pF of extracted wire at the slow corner and less than 0.3 ns of setup slack at its driver. Such a net also gets one, whatever its wire and slack, where its pins would break a slew or capacitance limit at the slow or the fast corner with 10% more capacitance (``eco/limits.tcl``). This holds base drivers too, whose nets the patch loads after the base sized them for their own loads. A net of a new or moved driver is buffered with all its loads, a net of a base driver with its new and moved loads only, so that the base loads keep their wire. The loads form groups within 150 um of each group's first load. One group takes its buffer beside the driver, so that the buffer drives the long wire, and among several groups each one beyond 150 um of the driver takes a buffer at its centre. The buffer is a buf_8 over 0.15 pF of wire and a buf_4 under it. ``eco/reroute.tcl`` then places the buffers, with every other cell locked, and routes their nets again in a session of its own (``flow/buffer/changes.txt``, ``flow/buffer/buffer.txt``).

The buffered patch is then sized for setup on extracted parasitics (``eco/size.tcl``). Each new logic cell with negative slack at its output tries every drive strength of its function, worst cells first, in up to six passes. The timing leaves test_mode and scan_en free, as the flow's repairs do, so that the reset paths of mode shift, which come straight from ``rst_core_n`` and ``rst_reg_n`` with a bound of 7.5 ns, and its scan paths count beside the paths of mode func. A size is kept when it improves the total negative slack at the slow corner, does not worsen the worst slack, and leaves hold at the fast corner at 0.02 ns or more. Flops, delay cells and diodes keep their size, and this step adds no buffer. A base logic cell on a path that fails setup (the 400 worst endpoints, collected again before each pass, since sizing moves the worst paths) may take a larger drive strength of its function where the larger cell fits in its place, up to the next cell or the row's end. It stays locked in the legalization, so that it does not move, and ``cells.txt`` lists it as resized. On the finished base of ff6f1d8, eco_a's worst path after sizing the new cells spent 3.6 ns in the read register ``commit_block[11]`` and two base buffers behind it (a buf_1 and a buf_2 at 0.25 and 0.39 pF), which the patch's new loads had slowed. No other base cell changes. After sizing, a pin that misses hold by less than 0.02 ns at the fast corner, in either mode, gets a delay cell (sg13g2_dlygate4sd3_1) in front of it when a new cell drives its net. The patch checks hold only at the new flops, and this covers the scan input after one of them. This step reads each mode's constraints, so it comes after the sizing, whose timing would otherwise keep the shift mode's port delays on the scan pins. Last, every net that this extraction shows over a slew or capacitance limit at the slow or fast corner, with the new sizes, is mended at its driver. A logic cell takes the smallest larger size of its function that clears the net, where it fits in place (a new cell may move). Otherwise the net gets a buffer beside its driver, before its new loads where a base driver has base loads too and a logic cell of the patch is among the new loads, and before all its loads where only the base loads' own wire can be too long. This pass takes what the buffer stage leaves, such as a base net that the buffer stage's reroute lengthened.

Extraction leaves the wires in a form that the detailed router rejects (DRT-1010, non-orthogonal wire), so the sizing session writes its changes to ``flow/size/changes.txt`` and ``eco/reroute.tcl`` applies them to the routed database in a session of its own. Only the changed cells are legalized, with every other cell locked. A resized cell that finds no room within 40 um along its row and 20 um across steps down one size at a time towards its former size, because freeing the other new cells moved one of them 261 um in a trial. A new buffer without room takes the next smaller buffer, and is taken out where even a ``buf_1`` finds none. The nets of the changed cells are routed again incrementally.

Up to three rounds of antenna repair and detailed route follow in a session of their own (``eco/antennas.tcl``), because a second repair round after the incremental route crashed in the diode placement. They keep the flow's layer reserve. Another session (``eco/markers.tcl``) then reads the last router report: every signal net that a marker names loses its wires and is routed again, with the layer reserve, for up to three rounds or until no marker is left. ``flow/finish.tcl`` then adds fill, connects the supplies and writes the DEF, netlist and GDS as for the base. ``eco/timing.tcl`` extracts parasitics and reports both modes at both corners.

Running it
~~~~~~~~~~

``eco/eco.mk`` holds the rules, one set per revision. It needs nothing from the main Makefile, which includes it. As in the base flow, every step has a stamp with the hash of its inputs' contents, so a step runs again only when one of them changes, and not when a file is merely touched.

.. code-block:: text

   make -f eco/eco.mk eco_a_layout            # synthesis of the patched copy, patch, buffers, sizing, antennas, finish, timing, count, scan shift
   make -k -f eco/eco.mk eco_layout           # eco_a, then eco_b on eco_a's database
   make -f eco/eco.mk eco_layout ECO_BASE_DB=/path/to/finish/violin_rc.odb
   make -f eco/eco.mk eco_signoff             # sign-off of both revisions, whatever the cell count gave

``ECO_BASE_ROUTED`` names the base's routed database before fill, which eco_a's ``[frozen]`` table compares with. It defaults to the ``route_eco_2`` folder beside ``ECO_BASE_DB``, the second round of the routed ECO stage.

.. list-table::
   :header-rows: 1

   * - file in ``build/eco/REVISION``
     - contents
   * - ``flow/synth/violin_rc.v``
     - patched synthesis netlist (files.synth)
   * - ``flow/eco/patch.txt``, ``flow/eco/changes.txt``, ``flow/eco/chains.txt``
     - what the patch changed and why, clock leaves and chain insertions
   * - ``flow/eco/region.v``, ``flow/eco/region_mapped.v``
     - the copied logic before and after mapping for cell count
   * - ``flow/route``, ``flow/buffer``, ``flow/size``, ``flow/route_repair``
     - routed database after the patch, after the buffers on long nets (with ``buffer.txt`` and ``changes.txt``), after sizing (with ``size.txt`` and ``changes.txt``) and after the antenna rounds
   * - ``flow/finish/violin_rc.{odb,def,v,gds}``
     - finished database, netlist and GDS
   * - ``flow/timing/timing*.txt``
     - timing in func and shift with extracted parasitics
   * - ``cells.txt``
     - cells added, removed, moved and resized
   * - ``scan/``
     - scan shift simulation of the finished netlist
   * - ``design.json``, ``cases/``
     - the revision's bench for sign-off

Cell count
~~~~~~~~~~

``eco/count_cells.tcl`` compares a revision's finished database with the database it was made from, by instance name, with fill and decap cells left out (the kit has no tap cells). It lists the cells added, removed, moved (other place or orientation) and resized (other master), with totals, in ``cells.txt``. It exits with 1 when more than ``COUNT_LIMIT`` cells (300 by default) are added or moved, and with 2 when a database is missing.

Sign-off configurations
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/violin_rc_eco_a.toml`` and ``signoff/violin_rc_eco_b.toml`` include the same locked limits and carry the modes, ports, macros, crossings and allows of the base configuration. Their files are the revision's patched synthesis netlist, finished database and GDS. The bench is the revision's own. Make writes ``build/eco/REVISION/design.json`` with the patched sources and a case folder in which a case that the revision changes stands under the base run's name. A bench may have twelve runs, so the design file holds the revision's new runs and the base runs nearest the change (eco_a: workload, idle, core_reset, reg_reset, budget_edge, budget_zero, budget_probes, short_flush; eco_b: workload, idle, core_reset, reg_reset, budget_edge, status_pairs). The other base runs, with those under the base's own ``[[extra_bench]]``, stand under ``[[extra_bench]]``, which sign-off uses for coverage and mutants only, and ``eco/bench.sh`` runs them all. ``hold_keep_short`` is listed with the other holding registers as a qualified crossing to ``cfg_keep_short``.

The ``[frozen]`` table keeps pins, pin order, outline, clock tree and placement, and the wires on TopMetal1 and TopVia1, which carry only the power grid. Metal5 carries signal wires as well as grid stripes, so it cannot be held this way. eco_a is compared with the base's routed database before fill, which the variable ``base`` names (``build/flow/route_eco_2`` unless ``-D base=`` or make's ``ECO_BASE_ROUTED`` says otherwise), and eco_b with eco_a's. The exceptions are listed by name with their reason: the new flops, which join existing clock leaves, the base cells that the patch removed, and the base cells moved aside for a new flop or beside new antenna diodes. The removed and moved cells depend on the base database, so the lists hold for the runs below and must be written again from ``cells.txt`` after the base changes.

The first layouts
~~~~~~~~~~~~~~~~~

The first layouts (scripts of aeff754 and 775f24f on the base of cac297e) failed in three ways, and the causes were as follows.

Equivalence failed because some matches rested on the patterns alone. Only 40 of the 397 changed endpoints of eco_a differed from the base in the 2,048 patterns, because the new logic is seldom active. A version was taken as the first new net with the right signature at zero, a base net was reused where its signature matched, and a cone was kept where its trial on the patterns matched, and each of these can be wrong in states that the patterns never reach. The check at the end of the patch passed for the same reason. The proofs of the section above replace these choices.

The count of 568 cells was 354 from the patch, 170 repair buffers and 40 antenna diodes, with 4 base cells moved beside the diodes. The repair buffers came from the read registers, each already at eight loads, where the patch added new loads. Q_N and the mapping of the new logic for cell count now take care of the buffers and part of the patch.

The setup slack of -34.775 ns in func was an artefact of the placement of the new cells. Each new cell went to the mean of all pins on its nets. The enable flop ``cfg_keep_short`` was still at its first place in the register file, and it feeds gates in all four lanes, so the mean pulled those gates, and their neighbours with them, out of the lanes towards the middle of the die. ``u_window.compare_valid``, which reaches all four lanes, did the same. The worst path ran from ``commit_block[7]`` of lane 3 through five new gates, each driving 0.28 to 0.54 pF of wire:

.. code-block:: text

   Fanout     Cap    Slew   Delay    Time   Description
        3    0.28    1.43    1.33    4.07 v u_window.g_lane[3].u_lane.commit_block[7]$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
        5    0.50    2.58    2.03    6.10 v place17775/X (sg13g2_buf_1)
        1    0.09    2.58    3.41    9.51 ^ eco_a_cell_187/Y (sg13g2_nor4_1)
        2    0.11    2.32    2.76   12.27 v eco_a_cell_186/Y (sg13g2_nand4_1)
        3    0.54   13.73   11.04   23.31 ^ eco_a_cell_177/Y (sg13g2_nor4_1)
        1    0.02    2.25    2.97   26.28 v eco_a_cell_413/Y (sg13g2_a221oi_1)
        2    0.53    6.78    5.73   32.00 ^ eco_a_cell_378/Y (sg13g2_a21oi_1)
        1    0.43    6.32    8.55   40.55 v eco_a_cell_377/Y (sg13g2_nand3_1)
                                   -34.77   slack (VIOLATED)

There was no wrong mapping, open or loop on this path, and the timing had extracted parasitics. The nets of new flops and base nets whose own pins span more than 150 um are now left out of the mean. On eco_a placed by the scripts of dc4a432 the estimate of func setup is -1.51 ns, on a base path whose last three gates are new, against -5.16 ns with only the new flops' nets left out. The repair before routing did not fix the long nets of the first layouts, and we did not find out why.

Results
~~~~~~~

Both revisions were laid out on a fixed copy of the finished base database of 28f4530, at THRESHOLDS 6 with four threads. The base itself stands there at -2.718 ns of setup slack in func at the slow corner (TNS -165.5 ns), +0.031 ns of hold at the fast corner and +0.209 ns of setup in shift, with 0 router markers and one antenna net (run signoff_f1185d2). The clean rebuild of 162730a gives a different base database (run record Clean rebuild and sign-off), on which the revisions have not been laid out.

eco_a is the layout of c516cd8 (run eco_a_c516cd8), made with the scripts of a17a215 and the mapping changes of c516cd8. eco_b was laid out on it with the scripts of 97813e9 (run eco_b_97813e9).

.. code-block:: text

   eco_a  Changed logic: 288 nets proved unchanged, 358 nets changed in place, ..., 15 copied cones
   eco_a  Mapped for area: 421 cells of new logic, 332 after mapping
   eco_a  Patch: 341 cells added (3 flops), 32 base cells removed, 287 pins moved
   eco_a  Check: all 15579 endpoints of the patched netlist agree
   eco_a  Moved base cells: 30
   eco_a  Before sizing: func setup worst -3.487 ns, total -428.4 ns, hold at the fast corner 0.024 ns
   eco_a  Sizing pass 1: 35 of 81 cells changed, func setup worst -3.107 ns, total -403.9 ns
   eco_a  Detailed route: 0 markers, 0 antenna nets
   eco_a  Antenna diodes added: 17
   eco_b  Patch: 77 cells added (9 flops), 27 base cells removed, 27 pins moved
   eco_b  Legalization: no room for every new cell, base cells within 20 um of a new flop free to move
   eco_b  Moved base cells: 96
   eco_b  Before sizing: func setup worst -19.963 ns, total -1152.5 ns, hold at the fast corner 0.024 ns
   eco_b  Sizing pass 1: 34 of 48 cells changed, func setup worst -19.541 ns, total -1113.6 ns
   eco_b  Detailed route: 0 markers, 0 antenna nets
   eco_b  Antenna diodes added: 5

.. list-table:: Cells, from ``cells.txt``
   :header-rows: 1

   * - revision
     - from the patch
     - repair buffers
     - antenna diodes
     - added
     - removed
     - moved
     - added or moved
   * - eco_a
     - 341 (3 flops)
     - 8
     - 17
     - 366
     - 32
     - 33
     - 399, over 300
   * - eco_b
     - 77 (9 flops)
     - 13
     - 5
     - 95
     - 27
     - 96
     - 191

.. list-table:: Timing from ``eco/timing.tcl``, worst slack and total negative slack (ns)
   :header-rows: 1

   * - revision
     - mode
     - setup, slow
     - setup, fast
     - hold, fast
     - hold, slow
   * - eco_a
     - func
     - -3.099 (-415.2)
     - 2.118
     - 0.024
     - 0.129
   * - eco_a
     - shift
     - 0.207
     - 4.453
     - 0.024
     - 0.076
   * - eco_b
     - func
     - -9.505 (-852.4)
     - 1.920
     - 0.024
     - 0.129
   * - eco_b
     - shift
     - -0.197 (-0.9)
     - 4.308
     - 0.024
     - 0.079

Sign-off ran in full on each revision (runs signoff_eco_a and signoff_eco_b, ``-j 4``), with the results below. Scan shift passed on all eight chains of both final netlists. The frozen check of eco_b failed in its first run on two antenna diodes in its exception list, which the check does not count, and passed in a run of its own once they were left out (``eco/frozen_except.py`` now leaves diodes out).

.. list-table:: Sign-off by check (runs signoff_eco_a and signoff_eco_b)
   :header-rows: 1

   * - check
     - eco_a
     - eco_b
   * - equiv, frozen, bench, coverage, gatesim, mutants
     - pass
     - pass, frozen in a second run
   * - structure, placement, grid, routing, antenna, parasitics, macros, crossings, corners
     - pass
     - pass
   * - drc, lvs
     - pass, pass
     - pass, pass
   * - slack
     - fails: func setup -3.099 ns at the slow corner
     - fails: func setup -9.505 ns slow and -2.037 ns typical, shift recovery -0.196 ns
   * - electrical
     - fails: slew over on 376, 38 and 13 pins, capacitance on 113, 88 and 49
     - fails: slew over on 471 pins at the slow corner, capacitance on 130
   * - clocks
     - fails: the base's port skew and clock pin slew
     - fails: the same
   * - power, ir
     - configuration error, then pass (86.75 mW, 0.121%)
     - pass (86.85 mW, 0.121%)
   * - record
     - no row yet, then written
     - pass, on the row that a run with ``--record`` wrote while it ran (run signoff_eco_b_record)
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL

eco_a's sign-off run named its power workload by the base's run name, which the revision's plusargs do not give, so power and IR stopped with a configuration error. They were run again with the corrected name and ``--record`` (run signoff_eco_a_record), which also wrote the revision's first row in runs/signoff.csv. There power and IR passed, at 86.75 mW for the workload (SRAMs 30.83 mW, clock network 22.86 mW) and 0.121% (1.45 mV) of static drop. The project's own checks on eco_a's views gave an idle power ratio of 0.1205 (6.645 mW idle, 55.130 mW at load) and a clock report that fails the base's spread target as the base does (1.105 ns at the slow corner, 0.521 ns at fast), with every leaf within the fanout limit of 8. On eco_b the same checks gave 0.1217 (6.723 mW idle, 55.233 mW at load) and a spread of 1.104 and 0.521 ns, and its power and IR passed at 86.85 mW and 0.121%.

On the base of the build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

eco_a was laid out again on the build folder's finished base after the split-net stage of d62b20a (setup +0.020 ns, hold +0.016 ns), with the scripts of d095e61, which also size base cells in place (run eco_a_d095e61):

.. code-block:: text

   eco_a  Patch: 342 cells added (3 flops), 32 base cells removed, 287 pins moved
   eco_a  Repair: 352 new cells with the repair's buffers, 0 base cells resized
   eco_a  Moved base cells: 14
   eco_a  Before sizing: func setup worst -2.778 ns, total -207.1 ns, hold at the fast corner 0.018 ns
   eco_a  Sizing pass 2: 11 of 78 cells changed, func setup worst -1.126 ns, total -21.0 ns
   eco_a  Resized: 27 new cells, 16 base cells in place
   eco_a  Antenna diodes added: 13
   eco_a  func  slow setup worst  -0.891 ns, total   -13.910 ns     (extracted, finished database)
   eco_a  func  fast hold  worst   0.013 ns
   eco_a  shift slow setup worst   0.223 ns
   eco_a  Cells: 365 added, 32 removed, 14 moved, 16 resized
   eco_a  count_cells: 379 cells added or moved, over the limit of 300
   eco_a  SCAN_SHIFT PASS

Its sign-off run (``-j 4``) ended SIGNOFF FAIL with 27 checks passed, equiv and frozen among them. Slack (-0.8906 ns), electrical (30 pins over the slew limit and 8 over capacitance at the slow corner) and clocks (the new ``control_keep_short`` flop at 156 ps of clock slew at typical) stay open. Record failed against the old layout's figures, since the run was not made with ``--record``.

eco_b was laid out on this eco_a with the same scripts. Its patch added 77 cells (9 flops), removed 27 and moved 96 base cells aside for the flops, as on the old base, and its sizing estimate read -12.934 ns (TNS -355.1 ns) after 26 new and 18 base cells were resized. Finished, it reads -7.352 ns of func setup extracted (TNS -201.2 ns), -0.189 ns in shift and +0.014 ns of hold, and counts 187 cells (91 added, 96 moved), within the limit; scan shift passes (run eco_b_d095e61). It was not signed off on this base.

Against the old base (-3.099 ns at sign-off, 399 cells), eco_a's miss is smaller, because this base meets setup and the sizing now takes base cells. It is still the lane path through the new select gates. The count stays over the limit: the patch itself adds 342 cells, 13 antenna diodes come on top, and 14 base cells move aside for the new flops.

On the finished base of 6956d00 (fifth clean rebuild), the same scripts laid out eco_a again (run eco_a_6956d00). The patch added 349 cells (3 flops), removed 32 base cells and moved none; the sizing took 25 new and 19 base cells to other sizes, and the antenna rounds added 29 diodes. Extracted, func setup reads -3.308 ns (TNS -73.2 ns), shift +0.805 ns and hold +0.016 ns, and the count is 395 (389 added, 6 moved, 32 removed, 19 resized). The worst path runs from lane 3's ``commit_block[45]`` to ``commit_block[65]`` through the new ``eco_a_cell_1380`` (``nand3b_1``), which drives 0.37 pF in 4.22 ns: the new cell stands far from its load, and the sizing, which only changes drive strengths, cannot mend that. Placing each new gate at the centre of its pins, or buffering its output net, was not tried. eco_b was not laid out on this base.

Closing base
~~~~~~~~~~~~

The buffer stage of 176feca (section How it works) was first tried by hand on the patched and routed eco_a of run eco_a_6956d00 (run eco_a_buffer_trial). It buffered 18 long nets with 22 buffers. Before sizing, func setup read -1.701 ns against -5.669 ns without the buffers, and extracted on the finished database it read -1.209 ns (TNS -8.1 ns) against -3.308 ns (TNS -73.2 ns). The same stage on eco_b of that trial buffered 54 nets with 67 buffers, one of them a ``buf_4`` where no ``buf_8`` found room. Finished, eco_b read -6.604 ns (TNS -178.9 ns) against -8.097 ns (TNS -367.3 ns). Its worst paths are base nets at the foot of the spine, which the reroute round the 87 moved base cells took to 0.3 to 0.67 pF, and a buffer beside such a driver still drives the detour. A trial that let eco_b's ``clk_core`` flops take free stretches up to 600 um away moved 83 base cells instead of 87 and put one flop 1,004 um from its logic, and it was stopped.

The closing clean rebuild laid out both revisions on its finished base (run signoff_clean_11eb5b1, eight threads). eco_a (run eco_a_11eb5b1):

.. code-block:: text

   eco_a  Patch: 346 cells added (3 flops), 32 base cells removed, 287 pins moved
   eco_a  Long nets: 10 buffered with 11 buffers
   eco_a  Before sizing: func setup worst -2.105 ns, total -15.5 ns
   eco_a  Estimate: func slow setup worst -1.189 ns
   eco_a  Antenna diodes added: 39
   eco_a  func  slow setup worst  -1.159 ns, total    -7.041 ns     (extracted, finished database)
   eco_a  shift slow setup worst   0.762 ns
   eco_a  Cells: 409 added, 32 removed, 6 moved, 9 resized
   eco_a  count_cells: 415 cells added or moved, over the limit of 300
   eco_a  SCAN_SHIFT PASS

Its worst path runs from lane 1's ``read_slopes[33]`` to ``selected_length[82]``. Lane 1 is the base's most critical lane, whose select registers the base's split-net stage clocks late to meet setup. On that path, four new gates of the select row follow a base chain of four rebuffer cells. The patch maps its copied logic for cell count, not for delay, and the ECO may not move the lane's register clocks. Sign-off of this layout (``-j 4``, beside the make run) passes equiv, electrical, routing, DRC, LVS, power, IR and bench. Slack (-1.1594 ns) and clocks (``control_keep_short`` at 152.72 ps of clock slew against 150) stay open under their rows. Its [frozen] check failed on the exception list, which held the moved cells of an earlier base, so the list was generated again from this run's cell count (ea6c2cc). Its hold reads -0.003 ns in the ECO's own timing, on the base's ``port_data`` registers, which sign-off reads at +0.0014 ns on the base.

eco_b on that eco_a (run eco_b_11eb5b1) moved 87 base cells aside for its nine flops, as before. The buffer stage buffered 65 long nets with 76 buffers, and sizing took the estimate from -5.387 ns to -3.010 ns. Seven resized cells found no room and went back to their former size. The antenna rounds added 24 diodes, and the count is 276 (189 added, 87 moved), within the limit. Extracted, func setup reads -7.959 ns (TNS -241.6 ns) on ``op_address[0]`` to ``core_read_data[27]``, where the base's ``nor3_1`` ``_72043_`` drives 0.53 pF in 8.2 ns. That net's base loads were routed again round the moved cells, and the stage buffers only the new and moved loads of a base driver. A trial that buffered every load of such a net (87 buffers, run eco_b_trial_all_loads) read -8.385 ns before sizing against -5.387 ns, and it was stopped. Shift reads +0.520 ns and scan shift passes.

Release run
~~~~~~~~~~~

The release run (run signoff_clean_5d0e0ea) laid out both revisions on the finished base of its own clean rebuild, which repeats the closing base of 11eb5b1 (section Closing base) to the last digit. Since that base, the patch takes the tests of points 2 and 3 into the hull engine (e8f2fb7), new flops that are legal in their chosen gap or window stay locked while the gates are legalized (c5920d8), the buffer stage buffers nets over 0.03 pF of wire under 0.3 ns of slack (68545c8), and a cell that moves in a legalization may go 40 um along its row and 20 um across (93d7b7a). A resized cell that finds no room even at its former size goes back to its former place (5d0e0ea): eco_b's sizing step stopped without it at 2e77c39.

eco_a (run eco_a_5d0e0ea):

.. code-block:: text

   eco_a  Patch: 176 cells added (3 flops), 19 base cells removed, 129 pins moved
   eco_a  Proofs: 962 claims put to z3, 255 refuted, 0 not settled in 20 s
   eco_a  Clock: cfg_keep_short 47.8 um, hold_keep_short 36.0 um, control_keep_short 116.7 um from the sinks of their leaves
   eco_a  Moved base cells: 0
   eco_a  Long nets: 37 buffered with 39 buffers (9 of them smaller for want of room, 1 taken out)
   eco_a  Before sizing: func setup worst -0.364 ns, total -2.2 ns
   eco_a  Estimate: func slow setup worst -0.155 ns (11 new cells and 2 base cells in place resized)
   eco_a  Antenna diodes added: 6
   eco_a  func  slow setup worst  -0.252 ns, total -0.983 ns     (extracted, finished database)
   eco_a  func  fast hold  worst  -0.002 ns
   eco_a  shift slow setup worst   0.783 ns
   eco_a  Cells: 238 added, 19 removed, 15 moved, 2 resized: 253 within the limit of 300
   eco_a  SCAN_SHIFT PASS

The 15 moved cells are 13 base logic cells and 2 base antenna diodes, which the legalization of the buffers and of the resized cells moved by up to 11 um along their rows. The worst path runs from the hull engine's ``length[56]`` through the new test of points 2 and 3 against L0 to the store SRAM's ``A_DIN[29]``. The buffer stage put a ``buf_8`` beside ``length[56]`` on its long net, which found no room there and went down to a ``buf_2``. That ``buf_2`` drives 0.49 pF in 0.92 ns, and the ``or4_1`` after it takes 1.26 ns on the slow edge. Lane 1's ``selected_length[35]`` and ``[32]`` follow at -0.172 and -0.138 ns. The stage places a buffer beside its driver or nowhere, and letting it stand further along its net, where a row has room, was not tried. Its sign-off in the release run ended SIGNOFF FAIL with 28 checks passed: slack open under its row (-0.25182 ns at the slow corner; +1.518 ns typical, +2.125 ns fast; hold +0.0020 ns at the fast corner), and electrical failed on two base pins that the patch loaded, lane 1's slope SRAM ``A_DIN[1]`` (0.856 ns of slew against 0.595 at the slow corner, over at every corner) and the hull engine's ``length[30]`` (311.2 fF against 300), for which no row was listed at the time. Frozen, equiv, routing, antenna, DRC, LVS, clocks, IR (0.0703%) and power (86.36 mW) pass. Idle power is 0.1227 and the clock report fails the spread target at the slow corner as on the base (0.673 ns).

eco_b (run eco_b_5d0e0ea):

.. code-block:: text

   eco_b  Patch: 73 cells added (9 flops), 26 base cells removed, 27 pins moved
   eco_b  Proofs: 58 claims put to z3, 8 refuted, 0 not settled in 20 s
   eco_b  Clock: the nine flops on five clk_core leaves, 43 to 197 um from their sinks
   eco_b  Moved base cells: 0
   eco_b  Long nets: 63 buffered with 67 buffers
   eco_b  Before sizing: func setup worst -9.781 ns, total -301.2 ns
   eco_b  Estimate: func slow setup worst -5.055 ns (67 new cells and 22 base cells in place resized; 37 back to their former size, 2 back to their former place)
   eco_b  Detailed route: 5 markers, 0 antenna nets; antenna diodes added: 6
   eco_b  func  slow setup worst  -7.090 ns, total -181.412 ns   (extracted, finished database)
   eco_b  func  fast hold  worst  -0.003 ns
   eco_b  shift slow setup worst  -0.408 ns, total -108.299 ns
   eco_b  Cells: 161 added, 26 removed, 48 moved, 22 resized: 209 within the limit of 300
   eco_b  SCAN_SHIFT PASS

The 161 added cells are 73 from the patch, 15 repair buffers, 67 buffers on long nets and 6 antenna diodes. The 48 moved base cells moved along their rows, by up to 10 um, in the legalization of the buffers and of the resized cells, since the patch itself moved none: every new flop found a row window. The worst path runs from the register file's ``op_address[1]`` through the read decode to ``core_read_data[14]``. On it ``op_address[1]`` drives 0.47 pF, the base ``inv_2`` ``_71804_`` 0.59 pF and the base ``nor2_2`` ``_72054_`` 0.46 pF, and the long-net buffer ``eco_b_long_4723013`` went back from a ``buf_8`` to a ``buf_1`` for want of room and drives 0.50 pF. The decode's nets gained the patch's new loads for the status address 0x34, which the placement put at the mean of their pins, and in the full rows at the foot of the spine neither the buffers nor the larger sizes found room. About 40 pins exceed the slew limit at the slow corner in the ECO's own report, all on these nets. The detailed route after the antenna rounds left 5 shorts of the buffer net ``eco_b_long_50_net23016`` with the VDD and VSS stripes on Metal5, where the incremental route, with every track and no layer reserve, crossed the grid; the earlier layouts of eco_b had none. Its sign-off in the release run ended SIGNOFF OPEN with 26 checks passed, and slack, electrical, routing and LVS open under their rows: func setup -7.090 ns slow and -0.898 ns typical, shift recovery -0.406 ns slow from ``rst_core_n`` (470 endpoints), hold +0.0013 ns at the fast corner; LVS finds the shorts as one short between VDD, VSS and the buffer net. Frozen, equiv, DRC, clocks, IR (0.0703%) and power (86.49 mW) pass. Idle power is 0.1243 and the clock spread 0.677 ns at the slow corner.

A remedy for both revisions is room: a buffer of the long-net stage that may stand further along its net where a row has space, and spare rows left for the ECO at the foot of the spine and beside the hull engine. Neither was tried.

RTL repair run
~~~~~~~~~~~~~~

The flush and CORE_STATUS repairs (7104e47) changed the frozen RTL, so both revisions were laid out again on the new base of run chain_7104e47 (run signoff_clean_9f881fa). Both patches were written again on the repaired RTL. eco_b's ``budget_miss`` now takes a flop of its own one cycle after the last select strobe, because THRESHOLD no longer has a load strobe (section ECO B). After the antenna rounds the layout now reroutes any net that a router marker names, with the flow's layer reserve (section How it works).

eco_a (run eco_a_9f881fa):

.. code-block:: text

   eco_a  Patch: 194 cells added (3 flops), 24 base cells removed, 129 pins moved
   eco_a  Proofs: 1032 claims put to z3, 280 refuted, 0 not settled in 20 s
   eco_a  Clock: cfg_keep_short 30.0 um, hold_keep_short 56.8 um, control_keep_short 57.0 um from the sinks of their leaves
   eco_a  Moved base cells: 0
   eco_a  Long nets: 40 buffered with 42 buffers
   eco_a  Before sizing: func setup worst -0.899 ns, total -33.3 ns
   eco_a  Sizing pass 4: func setup worst -0.045 ns (20 new cells and 7 base cells in place resized; 12 back to their former size)
   eco_a  Detailed route: 0 markers, 0 antenna nets; antenna diodes added: 3; markers: 0
   eco_a  func  slow setup worst  -0.231 ns, total -0.738 ns     (extracted, finished database)
   eco_a  func  fast hold  worst   0.012 ns
   eco_a  shift slow setup worst   0.427 ns
   eco_a  Cells: 255 added, 24 removed, 23 moved, 7 resized: 278 within the limit of 300
   eco_a  SCAN_SHIFT PASS

The 255 added cells are 194 from the patch, 16 repair buffers, 42 buffers on long nets and 3 antenna diodes. The worst path runs from the hull engine's ``length[54]`` through the new test of points 2 and 3 against L0 (``nor4_1``, ``nand4_1``, ``or4_1``, ``and2_2``) and three buffers to the store SRAM's ``A_DIN[16]``. The flop ``length[54]`` drives 290.6 fF at 1.50 ns of slew once the patch's load is on its net, and the sizing, which takes only new cells and base logic cells on failing paths, does not size a flop. Sign-off ended SIGNOFF OPEN with 28 checks passed, and slack and electrical open under their rows: func setup -0.2305 ns slow, +1.715 ns typical and +2.234 ns fast, hold +0.0120 ns fast. The base buffer ``place17845`` (``buf_1``) took the patch's load ``eco_a_cell_701`` and drives 423.6 fF against 300 at the slow corner, so its 8 loads see 2.719 ns of slew against 2.507. Lane 2's length SRAM ``A_DOUT[12]`` reads 67.03 fF against 64. IR drop is 0.0942% and power 85.82 mW.

eco_b (run eco_b_9f881fa):

.. code-block:: text

   eco_b  Patch: 79 cells added (10 flops), 27 base cells removed, 29 pins moved
   eco_b  Proofs: 54 claims put to z3, 2 refuted, 0 not settled in 20 s
   eco_b  Clock: the ten flops on existing clk_core leaves, 31 to 185 um from their sinks
   eco_b  Moved base cells: 0
   eco_b  Long nets: 13 buffered with 13 buffers
   eco_b  Before sizing: func setup worst -0.235 ns, total -1.1 ns
   eco_b  Sizing pass 2: func setup worst -0.233 ns (9 base cells in place resized)
   eco_b  Detailed route: 0 markers, 0 antenna nets; antenna diodes added: 0; markers: 0
   eco_b  func  slow setup worst  -0.206 ns, total -0.406 ns     (extracted, finished database)
   eco_b  func  fast hold  worst   0.013 ns
   eco_b  shift slow setup worst  -1.060 ns, total -15.215 ns
   eco_b  Cells: 109 added, 27 removed, 51 moved, 9 resized: 160 within the limit of 300
   eco_b  SCAN_SHIFT PASS

The 109 added cells are 79 from the patch, 17 repair buffers and 13 buffers on long nets. The 51 moved base cells moved along their rows in the legalization of the buffers and resized cells. This time the patch's gates found room near the register file's read decode, and func setup misses only on eco_a's path. Shift mode misses recovery at the 16 reset pins of the new flops (``miss_count[0]`` the worst, -1.0595 ns): the patch's repair put two ``buf_1`` fanout buffers (``fanout25442`` on 116.7 fF and ``fanout25440`` on 96.2 fF, 0.74 and 0.73 ns) between the reset tree's leaf ``reset_tree_47482_0_636`` and those pins, and in mode shift ``rst_core_n`` has a 7.5 ns bound to every reset pin. The sizing times func only, so it did not see this path. Sign-off ended SIGNOFF OPEN with 28 checks passed, and slack and electrical open under their rows: func setup -0.2063 ns slow, +1.715 ns typical and +2.234 ns fast, shift -1.0595 ns slow, hold +0.0126 ns fast. The electrical misses are eco_a's. Routing, LVS, DRC, frozen and equiv pass, IR drop is 0.0942% and power 85.94 mW.

The remedies not tried are the same for both: a larger flop or a buffer at ``length[54]`` and at ``place17845``, and for eco_b the new flops' reset pins taken straight from reset tree leaves with room, timed in mode shift.

Where eco_b goes wrong
~~~~~~~~~~~~~~~~~~~~~~

ECO B puts nine flops and about 70 gates at the foot of the spine, beside the register file, where the rows are full. No stretch of 38 free sites lies within 600 um of the flops' first place, and no row window within 60 um has enough small gaps either, so room was made 20 um round each flop and 96 base cells moved by up to 27 um. Their nets and the patch's nets were then routed again into the most crowded part of the die. On eco_a before sizing (run eco_b_trial_room) the incremental global route of 331 nets overflowed by 198, and base nets of 0.05 to 0.08 pF came out at 0.5 to 0.87 pF, so func setup read -22.5 ns on a base path from ``op_address[1]`` to ``core_read_data``. Removing the wires of 2,047 nets near the change as well did not help, because the incremental global route took only the nets whose pins had changed (run eco_b_trial_near_nets). Giving the incremental global route every track cut its overflow to 18, and the antenna rounds' routes took the worst path down to -9.505 ns. That path still runs through moved base cells of the segment fetch (``place14641`` drives 0.42 pF and ``_81405_`` 0.48 pF). The remedy is fewer moved cells, from spare room left for the ECO at the foot of the spine or from flops that take the nearest whole stretch at the price of longer data wires, and neither was tried.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The misses of the RTL repair's run are listed in section RTL repair run, and those of release 1.0 in section Release run. The items below were found on the earlier layouts, and the figures in them belong to those runs.

- eco_a adds or moves 399 cells against the limit of 300 (patched RTL with the kept point code override, scripts of a17a215 with the two changes of ``eco/patch.tcl`` in section Cost, base of 28f4530, four threads). It adds 366 and moves 33. The patch gives 341 of the added cells (3 flops, 332 gates mapped from 421 copied ones and 6 inverters on Q_N), the repair 8 buffers and the antenna rounds 17 diodes. No hold cell was needed. Of the moved cells, 30 made room for the three enable flops beside their logic and 3 sit beside diodes. The former layout of 407 added 364 from the patch, 2 hold cells, 18 buffers and 23 diodes and moved none. The copies left are row 0 of the lanes (one length bit copied in each lane and ``point_code[0]`` in three, where no combination of new versions passes z3) and the new point 0 term of rows 1 to 5, which takes 2 to 5 cells a row where one gate was planned. Keep attributes on the select-length bits, on the lane tests and on a rescue term per row all gave more cells (section Cost). The option of section Cost (the tests of points 2 and 3 in the hull engine, about 110 cells fewer) changes what a LOAD does and was not taken.
- eco_a misses func setup by 3.099 ns at the slow corner, 0.38 ns more than its base. The sizing takes only other drive strengths of the new cells, and buffering, moving new cells or sizing base cells was not tried.
- eco_b misses func setup by 9.505 ns and shift setup by 0.197 ns at the slow corner, on base nets that detour round the crowded foot of the spine after its 96 moved cells (section Where eco_b goes wrong).
- The sizing guards hold in func at the fast corner only. Shift and the slow corner were checked afterwards (above).
- In the layout of c516cd8, made before the rule for the 40 ns register clock (97813e9), room was made beside their logic for the two register-file flops of ECO A, which moved 30 base cells. With the rule they take free stretches 413 and 465 um from the sinks of their leaves and move no base cell (placement trial on the same base), but eco_a has not been laid out again with it.
- The row windows of the flop placement found no window at the foot of the spine, so eco_b fell back on room of 20 um all round.
- An endpoint whose patched cone reaches no new flop counts as unchanged on the patterns alone. Sign-off's equiv check covers these.
- No four-state simulation has been made on an ECO netlist (sign-off's gate-level runs are two-state).
- Neither revision has been laid out on the clean rebuild of 162730a, and ``make signoff`` with the revisions (a39dd2f and later) has not run from a clean checkout.
