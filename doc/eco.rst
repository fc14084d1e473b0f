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

The lane path from the read registers through the slope compare to the sum registers is the one that ECO A must not lengthen. The change puts two gates on it: the OR on ``kept[0]`` and the gate on bit 2 of the point code. The tests against L0 sit in the hull engine, on the staging path into the store, which has no compare in front of it. The new logic nevertheless costs setup slack in the layout, because the patch maps the select rows again for cell count, and the hull engine's length registers, whose nets the tests load, stand in full rows. The buffers on those nets and the sizing win it back, and the present layouts meet func setup (section Present layouts).

With ``keep_short`` tied low, ``rescued`` and the hull engine's test are 0 and both units reduce to the base logic. Sign-off's equivalence check compares each revision's routed netlist with its own patched RTL.

The enable follows the path of every configuration bit: ``control_keep_short`` in the register port, ``hold_keep_short`` in the snapshot and ``cfg_keep_short`` in the core copy, taken at a LOAD. That is three flops, because the bit has to cross from ``clk_reg`` like the other 109. The core copy feeds the lanes and the hull engine. The hull engine reads it when it stages a block and the lanes read it at every compare, so a LOAD that changes it while blocks are in the window acts on those blocks in part (Violin-RC interface, section Engineering changes). The patch touches ``hull_engine``, ``intake``, ``block_path``, ``lane``, ``window``, ``violin_rc``, ``register_file``, ``register_port`` and ``core_access``.

Cost
~~~~

The patch step gives 176 cells for ECO A on the base of the release run (run eco_a_5d0e0ea: 3 flops and the new logic after area mapping), and the layout adds or moves 253 in all (run record ECO layout runs, section Release run); 177 and 221 on the closing base of 11eb5b1 with the buffer stage's former thresholds (run eco_a_e8f2fb7). The former patch made the tests of points 2 and 3 in every lane, with the two tests, eight length multiplexers and a wider point code per lane, and its patch step gave 336 to 346 cells, so that the layout added or moved 379 to 415 against the limit of 300. The rest of this section records how that patch was costed and what was tried on it.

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

Runs ``hull_points`` and ``hull_kept`` came later. They pass on all three revisions with the base cases, run as ``eco/bench.sh REVISION hull_points hull_kept`` at the commit that added them (Mutants and the tests they asked for, section Points the hull engine passes over).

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

- Where no path is below its margin, the sizing in place writes its worst slack in ``flow/close/close.txt`` as 1000000000 ns (eco_b of d0bf8da), which stands for no path found.
- Where the rows hold no gap for a cell's size within 100 um, the reroute still steps the cell down, as at the foot of the spine in both present layouts. Only the sizing in place then sees a path that misses, on the routed extraction, and it may move a cell of the patch no further than 40 um; no stage stops the layout on a miss that remains, which sign-off's slack check finds. Room kept free for the ECO at the foot of the spine and beside the hull engine's length registers was not tried.
- z3 settles each claim within a time-out of 20 s of wall time. A claim that it does not settle is dropped, so a machine slow enough to leave a claim unsettled would lay out differently. ``flow/eco/patch.txt`` gives the count, which has been 0 in every run recorded in the run record ECO layout runs.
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

Every list of database objects that these steps walk, sort or remove is taken in the order of the objects' database ids. A Tcl handle is the object's address written as text, and the addresses differ from run to run, so a list sorted by handle gave the changed nets, their targets and loads, the removal of dead gates and the order in which the new logic is written for ABC a different order in each run. The patch's cells, their names and their count then differed too, and a layout did not repeat from a clean checkout. With the order by id, two clones laid out eco_a to the same DEF, netlist, cell count and timing, and to GDS files that differ only in their dates (run record ECO layout runs, section Repeatable patch order).

