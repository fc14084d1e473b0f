# Violin-RC

Violin-RC is the rate controller and codestream builder of an HTJ2K (JPEG 2000 Part 15) constant-bit-rate broadcast encoder. It takes one record per 32x32 code-block from the HT block coders, keeps the newest 1,024 blocks in a sliding window of eight SRAMs, and every 16 blocks searches the distortion-per-byte threshold at which the window fits a running byte budget. The 16 oldest blocks are then truncated at that threshold, and each complete precinct is coded as a packet (tag trees, pass counts, length codes, bit stuffing) and spliced with the segments read back from the chip's segment buffer into a 64-bit codestream. The block is flat, in IHP SG13G2, with 41,517 logic cells and nine single-port SRAMs, at 133 MHz.

![finished layout](doc/images/layout.png)

The design is not signed off. The build of b45a6ba, from an empty build folder at eight threads, was taken on from its routed repair by the routed ECO stage of ff6f1d8 in two rounds (runs route_eco_b45a6ba_7 and route_eco_2_b45a6ba, run record Timing closure, fourth pass). Sign-off of that finished database in the build folder, with `--record`, ended SIGNOFF OPEN with 28 checks passed and electrical open under its pending row (run signoff_ff6f1d8). Setup is met in both modes at every corner (func +0.020 ns at the slow corner), hold is met (+0.017 ns at the fast corner), and every clock pin is within its slew limit. One pin stays over its Liberty capacitance limit: the output of `u_window.accumulate_clear` drives 379 fF against 300, and every fix tried so far took hold from the hold-padded loads behind it (signoff/pending). The project's clock report fails on the spread of the core clock's arrivals (0.985 ns against 0.346 ns at the slow corner), whose late tail is lane 3's gated tree across its length SRAM row. Idle power, IR drop, DRC, LVS, antenna, scan shift, the reset check and the function checks pass.

The two rounds ran as OpenROAD commands in a copy of the build folder, while sign-off read the first round's finished database, and their databases came back into the build folder under the stamps that make writes for them. `make finish base_views` and the commands of `make base_signoff` then ran there. No single `make signoff` from a clean checkout has run, and the revisions eco_a and eco_b are not signed off on this base (section ECO revisions below).

## Targets

