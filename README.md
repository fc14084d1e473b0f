# Violin-RC

Violin-RC is the rate controller and codestream builder of an HTJ2K (JPEG 2000 Part 15) constant-bit-rate broadcast encoder. It takes one record per 32x32 code-block from the HT block coders, keeps the newest 1,024 blocks in a sliding window of eight SRAMs, and every 16 blocks searches the distortion-per-byte threshold at which the window fits a running byte budget. The 16 oldest blocks are then truncated at that threshold, and each complete precinct is coded as a packet (tag trees, pass counts, length codes, bit stuffing) and spliced with the segments read back from the chip's segment buffer into a 64-bit codestream. The block is flat, in IHP SG13G2, with 41,517 logic cells and nine single-port SRAMs, at 133 MHz.

![finished layout](doc/images/layout.png)

The design is not signed off. The closing sign-off run, on the finished database of the second full pass (flow of commit 28f4530), ends SIGNOFF OPEN: every check that fails stands in `signoff/pending` with its figure and cause. Setup in func at the slow corner misses by 2.718 ns after three attempts, the third of which made things worse and was taken out of the flow again (run record Timing closure, third routed pass). Slew and capacitance, clock-pin slew, the port skew of one register, one antenna net and the clock tree's own spread target miss as well. Most of these share one cause in the floorplan: global placement puts part of each lane's logic across the lane's SRAM row, nearer the center band, and the nets between the parts, data and clock, run through the spine. Hold, recovery, idle power, IR drop, LVS, DRC and the function checks are met.

## Targets

