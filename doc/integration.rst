Violin-RC integration notes
===========================

Violin-RC is delivered as a hard block with its own power grid, clock tree and scan chains. These notes give what the chip needs around it. Port timing, formats and registers are in the interface note (Violin-RC interface), and the outline, pins and grid in the physical design note (Violin-RC physical design).

Clocks and resets
-----------------

- ``clk_core`` runs at 133 MHz (7.5 ns) and ``clk_reg`` at 25 MHz (40 ns). They are asynchronous, and the block keeps every crossing between them inside itself.
- In scan shift both clock pins run at 25 MHz, with ``test_mode`` and ``scan_en`` high. ``test_mode`` also holds every clock gate open, bypasses both reset synchronizers and deselects the SRAMs.
- ``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released inside the block on their own clocks. Either can be applied alone. The core keeps ``clk_core`` in use during a register reset, because the register file relies on it to finish a load that is in flight.
- Port budgets count from the mean clock arrival at the block's port registers, so the chip's clock tree must deliver each clock to the pin with the latency that the hand-off SDC assumes.

Segment buffer
--------------

- Returns must come back in request order, one word per ``seg_ret_valid``, with no back-pressure. The block never has more than eight requests outstanding.
- The full encoder rate needs a mean return latency under 24 core cycles, counted from the request transfer to the returned word at the pin.
- After a core reset the block discards every return for DRAIN_CYCLES core cycles, 512 by default. The chip must set DRAIN_CYCLES to at least the buffer's longest return latency if that is longer.
- Slots must not overlap: SLOT_STRIDE must hold a descriptor and the four segments of the largest block that the coders write.

Software
--------

A typical start:

1. Write ALLOWANCE, BALANCE_CAP, SLOT_COUNT, SLOT_STRIDE, SEG_BASE and DRAIN_CYCLES.
2. Write CONTROL.ENABLE = 1, then COMMAND.LOAD.
3. Poll COMMAND bit 0 until the load is no longer pending.

At the end of a stream, write COMMAND.FLUSH and poll CORE_STATUS.FLUSH_BUSY. ALLOWANCE is the number of bytes per block net of packet headers, since the budget counts segment bytes only. BALANCE_CAP limits how much unused budget the block can save up, and so how far a later burst can run over the channel rate. One window of allowance (1,024 times ALLOWANCE) is a reasonable cap for a decoder buffer of that size.

Power and test
--------------

- The supply nets are VDD and VSS, on TopMetal1 stripes that are the block's supply pins. TopMetal2 is left free for the chip's grid.
- Scan chains 0 to 6 are on ``clk_core`` and chain 7 on ``clk_reg``, on ``scan_in[i]`` and ``scan_out[i]``.
