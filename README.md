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

![Placed layout, run 012](runs/012-place.png)

The picture shows the placed design of run 012: the two tables at the
south-west with the wide west margin beside them, the four record buffers at
the south-east with the drain in their middle channel, the control units
between the tables and the lane band, and the four lanes along the north edge,
each in its own quarter under its fe_ pins.

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench pass every run, with coverage and mutants, and the flow runs from
synthesis through scan stitching, clock trees, routing, fill and GDS. The
first full sign-off run of the routed block is recorded in runs/ with its
verdict, and every check that it fails stands in `signoff/pending`. clk_core
misses its insertion and skew limits at the slow corner, global routing
leaves overflow for detailed routing to clear, and timing after extraction is
not yet met at every corner.

## RTL freeze

The RTL is frozen at commit d09c09f. Its synthesis has 39,907 cells (Yosys's count) and
530,062 um2 of standard cells, and 638,022 um2 once every flop is swapped
for its scan twin (17,257 flops, +107,960 um2). With the 1,519,579 um2 of the
six macros, 46% starting utilization at 1.6:1 gives a core of 2,746.66 x
1,708.16 um and a die of 2,766.90 x 1,729.92 um (aspect 1.5994). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and measured results

Each figure names the commit and the run that produced it. Runs are recorded
in `runs/` (table `runs/runs.csv`, one `.rst` record per run).

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Compare throughput | 32 bytes per clk_core cycle | 32.002 | d09c09f, signoff bench (bench5) | met |
| Testbench runs | every run ends BENCH PASS | 11 of 11 runs pass | d09c09f, signoff bench (bench5) | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches, two exclusions with reasons | 38c9701, signoff coverage (func3) | met |
| Mutants | 85% of 30 and 70% of 20 caught | 28 of 30, 18 of 20 | 38c9701, signoff mutants (func3) | met |
| Four-state reset simulation | no control output unknown after reset | every group known for 64 cycles after release | 087a28f, `make ci` on a clean clone | met |
| Cells (synthesis) | about 37,000; DIES from 2 to 8 | 38,973 at DIES 2 (44,249 at DIES 4) | 8e7112b, runs/dies-trial.rst | DIES set to 2 |
| Setup at ss, placed, ideal clocks | worst slack no worse than -0.67 ns | +0.06 ns, TNS 0 | 328bbc3, run 012 | met |
| Starting utilization and outline | 46% at 1.6:1, long side east-west | 46.0%, 2,746.66 x 1,708.16 um core, 1.5994:1 die | 087a28f, `make ci` on a clean clone | met |
| Floorplan targets | channels, orientations, pin sides, layers | 15 of 15 items of `make check-floorplan` | 087a28f, `make ci` on a clean clone | met |
| Scan chains | 8 balanced chains, lockup latches, falling-edge heads, no synchronizer tail | 8 chains of 2,157 to 2,158 flops, 12 lockup latches, 6 of 6 items of `make check-scan` | 087a28f, `make ci` on a clean clone | met |
| Scan shift simulation | every chain shifts a pattern | 8 of 8 chains shift with no mismatch on the routed netlist | 328bbc3, run 012 | met |
| clk_core insertion and skew | 3.5 ns, 0.7 ns | 7.784 ns, 3.345 ns at ss, routed and extracted (4.285 ns, 1.282 ns at the placement estimate) | 328bbc3, run 012 | open |
| clk_cfg insertion and skew | 3.5 ns, 0.7 ns | 5.791 ns, 2.172 ns at ss, routed | 328bbc3, run 012 | open |
| clk_fe insertion and skew | 3.0 ns, 0.5 ns | 3.187 ns, 0.621 ns at ss, routed | 328bbc3, run 012 | open |
| Hold buffers and delay cells | at most 8% of cell area | 2.08% (1,705 cells, 16,904 um2) | 328bbc3, run 012 | met |
| Setup and hold, every corner and mode | slack not negative | setup -4.88 ns (func, ss), hold -2.15 ns at ss and -0.78 ns at ff, after a capped route | 328bbc3, run 012 | open |
| Static IR drop | 3% per rail, 10 mW per SRAM | 0.09% on vccd1 and on vssd1 (1.62 mV and 1.60 mV), fed over every met5 strap; SRAM power from the 10 mW figures (estimate) | 328bbc3, run 012, signoff ir | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; structure, routing, antenna, drc, lvs, slack, clocks and electrical fail | 328bbc3, run 012 | open |

Figures of run 012 rest on typical-only SRAM views, which serve every
corner with a 10% derate of their own, so the SRAM arcs in them are
estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `fce` |
| tb/ | self-checking top-level testbench and the SRAM simulation models |
| model/ | Python reference model and the generator of the directed cases |
| tests/cases/ | directed vectors written by the generator (generated, committed) |
| tests/reset/, tests/scan/ | testbenches of the four-state reset simulation and the scan shift simulation |
| constraints/ | SDC per mode: `fce_func.sdc`, `fce_shift.sdc` |
| flow/ | one Yosys or OpenROAD script per stage |
| scripts/ | the project's own checks: floorplan and scan targets, clock insertion and skew, hold report, scan shift and reset simulations, sign-off summary |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | plan (the specification), interface specification, integration notes, review table |
| runs/ | run table, run records, layout pictures, and runs/signoff.csv, the figures that `signoff run --record` wrote |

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
| `make ci` | the test command: sign-off of the function (lock, design, bench, coverage, mutants), the four-state reset simulation, the flow through global placement and scan stitching with the floorplan and scan checks and their self-tests, and the early sign-off of the stitched database |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `stitch`, `place` | one stage each; a stage runs again only when the content of its inputs changes |
| `make cts`, `route`, `finish`, `gds` | clock trees, routing, fill with extraction, and the GDS |
| `make views` | the hand-off views: abstract LEF, netlists, a Liberty model and SPEF per corner, the SDC of each mode, the GDS |
| `make signoff` | the block from a clean checkout to GDS, the sign-off command, the project's own scripts and one summary (`build/fce/signoff_summary.txt`); it takes hours and runs outside CI |
| `make check-floorplan`, `make check-scan` | hold the placed design to the floorplan and scan targets |
| `make reset-sim` | four-state simulation of the synthesized netlist through reset |
| `make clock-report`, `make hold-report` | clock insertion and skew, and hold-cell area and worst hold per corner, mode and clock pair, on the routed block |
| `make dies-trial DIES=N` | synthesizes a copy of the RTL with another DIES |

The test command is `make ci`, which CI calls through `.ci/run`. Global
routing stops the route stage when it leaves overflow; `make route
ROUTE_MAX_OVERFLOW=N` lets detailed routing start with up to N overflows
left, as run 012 did.