The copied logic keeps the structure that ABC gave the whole lane for delay. It is therefore cut out as one netlist, with the base nets it reads as inputs and the nets that leave it as outputs, and mapped again by ABC through Yosys with four area scripts (``flow/eco/region.v``). ABC reads a copy of the slow Liberty in which every cell has area 1, since the limit counts cells. The smallest result replaces the copy if it has fewer cells. Each flop gives one input for both its pins, so an inverter on a flop costs nothing, as the flop's Q_N is free.

The read registers of the lanes (``commit_block[63:0]``) already drive eight loads, the kit's fanout limit. Where a new gate reads one of them, it takes Q_N if the library has a cell that reads that input inverted (a NOR4 of zero tests becomes an AND4), and the new loads left over share one inverter on Q_N. Without this the first layouts spent 170 repair buffers on these nets.

The whole patched database is then simulated again, and every endpoint must equal the patched netlist, or the script stops.

New flops are sg13g2_sdfrbp_1 cells with their own names, first placed among the base flops of their unit. Each takes a leaf net under its own clock source (the port or the clock gate of the patched netlist) that drives fewer than eight sinks. Among the leaves within 300 um, the flop takes the leaf and the free stretch of 38 sites in one row, within 40 um and then 150 um of the leaf's sinks or of the flop, for which the distance to the sinks plus the distance to the flop's first place is least. The first sets the length of the leaf's wire, the second that of the data wires. A flop on ``clk_reg`` (40 ns) may also take a stretch up to 600 um away, because moving base cells would cost the cell limit and its paths have time. The rows near the register file at the foot of the spine seldom have such a stretch. A ``clk_core`` flop then goes to the leaf nearest its first place, into the nearest row window 33 sites wider than the flop whose gaps add up to its width, and the cells in that window close up against its ends. A window that holds a flop, a fixed cell, or a clock or reset buffer is not used. Where no window is found within 60 um, the base cells within 20 um of the flop may move aside in the legalization, clock and reset buffers excepted. Flops never move aside, so the room grows by 20 um and then 60 um if the legalization fails. A far stretch cost eco_b data wires of about 900 um, and a room of 20 um all round moved 96 base cells by up to 27 um (run record ECO layout runs, section Results). A new flop goes into the scan chain right after the nearest base flop on the same leaf, so both shift on one clock, and takes that flop's scan enable net. The chain record is ``flow/eco/chains.txt``.

