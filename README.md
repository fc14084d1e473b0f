# Violin-RC

Violin-RC is the rate controller and codestream builder of an HTJ2K (JPEG 2000 Part 15) constant-bit-rate broadcast encoder. It takes one record per 32x32 code-block from the HT block coders, keeps the newest 1,024 blocks in a sliding window of eight SRAMs, and every 16 blocks searches the distortion-per-byte threshold at which the window fits a running byte budget. The 16 oldest blocks are then truncated at that threshold, and each complete precinct is coded as a packet (tag trees, pass counts, length codes, bit stuffing) and spliced with the segments read back from the chip's segment buffer into a 64-bit codestream. The block is flat, in IHP SG13G2, with 41,337 logic cells and nine single-port SRAMs, at 133 MHz.

![finished layout](doc/images/layout.png)

The pictures in doc/images (layout, floorplan, placement, and the congestion after placement and after global routing) are those of the finished base database of run chain_7104e47, made with the commands of `make doc_images` in the same build folder. No picture of eco_a or eco_b is committed.


## Revisions

The revision of record is eco_b: the base with ECO A (KEEP_SHORT) and ECO B (the over-budget count at 0x34). The base carries the two repairs of the RTL of 7104e47: a FLUSH completes a record that clearing ENABLE had paused, and a CORE_STATUS read always returns THRESHOLD and OVER_BUDGET of the same search.

| revision | content | sign-off verdict | run | cells added or moved by the ECO (limit 300) |
|---|---|---|---|---|
| base | the frozen design with the RTL repairs | **SIGNOFF PASS**, 29 checks passed | signoff_clean_80f1ef5 | none |
| eco_a | base and ECO A | **SIGNOFF PASS**, 30 checks passed | eco_a_d0bf8da | 288: 265 added, 23 moved; 24 removed, 10 resized in place |
| eco_b | eco_a and ECO B | **SIGNOFF PASS**, 30 checks passed | eco_b_d0bf8da | 163: 112 added, 51 moved; 27 removed, 6 resized in place |

The base was built with `make finish THREADS=8` from an empty build folder at 80f1ef5 (run chain_80f1ef5) and signed off with `make base_signoff THREADS=8 SIGNOFF_ARGS=--record`. Both revisions were laid out on its finished database with `make eco_layout THREADS=8 ECO_THREADS=8` at d0bf8da, and each was signed off with the command line of `make eco_signoff` (`-j 6`, `--record`) at the commit that wrote its frozen list (1a40861 and a8d46dd). A second clone of 1a40861 with an empty build folder laid out both revisions on the same base database to the same databases (run eco_repeat_d0bf8da). runs/signoff.csv holds the figures that `--record` wrote for the three revisions, and the figures of this README come from these runs unless a row names another.

The git tag `v1.1` (release 1.1) holds the same base and RTL repairs with earlier layouts of the revisions, which miss func setup at the slow corner; in the tag only the base is signed off. No later tag has been made.

The project's own checks pass on all three revisions (reset check on the base, floorplan check, scan shift on eight chains, idle power at the slow corner), apart from the clock report, which fails at the slow corner on every revision: `clk_core` arrivals spread 0.618 ns on the base against the 0.346 ns target of the physical design note (pending row clock_spread), and the fast corner meets it. The make targets that run it therefore end with an error.

## Targets

