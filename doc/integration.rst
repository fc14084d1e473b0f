Violin-RC integration notes
===========================

Violin-RC is delivered as a hard block with its own power grid, clock tree and scan chains. It is flat, in IHP SG13G2, with a die of 1,870.08 x 1,175.58 um, one supply pair and two asynchronous clocks. These notes give what the chip needs around it. Port timing, formats and registers are in the interface note (Violin-RC interface), and the outline, pins and grid in the physical design note (Violin-RC physical design).

Pins
----

Each interface enters on its own edge, as one group in bit order inside the span of the unit that it serves. Pins on the west and east edges are on Metal3 and Metal5, and pins on the north and south edges on Metal2 and Metal4. The block has no signal pin above Metal5.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - ports
     - pins
   * - west
     - records from the block coders
     - ``rec_*``
     - 67
   * - north
     - segment buffer
     - ``seg_*``
     - 91
   * - east
     - codestream
     - ``cs_*``
     - 75
   * - south
     - register port
     - ``reg_*``
     - 75
   * - south
     - clocks, resets and test mode
     - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``test_mode``, ``scan_en``
     - 6
   * - south
     - scan chains
     - ``scan_in``, ``scan_out``
     - 16

Every south pin lies at the foot of the spine, near the middle of the south edge, with ``clk_core`` within 5 um of the spine's center line under the clock trunk. Directions, widths and clocks of the ports are in the interface note (Violin-RC interface, section Ports), and the span and layers of each group in the physical design note (Violin-RC physical design, section Pins). ``flow/floorplan.tcl`` places the pins, and the LEF abstract gives their exact shapes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - func
     - 7.5 ns (133 MHz)
     - 0.23 ns
     - 0.05 ns
   * - ``clk_core``
     - shift
     - 40 ns (25 MHz)
     - 0.23 ns
     - 0.05 ns
   * - ``clk_reg``
     - func and shift
     - 40 ns (25 MHz)
     - 0.23 ns
     - 0.05 ns

- The two clocks are asynchronous, and the block keeps every crossing between them inside itself.
- Both modes derate cell and net delays by 0.95 early and 1.05 late.
- Each clock has its own tree from its pin. The chip delivers the clock to the pin and nothing below it.

On the finished base database of the RTL repair's rebuild (run signoff_clean_9f881fa) the mean insertion delay of ``clk_core`` is 2.424 ns at the slow corner and 1.068 ns at the fast corner, and that of ``clk_reg`` 1.283 ns and 0.542 ns (``scripts/clock_report.tcl``; Violin-RC physical design, section Clock tree).

Port budgets
------------

Each budget is the time that the chip takes outside the block, counted from the mean clock arrival at the block's registers. The hand-off SDC gives it with a reference pin, the clock pin of the register nearest that mean at every corner, so the budget starts at the block's insertion delay and not at the clock pin. The chip's registers at the far end of each interface must therefore be clocked at about that insertion delay, or the difference comes out of the chip's budget. Every minimum delay is 0 ns from the same point.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay (max)
     - output delay (max)
     - modes
   * - records (``rec_*``)
     - ``clk_core``
     - 2.8 ns
     - 2.8 ns
     - func and shift
   * - segment buffer (``seg_*``)
     - ``clk_core``
     - 4.1 ns
     - 3.8 ns
     - func and shift
   * - codestream (``cs_*``)
     - ``clk_core``
     - 3.0 ns
     - 3.0 ns
     - func and shift
   * - register port (``reg_*``)
     - ``clk_reg``
     - 18 ns
     - 18 ns
     - func and shift
   * - scan chains 0 to 6
     - ``clk_core``
     - 18 ns
     - 18 ns
     - shift
   * - scan chain 7
     - ``clk_reg``
     - 18 ns
     - 18 ns
     - shift