The patch gives every new flop on one reset the same base net, and nearly every leaf of the base's reset tree already drives eight pins. Each new flop's reset pin therefore goes onto a leaf of its own tree near it: a leaf with a free load whose pins lie within 50 um, or else a new leaf buffer (the tree's ``buf_4``) shared by up to eight new flops within 80 um of each other, placed at their centre on the nearest net with a free load that drives leaves. The new reset pins then sit at the depth of the base's own, with no fanout for the repair to split, and their recovery paths in both modes are like those of the base. ``flow/eco/patch.txt`` gives each choice and the estimated recovery slack at the new reset pins in each mode.

The other new cells are placed at the mean of the pins they connect to. Nets of the new flops, and base nets whose own pins span more than 150 um, are left out of the mean (run record ECO layout runs, section The first layouts). The new cells are legalized with every base cell locked, which is lifted afterwards.

The new cells and the nets whose pins changed are then repaired for slew, capacitance and fanout (``repair_design``), with every other net and every base cell without a pin on a changed net set dont_touch, and legalized again. ``repair_timing`` is not run, because its moves stop on pins of dont_touch nets (ODB-0372). A new flop far from its leaf's sinks gets its clock late, so delay cells go in front of its data pin (func) and scan pin (shift) until the estimated hold slack is 0.1 ns.

Every net whose pins changed loses its wires, and an incremental global route and a detailed route follow. The incremental global route has every track, with none of the flow's layer reserve, because the change is routed into a full design. With the reserve it took eco_b's nets round the crowded foot of the spine (run record ECO layout runs, section Results).

The routed patch is then extracted, and its long nets get buffers (``eco/buffer.tcl``). A new cell placed at the mean of its pins can stand on the far side of an SRAM row from a load or a driver, and the row blocks Metal2 to Metal4, so the net detours round it. The estimates of the patch's repair see none of this: on eco_a of 6956d00 (run eco_a_6956d00) the new ``nand3b_1`` ``eco_a_cell_1380`` drove 0.37 pF in 4.22 ns, and a base flop of lane 3 drove 0.45 pF once the patch had added a load across the row. A net gets a buffer when its driver is new or moved, or it has a new or moved load, and it has more than 0.03 pF of extracted wire at the slow corner and less than 0.3 ns of setup slack at its driver. Such a net also gets one, whatever its wire and slack, where its pins would break a slew or capacitance limit at the slow or the fast corner with 10% more capacitance (``eco/limits.tcl``). This holds base drivers too, whose nets the patch loads after the base sized them for their own loads. A net of a new or moved driver is buffered with all its loads, a net of a base driver with its new and moved loads only, so that the base loads keep their wire. The loads form groups within 150 um of each group's first load. One group takes its buffer beside the driver, so that the buffer drives the long wire, and among several groups each one beyond 150 um of the driver takes a buffer at its centre. The buffer is a buf_8 over 0.15 pF of wire and a buf_4 under it. ``eco/reroute.tcl`` then places the buffers, with every other cell locked, and routes their nets again in a session of its own (``flow/buffer/changes.txt``, ``flow/buffer/buffer.txt``).

The buffered patch is then sized for setup on extracted parasitics (``eco/size.tcl``). Each new logic cell with negative slack at its output tries every drive strength of its function, worst cells first, in up to six passes. The timing leaves test_mode and scan_en free, as the flow's repairs do, so that the reset paths of mode shift, which come straight from ``rst_core_n`` and ``rst_reg_n`` with a bound of 7.5 ns, and its scan paths count beside the paths of mode func. A size is kept when it improves the total negative slack at the slow corner, does not worsen the worst slack, and leaves hold at the fast corner at 0.02 ns or more. Flops, delay cells and diodes keep their size, and this step adds no buffer. A base logic cell on a path that fails setup (the 400 worst endpoints, collected again before each pass, since sizing moves the worst paths) may take a larger drive strength of its function where the larger cell fits in its place, up to the next cell or the row's end. It stays locked in the legalization, so that it does not move, and ``cells.txt`` lists it as resized. On the finished base of ff6f1d8, eco_a's worst path after sizing the new cells spent 3.6 ns in the read register ``commit_block[11]`` and two base buffers behind it (a buf_1 and a buf_2 at 0.25 and 0.39 pF), which the patch's new loads had slowed. No other base cell changes. After sizing, a pin that misses hold by less than 0.02 ns at the fast corner, in either mode, gets a delay cell (sg13g2_dlygate4sd3_1) in front of it when a new cell drives its net. The patch checks hold only at the new flops, and this covers the scan input after one of them. This step reads each mode's constraints, so it comes after the sizing, whose timing would otherwise keep the shift mode's port delays on the scan pins. Last, every net that this extraction shows over a slew or capacitance limit at the slow or fast corner, with the new sizes, is mended at its driver. A logic cell takes the smallest larger size of its function that clears the net, where it fits in place (a new cell may move). Otherwise the net gets a buffer beside its driver, before its new loads where a base driver has base loads too and a logic cell of the patch is among the new loads, and before all its loads where only the base loads' own wire can be too long. This pass takes what the buffer stage leaves, such as a base net that the buffer stage's reroute lengthened.

Extraction leaves the wires in a form that the detailed router rejects (DRT-1010, non-orthogonal wire), so the sizing session writes its changes to ``flow/size/changes.txt`` and ``eco/reroute.tcl`` applies them to the routed database in a session of its own. Only the changed cells are legalized, with every other cell locked, and the legalizer may move a cell 40 um along its row and 20 um across, because its own reach moved one new cell 261 um in a trial. Near the patch the base's rows are full but for gaps of a few sites (a ``buf_8`` needs thirteen), so a new buffer, or a new cell resized above its former size, often finds no room within that reach. It then keeps its size and takes the nearest gap that fits it within 100 um along the rows and 40 um across (``eco/gaps.tcl``), where it stays locked while the legalizer places the rest. The former places of the resized cells stay out of this search, since a cell may have to go back to its own. Only a cell with no such gap steps down: a buffer to the next smaller buffer, taken out where even a ``buf_1`` finds none, and a resized cell one size at a time towards its former size, back in its former place if even that finds no room. ``flow/buffer/buffer.txt`` and ``flow/size/size.txt`` name each cell that took a gap or stepped down. The buffer stage's reroute follows the same rules. The nets of the changed cells are routed again incrementally.

The sized database, routed again, is then sized once more (``eco/close.tcl``). Its extraction is the one that the revision is timed on, less the nets that this step reroutes, whereas the sizing before it estimates on the buffered database, where its cells still stood at their old places and sizes. Every cell on one of the 400 worst paths with less than 0.03 ns of setup slack at the slow corner may take a larger drive strength of its function that fits in its place, up to the next cell or the row's end. A logic cell of the patch may also take a larger size that does not fit in its place, in the nearest gap within 40 um along the rows and 20 um across, so that a cell that the reroute stepped down, or moved away from its loads, is seen again on the routed database; the new place is timed with the cell's old wires, which the short reach keeps close. A base cell never moves, and neither does a flop, which stays on its clock wire. The in-place sizes include scan flops, whose larger size (``sg13g2_sdfrbp_2``) has every pin but Q and Q_N where the smaller one has it, so that the clock wire stays. Delay cells, diodes, ties, clock gates and the cells of clock nets keep their size. A size is kept when it lowers the summed shortfall of the endpoints below 0.03 ns by at least 2 ps, does not worsen the worst slack, and leaves hold at the fast corner at 0.02 ns or more, or no lower than before, with test_mode and scan_en free as in the sizing before. A resized cell that drives or loads a net over a slew or capacitance limit on this extraction goes back to its former size. ``eco/reroute.tcl`` applies the sizes and places and routes the changed cells' nets again (``flow/close/close.txt``, ``flow/close/changes.txt``). A resized base cell counts in ``cells.txt`` as resized.

Up to three rounds of antenna repair and detailed route then follow in a session of their own (``eco/antennas.tcl``), because a second repair round after the incremental route crashed in the diode placement. They keep the flow's layer reserve. Another session (``eco/markers.tcl``) then reads the last router report: every signal net that a marker names loses its wires and is routed again, with the layer reserve, for up to three rounds or until no marker is left. ``flow/finish.tcl`` then adds fill, connects the supplies and writes the DEF, netlist and GDS as for the base. ``eco/timing.tcl`` extracts parasitics and reports both modes at both corners.

Running it
~~~~~~~~~~

``eco/eco.mk`` holds the rules, one set per revision. It needs nothing from the main Makefile, which includes it. As in the base flow, every step has a stamp with the hash of its inputs' contents, so a step runs again only when one of them changes, and not when a file is merely touched.

.. code-block:: text

   make -f eco/eco.mk eco_a_layout            # synthesis of the patched copy, patch, buffers, sizing, sizing in place, antennas, finish, timing, count, scan shift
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
   * - ``flow/route``, ``flow/buffer``, ``flow/size``, ``flow/close``, ``flow/route_repair``
     - routed database after the patch, after the buffers on long nets (with ``buffer.txt`` and ``changes.txt``), after sizing (with ``size.txt`` and ``changes.txt``), after sizing in place (with ``close.txt`` and ``changes.txt``) and after the antenna rounds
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

The ``[frozen]`` table keeps pins, pin order, outline, clock tree and placement, and the wires on TopMetal1 and TopVia1, which carry only the power grid. Metal5 carries signal wires as well as grid stripes, so it cannot be held this way. eco_a is compared with the base's routed database before fill, which the variable ``base`` names (``build/flow/route_eco_2`` unless ``-D base=`` or make's ``ECO_BASE_ROUTED`` says otherwise), and eco_b with eco_a's. The exceptions are listed by name with their reason: the new flops, which join existing clock leaves, the base cells that the patch removed, and the base cells moved aside for a new flop or beside new antenna diodes. The removed and moved cells depend on the base database, so the lists hold for the present layouts and must be written again from ``cells.txt`` after the base changes.