| target | limit | base | eco_a | eco_b | measured by |
|---|---|---|---|---|---|
| core clock, setup | 133 MHz (7.5 ns), slow corner, 0.23 ns uncertainty, 5% OCV | func +0.0880 ns slow (TNS 0), +1.717 ns typical, +2.235 ns fast; shift +0.385 / +2.991 / +4.451 ns: met | func +0.0632 ns slow (TNS 0), +1.715 ns typical, +2.234 ns fast; shift +0.434 / +2.995 / +4.413 ns: met | func +0.0596 ns slow (TNS 0), +1.714 ns typical, +2.233 ns fast; shift +0.408 / +2.971 / +4.396 ns: met | sign-off slack |
| hold | 0.05 ns uncertainty, every corner | +0.0100 ns fast, +0.0682 ns typical, +0.1412 ns slow, both modes: met, thin at the fast corner | +0.0278 ns fast, +0.0725 ns typical, +0.1412 ns slow, both modes: met | +0.0301 ns fast, +0.0724 ns typical, +0.1412 ns slow, both modes: met | sign-off slack |
| recovery | as setup | met in both modes through the reset tree of flow/reset_tree.tcl | met in both modes | met in both modes | sign-off slack |
| clock pin slew, port skew | 150 ps at the typical corner; port registers within 300 ps of the mean arrival | met | met | met | sign-off clocks |
| electrical | Liberty slew and capacitance, fanout 8 | every pin within its limits: met | every pin within its limits: met | every pin within its limits: met | sign-off electrical |
| routing, antenna | no marker, no antenna violation | 0 router markers, 0 antenna nets: met | 0, 0: met | 0, 0: met | sign-off routing, antenna |
| DRC, LVS | clean, no waiver | DRC pass (SRAMs as the kit's black boxes, density not checked), LVS clean: met | DRC pass, LVS clean: met | DRC pass, LVS clean: met | sign-off drc, lvs |
| equivalence | routed netlist equal to the RTL | met | met, against the patched RTL | met, against the patched RTL | sign-off equiv |
| frozen macros, pins, grid, clock tree, placement | as the base, with the listed exceptions | (the base) | met | met | sign-off frozen |
| static IR drop | 2.5% per rail | 0.0942% (1.131 mV): met | 0.0942% (1.131 mV): met | 0.0942% (1.131 mV): met | sign-off ir |
| power at the workload | reported | 85.65 mW, of which SRAMs 30.78 mW | 85.83 mW | 85.94 mW | sign-off power |
| idle power | at most 15% of full load in standard cells, slow corner (1.08 V, 125 C) | 0.1233 (5.379 mW idle, 43.625 mW at load): met | 0.1231: met | 0.1245: met | `scripts/idle_power.sh` |
| scan | every chain shifts | eight chains (883 or 884 flops, 309 on `clk_reg`) pass on the final netlist | eight chains pass, three flops more | eight chains pass, ten flops more | `scripts/scan_shift.sh` |
| clock spread | 0.346 ns, 1st to 99th percentile of `clk_core` arrivals (physical design note) | 0.618 ns slow (insertion 2.424 ns), 0.259 ns fast (1.068 ns): open at the slow corner | 0.630 ns slow: open at the slow corner | 0.631 ns slow: open at the slow corner | `scripts/clock_report.tcl` |
| bench | every run of the revision passes | 12 runs pass on the RTL and on the routed netlist; latency, precincts, hull_points and hull_kept under [[extra_bench]] | 12 runs (4 of ECO A) pass on the RTL and the routed netlist; the other base runs under [[extra_bench]] | 12 runs (6 of the ECOs, `status_pairs` with the eco_b case) pass on the RTL and the routed netlist; the other base runs under [[extra_bench]] | sign-off bench, gatesim |

Targets that the revisions take from the base unchanged, since macros, pins, grid and clock tree stay frozen:

| target | limit | measured | run | state |
|---|---|---|---|---|
| register port and scan shift | 25 MHz, asynchronous to the core clock | constrained and excepted as specified | sign-off sdc, constrained, exceptions | met |
| port budgets | records 2.8 ns, segments 4.1 in / 3.8 out, codestream 3.0, register port 18 | in the SDC from the mean clock arrival | sign-off sdc | met |
| update cycles | 1,800 at most | 1,680 (THRESHOLDS 6) | bench `workload` | met |
| block rate | 0.97 M blocks/s | 0.973 M blocks/s, no stall of `rec_ready` | bench `workload` | met |
| size | 41,337 logic cells at THRESHOLDS 6 (planned about 31,000, ceiling 62,000) | 41,337 logic cells at THRESHOLDS 6 with the RTL repairs, 41,517 before them; 41,049 before lane registers were kept apart, 44,195 at 7 | chain_7104e47, synth_keepdc, synth_t6, synth_t7 | under the ceiling |
| macros | 794,900 um2 of SRAM | nine SRAMs, 794,932 um2 | sign-off macros | met |
| utilization, shape | 46% at start, about 3:2 | 46.0%, aspect 1.605; core 1,849.92 x 1,152.90 um, die 1,870.08 x 1,175.58 um (2.198 mm2) | floorplan | met |
| edges and layers | records west, segments north, codestream east, register port and scan south; signals Metal2 to Metal5, grid on Metal5 and TopMetal1 | all 330 pins on their edges and layers; nothing on TopMetal2; scan ports through their buffers | `make check_floorplan`, sign-off routing | met |
| spine utilization | reported, in 40 um bins | 79.2% over the spine's rows, median bin 79.5%, largest 92.8% (foot of the spine), 10 of 203 bins at 90% or more; core 75.8%, fill left out | `scripts/spine_utilization.tcl` | reported |
| reset | no control output unknown after reset | 2,475 samples over 400 core cycles (base) | `scripts/xcheck_reset.sh` | met |

The size is 41,337 logic cells rather than the planned 31,000, because THRESHOLDS 6 is the smallest value that meets the update limits in this architecture. The bench measured 1,680 cycles at 6 and 1,688 at 7, both with six passes. At 4 and 5 a search takes seven passes and at 3 eight, and each pass beyond six adds at least 249 cycles to the measured 1,680, which puts the update over its limit (1,800 cycles, or 2,150 at 3). No update was measured at 3 to 5, which needs a `workload` run on the RTL built at those values (Violin-RC specification, section Size).

RTL freeze is declared at commit 2aff5b9. Since then the RTL has changed three times, each for a reason from a report: the THRESHOLDS default set to 6 (8c6a71d, synthesis size), clock gating of the idle units (a244a1e, idle power 0.306 against 0.15 on the finished database), and the flush and CORE_STATUS repairs (7104e47, bench runs `flush_paused` and `status_pairs`). The routed figures above carry all three.

## ECO revisions

eco_a adds ECO A (KEEP_SHORT) to the base, and eco_b adds ECO B (the over-budget count at 0x34) to eco_a. Each is a unified diff in eco/ applied to a copy of the frozen RTL and testbench, and a scripted change on the routed database of the revision before it (eco/eco.mk; Violin-RC engineering changes, section Layout): the patched synthesis netlist's changed cones placed into the database with every choice that reuses base logic proved by z3, new flops on existing clock leaves and in existing scan chains, buffers on the patch's long nets, sizing on extracted parasitics, incremental routing, a last sizing on the routed database, antenna repair, a reroute of any net that a router marker names, fill and GDS. `eco/count_cells.tcl` counts the cells added, removed, moved and resized against the database the revision was made from.

A revision's layout is repeatable: the patch walks its lists of database objects in the order of their ids, and every stage runs at the pinned thread count, so a clean checkout lays it out again to the same database. The revisions' layouts of record were made with `make eco_layout THREADS=8 ECO_THREADS=8`, and their frozen exceptions were then written from their cell counts with `eco/frozen_except.py`.

Each new flop's reset pin sits on a leaf of its own reset tree near it, on a new leaf buffer where no base leaf has a free load, so recovery in both modes is like the base's. The buffer stage also buffers any net that the patch loads whose pins are within 10% of a slew or capacitance limit, and a pass after sizing mends every net left over a limit, base nets included. The rows near the patch are full but for gaps of a few sites, so a new buffer or a new cell resized above its former size that finds no room within the legalizer's reach keeps its size in the nearest gap that fits it (`eco/gaps.tcl`), and steps down only where no gap lies within 100 um. The last sizing works on the routed database's own extraction: a cell on a path below 0.03 ns of slack may take a larger size in place, and a logic cell of the patch also in a gap nearby. On eco_a it sized one flop in place and estimated +0.056 ns, against +0.0632 ns at sign-off (run eco_a_d0bf8da); on eco_b it found no path below the margin (run eco_b_d0bf8da). `eco/markers.tcl`, which reroutes nets that a router marker names, found no marker in these runs and stays in the flow, since it acts only on a marker. The stage reports are in Violin-RC engineering changes, section Present layouts, and the runs in the run record ECO layout runs.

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

The base's views were written in the build folder of run chain_80f1ef5, and each revision's from its layout of runs eco_a_d0bf8da and eco_b_d0bf8da. The integration notes (doc/integration.rst) give the pins, the timing views, power, reset and test modes, and what the chip must provide.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `violin_rc` |
| tb/ | self-checking top-level testbench, sixteen runs (twelve in the sign-off bench, latency, precincts, hull_points and hull_kept under [[extra_bench]]) |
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
