Idle power against full load
============================

The specification allows idle standard-cell power (no records, both clocks running) of at most 15% of the power at full load. ``scripts/idle_power.sh`` measures it on a netlist written from the database. The bench runs ``idle`` and ``workload`` on that netlist in Verilator, with cell models written from the typical Liberty. A second run of each dumps a VCD of its window, the bench's own idle window (``idle_from_ns`` to ``idle_to_ns``) and the sustained load (``load_from_ns`` to ``load_to_ns``), in which the window is full and every group of 16 records starts an update. OpenROAD then reads the corner's Liberty (slow by default), the parasitics and the dump, and splits power into standard cells and the nine SRAMs. The run fails below 95% annotated pins.

No routed database existed yet, so every figure here uses placement parasitics and is an estimate. The record run needs the views stage's SPEF.

First runs
----------

The first dump annotated 34.9% of the pins. Yosys names most cells with a leading underscore (``_46859_``), and Verilator leaves such names out of a VCD unless it is built with ``--trace-underscore``. The script now builds with it, and every later dump annotated all 179,055 pins.

On the global-placement database the ratio came out at 0.75 (87.2 mW idle, 115.9 mW at load). That database has no clock tree, so every ungated flop sees a clock slew of 26 to 30 ns, and the Liberty's internal power at that slew is far outside its tables. Figures from before the clock tree mean nothing here.

Clock-tree database
-------------------

On ``build/flow/cts/violin_rc.odb`` (typical corner, placement parasitics):

.. code-block:: text

   run       window_ns             cells_mw    srams_mw  annotated
   idle      18635-142194            17.341       0.042     1.0000
   workload  1073441-1195729         54.849      30.558     1.0000
   idle over full load, standard cells: ratio 0.3162, limit 0.15
   IDLE_POWER FAIL

Idle power is 9.4 mW in flops and 7.9 mW in the clock tree. Of 6,485 flops, 1,792 are clocked while idle:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - clocked in idle
     - idle mW
   * - segment fetch
     - 663
     - 663
     - 3.82
   * - intake
     - 635
     - 320
     - 1.84
   * - search controller
     - 353
     - 121
     - 0.70
   * - splicer
     - 233
     - 75
     - 0.43
   * - register port
     - 158
     - 154
     - 0.17
   * - lanes (four)
     - 1,984
     - 58
     - 0.33
   * - top level and the rest
     - 2,459
     - 401
     - 2.1

The segment fetch has no clock gate, so all of its flops are clocked in every cycle, 448 of them in the return ring (``ring_data``). The clock tree's share (7.9 mW, 14% of the load figure) is the trunk and the branches to ungated flops, so gating flops also removes the tree below their gates. The RTL is frozen, and no fix has been made. The ratio will be measured again on the finished database with extracted parasitics.

Finished database
-----------------

On ``build/flow/finish/violin_rc.odb`` of commit 4312809, with the views stage's typical SPEF (extracted):

.. code-block:: text

   corner typ, parasitics from violin_rc_typ.spef
   run       window_ns             cells_mw    srams_mw  annotated
   idle      18635-142194            17.560       0.042     1.0000
   workload  1073441-1195729         57.312      30.558     1.0000
   idle over full load, standard cells: ratio 0.3064, limit 0.15
   IDLE_POWER FAIL

The extracted figures stand within 2% of the estimate on the clock-tree database for idle, and the ratio misses the target for the same reason.

RTL change for idle
-------------------

The report line ``idle over full load, standard cells: ratio 0.3064, limit 0.15`` on the finished database asks for an RTL change. We gate every unit that idles, keeping every register name:

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - flops off the free clock
   * - segment fetch
     - a clock gate of its own, enabled from the new register ``enable`` while the packet builder will be clocked, a request or a return is in flight, or the drain after reset runs
     - 723
   * - packet builder
     - its gate enable one cycle early (``wanted``) goes to the segment fetch
     - 0
   * - splicer
     - gate enable from the new register ``clock_enable`` (``wanted`` or ``cs_valid``), the output buffer on the gated clock
     - 148
   * - intake
     - record fields, skid entry and ``discarded_count`` on the hull engine's gate, which a beat taken at the port also opens
     - 256
   * - search controller
     - ``over_budget``, ``commit_base``, ``threshold_load`` and ``last_threshold`` on the datapath clock
     - 36

The fetch gate's enable register has no reset, because a flop that resets high maps to an inverted flop and an inverter here and the tree script needs the enable straight from a register. The drain holds the enable high through a reset.

Before committing, the changed RTL ran all twelve bench runs (``FIGURE update_cycles 1680``), with port traces at every edge of both clocks identical to the frozen RTL's in every run, ``scripts/xcheck_reset.sh`` passed, and ``signoff run --only design,bench,mutants,coverage`` passed with the same six survivors as before. The flow through global placement with ``check_floorplan`` and the early sign-off passed too. Through the clock tree, with placement parasitics, the ratio came to 0.117 (6.00 mW idle, 51.08 mW at load), and 640 flops stay on the free-running clocks against 1,801 before. The routed flow has not been run on the changed RTL, so the 0.117 is an estimate, and functional setup after the tree read -0.015 ns there (from ``cfg_drain_cycles`` to ``drain_count`` behind the new gate) against +0.018 ns before.

Routed database
---------------

On the finished database of 28f4530, which carries the RTL change, with the extracted SPEF at the typical corner, ``scripts/idle_power.sh`` passes:

.. code-block:: text

   run       window_ns             cells_mw    srams_mw  annotated
   idle      18635-142194             6.634       0.042     1.0000
   workload  1073441-1195729         54.657      30.558     1.0000
   idle over full load, standard cells: ratio 0.1214, limit 0.15
   IDLE_POWER PASS

The ratio was 0.306 on the finished database of 4312809, before the change.

Self-test
---------

``scripts/idle_power.sh --selftest`` takes the dumps of a finished run. It failed, as it must, on a missing SPEF and on a copy of the idle dump in which the scopes of the cells that Yosys named were renamed (36.7% of pins annotated, 95% needed).

Slow corner
-----------

The requirements set their targets at the slow corner (1.08 V, 125 C), and the script measured at the typical corner until d035a06, so the target was checked at a weaker condition than the one required. It now reads the slow corner's Liberty and SPEF unless ``POWER_CORNER`` names another. On the finished databases of the RTL repair's rebuild, with the views' extracted parasitics (run signoff_clean_9f881fa):

::

   revision  corner  idle (mW)  full load (mW)  ratio
   base      slow    5.379      43.625          0.1233
   eco_a     slow    5.389      43.771          0.1231
   eco_b     slow    5.461      43.869          0.1245
   base      typical 6.699      54.544          0.1228   (release 1.0, run signoff_clean_5d0e0ea)

Power falls at the slow corner because the supply is lower, and the ratio moves by less than 0.002. All three are within 0.15. No typical-corner figure was made on the new databases.

Not checked
-----------

- The activity comes from a zero-delay simulation, so glitches are not counted.
- The workload window is the bench's sustained load. The sign-off configuration's power table names no window, so the sign-off's own power figure is averaged over the whole run, including the first millisecond in which the window fills.