Figures come from the build of b45a6ba finished by the routed ECO of ff6f1d8 (runs/runs.csv row signoff_ff6f1d8): the sign-off command on the finished database and the project's own scripts after it, unless the run column names another.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 133 MHz (7.5 ns), slow corner, 0.23 ns uncertainty, 5% OCV | func +0.020 ns on 14,332 endpoints and shift +2.614 ns at the slow corner; typical +1.646 ns, fast +2.183 ns (func); no endpoint fails | sign-off slack | met |
| recovery | same | met in both modes through the reset tree of flow/reset_tree.tcl (worst +0.239 ns, shift, slow corner) | sign-off slack | met |
| hold | 0.05 ns uncertainty, every corner | met in both modes (+0.017 ns at the fast corner) | sign-off slack | met |
| clock pin slew | 150 ps at the typical corner | met on all 6,513 pins; lane 3's `commit_block[40]` and `[44]` have a leaf buffer of their own on their side of the length SRAM row, and `drain_count[8]` hangs on the leaf beside it | sign-off clocks | met |
| port skew | registers on port paths within 300 ps of the mean arrival | met; `u_block_path.u_intake.engine_enable` now hangs on its band's ungated root | sign-off clocks | met |
| clock spread | 0.346 ns, 1st to 99th percentile of `clk_core` arrivals (physical design note) | 0.985 ns slow, 0.496 ns fast; insertion 2.283 ns slow, 1.013 ns fast; `clk_reg` 0.169 ns; the late tail is lane 3's gated tree, whose center-band leaves hang on branch buffers across the length SRAM row | `scripts/clock_report.tcl` | open |
| electrical | Liberty slew and capacitance, fanout 8 | one pin over: `u_window.accumulate_clear` Q drives 379, 341 and 304 fF against 300 at the slow, typical and fast corners; every slew limit met; every scan port has its buffer | sign-off electrical | open |
| register port and scan shift | 25 MHz, asynchronous to the core clock | constrained and excepted as specified | sign-off sdc, constrained, exceptions | met |
| port budgets | records 2.8 ns, segments 4.1 in / 3.8 out, codestream 3.0, register port 18 | in the SDC from the mean clock arrival | sign-off sdc | met |
| update cycles | 1,800 at most | 1,680 (THRESHOLDS 6) | bench `workload` | met |
| block rate | 0.97 M blocks/s | 0.973 M blocks/s, no stall of `rec_ready` | bench `workload` | met |
| size | 41,517 logic cells at THRESHOLDS 6 (planned about 31,000, ceiling 62,000) | 41,517 logic cells at THRESHOLDS 6 with lane registers kept apart, 41,049 before, 44,195 at 7 | synth_keepdc, synth_t6, synth_t7 | under the ceiling |
| macros | 794,900 um2 of SRAM | nine SRAMs, 794,932 um2 | sign-off macros | met |
| utilization, shape | 46% at start, about 3:2 | 46.0%, aspect 1.605; core 1,849.92 x 1,152.90 um, die 1,870.08 x 1,175.58 um (2.198 mm2) | floorplan | met |
| edges and layers | records west, segments north, codestream east, register port and scan south; signals Metal2 to Metal5, grid on Metal5 and TopMetal1 | all 330 pins on their edges and layers; nothing on TopMetal2; scan ports through their buffers | `make check_floorplan`, sign-off routing | met |
| routing | no marker, no antenna violation | 0 router markers, 0 antenna nets | sign-off routing, antenna | met |
| static IR drop | 2.5% per rail | 0.07% on VDD (0.85 mV) and 0.12% on VSS (1.39 mV) at the workload's power, fed over the block's TopMetal1 straps | sign-off ir | met |
| idle power | at most 15% of full load | 0.1213 (6.624 mW idle, 54.589 mW at load in standard cells, typical corner, extracted) | `scripts/idle_power.sh` | met |
| scan | every chain shifts | eight chains (886 or 887 flops, 309 on clk_reg) pass on the final netlist | `scripts/scan_shift.sh` | met |
| reset | no control output unknown after reset | 2,475 samples over 400 core cycles | `scripts/xcheck_reset.sh` | met |
| DRC, LVS | clean, no waiver | DRC 0 violations (SRAMs as the kit's black boxes, density not checked); LVS clean (SRAMs as the kit's black boxes) | sign-off drc, lvs | met |
| power at the workload | reported | 85.1 mW, of which SRAMs 30.56 mW (typical corner, from the idle power measurement); sign-off's figure 86.24 mW | `scripts/idle_power.sh`, sign-off power | reported |

The size is 41,517 logic cells rather than the planned 31,000, because THRESHOLDS 6 is the smallest value that meets the update limits in this architecture. The bench measured 1,680 cycles at 6 and 1,688 at 7, both with six passes. At 4 and 5 a search takes seven passes and at 3 eight, and each pass beyond six adds at least 249 cycles to the measured 1,680, which puts the update over its limit (1,800 cycles, or 2,150 at 3). No update was measured at 3 to 5, which needs a `workload` run on the RTL built at those values (Violin-RC specification, section Size).

RTL freeze is declared at commit 2aff5b9. Since then the RTL has changed twice, each for a reason from a report: the THRESHOLDS default set to 6 (8c6a71d, synthesis size) and clock gating of the idle units (a244a1e, idle power 0.306 against 0.15 on the finished database). The routed figures above carry both changes.

## ECO revisions

