# Violin-RC

Violin-RC is the rate controller and codestream builder of an HTJ2K (JPEG 2000 Part 15) constant-bit-rate broadcast encoder. It takes one record per 32x32 code-block from the HT block coders, keeps the newest 1,024 blocks in a sliding window of eight SRAMs, and every 16 blocks searches the distortion-per-byte threshold at which the window fits a running byte budget. The 16 oldest blocks are then truncated at that threshold, and each complete precinct is coded as a packet (tag trees, pass counts, length codes, bit stuffing) and spliced with the segments read back from the chip's segment buffer into a 64-bit codestream. The block is flat, in IHP SG13G2, with 41,517 logic cells and nine single-port SRAMs, at 133 MHz.

![finished layout](doc/images/layout.png)

The pictures in doc/images (layout, floorplan, placement, and the congestion after placement and after global routing) are those of the finished database of run route_split_7beb6cb, made with the commands of `make doc_images`. That database equals the closing run's byte for byte (same DEF).

The base design is signed off. `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout (run signoff_clean_11eb5b1; run record Clean rebuild and sign-off, section Sixth rebuild) gave **SIGNOFF PASS** for `violin_rc` in func and shift, with 29 checks passed and lock, DRC, LVS, routing, antenna, electrical, clocks, slack, IR, power, equiv, gatesim, bench, mutants and coverage among them. runs/signoff.csv holds its figures. The project's reset check, floorplan check, scan shift and idle power measurement pass. The clock report fails at the slow corner: `clk_core` arrivals spread 0.668 ns against the 0.346 ns target of the physical design note (pending row clock_spread). The fast corner meets it with 0.279 ns. The make target therefore ends with an error, and so do the revisions' parts (section ECO revisions).

The run started in a clone of 7beb6cb with `build/` linked to an empty folder. The clone was fast-forwarded to 5a8e89e before the split-net stage began, and to 11eb5b1 before the base's sign-off and the revisions began. Every stage up to the second routed ECO round has the same inputs at all three commits. Those stages repeated the earlier clean rebuilds to the last digit at eight threads. The split-net stage puts every register within 0.05 ns of setup behind clock buffers of its own (7beb6cb), since each of its reroutes moves endpoints that met by picoseconds. Hold is thin: +0.0014 ns at the fast corner, on the intake's input registers `port_data`, which lose their margin in the stage's last reroutes.

## Targets

Figures come from the closing clean rebuild (commit 11eb5b1): sign-off run signoff_clean_11eb5b1 and the project's scripts in the same `make signoff`, unless the run column names another.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 133 MHz (7.5 ns), slow corner, 0.23 ns uncertainty, 5% OCV | func +0.0457 ns at the slow corner (TNS 0), +1.519 ns typical, +2.126 ns fast; shift +0.801 ns slow, +3.238 ns typical, +4.560 ns fast | sign-off slack | met |
| recovery | same | met in both modes through the reset tree of flow/reset_tree.tcl | sign-off slack | met |
| hold | 0.05 ns uncertainty, every corner | met in both modes: +0.0014 ns fast (the intake's `port_data` input registers), +0.0485 ns typical, +0.0933 ns slow | sign-off slack | met, thin at the fast corner |
| clock pin slew | 150 ps at the typical corner | met | sign-off clocks | met |
| port skew | registers on port paths within 300 ps of the mean arrival | met | sign-off clocks | met |
| clock spread | 0.346 ns, 1st to 99th percentile of `clk_core` arrivals (physical design note) | 0.668 ns slow, 0.279 ns fast; insertion 2.414 ns slow, 1.064 ns fast; `clk_reg` 0.207 / 0.081 ns against 1.89; one root a gate gave 1.144 / 0.588 ns at route from the same placement (route_607165f) | `scripts/clock_report.tcl` | open at the slow corner |
| electrical | Liberty slew and capacitance, fanout 8 | every pin within its limits in both modes | sign-off electrical | met |
| register port and scan shift | 25 MHz, asynchronous to the core clock | constrained and excepted as specified | sign-off sdc, constrained, exceptions | met |
| port budgets | records 2.8 ns, segments 4.1 in / 3.8 out, codestream 3.0, register port 18 | in the SDC from the mean clock arrival | sign-off sdc | met |
| update cycles | 1,800 at most | 1,680 (THRESHOLDS 6) | bench `workload` | met |
| block rate | 0.97 M blocks/s | 0.973 M blocks/s, no stall of `rec_ready` | bench `workload` | met |
| size | 41,517 logic cells at THRESHOLDS 6 (planned about 31,000, ceiling 62,000) | 41,517 logic cells at THRESHOLDS 6 with lane registers kept apart, 41,049 before, 44,195 at 7 | synth_keepdc, synth_t6, synth_t7 | under the ceiling |
| macros | 794,900 um2 of SRAM | nine SRAMs, 794,932 um2 | sign-off macros | met |
| utilization, shape | 46% at start, about 3:2 | 46.0%, aspect 1.605; core 1,849.92 x 1,152.90 um, die 1,870.08 x 1,175.58 um (2.198 mm2) | floorplan | met |
| edges and layers | records west, segments north, codestream east, register port and scan south; signals Metal2 to Metal5, grid on Metal5 and TopMetal1 | all 330 pins on their edges and layers; nothing on TopMetal2; scan ports through their buffers | `make check_floorplan`, sign-off routing | met |
| routing | no marker, no antenna violation | 0 router markers, 0 antenna nets | sign-off routing, antenna | met |
| static IR drop | 2.5% per rail | 0.0695% (0.834 mV) at the workload's power, fed over the block's TopMetal1 straps | sign-off ir | met |
| spine utilization | reported, in 40 um bins | 79.3% over the spine's rows, median bin 79.8%, largest 92.9% (foot of the spine), 7 of 203 bins at 90% or more; core 76.1%, fill left out | `scripts/spine_utilization.tcl` | reported |
| idle power | at most 15% of full load | 0.1228 (6.699 mW idle, 54.544 mW at load in standard cells, typical corner, extracted) | `scripts/idle_power.sh` | met |
| scan | every chain shifts | eight chains (886 or 887 flops, 309 on clk_reg) pass on the final netlist | `scripts/scan_shift.sh` | met |
| reset | no control output unknown after reset | 2,475 samples over 400 core cycles | `scripts/xcheck_reset.sh` | met |
| DRC, LVS | clean, no waiver | DRC pass (SRAMs as the kit's black boxes, density not checked); LVS clean (SRAMs as the kit's black boxes) | sign-off drc, lvs | met |
| power at the workload | reported | sign-off's figure 86.19 mW, of which SRAMs 30.79 mW; 54.544 mW in standard cells and 30.558 mW in SRAMs from the idle power measurement (typical corner) | sign-off power, `scripts/idle_power.sh` | reported |

The size is 41,517 logic cells rather than the planned 31,000, because THRESHOLDS 6 is the smallest value that meets the update limits in this architecture. The bench measured 1,680 cycles at 6 and 1,688 at 7, both with six passes. At 4 and 5 a search takes seven passes and at 3 eight, and each pass beyond six adds at least 249 cycles to the measured 1,680, which puts the update over its limit (1,800 cycles, or 2,150 at 3). No update was measured at 3 to 5, which needs a `workload` run on the RTL built at those values (Violin-RC specification, section Size).

RTL freeze is declared at commit 2aff5b9. Since then the RTL has changed twice, each for a reason from a report: the THRESHOLDS default set to 6 (8c6a71d, synthesis size) and clock gating of the idle units (a244a1e, idle power 0.306 against 0.15 on the finished database). The routed figures above carry both changes.

## ECO revisions

eco_a adds ECO A (KEEP_SHORT) to the base, and eco_b adds ECO B (the over-budget count at 0x34) to eco_a. Both are scripted changes on the routed database (eco/eco.mk; Violin-RC engineering changes, section Layout). Since 176feca a buffer stage between the patch and the sizing buffers the patch's long nets that it finds on the extraction. Neither revision is signed off, and release 1.0 is not tagged.

The closing `make signoff` (run signoff_clean_11eb5b1) laid out both revisions on the signed-off base and built the views of all three. The figures below come from its layouts. eco_a's sign-off was run beside the make on the same checkout and files (`-j 4`), and the make's own eco_a sign-off was stopped so that eco_b's could start. Without `--record`, each revision's record check compares with the figures of its earlier layouts.

| target | eco_a | eco_b |
|---|---|---|
| cells added or moved, at most 300 | 415 (409 added: 346 from the patch with 3 flops, 13 repair buffers, 11 buffers on long nets, 39 antenna diodes; 6 moved): over | 276 (189 added: 77 from the patch with 9 flops, 12 repair buffers, 76 buffers on long nets, 24 antenna diodes; 87 moved): within |
| equivalence with the patched RTL, frozen macros, pins, grid and tree | pass | pass |
| func setup, slow corner | -1.1594 ns, 24 endpoints, TNS -7.041 ns (lane 1 `read_slopes[33]` to `selected_length[82]`) | -7.9594 ns, 77 endpoints, TNS -241.6 ns (`op_address[0]` to `core_read_data[27]`); typical -1.2408 ns |
| shift setup, slow corner | +0.7672 ns | +0.5248 ns |
| hold, fast corner | +0.0017 ns | +0.0004 ns |
| electrical | met | open: slew over the limit on 22 pins and capacitance on 8 at the slow corner (worst 10.13 ns, 550.4 fF), at the foot of the spine |
| clocks | open: the new flop `control_keep_short` at 152.72 ps of clock slew against 150 at typical | open: `control_keep_short`, kept from eco_a, at 154.81 ps |
| router markers, antenna nets, DRC, LVS | 0, 0, pass, clean | 0, 0, pass, clean |
| scan shift, eight chains | pass | pass |
| IR drop, power | 0.0701% (0.841 mV), 86.67 mW | 0.0701% (0.841 mV), 86.77 mW |
| idle power, at most 15% of full load | 0.1221: met | 0.1231: met |
| clock spread, 0.346 ns at the slow corner (project target) | 0.673 ns: open | 0.676 ns: open |
| sign-off verdict | SIGNOFF FAIL: 28 passed; slack and clocks open under their rows; record failed against the figures of the earlier layout | SIGNOFF FAIL: 27 passed; slack, clocks and electrical open under their rows; record failed against the figures of the earlier layout |

eco_a misses setup on the base's most critical lane, where four new gates of the select row follow a base chain of rebuffer cells, and its count is over because the patch copies logic of each lane's select rows. eco_b's misses come from the 87 base cells moved aside for its flops at the crowded foot of the spine, whose rerouted nets take detours. The views of both are built by `make eco_views` (section Hand-off views).

## Hand-off views

`make views` writes them for each revision, and none is committed. The base's are in build/flow/views and build/flow/finish, and each revision's in build/eco/REVISION/flow/views and build/eco/REVISION/flow/finish:

| view | file |
|---|---|
| GDS | `finish/violin_rc.gds` |
| netlist | `finish/violin_rc.v` |
| LEF abstract | `views/violin_rc.lef` |
| Liberty timing models, slow, typical and fast, each written in an OpenROAD session of its own | `views/violin_rc_{slow,typ,fast}.lib` |
| SPEF per corner | `views/violin_rc_{slow,typ,fast}.spef` |
| SDC per mode, and the functional SDC without `set_driving_cell` that the models are written from | `views/violin_rc_{func,shift}.sdc`, `views/violin_rc_model.sdc` |

The closing `make signoff` built them for the base, eco_a and eco_b. The integration notes (doc/integration.rst) give the pins, the timing views, power, reset and test modes, and what the chip must provide.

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
| `make synth`, `scan`, `floorplan`, `global_place`, `place`, `cts`, `global_route`, `route`, `route_repair`, `route_eco` (both rounds of the routed ECO), `route_split` (split nets, delay cells and buffers before far loads), `finish` | the flow up to that stage; a stage runs again only when the content of its inputs changes |
| `make images`, `doc_images` | pictures of the floorplan, placement, congestion and finished layout, and their reduced copies in doc/images |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for hand-off, for the base, eco_a and eco_b (`base_views`, `eco_views`) |
| `make signoff` | everything from a clean checkout to GDS, then the full sign-off and the project's own checks, first for the base and then for eco_a and eco_b |
| `make model` | regenerates the test cases from the reference model |
| `make eco_layout`, `eco_signoff`, `eco_checks` | ECO A and ECO B on the routed base database (eco/eco.mk; Violin-RC engineering changes, section Layout), their sign-off runs, and idle power and the clock report on each |

`THREADS` (default 8) pins the thread count of every OpenROAD stage, so that runs repeat exactly.
