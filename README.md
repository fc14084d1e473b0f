# Violin-RC

Violin-RC is the rate controller and codestream builder of an HTJ2K (JPEG 2000 Part 15) constant-bit-rate broadcast encoder. It takes one record per 32x32 code-block from the HT block coders, keeps the newest 1,024 blocks in a sliding window of eight SRAMs, and every 16 blocks searches the distortion-per-byte threshold at which the window fits a running byte budget. The 16 oldest blocks are then truncated at that threshold, and each complete precinct is coded as a packet (tag trees, pass counts, length codes, bit stuffing) and spliced with the segments read back from the chip's segment buffer into a 64-bit codestream. The block is flat, in IHP SG13G2, with 41,517 logic cells and nine single-port SRAMs, at 133 MHz.

![finished layout](doc/images/layout.png)

The pictures in doc/images (layout, floorplan, placement, and the congestion after placement and after global routing) are those of the finished base database of run route_split_7beb6cb, made with the commands of `make doc_images`. That database equals the closing run's of 11eb5b1 byte for byte (same DEF), and the release run's base repeats its timing figures to the last digit; the release run's DEF was not compared with it, and no picture of eco_a or eco_b is committed.


## Release 1.0

Release 1.0 is the git tag `v1.0` on commit 1f524c0, and its revision of record is eco_b: the base with ECO A (KEEP_SHORT) and ECO B (the over-budget count at 0x34). The figures of this README come from one `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clone with `build/` linked to an empty folder (run signoff_clean_5d0e0ea; run record Clean rebuild and sign-off, section Seventh rebuild), unless a row names another run. runs/signoff.csv holds the figures that its `--record` wrote for all three revisions.

| revision | content | sign-off verdict | cells added or moved by the ECO (limit 300) |
|---|---|---|---|
| base | the frozen design | **SIGNOFF PASS**, 29 checks passed | none |
| eco_a | base and ECO A | SIGNOFF FAIL: 28 passed; slack open under its row; electrical failed, with no row listed at the time of the run (row added since) | 253: 238 added (176 from the patch with 3 flops, 18 repair buffers, 38 buffers on long nets, 6 antenna diodes), 15 moved; 19 removed, 2 resized in place |
| eco_b | eco_a and ECO B | SIGNOFF OPEN: 26 passed; slack, electrical, routing and LVS open under their rows | 209: 161 added (73 from the patch with 9 flops, 15 repair buffers, 67 buffers on long nets, 6 antenna diodes), 48 moved; 26 removed, 22 resized in place |

The base is signed off, and so is nothing else: eco_a misses func setup by 0.252 ns at the slow corner on the hull engine's new test into the store SRAM, and two pins over their slew and capacitance limits; eco_b misses func setup by 7.09 ns and shift recovery by 0.406 ns on the register file's read decode at the foot of the spine, 40 pins over the slew limit there, and its router left 5 shorts of one buffer net with the Metal5 supply stripes, which LVS sees. Each open item stands in signoff/pending with its figures and cause. The project's own checks pass on all three revisions (reset check on the base, floorplan check, scan shift on eight chains, idle power), apart from the clock report, which fails at the slow corner on every revision: `clk_core` arrivals spread 0.668 ns on the base against the 0.346 ns target of the physical design note (pending row clock_spread), and the fast corner meets it. The make target therefore ends with an error.

## Targets

| target | limit | base | eco_a | eco_b | measured by |
|---|---|---|---|---|---|
| core clock, setup | 133 MHz (7.5 ns), slow corner, 0.23 ns uncertainty, 5% OCV | func +0.0457 ns slow (TNS 0), +1.519 ns typical, +2.126 ns fast; shift +0.801 / +3.238 / +4.560 ns: met | func -0.2518 ns slow (15 endpoints, TNS -0.984 ns), +1.518 ns typical, +2.125 ns fast; shift +0.786 / +3.224 / +4.551 ns: open | func -7.090 ns slow (52 endpoints, TNS -181.4 ns), -0.898 ns typical, +2.124 ns fast; shift -0.406 ns slow (recovery from `rst_core_n`, 470 endpoints), +2.479 / +4.078 ns: open | sign-off slack |
| hold | 0.05 ns uncertainty, every corner | +0.0014 ns fast (the intake's `port_data` input registers), +0.0485 ns typical, +0.0933 ns slow, both modes: met, thin at the fast corner | +0.0020 / +0.0471 / +0.0912 ns (fast, typical, slow): met | +0.0013 / +0.0465 / +0.0902 ns: met | sign-off slack |
| recovery | as setup | met in both modes through the reset tree of flow/reset_tree.tcl | met | func met; shift misses (in the setup row) | sign-off slack |
| clock pin slew, port skew | 150 ps at the typical corner; port registers within 300 ps of the mean arrival | met | met (the new `control_keep_short` at 60 ps of clock slew at the slow corner) | met | sign-off clocks |
| electrical | Liberty slew and capacitance, fanout 8 | every pin within its limits: met | lane 1 slope SRAM `A_DIN[1]` 0.856 ns of slew against 0.595 at the slow corner (all corners over), hull engine `length[30]` 311.2 fF against 300: open | 40 pins over the slew limit (worst 4.03 ns against 2.51) and 12 over capacitance (worst 589.5 fF) at the slow corner: open | sign-off electrical |
| routing, antenna | no marker, no antenna violation | 0 router markers, 0 antenna nets: met | 0, 0: met | 5 shorts of `eco_b_long_50_net23016` with VDD and VSS on Metal5; 0 antenna nets: open | sign-off routing, antenna |
| DRC, LVS | clean, no waiver | DRC pass (SRAMs as the kit's black boxes, density not checked), LVS clean: met | DRC pass, LVS clean: met | DRC pass; LVS open on the same shorts | sign-off drc, lvs |
| equivalence | routed netlist equal to the RTL | met | met, against the patched RTL | met, against the patched RTL | sign-off equiv |
| frozen macros, pins, grid, clock tree, placement | as the base, with the listed exceptions | (the base) | met | met | sign-off frozen |
| static IR drop | 2.5% per rail | 0.0695% (0.834 mV): met | 0.0703% (0.843 mV): met | 0.0703% (0.843 mV): met | sign-off ir |
| power at the workload | reported | 86.19 mW, of which SRAMs 30.79 mW | 86.36 mW | 86.49 mW | sign-off power |
| idle power | at most 15% of full load | 0.1228 (6.699 mW idle, 54.544 mW at load in standard cells, typical corner): met | 0.1227 (6.715 / 54.713 mW): met | 0.1243 (6.815 / 54.839 mW): met | `scripts/idle_power.sh` |
| scan | every chain shifts | eight chains (886 or 887 flops, 309 on `clk_reg`) pass on the final netlist | eight chains pass, three flops more | eight chains pass, nine flops more | `scripts/scan_shift.sh` |
| clock spread | 0.346 ns, 1st to 99th percentile of `clk_core` arrivals (physical design note) | 0.668 ns slow (insertion 2.414 ns), 0.279 ns fast (1.064 ns): open at the slow corner | 0.673 ns slow, 0.281 ns fast: open at the slow corner | 0.677 ns slow, 0.282 ns fast: open at the slow corner | `scripts/clock_report.tcl` |
| bench | every run of the revision passes | 12 runs pass on the RTL and on the routed netlist | 12 runs (4 of ECO A) pass on the RTL and the routed netlist; the other base runs under [[extra_bench]] | 12 runs (6 of the ECOs) pass on the RTL and the routed netlist | sign-off bench, gatesim |

Targets that the revisions take from the base unchanged, since macros, pins, grid and clock tree stay frozen:

| target | limit | measured | run | state |
|---|---|---|---|---|
| register port and scan shift | 25 MHz, asynchronous to the core clock | constrained and excepted as specified | sign-off sdc, constrained, exceptions | met |
| port budgets | records 2.8 ns, segments 4.1 in / 3.8 out, codestream 3.0, register port 18 | in the SDC from the mean clock arrival | sign-off sdc | met |
| update cycles | 1,800 at most | 1,680 (THRESHOLDS 6) | bench `workload` | met |
| block rate | 0.97 M blocks/s | 0.973 M blocks/s, no stall of `rec_ready` | bench `workload` | met |
| size | 41,517 logic cells at THRESHOLDS 6 (planned about 31,000, ceiling 62,000) | 41,517 logic cells at THRESHOLDS 6 with lane registers kept apart, 41,049 before, 44,195 at 7 | synth_keepdc, synth_t6, synth_t7 | under the ceiling |
| macros | 794,900 um2 of SRAM | nine SRAMs, 794,932 um2 | sign-off macros | met |
| utilization, shape | 46% at start, about 3:2 | 46.0%, aspect 1.605; core 1,849.92 x 1,152.90 um, die 1,870.08 x 1,175.58 um (2.198 mm2) | floorplan | met |
| edges and layers | records west, segments north, codestream east, register port and scan south; signals Metal2 to Metal5, grid on Metal5 and TopMetal1 | all 330 pins on their edges and layers; nothing on TopMetal2; scan ports through their buffers | `make check_floorplan`, sign-off routing | met |
| spine utilization | reported, in 40 um bins | 79.3% over the spine's rows, median bin 79.8%, largest 92.9% (foot of the spine), 7 of 203 bins at 90% or more; core 76.1%, fill left out | `scripts/spine_utilization.tcl` | reported |
| reset | no control output unknown after reset | 2,475 samples over 400 core cycles (base) | `scripts/xcheck_reset.sh` | met |

The size is 41,517 logic cells rather than the planned 31,000, because THRESHOLDS 6 is the smallest value that meets the update limits in this architecture. The bench measured 1,680 cycles at 6 and 1,688 at 7, both with six passes. At 4 and 5 a search takes seven passes and at 3 eight, and each pass beyond six adds at least 249 cycles to the measured 1,680, which puts the update over its limit (1,800 cycles, or 2,150 at 3). No update was measured at 3 to 5, which needs a `workload` run on the RTL built at those values (Violin-RC specification, section Size).

RTL freeze is declared at commit 2aff5b9. Since then the RTL has changed twice, each for a reason from a report: the THRESHOLDS default set to 6 (8c6a71d, synthesis size) and clock gating of the idle units (a244a1e, idle power 0.306 against 0.15 on the finished database). The routed figures above carry both changes.

## ECO revisions

eco_a adds ECO A (KEEP_SHORT) to the base, and eco_b adds ECO B (the over-budget count at 0x34) to eco_a. Each is a unified diff in eco/ applied to a copy of the frozen RTL and testbench, and a scripted change on the routed database of the revision before it (eco/eco.mk; Violin-RC engineering changes, section Layout): the patched synthesis netlist's changed cones placed into the database with every choice that reuses base logic proved by z3, new flops on existing clock leaves and in existing scan chains, buffers on the patch's long nets, sizing on extracted parasitics, incremental routing, antenna repair, fill and GDS. `eco/count_cells.tcl` counts the cells added, removed, moved and resized against the database the revision was made from.

The release run ran `make signoff` twice in the same build folder. At 2e77c39 it rebuilt the base from an empty folder to GDS (every stage repeated the closing rebuild of 11eb5b1 to the last digit), signed the base off and laid out eco_a, and eco_b's sizing step then stopped on a legalization failure. 5d0e0ea fixed that step, and `make signoff` ran again at 5d0e0ea: the stages whose inputs were unchanged by content did not run, eco_a's buffer and sizing steps ran again and wrote the same databases, and eco_b was laid out. The clone was fast-forwarded to 1f524c0, which holds the revisions' frozen exceptions and open items, before the revisions' sign-off runs began; no input of a layout step differs between 5d0e0ea and 1f524c0. eco_a's project checks stopped in that run, because two makes evaluated the same stamps at once (fixed in 7533b41), and were run again alone with `make eco_a_checks` on the same folder.

eco_a misses setup on the hull engine's test of points 2 and 3 against L0, where a buffer of the long-net stage found no room beside its driver and went down to a `buf_2`. eco_b's misses are on the register file's read decode at the foot of the spine, whose nets took the patch's new loads, in rows too full for the buffers and larger sizes; the patch moved no base cell this time. The figures, causes and earlier attempts are in signoff/pending and in Violin-RC engineering changes, section Release run.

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

The release run built them for the base, eco_a and eco_b. The integration notes (doc/integration.rst) give the pins, the timing views, power, reset and test modes, and what the chip must provide.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `violin_rc` |
| tb/ | self-checking top-level testbench, fourteen runs (twelve in the sign-off bench, latency and precincts under [[extra_bench]]) |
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
| `make signoff` | everything from a clean checkout to GDS, then the full sign-off and the project's own checks of the base, beside the layouts, views, sign-off runs and checks of eco_a and eco_b |
| `make model` | regenerates the test cases from the reference model |
| `make eco_layout`, `eco_signoff`, `eco_checks` | ECO A and ECO B on the routed base database (eco/eco.mk; Violin-RC engineering changes, section Layout), their sign-off runs, and idle power and the clock report on each |

`THREADS` (default 8) pins the thread count of every OpenROAD stage, so that runs repeat exactly.
