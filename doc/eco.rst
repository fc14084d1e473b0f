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

- A layout that passes: equivalence fails on both revisions and eco_a is over the cell limit (section Layout).
- Timing is not checked. ECO A adds one OR level between the slope compare and the length select of every row, and ECO B a path from the search controller to the register file.
- The bench ran on RTL only, in Verilator. No gate-level, four-state or scan shift run has been made on an ECO netlist, and the sign-off mutants and coverage have not been run on the patched RTL.
- Not tested at the ports: a LOAD that changes KEEP_SHORT while an update runs, a miss in the same core cycle as a read of 0x34, and a read of 0x34 dropped by a register reset. Their outcomes are stated in the interface note and rest on review of the RTL.

Layout
------

Each revision is made on the routed database of the one before it. eco_a starts from the base's finished database (``build/flow/finish``, or ``build/flow/route_repair`` with ``ECO_BASE_STAGE=route_repair``), and eco_b from eco_a's. The script takes the revision's patched synthesis netlist as it comes and changes only what it must. Every base cell keeps its place, the clock tree gets no new buffer, and the new flops join existing clock leaves and scan chains.

How it works
~~~~~~~~~~~~

The patched netlist is linked on its own (``eco/netlist.tcl``) and read beside the routed database (``eco/patch.tcl``). Register names match between the two, gate and net names do not, so the two netlists are compared by simulation. Every flop output, input port and macro or clock-gate output is a cut point and gets the same 2,048 random bits in both. In a quarter of the bits every cut point has the same probability of a one, and in the rest each bus draws its own, so that conditions such as twelve zero length bits with slopes below the threshold still occur. Each net of both netlists then has a signature, and a net of the patched netlist is new when its cone reaches a flop that the base lacks.

An endpoint (the data or reset pin of a flop, a macro input, a clock-gate enable or an output port) has changed when its signatures differ or its patched cone is new. The changed logic is then mapped as follows.

- Nets are visited backwards from the changed endpoints. A net whose loads all want the same new function is changed in place. Its driver keeps its place and takes the new versions of its inputs, where a new version is a new net whose signature with the new flops at zero equals the base net. With KEEP_SHORT at zero the patched netlist is the base design, so this match does not depend on how often the new logic is active in the patterns.
- Where no input has a new version, one input may take a new net, or the nearest nets further down the cone that do have new versions take them, provided that no net in between has a load outside.
- Otherwise the loads move to a new net. A new function is first sought as its old net combined by one gate with a net of the new logic alone (``kept[0] OR rescued`` is the typical case), then as a copy of the old net's cone from the nearest new versions, and only then copied gate by gate from the patched netlist. Old functions that the base lacks are taken as one gate over base nets where possible.
- Gates left without loads are removed, with the antenna diodes on their nets.
- The whole patched database is simulated again and every endpoint must equal the patched netlist, or the script stops.

New flops are sg13g2_sdfrbp_1 cells with their own names. Each takes a leaf net under its own clock source (the port or the clock gate of the patched netlist) that drives fewer than eight sinks, and is placed in the nearest free row space of that leaf, 38 sites in one row. Where no leaf has such room within 600 um, the flop goes to the nearest leaf's sinks and the base cells within 20 um of it may move aside. It goes into the scan chain right after the nearest base flop on the same leaf, so both shift on one clock, and takes that flop's scan enable net. The chain record is ``flow/eco/chains.txt``. The other new cells are placed at the mean of the pins they connect to and legalized with every base cell locked, which is lifted afterwards.

The new cells and the nets whose pins changed are then repaired for slew, capacitance and fanout (``repair_design``), with every other net and every base cell without a pin on a changed net set dont_touch, and legalized again. ``repair_timing`` is not run, because its moves stop on pins of dont_touch nets (ODB-0372).

Every net whose pins changed loses its wires. An incremental global route and a detailed route follow, then up to three rounds of antenna repair and detailed route in a session of their own (``eco/antennas.tcl``), because a second repair round after the incremental route crashed in the diode placement. ``flow/finish.tcl`` then adds fill, connects the supplies and writes the DEF, netlist and GDS as for the base. ``eco/timing.tcl`` extracts parasitics and reports both modes.

Running it
~~~~~~~~~~

``eco/eco.mk`` holds the rules, one set per revision. It needs nothing from the main Makefile.

