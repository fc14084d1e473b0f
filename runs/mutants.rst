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

A later draw found one more survivor, ``core_access.sv`` line 95, where ``start`` ignores the request and the link state. The core then answers on its own, repeating its last command, which shows at the ports only when no register access follows a FLUSH. Catching it needs a second stream after a flush with the status poller stopped. That test is not written yet, and the weakness is listed here until it is.
