Mutants and the tests they asked for
====================================

The sign-off mutant check draws 50 mutants of the RTL and reruns every bench run on each. The first draw with a passing bench failed before any mutant was tried, because the RTL as Yosys reads it did not pass the bench: Yosys writes the search controller's readout select as a part-select whose start lies below bit 0, which the language defines and Verilator reads wrongly (Verilator issue 1027). Yosys itself was right, and an equivalence proof showed the old and new controller equal. The select is now written as a shift, and every run passes in both forms.

The check then passed its bars with eight survivors. Each was answered as follows (``make function``, commit 6bab082 and later).

.. list-table::
   :header-rows: 1

   * - survivor
     - what changes at the ports
     - answer
   * - search_controller: ``update_timing`` stuck at 1
     - nothing; the timer restarts at every update that can record a value
     - UPDATE_CYCLES is now checked against 1,312 to 1,800 cycles where the output keeps up; not catchable
   * - header_packer: ``~closing_ff`` stuck at 1 in the tile-part end flag
     - nothing; the flag is set only for an empty packet, whose header can never end in 0xFF
     - not catchable
   * - pair_adder: a pair sum bit stuck at 0 (drawn at THRESHOLDS 7)
     - an edge one or two bytes over the budget is missed
     - new case ``budget_probes``, with the edge on every probe of the last pass; caught
   * - clock_gate: ``test_mode`` inverted at the core read-data gate
     - a status read that the core answered but the register side had not yet taken returns 0 after a core reset
     - second core reset in run ``core_reset`` between the answer and its capture; caught
   * - output_buffer: ``skid_valid`` never reset
     - none in the tool's version, because the emptied main entry clears it at the first edge inside the reset
     - ``core_reset`` now holds ``seg_req_ready`` low so that requests wait in the buffer at the reset; a stronger version of the fault is caught, the drawn one survives
   * - core_access: ``op_flush`` inverted
     - nothing; the stored bit toggles every cycle and both readers sample when the inversions cancel
     - LOAD and FLUSH written together in ``precincts``; not catchable
   * - committer: ``core_busy`` stuck at 1
     - the committer's clock is never gated, which changes power and at most the cycle of a handshake
     - not catchable at the ports
   * - search_controller: ``delay == 0`` inverted in ``readout_next``
     - nothing; the readout switches two cycles early, before anything reads it
     - not catchable

A later draw found one more survivor, ``core_access.sv`` line 95, where the term ``link_up & request_synced & ~decode_step`` of ``start`` is stuck at 1. The core then starts transfers on its own and repeats the command left in the holding registers. This shows at the ports only when no register access follows a FLUSH, because the next access replaces the command.

Run ``short_flush`` now sends a second stream after its flush (commit 43b6f45 and later). The status poller is stopped before the FLUSH, and the 40 blocks of the second stream are offered as soon as the command has been written, so they wait under ``rec_ready`` low until the flush ends. The stream opens with a record that starts no tile-part, and its own FLUSH follows 256 cycles after its last beat. Its codestream and the final status of both streams come from the reference model. After the first beat of the second stream, ``rec_ready`` may be low for at most 32 cycles at a time (20 on the RTL). With the mutant, the repeated FLUSH commits the second stream early, and the run fails on the stall and again at the first word of that stream:

.. code-block:: text

   ERROR test=short_flush t=238902.2 ns cycle=31841: rec_ready was low for 108 cycles in the stream after the flush, limit 32
   ERROR test=short_flush t=250571.2 ns cycle=33396: word 9787 (byte 78296): expected last=0 keep=ff data=84ef7374e2ec73e1, seen last=0 keep=ff data=160e5fc089b3cfc1

We ran the bench on a copy of the RTL whose line 95 reads ``assign start = 1'b1 & ~execute_step & ~acknowledge;``, and the mutant check again on the new bench.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - RTL with the mutant
     - mutant check
   * - before, commit 1bc0e1c
     - all twelve runs pass
     - ``short_flush`` passes
     - survivor
   * - after
     - all twelve runs pass, FIGURE lines unchanged
     - ``short_flush`` fails, the other eleven runs pass
     - caught by ``short_flush`` (mutant 30)

The mutant check now catches 28 of 30 mutants drawn over all modules and 16 of 20 in control logic. Its six survivors are those of the table above (``update_timing``, ``~closing_ff``, ``skid_valid``, ``op_flush``, ``core_busy`` and ``delay == 0``). The reference model follows a second stream only after a first stream that ran no search, because it does not carry the last threshold into the next flush. A second stream after a searched one is therefore not tested.

Points the hull engine passes over
----------------------------------

One more survivor was found outside the check's draw, in ``hull_engine.sv`` line 103, where the first OR of ``off_hull`` becomes an AND:

.. code-block:: text

   assign off_hull = length_step[16] & (length_step[15:0] == 16'd0) | distortion_step[25] | (distortion_step[24:0] == 25'd0);

A point no longer than the hull top is then no longer passed over unless it also removes no more distortion. The streams of the other cases draw each later point longer and with more distortion reduction than the points before it, and all fourteen of their runs pass with the fault. Two new cases (model/cases.py) hold blocks in which every second block has one point that does not rise in both length and distortion over the hull point before it, of eight kinds in turn (Test cases, section Cases). ``hull_points`` sends 1,100 blocks as fast as taken with ALLOWANCE 70, so that its five searches end near 61,460. ``hull_kept`` sends 200, so that no search runs and the flush keeps every hull point. Both stand under ``[[extra_bench]]`` beside latency and precincts, since the sign-off bench holds twelve runs, so they count for the mutant and coverage checks but are not in the release bench or gatesim.

The bench was run with ``scripts/bench.sh`` on copies of the RTL with one change each on line 103, with the case folders of the commit that added hull_kept. The first row is the fault above. On the RTL every run passes, and on eco_a and eco_b ``eco/bench.sh REVISION hull_points hull_kept`` passes with KEEP_SHORT off.

.. list-table::
   :header-rows: 1

   * - line 103 on the copy
     - hull_points
     - hull_kept
   * - ``length_step[16] & (length_step[15:0] == 16'd0)``
     - fails (the fourteen other runs pass)
     - passes
   * - ``distortion_step[25] & (distortion_step[24:0] == 25'd0)``
     - fails
     - fails
   * - ``(length_step[15:0] == 16'd0) & distortion_step[25]``
     - fails
     - fails
   * - the term ``(length_step[15:0] == 16'd0)`` left out
     - fails
     - passes
   * - the term ``(distortion_step[24:0] == 25'd0)`` left out
     - fails
     - fails
   * - the term ``distortion_step[25]`` left out
     - fails
     - fails

With the first fault, hull_points fails at the first word of the codestream:

.. code-block:: text

   ERROR test=hull_points t=228986.2 ns cycle=30518: word 0 (byte 0): expected last=0 keep=ff data=f6d5afafebfac2e8, seen last=0 keep=ff data=9f8ba2dfebfac2e8

A point that removes no distortion gets a slope of at most 59,392 when it is not passed over, because the log of a zero step is 0, so in hull_points only the kind in which a flat point 1 stands above a shorter, steeper fine cleanup shows it: taking point 1 onto the hull passes over point 2. hull_kept keeps every point, so a flat last point shows there as well. A shorter point that is not passed over shows only where the search ends near its slope, which hull_kept never runs.