Present layouts
~~~~~~~~~~~~~~~

Both revisions were laid out with the ECO scripts of d0bf8da on the finished base of run chain_80f1ef5 (runs eco_a_d0bf8da and eco_b_d0bf8da). A second clone with its own build folder laid them out again to the same databases (run eco_repeat_d0bf8da). The figures are sign-off's, and both revisions are signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - eco_a
     - eco_b
   * - sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - func setup, slow / typical / fast corner
     - +0.0632 / +1.715 / +2.234 ns
     - +0.0596 / +1.714 / +2.233 ns
   * - shift setup and recovery, slow / typical / fast corner
     - +0.434 / +2.995 / +4.413 ns
     - +0.408 / +2.971 / +4.396 ns
   * - hold, fast / typical / slow corner
     - +0.0278 / +0.0725 / +0.1412 ns
     - +0.0301 / +0.0724 / +0.1412 ns
   * - electrical
     - every pin within its limits
     - every pin within its limits
   * - cells added or moved (limit 300)
     - 288 (265 added, 23 moved; 24 removed, 10 resized in place)
     - 163 (112 added, 51 moved; 27 removed, 6 resized in place)
   * - static IR drop, power at the workload
     - 0.0942%, 85.83 mW
     - 0.0942%, 85.94 mW