Figures come from the full sign-off run with `--record` at commit f1185d2 on the finished database of the flow of commit 28f4530, which no later commit changes (runs/runs.csv row signoff_f1185d2, runs/signoff.csv), and from the project's own scripts on the same database (row signoff_28f4530 and the run record Timing closure, second routed pass), unless the run column names another.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 133 MHz (7.5 ns), slow corner, 0.23 ns uncertainty, 5% OCV | WNS -2.718 ns, 172 of 14,185 endpoints, TNS -165.5 ns (func); shift met; three attempts missed | sign-off slack | open |
| recovery | same | met in both modes through the reset tree of flow/reset_tree.tcl (shift +0.209 ns in the flow's report) | sign-off slack | met |
| hold | 0.05 ns uncertainty, fast corner | met in both modes (+0.031 ns in the flow's report) | sign-off slack | met |
| clock pin slew | 150 ps at the typical corner | 397 ps on 8 of 6,513 pins (lane 3 `commit_block[47]` leaf) | sign-off clocks | open |
| port skew | registers on port paths within 300 ps of the mean arrival | all but `u_block_path.u_intake.engine_enable`, the intake gate's enable register, at 0.50 ns against a mean of 2.28 ns (slow) | sign-off clocks | open |
| clock spread | 0.346 ns, 1st to 99th percentile of `clk_core` arrivals (physical design note) | 1.090 ns slow, 0.507 ns fast; insertion 2.287 ns slow; `clk_reg` 0.162 ns | `scripts/clock_report.tcl` | open |
| electrical | Liberty slew and capacitance, fanout 8 | slew over on 261, 36 and 14 pins (slow, typical, fast), capacitance over on 99, 71 and 32 | sign-off electrical | open |
| register port and scan shift | 25 MHz, asynchronous to the core clock | constrained and excepted as specified | sign-off sdc, constrained, exceptions | met |
| port budgets | records 2.8 ns, segments 4.1 in / 3.8 out, codestream 3.0, register port 18 | in the SDC from the mean clock arrival | sign-off sdc | met |
| update cycles | 1,800 at most | 1,680 (THRESHOLDS 6) | bench `workload` | met |
| block rate | 0.97 M blocks/s | 0.973 M blocks/s, no stall of `rec_ready` | bench `workload` | met |
| size | 41,517 logic cells at THRESHOLDS 6 (planned about 31,000, ceiling 62,000) | 41,517 logic cells at THRESHOLDS 6 with lane registers kept apart, 41,049 before, 44,195 at 7 | synth_keepdc, synth_t6, synth_t7 | under the ceiling |
| macros | 794,900 um2 of SRAM | nine SRAMs, 794,932 um2 | sign-off macros | met |
| utilization, shape | 46% at start, about 3:2 | 46.0%, aspect 1.605; core 1,849.92 x 1,152.90 um, die 1,870.08 x 1,175.58 um (2.198 mm2) | floorplan | met |
| edges and layers | records west, segments north, codestream east, register port and scan south; signals Metal2 to Metal5, grid on Metal5 and TopMetal1 | all 330 pins on their edges and layers; nothing on TopMetal2 | `make check_floorplan`, sign-off routing | met |
| routing | no marker, no antenna violation | 0 router markers; 1 antenna net (lane 3 `commit_block[16]`, ratio 350 against 200) | sign-off routing, antenna | open |
| static IR drop | 2.5% per rail | 0.08% on VDD, 0.12% on VSS at the workload's power, fed over the block's TopMetal1 straps | sign-off ir | met |
| idle power | at most 15% of full load | 0.1214 (6.634 mW idle, 54.657 mW at load in standard cells, typical corner, extracted) | `scripts/idle_power.sh` | met |
| scan | every chain shifts | eight chains (886 or 887 flops, 309 on clk_reg) pass on the final netlist | `scripts/scan_shift.sh` | met |
| DRC, LVS | clean, no waiver | DRC 0 violations (SRAMs as the kit's black boxes, density not checked); LVS clean (SRAMs as the kit's black boxes) | sign-off drc, lvs | met |
| power at the workload | reported | 86.27 mW, of which SRAMs 30.83 mW and clock network 22.83 mW | sign-off power | reported |
| ECO A and ECO B | both revisions meet every target, at most 300 cells added or moved | RTL patches with bench runs on every revision; laid out on the finished base of 28f4530 by `make eco_a_layout` and `make eco_b_layout`; sign-off equiv and frozen pass on both; eco_a 407 cells added (over the limit), func setup -3.924 ns after sizing its new cells, hold met; eco_b 120 added or moved, func setup -14.764 ns, 15 router shorts and 13 antenna nets; scan shift passes on both; the rest of their sign-off not run | doc/eco.rst, section Layout | open |

The size is 41,517 logic cells rather than the planned 31,000, because THRESHOLDS 6 is the smallest value that meets the update limits in this architecture. The bench measured 1,680 cycles at 6 and 1,688 at 7, both with six passes. At 4 and 5 a search takes seven passes and at 3 eight, and each pass beyond six adds at least 249 cycles to the measured 1,680, which puts the update over its limit (1,800 cycles, or 2,150 at 3). No update was measured at 3 to 5, which needs a `workload` run on the RTL built at those values (Violin-RC specification, section Size).

RTL freeze is declared at commit 2aff5b9. Since then the RTL has changed twice, each for a reason from a report: the THRESHOLDS default set to 6 (8c6a71d, synthesis size) and clock gating of the idle units (a244a1e, idle power 0.306 against 0.15 on the finished database). The routed figures above are from commit 28f4530, which carries both changes.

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
| `make synth`, `scan`, `floorplan`, `global_place`, `place`, `cts`, `global_route`, `route`, `route_repair`, `finish` | the flow up to that stage; a stage runs again only when the content of its inputs changes |
| `make images`, `doc_images` | pictures of the floorplan, placement, congestion and finished layout, and their reduced copies in doc/images |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for hand-off, for the base, eco_a and eco_b (`base_views`, `eco_views`) |
| `make signoff` | everything from a clean checkout to GDS, then the full sign-off and the project's own checks, first for the base and then for eco_a and eco_b |
| `make model` | regenerates the test cases from the reference model |
| `make eco_layout`, `eco_signoff`, `eco_checks` | ECO A and ECO B on the routed base database (eco/eco.mk, doc/eco.rst), their sign-off runs, and idle power and the clock report on each |

`THREADS` (default 8) pins the thread count of every OpenROAD stage, so that runs repeat exactly.