The functional interfaces keep their budgets in shift mode, where they are timed against the 40 ns clock. Every input is timed as driven by ``sg13g2_buf_4`` (pin X), and every output with a load of 0.010 pF. A weaker driver or a larger load at the chip is not covered by the block's own sign-off and must be timed at the chip level.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. Each goes through a two-flop reset synchronizer on its own clock (``u_core_reset_sync`` on ``clk_core`` and ``u_reg_reset_sync`` on ``clk_reg``), which asserts the reset at once and releases it on the second clock edge after the pin rises. In functional mode the chip can therefore drive either pin at any time with no relation to a clock, and either can be applied alone. The clock must run for a release to take effect.

- ``clk_core`` must keep running through a register reset, because the register file relies on it to finish a load that is in flight.
- ``clk_core`` may stop while ``rst_core_n`` is low, because the core's registers are reset asynchronously.
- The core reset seen from ``clk_reg`` passes a further two-stage synchronizer (``sync_bit``), like the handshake bits of the register channel.
- The SDC gives both pins an input delay of 0 ns at the mean clock arrival of their own domain, bounds their delay from the pin to every register to 7.5 ns, and removes the hold check from them.

What a reset does at the ports, and every outcome of a reset that meets a register access, is in the interface note (Violin-RC interface, section Resets).

Segment buffer
--------------

- Returns must come back in request order, one word per ``seg_ret_valid``, with no back-pressure. The block never has more than eight requests outstanding.
- How fast the buffer must return words depends on the segment bytes committed per block in each update and on the return latency, counted from the request transfer to the returned word at the pin. The update stays within 1,800 cycles only while the segment fetch keeps up with the commits, because the commit store holds 48 blocks. The stream's average does not bound the update; its bursts and the return latency do. One threshold shares a window's budget among its 1,024 blocks, so where a detailed region follows a plain one, the detailed blocks are committed at several times ALLOWANCE, whatever the stream's average. At 0.97 M blocks per second, with ALLOWANCE 236 to 245, BALANCE_CAP of one window and 256 detailed blocks after every 768 plain ones (up to about 1,100 committed bytes per block in an update, under 200 on average), the update stayed within 1,681 cycles with each word returned 1 to 4 cycles after its request. At 5 cycles some of these streams passed 1,800 cycles, at 7 nearly all did, and at 8 to 20 every one did, holding the coders back. A denser burst, beyond the about 1,090 bytes per block that the codestream output carries at this block rate, can pass 1,800 cycles at any latency. At 8 to 20 cycles the block keeps about four of its eight requests outstanding. These figures come from streams of 4,096 records on the eco_b RTL at THRESHOLDS 6, one record every 137 cycles and both outputs always ready, 32 streams at each latency. A buffer with a longer latency needs a run with the chip's own pictures.
- After a core reset the block discards every return for DRAIN_CYCLES core cycles, 512 by default. The chip must set DRAIN_CYCLES to at least the buffer's longest return latency if that is longer.
- Slots must not overlap: SLOT_STRIDE must hold a descriptor and the four segments of the largest block that the coders write.

Software
--------

A typical start:

1. Write ALLOWANCE, BALANCE_CAP, SLOT_COUNT, SLOT_STRIDE, SEG_BASE and DRAIN_CYCLES.
2. Write CONTROL.ENABLE = 1, then COMMAND.LOAD.
3. Poll COMMAND bit 0 until the load is no longer pending.

At the end of a stream, write COMMAND.FLUSH and poll CORE_STATUS.FLUSH_BUSY. The packet output may still be draining when FLUSH_BUSY falls, which limits when the slot layout can change (Violin-RC interface, section Registers). ALLOWANCE is the number of bytes per block net of packet headers, since the budget counts segment bytes only. BALANCE_CAP limits how much unused budget the block can save up, and so how far a later burst can run over the channel rate. One window of allowance (1,024 times ALLOWANCE) is a reasonable cap for a decoder buffer of that size.

Power
-----

The block has one supply pair, VDD and VSS. The SRAMs' own supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to them inside the block, so the chip brings no separate array supply.

