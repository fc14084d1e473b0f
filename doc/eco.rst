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

In each lane, one test per read feeds every row of the compare: point 0 has a nonzero slope and its length is below 16 (``read_lengths[15:4]`` zero), ANDed with ``keep_short``. In each row the point 0 term of the one-hot select and of the commit point code becomes ``kept[0] | rescued``, where ``rescued`` is that test gated by the probe's bit 16. The commit takes its point from row 0 at the commit threshold, so the same gates cover the search, the commit and the balance, and the committer is unchanged.

The enable follows the path of every configuration bit: ``control_keep_short`` in the register port, ``hold_keep_short`` in the snapshot and ``cfg_keep_short`` in the core copy, taken at a LOAD. That is three flops, because the bit has to cross from ``clk_reg`` like the other 109. The patch touches ``lane``, ``window``, ``violin_rc``, ``register_file``, ``register_port`` and ``core_access``.

The plan asks for a test that the first point is shorter than 16 bytes, and leaves open whether that is point 0 or the first point of the hull. We test point 0 and require it to be on the hull, because a test of the first hull point needs a priority select over four slopes and four length compares per lane. A block whose point 0 is off the hull is therefore not covered, even if its first hull point is short.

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
     - 1,223 blocks at one per 137 cycles, ALLOWANCE 95, 404 short blocks with point 0 slopes of about 59,900 to 61,200, and near cases (L0 of 16, point 0 off the hull, no coarse cleanup). KEEP_SHORT off: 282 short blocks are cut to zero length, as in the base.
   * - eco_a_short_on
     - eco_a, eco_b
     - the same stream with KEEP_SHORT on. No short block is cut to zero length, the thresholds of all 13 updates rise, and the codestream differs from the off case.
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

Bench results
-------------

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
   * - eco_a_short_off, eco_a_short_on, eco_a_zero_on
     -
     - pass
     - pass
   * - eco_b_count, eco_b_saturate
     -
     -
     - pass

The runs take 0.1 to 6 s each in Verilator. On eco_b the unpatched base testbench fails two runs, both on a register that the revision defines:

.. code-block:: text

   ERROR test=idle ... writable bits: register 00 expected 00000001, seen 00000003
   ERROR test=budget_edge ... expected_status.hex: register 34 expected 00000000, seen 00000201

Every new test was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - bad input
     - runs that fail
   * - frozen RTL under the eco_b testbench
     - idle, budget_edge, eco_a_short_on, eco_a_zero_on, eco_b_count, eco_b_saturate (eco_a_short_off passes, as it should)
   * - eco_a RTL under the eco_b testbench
     - budget_edge, eco_b_count, eco_b_saturate
   * - lane: probe 0x10000 not gated
     - eco_a_zero_on
   * - lane: no hull test on point 0
     - eco_a_short_on, eco_a_zero_on
   * - lane: 32-byte limit instead of 16
     - eco_a_short_on, eco_a_zero_on
   * - lane: commit point code left as in the base
     - eco_a_short_on, eco_a_zero_on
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

``eco/synth.sh`` runs the flow's synthesis script on the patched copy at THRESHOLDS 6, as make synth does on the base.

.. list-table::
   :header-rows: 1

   * - revision
     - logic cells
     - flops
     - area without ABC buffers (um2)
   * - base
     - 41,049
     - 6,485
     - 615,474
   * - eco_a
     - 41,345 (+296)
     - 6,488 (+3)
     - 618,631
   * - eco_b
     - 41,607 (+262 over eco_a)
     - 6,497 (+9 over eco_a)
     - 618,605

These deltas are mostly ABC mapping the whole netlist again, not the change itself. A rewrite of one select term in the base lane into an equivalent form gives 41,122 logic cells (+73) with the same flops, and eco_b comes out smaller in area than eco_a. Synthesized alone, the lane grows from 4,345 to 4,454 cells with ECO A, against 4,378 for the equivalent rewrite. A count by hand of the gates that the change needs gives about 23 cells per lane and 7 in the register file for ECO A (about 100 in all), and about 60 for ECO B including its nine flops. The layout ECO must therefore insert these gates at the existing select logic and not take the resynthesized lane, whose remapping alone would pass the 300-cell limit.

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
- ECO A covers blocks whose point 0 is on the hull, as described above. This narrowing of the plan has not been through the design review.
