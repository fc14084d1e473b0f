# Violin-RC

Violin-RC is the rate controller and codestream builder of an HTJ2K (JPEG 2000 Part 15) constant-bit-rate broadcast encoder. It takes one record per 32x32 code-block from the HT block coders, keeps the newest 1,024 blocks in a sliding window of eight SRAMs, and every 16 blocks searches the distortion-per-byte threshold at which the window fits a running byte budget. The 16 oldest blocks are then truncated at that threshold, and each complete precinct is coded as a packet (tag trees, pass counts, length codes, bit stuffing) and spliced with the segments read back from the chip's segment buffer into a 64-bit codestream. The block is flat, in IHP SG13G2, with nine single-port SRAMs, at 133 MHz.

![placed layout](doc/images/placement.png)

The design is not signed off. The open items are listed in `signoff/pending` and below.

## Targets

Figures name the run that made them (runs/runs.csv; `make function` for the bench figures). The block is **not signed off**: the full `signoff run` has not been made on a routed database yet, and the items below marked open are listed in `signoff/pending`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock | 133 MHz (7.5 ns), slow corner, 0.23 ns setup uncertainty, 5% OCV | WNS +0.20 ns after detailed placement; -0.196 ns after the clock tree; -0.18 ns at global route after repair (-7.76 ns before) | place_t6_outline16, cts_outline16, groute_repair_outline16 | open |
| hold | 0.05 ns uncertainty, fast corner | +0.036 ns after the clock tree, +0.03 ns at global route after repair | cts_outline16, groute_repair_outline16 | open until routed |
| register port and scan shift | 25 MHz, asynchronous to the core clock | constrained and excepted as specified (early sign-off) | `make early` | met before routing |
| port budgets | records 2.8 ns, segments 4.1 in / 3.8 out, codestream 3.0, register port 18 | in the SDC from the mean clock arrival, sdc and constrained pass | `make early` | met before routing |
| update cycles | 1,800 at most | 1,680 (THRESHOLDS 6) | bench `workload` | met |
| block rate | 0.97 M blocks/s | 0.973 M blocks/s, no stall of `rec_ready` | bench `workload` | met |
| size | about 31,000 cells (ceiling 62,000) | 41,049 logic cells at THRESHOLDS 6, 44,195 at 7 | synth_t6, synth_t7 | over the plan, under the ceiling |
| macros | 794,900 um2 of SRAM | nine SRAMs, 794,932 um2 | floorplan | met |
| utilization, shape | 46% at start, about 3:2 | 46.0%, aspect 1.605 (1,849.9 x 1,152.9 um core) | place_t6_outline16 | met |
| edges and layers | records west, segments north, codestream east, register port and scan south; signals Metal2 to Metal5, grid on Metal5 and TopMetal1 | all 330 pins on their edges and layers; nothing on TopMetal2 | `make check_floorplan` | met |
| global route | no overflow | 0 | groute_outline16 | met |
| static IR drop | 2.5% per rail | 0.73% (vectorless estimate, first outline, not the workload) | placement | estimate only |
| idle power | at most 15% of full load | not measured | | open |
| DRC, LVS, antennas | clean | not run | | open |
| ECO A and ECO B | both revisions meet every target | not started | | open |

RTL freeze is declared at commit 2aff5b9 (the RTL has not changed since, apart from the THRESHOLDS default set to 6 in 8c6a71d). From here on an RTL change needs a reason from a report, a review finding or a failing test.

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

The flow needs Yosys (with read_slang), OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`. The sign-off is the installed `signoff` command, which is a required tool: only its verdict SIGNOFF PASS signs the design off.

`build/` holds every result and is not part of the repository. Make it a link to a scratch folder before the first run, for example `ln -s /var/cache/violin_rc/build build`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/violin_rc.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench runs on the RTL (scripts/bench.sh) |
| `make synth`, `scan`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow up to that stage; a stage runs again only when the content of its inputs changes |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for hand-off |
| `make signoff` | everything from a clean checkout to GDS, then the full sign-off and the project's own checks |
| `make model` | regenerates the test cases from the reference model |

`THREADS` (default 8) pins the thread count of every OpenROAD stage, so that runs repeat exactly.