- The supply pins are the TopMetal1 stripes of the block's grid. They run vertically over the full core height, 4.0 um wide at a pitch of 75.6 um, with VDD and VSS 37.8 um apart.
- The block has no shape on TopMetal2. That layer is left to the chip's grid and its signals over the block.
- The chip must feed both nets from its TopMetal2 grid, with vias down onto the TopMetal1 stripes across the whole block, so that every stripe of both nets is fed.

.. list-table:: Power at the workload, finished base database of the RTL repair's rebuild (run signoff_clean_9f881fa)
   :header-rows: 1

   * - figure
     - value
   * - total power at the sustained workload, sign-off's figure
     - 85.65 mW
   * - of which SRAMs
     - 30.78 mW
   * - standard cells at the workload and idle, slow corner (``scripts/idle_power.sh``)
     - 43.625 mW and 5.379 mW (ratio 0.1233)
   * - worst static drop
     - 0.0942% (1.131 mV)

The specification's limit is 2.5% static drop per rail. In the sign-off run every TopMetal1 stripe was fed as an ideal source over its whole length, because no bump or pad plan was given. A real feed reaches the stripes only where the chip's TopMetal2 straps cross them, so it may read higher. The drops of the chip's grid and of the block add, so the chip shares the 2.5% between the two levels.

Only the static drop was analysed. The block holds no decap cells, because decaps placed after routing break the Metal1 spacing rule (M1.b), and the finish stage places fill cells only.

Test
----

Two static pins select the mode. In functional mode ``test_mode`` and ``scan_en`` are both low, and in scan shift both are high, with both clock pins at 25 MHz.

.. list-table::
   :header-rows: 1

   * - pin
     - effect when high
   * - ``test_mode``
     - every clock gate is held open, both reset synchronizers are bypassed, and the SRAMs are deselected
   * - ``scan_en``
     - every flop takes its scan data input, and the AND gates at ``scan_in`` and ``scan_out`` pass the chains

Each ``scan_in`` and ``scan_out`` port passes an AND gate with ``scan_en``, so ``scan_out`` reads 0 whenever ``scan_en`` is low.

Under ``test_mode`` each reset pin reaches its registers directly, so the tester controls every reset and must hold both high while shifting. The sign-off configuration lists the reset pins as released through their synchronizers in mode func, and as driven directly by the tester in mode shift. In shift mode both reset pins meet their 7.5 ns bound through the reset tree (run signoff_clean_9f881fa). The scan simulation pulses both resets with both clocks held low.

.. list-table:: Chains on the finished base netlist of the RTL repair's rebuild (run signoff_clean_9f881fa)
   :header-rows: 1

   * - chain
     - clock
     - ports
     - flops
   * - 0 to 6
     - ``clk_core``
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - 883, 884, 884, 884, 884, 884, 884
   * - 7
     - ``clk_reg``
     - ``scan_in[7]``, ``scan_out[7]``
     - 309

Every flop is an ``sg13g2_sdfrbp_1``. The chains are stitched after global placement in a serpentine order along bands ten rows high, so their lengths follow each placement. Chains 0 to 6 split the ``clk_core`` flops into seven equal stretches, and chain 7 takes every ``clk_reg`` flop. No chain crosses a clock domain, and none ends on a synchronizer's first stage. The SRAMs are in no chain.

``scripts/scan_shift.sh`` traces every chain in the netlist, checks the clock of each flop, and shifts a pseudo-random sequence through every chain in simulation, one clock at a time with the other held low. It passed on the final netlists of the base, eco_a and eco_b in the RTL repair's run (run signoff_clean_9f881fa). Capture and a shift with both clocks running together are not simulated, and the repository generates no test patterns.

Hand-off views
--------------