eco_a adds ECO A (KEEP_SHORT) to the base, and eco_b adds ECO B (the over-budget count at 0x34) to eco_a. Both are scripted changes on the routed database (eco/eco.mk, Violin-RC engineering changes, section Layout), laid out on a fixed copy of the finished base of the flow of 28f4530 (runs eco_a_c516cd8 and eco_b_97813e9). Neither is signed off, and release 1.0 is not tagged. The figures below are theirs. On the finished base of ff6f1d8, eco_a's patch adds 337 cells (345 with the repair's buffers), removes 32 base cells and moves 14 (run eco_a_ff6f1d8_patch), so it stays over the 300-cell limit. Its sizing step estimates func setup at -1.186 ns on that base, against -3.099 ns signed off on the old one, but its layout stopped in the antenna round, and eco_b was not laid out on it.

| target | eco_a | eco_b |
|---|---|---|
| cells added or moved, at most 300 | 399 (366 added, 33 moved): over | 191 (95 added, 96 moved) |
| equivalence with the patched RTL, frozen macros, pins, grid and tree | pass | pass (frozen in a second run, after two antenna diodes were taken off its exception list) |
| func setup, slow corner | -3.099 ns, TNS -415.2 ns | -9.505 ns, TNS -852.4 ns |
| shift setup, slow corner | +0.207 ns | -0.197 ns |
| hold, fast corner | +0.024 ns | +0.024 ns |
| router markers, antenna nets | 0, 0 | 0, 0 |
| electrical (slew over, slow corner) | 376 pins | 471 pins |
| scan shift, eight chains | pass | pass |
| idle power ratio | 0.1205 | 0.1217 |
| IR drop | 0.121% | 0.121% |
| DRC, LVS | 0, clean | 0, clean |
| sign-off verdict | SIGNOFF FAIL: 25 passed; slack, clocks and electrical open under their rows since; power and IR stopped on a misnamed workload run and passed in a later run with `--record` | SIGNOFF FAIL: 27 passed (equiv, bench, gatesim, mutants, DRC, LVS, power, IR, record among them); slack, clocks and electrical open under their rows since; frozen failed on two listed antenna diodes and passed in a rerun without them |

eco_a's misses are those of its base plus 0.4 ns on the lane path that its select gates lengthen, and its count is over because the patch copies the rows of each lane's select. eco_b's misses come from 96 base cells moved aside for its flops at the crowded foot of the spine, whose rerouted nets take detours. The views of both are built by `make eco_views`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `violin_rc` |
| tb/ | self-checking top-level testbench, twelve runs |
| model/ | reference model and the generator of the test cases |
| tests/cases/ | test cases written by the generator |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, physical design, integration notes, design review |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`, the pictures need xvfb-run and ImageMagick, and the layout ECOs need the z3 solver (Debian package z3). The sign-off is the installed `signoff` command, which is a required tool: only its verdict SIGNOFF PASS signs the design off.

`build/` holds every result and is not part of the repository. Make it a link to a scratch folder before the first run, for example `ln -s /var/cache/violin_rc/build build`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/violin_rc.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench runs on the RTL (scripts/bench.sh) |
| `make synth`, `scan`, `floorplan`, `global_place`, `place`, `cts`, `global_route`, `route`, `route_repair`, `route_eco` (both rounds of the routed ECO), `finish` | the flow up to that stage; a stage runs again only when the content of its inputs changes |
| `make images`, `doc_images` | pictures of the floorplan, placement, congestion and finished layout, and their reduced copies in doc/images |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for hand-off, for the base, eco_a and eco_b (`base_views`, `eco_views`) |
| `make signoff` | everything from a clean checkout to GDS, then the full sign-off and the project's own checks, first for the base and then for eco_a and eco_b |
| `make model` | regenerates the test cases from the reference model |
| `make eco_layout`, `eco_signoff`, `eco_checks` | ECO A and ECO B on the routed base database (eco/eco.mk, doc/eco.rst), their sign-off runs, and idle power and the clock report on each |

`THREADS` (default 8) pins the thread count of every OpenROAD stage, so that runs repeat exactly.
