# Amakihi-FCE

Amakihi-FCE (`fce`) is the fail capture and compare engine of one test site
of a NAND flash tester ASIC. It compares four 64-bit read channels, delivered
1:8 by the pin-electronics front end on clk_fe, against expected data that it
generates from a per-die seeded randomizer and a column scramble table. It
counts failing bits per codeword under a per-channel mask, flags codewords over
a programmable threshold to the test sequencer, writes one record per codeword
for the result DMA, and keeps per-die summary counters behind an AXI4-Lite
register port. It compares 32 bytes per clk_core cycle (2.4 GB/s at 75 MHz).

The block is one flat level in sky130A (sky130_fd_sc_hd) with six SRAM macros
(two sky130_sram_1kbyte_1rw1r_32x256_8 tables, four
sky130_sram_2kbyte_1rw1r_32x512_8 record buffers), four clocks (clk_core
75 MHz, clk_cfg 37.5 MHz, clk_fe 75 MHz, scan_clk 25 MHz) and two modes
(func, shift).

![Placed layout, run 006](runs/006-dies2-place.png)

The picture shows the placed design of run 006: the two tables at the
south-west, the four record buffers at the south-east with the drain in their
middle channel, and the lanes along the north edge under their fe_ pins.

## Status

The design is **not signed off**. The RTL, the reference model, the testbench
and the flow through placement exist, and the placed design meets setup at the
slow corner with ideal clocks. One testbench run is open, mutants cannot
run until they pass, and clock trees, routing, GDS and a full sign-off run are
the next work. Open items are listed in `signoff/pending`.

## Targets and measured results

Each figure names the commit and the run that produced it. Runs are recorded
in `runs/` (table `runs/runs.csv`, one `.rst` record per run).

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Compare throughput | 32 bytes per clk_core cycle | 32.002 | 6a65f93, `make ci` on a clean clone, run test=workload | met |
| Testbench runs | every run ends BENCH PASS | 10 of 11 runs pass; errors fails | 21d92b3, `make ci` on a clean clone (runs/runs.csv) | open |
| Mutants | 85% of 30 and 70% of 20 caught | not run: every bench run must pass first | 6a65f93, `make ci` on a clean clone | open |
| Cells (synthesis) | about 37,000; DIES from 2 to 8 | 38,973 at DIES 2 (44,249 at DIES 4) | 8e7112b, runs/dies-trial.rst | DIES set to 2 |
| Setup at ss, placed, ideal clocks | worst slack no worse than -0.67 ns | +0.25 ns, TNS 0 | 0638218, run 007 | met |
| Starting utilization and outline | 46% at 1.6:1, long side east-west | 46.0%, 2,739.76 x 1,702.72 um core, 1.6005:1 | 0638218, run 007 | met |
| Floorplan targets | channels, orientations, pin sides, layers | 15 of 15 items of `make check-floorplan` | 0638218, run 007 | met |
| Setup and hold, every corner and mode | slack not negative | not yet routed | | open |
| clk_core insertion and skew | 3.5 ns, 0.7 ns | 3.750 ns, 0.708 ns at ss (estimate, placement parasitics) | 2341897, run 008 | open |
| clk_cfg insertion and skew | 3.5 ns, 0.7 ns | 2.968 ns, 0.140 ns at ss (estimate) | 2341897, run 008 | met at estimate |
| clk_fe insertion and skew | 3.0 ns, 0.5 ns | 2.433 ns, 0.497 ns at ss (estimate) | 2341897, run 008 | met at estimate |
| Hold buffers and delay cells | at most 8% of cell area | 1.20% after the tree (estimate, not routed) | 2341897, run 008 | met at estimate |
| Static IR drop | 3% per rail, 10 mW per SRAM | not yet run | | open |
| Scan | 8 balanced chains with lockup latches | flops swapped (17,002), chains not yet stitched | 0638218, run 007 | open |

The placed figures are at ss_100C_1v60 with ideal clocks, 5% OCV, 0.4 ns
setup uncertainty and wires estimated from placement. Hold, clock trees and
routing are not signed off by any run yet, apart from the clock-tree estimates of
run 008, which use placement parasitics and no routed database.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `fce` |
| tb/ | self-checking top-level testbench and the SRAM simulation models |
| model/ | Python reference model and the generator of the directed cases |
| tests/cases/ | directed vectors written by the generator (generated, committed) |
| constraints/ | SDC per mode: `fce_func.sdc`, `fce_shift.sdc` |
| flow/ | one Yosys or OpenROAD script per stage |
| scripts/ | the project's own checks (floorplan and scan targets) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | plan (the specification), interface specification, integration notes, review table |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs the `signoff` command (version 1.6 or later), which is the
project's sign-off: only its SIGNOFF PASS verdict is signed off. It also
needs Yosys with read_slang, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog,
KLayout with its Python module, GNU make, Python 3.11, and the sky130A PDK at
`$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Use

`build/` holds every generated file and is not committed.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off of the function (lock, design, bench, mutants), the flow through global placement with the floorplan check and its self-test, and the early sign-off of the placed database |
| `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place` | one stage each; a stage runs again only when the content of its inputs changes |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make dies-trial DIES=N` | synthesizes a copy of the RTL with another DIES |
| `signoff run signoff/fce.toml --only bench` | the testbench runs |

The test command is `make ci`, which CI calls through `.ci/run`.