The stage reports (``flow/*/*.txt`` of each revision):

.. list-table::
   :header-rows: 1

   * - stage
     - eco_a
     - eco_b
   * - patch
     - 199 cells (3 flops), 248 cells of new logic mapped to 191, 24 base cells removed
     - 78 cells (10 flops) on 5 new reset leaf buffers, 80 cells of new logic mapped to 68, 27 base cells removed
   * - buffers on long nets
     - 37 nets, 39 buffers; 20 took gaps 26 to 119 um from their places, 6 stepped down
     - 13 nets, 13 buffers; 4 took gaps, 7 stepped down at the foot of the spine
   * - sizing
     - from -0.790 ns to +0.005 ns estimated, 17 new and 9 base cells resized, 5 limit buffers
     - from -0.696 ns to -0.337 ns estimated, 6 base cells resized, 1 limit buffer
   * - sizing reroute
     - 8 cells in gaps, 5 back to their former size; the limit buffer of ``net17845`` a ``buf_2``
     - the limit buffer a ``buf_2``, with no gap within reach
   * - sizing in place
     - from -0.0703 ns: ``compare_valid`` to ``sdfrbp_2``; +0.056 ns estimated
     - no path below 0.03 ns; +0.060 ns estimated
   * - finished
     - func +0.063 ns at the slow corner
     - func +0.060 ns at the slow corner

In eco_a the limit buffer on the hull engine's ``length[63]``, whose five loads span 310 um, is a ``buf_8`` in a gap 97 um from the register. eco_a's worst func path runs from the intake's ``record_coarse_distortion[5]`` to the hull engine's ``distortion[74]``. eco_b's worst func path is the same, at +0.0596 ns.

The new flops' reset pins sit on new leaf buffers of the reset tree, one for eco_a's ``cfg_keep_short`` and five for eco_b's ten flops, and recovery in mode shift is met in both.