``make views`` builds the views from the finished database (``build/flow/finish/violin_rc.odb``), and first runs every stage up to finish whose inputs have changed. The finish stage writes the GDS and the netlist beside its database, and ``flow/views.tcl`` writes the other views into ``build/flow/views``. None of the views is committed, and make rebuilds them from a checkout.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - GDS
     - ``build/flow/finish/violin_rc.gds``
     - finish stage, the routed DEF merged by KLayout with the kit's cell and SRAM layouts
   * - netlist
     - ``build/flow/finish/violin_rc.v``
     - finish stage, without fill cells and without supply ports
   * - LEF abstract
     - ``build/flow/views/violin_rc.lef``
     - ``write_abstract_lef``
   * - Liberty timing models
     - ``violin_rc_slow.lib``, ``violin_rc_typ.lib``, ``violin_rc_fast.lib``
     - ``write_timing_model``, one OpenROAD session per corner
   * - parasitics
     - ``violin_rc_slow.spef``, ``violin_rc_typ.spef``, ``violin_rc_fast.spef``
     - one extraction with the kit's rules, scaled per corner
   * - constraints
     - ``violin_rc_func.sdc``, ``violin_rc_shift.sdc``
     - ``write_sdc`` in each mode, with the clock tree built
   * - constraints of the models
     - ``violin_rc_model.sdc``
     - the func SDC without ``set_driving_cell``

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - capacitance scale
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - 1.0
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88

The stream to GDS fails if it loses any via of the DEF, or finds a cell without layout or an orphan cell. The LEF abstract obstructs every layer that the block uses, Metal1 to TopMetal1, over the whole outline apart from the pins, so the chip routes over the block on TopMetal2 only.

Each Liberty model is written in a session of its own, because with several corners loaded the model of one corner takes clock-to-output times from another. The models describe mode func. The model SDC leaves out ``set_driving_cell``, whose cell delay would otherwise be counted into every arc, so the chip times its own drivers into the model's inputs. Timing in shift mode at the chip level uses the netlist, the SPEF and the shift SDC.

The kit's extraction rules hold the nominal model only. The flow extracts once and scales the capacitance of the slow and fast files by the spread of the kit's extraction corners about nominal. Resistance stays nominal in all three files. The routed repair's functional setup figure (-2.497 ns) equals the sign-off command's own, so this extraction and scaling agree with the command's (run record First full sign-off run).

The SDC files are written after the clock tree, so their clocks are propagated and every port delay refers to the register nearest the mean arrival (section Port budgets). That register changes with each layout, so an SDC belongs to the database that it was written from.

Engineering changes
-------------------

The revisions eco_a and eco_b add ECO A and ECO B to the base (Violin-RC engineering changes). Each is a script on the routed base database that leaves macros, pins, the grid and the clock tree as they are, so everything above holds for them too, apart from figures measured on a layout. Their new flops take existing clock leaves and join existing scan chains, so a revision's chains are longer than the base's by its new flops (three in eco_a, ten more in eco_b).

``make views`` writes the same set of views for each revision from its own finished database, with the same script and file names. The GDS and netlist are in ``build/eco/REVISION/flow/finish`` and the other views in ``build/eco/REVISION/flow/views``. ``make eco_views`` builds only these, and ``make base_views`` only the base's. The register map of a revision has the bits that its change adds (Violin-RC interface, section Engineering changes).

Status
------

The revision of record is eco_b. The base's figures come from the RTL repair's run (run signoff_clean_9f881fa, repeated from an empty build folder as run signoff_clean_80f1ef5), and the revisions' from their layouts with the ECO scripts of d0bf8da on that base (runs eco_a_d0bf8da and eco_b_d0bf8da), unless a section names another. All three are signed off, with SIGNOFF PASS (README, section Targets; Violin-RC engineering changes, section Present layouts). The git tag ``v1.1`` holds earlier layouts of the revisions, which are not signed off. For an integration these points are open:

- The clock report fails its spread target at the slow corner on all three revisions (0.618 ns on the base against 0.346 ns). The insertion delays of section Clocks hold, and the spread is inside the block.
- The static drop was fed over the block's own TopMetal1 stripes (section Power). A drop with the chip's real feed has not been computed.
- The DRC of the GDS took the SRAMs as the kit's black boxes and did not check density. The GDS holds no metal fill.
- The models of 4312809 had setup and hold checks at the inputs as single values with no input-slew index, so a slow input edge from the chip was not seen by the model. The models of the RTL repair's run have not been inspected for this, and no run has compared the models with the timing of the netlist and SPEF.