.. code-block:: text

   make -f eco/eco.mk eco_a_layout            # synthesis of the patched copy, patch, antennas, finish, timing, count, scan shift
   make -k -f eco/eco.mk eco_layout           # eco_a, then eco_b on eco_a's database
   make -f eco/eco.mk eco_a_layout ECO_BASE_STAGE=route_repair
   make -f eco/eco.mk eco_signoff             # sign-off of both revisions, whatever the cell count gave

.. list-table::
   :header-rows: 1

   * - file in ``build/eco/REVISION``
     - contents
   * - ``flow/synth/violin_rc.v``
     - patched synthesis netlist (files.synth)
   * - ``flow/eco/patch.txt``, ``flow/eco/chains.txt``
     - what the patch changed, clock leaves and chain insertions
   * - ``flow/route``, ``flow/route_repair``
     - routed database before and after the antenna rounds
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

``signoff/violin_rc_eco_a.toml`` and ``signoff/violin_rc_eco_b.toml`` include the same locked limits and carry the modes, ports, macros, crossings and allows of the base configuration. Their files are the revision's patched synthesis netlist, finished database and GDS. The bench is the revision's own. Make writes ``build/eco/REVISION/design.json`` with the patched sources and a case folder in which a case that the revision changes stands under the base run's name. A bench may have twelve runs, so the design file holds the revision's new runs and the base runs nearest the change (eco_a: workload, idle, core_reset, reg_reset, budget_edge, budget_zero, budget_probes, short_flush; eco_b: workload, idle, core_reset, reg_reset, budget_edge, budget_zero). The other base runs stand under ``[[extra_bench]]``, which sign-off uses for coverage and mutants only, and ``eco/bench.sh`` runs them all. ``hold_keep_short`` is listed with the other holding registers as a qualified crossing to ``cfg_keep_short``.

The ``[frozen]`` table keeps pins, pin order, outline, clock tree and placement, and the wires on TopMetal1 and TopVia1, which carry only the power grid. Metal5 carries signal wires as well as grid stripes, so it cannot be held this way. eco_a is compared with the base's routed database before fill (``build/flow/route_repair``) and eco_b with eco_a's. The exceptions are listed by name with their reason: the new flops, which join existing clock leaves, the base cells that the patch removed, and the base cells moved beside new antenna diodes or aside for a new flop. The removed cells depend on the base database, so the lists hold for the run below and must be written again after the base changes.

Results
~~~~~~~

We ran eco_a with the scripts of aeff754 on the finished base database of cac297e, and eco_b with those of 775f24f on eco_a's database, at THRESHOLDS 6 with four threads. The base itself stands at -2.718 ns of setup slack in func at the slow corner, +0.031 ns of hold at the fast corner, +0.209 ns of setup in shift, with 0 router markers and 0 antenna nets.

.. code-block:: text

   eco_a  Endpoints changed: 397 (40 seen in the patterns), added: 6, gone: 0
   eco_a  Built: 64 base nets combined with new logic, 193 gates copied from the patched netlist, 4 base cones
          copied, 37 old functions as one gate, 3 old inputs replaced by base nets
   eco_a  Patch: 354 cells added (3 flops), 55 removed, 280 pins moved
   eco_a  Check: all 15579 endpoints of the patched netlist agree
   eco_a  Inserted 170 buffers in 150 nets.
   eco_b  Endpoints changed: 22 (22 seen in the patterns), added: 18, gone: 0
   eco_b  Patch: 153 cells added (9 flops), 57 removed, 40 pins moved
   eco_b  Check: all 15597 endpoints of the patched netlist agree
   eco_b  Inserted 19 buffers in 17 nets.

.. list-table::
   :header-rows: 1

   * - revision
     - from the patch
     - repair buffers
     - antenna diodes
     - added
     - removed
     - moved
     - resized
     - added or moved
   * - eco_a
     - 354 (3 flops)
     - 170
     - 40
     - 564
     - 55
     - 4
     - 0
     - 568, over 300
   * - eco_b
     - 153 (9 flops)
     - 19
     - 5
     - 177
     - 57
     - 57
     - 0
     - 234

