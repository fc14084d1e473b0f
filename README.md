# Violin-RC

Violin-RC is the rate controller and codestream builder of an HTJ2K (JPEG 2000 Part 15) constant-bit-rate broadcast encoder. It takes one record per 32x32 code-block from the HT block coders, keeps the newest 1,024 blocks in a sliding window of eight SRAMs, and every 16 blocks searches the distortion-per-byte threshold at which the window fits a running byte budget. The 16 oldest blocks are then truncated at that threshold, and each complete precinct is coded as a packet (tag trees, pass counts, length codes, bit stuffing) and spliced with the segments read back from the chip's segment buffer into a 64-bit codestream. The block is flat, in IHP SG13G2, with nine single-port SRAMs, at 133 MHz.

![placed layout](doc/images/placement.png)

The design is not signed off. The open items are listed in `signoff/pending` and below.

## Targets

STATUS_TABLE

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `violin_rc` |
| tb/ | self-checking top-level testbench, eleven runs |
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
