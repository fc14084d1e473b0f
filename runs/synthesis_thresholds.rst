First synthesis and the choice of THRESHOLDS
============================================

The plan sets THRESHOLDS, the number of thresholds that a search pass sums at once, to the allowed value nearest 31,000 cells after the first synthesis. We synthesized the full RTL at the planned value of 7 and at 6 with the flow's own script (``make synth``, ABC mapped for delay at 7.5 ns, ABC buffers counted apart and removed again before placement).

.. list-table::
   :header-rows: 1

   * - THRESHOLDS
     - logic cells
     - flops
     - cell area without ABC buffers (um2)
     - longest update (bench ``workload``)
   * - 7
     - 44,195
     - 6,808
     - 658,295
     - 1,688 cycles
   * - 6
     - 41,049
     - 6,485
     - 615,474
     - 1,680 cycles

Both counts lie above the planned 31,000 cells, so 6, the smallest allowed value, is the nearest, and the design uses it from here on. One threshold costs about 3,100 cells in this mapping, where the plan assumed 1,650. A mapping for area instead of delay gave about 35,000 cells at T = 7, which shows how far synthesis settings alone move the count.

The excess over the plan's estimates sits in the fixed parts of the units rather than in the lanes:

- the window's cross-lane and pair registers and adders, budget compares, probe forming and the balance (about 2,500 cells over the plan's controller),
- the packet builder's 48-entry leaf table and tag tree state (about 7,000 cells against 5,500),
- the segment fetch return buffer of eight 64-bit words (about 2,500 cells against 800).

Nothing was left out and no logic was added for size. The locked ceiling of 62,000 cells is met with room. Both update lengths are under the 1,800-cycle limit, and T = 6 keeps the six passes of T = 7.

The commits named in the runs table hold the RTL of these runs. The counts come from ``build/flow/synth/cells.txt``.