.. list-table::
   :header-rows: 1

   * - revision
     - router markers
     - antenna nets
     - func setup (slow)
     - func hold (fast)
     - shift setup (slow)
     - shift hold (fast)
     - scan shift
   * - base
     - 0
     - 0
     - -2.718 ns
     - 0.031 ns
     - 0.209 ns
     - 0.031 ns
     - pass
   * - eco_a
     - 0
     - 0
     - -34.775 ns
     - -0.125 ns
     - -2.275 ns
     - -0.125 ns
     - pass, 8 chains
   * - eco_b
     - 0
     - 0
     - -37.311 ns
     - -0.123 ns
     - -4.811 ns
     - -0.123 ns
     - pass, 8 chains

eco_b's figures are against eco_a's database, and its timing carries eco_a's paths. The four moved cells of eco_a sit beside new antenna diodes, which the antenna repair's own legalization puts in place. Two of eco_b's flops (``miss_count[7]``, ``miss_seen``) found no free row space within 600 um of a leaf, and the 57 base cells that eco_b moved made room for them or sit beside its new diodes. In both revisions the ``[frozen]`` check passes with its exceptions (8 of 8 items), and so do design and bench (``signoff run signoff/violin_rc_eco_b.toml --only frozen,design,bench``).

The count was seen to fail on two inputs besides eco_a itself. eco_b with a limit of 5 exits with 1, and a missing revision database exits with 2:

.. code-block:: text

   COUNT_LIMIT=5 (eco_b against eco_a)
   Cells: 177 added, 57 removed, 57 moved, 0 resized (base 53424, revision 53544)
   count_cells: 234 cells added or moved, over the limit of 5
   count_cells: missing database build/eco/eco_b/flow/finish/missing.odb

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- eco_a adds or moves 568 cells against the limit of 300, and its setup slack in func is -34.775 ns (eco_b -37.311 ns, and -4.811 ns in shift, on the same paths). The patch alone is 354 cells, against the 220 to 245 that section ECO A counts for the change. Synthesis maps the changed lanes anew, so the old and new select logic seldom match gate by gate, and the logic that the patched netlist builds from other intermediate functions is copied with it. 170 buffers come from the repair, mostly for fanout where the patch adds loads to base nets, and 40 diodes from the antenna rounds.
- The lane channels and the register file have no free row space where the new logic belongs, so new cells are legalized up to 80 um away and their nets run long. The worst path in func goes through ``eco_a_cell_177`` (sg13g2_nor4_1), which drives 0.54 pF with a slew of 13.7 ns after routing. The repair before routing works on placement estimates and did not see these nets as violations.
- The register-file flops of ECO A found room only 413 and 465 um from the sinks of their clock leaves, and the late clock at ``hold_keep_short`` gives the hold miss of -0.125 ns (from ``control_keep_short``) in both modes. Five of ECO B's flops are 98 to 410 um from their leaves' sinks, and their skew has not been looked at.
- eco_b was routed before the script destroyed the wires of base cells that moved aside. Its detailed route took 16 passes and 79 minutes to reach 0 markers, against 6 passes and 25 minutes for eco_a. Since 09751d3 the nets of every moved base cell are routed again as well. Sign-off's placement, routing and antenna checks pass on eco_b (``--only routing,antenna,placement``).
- Neither finished netlist is equivalent to its patched synthesis. Sign-off's equiv check finds the next states of 59 of 6,520 registers different in eco_a (``selected_length`` and ``commit_block`` bits of all four lanes) and 54 of 6,529 in eco_b, among them ``miss_count[0]`` and ``miss_count[7]`` (``signoff run signoff/violin_rc_eco_b.toml --only equiv``, 75 s, points in ``equiv/points.txt``). The match of the two netlists rests on 2,048 random patterns, and only 40 of the 397 changed endpoints of eco_a differ from the base in them, because the new logic is seldom active. New versions matched by their value with the new flops at zero hold at any activity, but a base net taken for a new input, a cone taken further down and a base net reused for an old function rest on the patterns alone, and some of them are wrong in states that the patterns do not reach. The check at the end of the patch passes for the same reason. Each such choice needs a proof of its own cone, or the cone of a failing register must be copied whole, before the layouts can be used.
- The ``[frozen]`` exception lists name the cells removed in this run. They hold only for the base database of cac297e and must be written again from ``cells.txt`` after the base changes.
- The rest of the sign-off of both revisions (timing, DRC, LVS, power and the others) has not been run.
