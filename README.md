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

![Final layout with the clock trees, run 045](runs/045-final.png)

The picture shows the final block of run 045
with the met3 and met4 wires of the clock trees in red: the four lanes along
the north edge, each in its own quarter under its fe_ pins with its burst
queue, the two tables at the south-west, the four record buffers at the
south-east with the drain and the read-data registers in their middle
channel, and the control units between the tables and the lane band.

## Status

The design is **not signed off**. Only a SIGNOFF PASS verdict of the
`signoff` command is signed off. The last run through it, run 045
(runs/045-full-run.rst), is `make signoff RUN=045 THREADS=7` on commit
65a08a4 in a clean clone with an empty build folder. Setup and hold are met
at every corner and mode (setup +0.069 ns in func and +0.062 ns in scan
shift at ss, hold +0.051 ns at ff, hold cells 2.34% of cell area), and
crossings, routing, antenna, DRC, LVS, parasitics, power and IR pass.
Sign-off ended SIGNOFF FAIL with 26 checks passing: clocks fails on the
clock-pin slew at tt (164.36 ps on 6 pins of one clk_cfg leaf), and
electrical (183 slew pins at ss, 18 at tt, 3 at ff) and record stay open
under their rows in `signoff/pending`. The RTL, the reference model and the
testbench pass every run, with coverage and mutants, and the testbench also
runs at DIES 8 (`make bench-dies`).

Own scripts: 7 of 8 pass on run 045's database (the hold report,
floorplan, scan chains, scan flush, reset simulation, pin order and
hand-off figures). The clock report fails on clk_cfg's skew, 0.865 ns at ss
against 0.7 ns, and on clk_core (6.495 ns insertion, 1.334 ns skew at ss).
clk_fe meets its limits at every corner (2.604 ns and 0.300 ns at ss), and
clk_cfg's insertion is 4.342 ns at ss.

Run 047 tried an ECO step that gives early clk_cfg leaves a delay stage on
the extracted route, with slew repaired to 20% under the limit in the later
ECO passes (commit 66e90ca). Its second pass left 1,384 slew pins and
negative setup in both modes, so the step was taken out again (commit
6e3bf2f), and the flow is that of run 045 (runs/045-full-run.rst).

Run 048 (runs/048-trials.rst) is the same flow from an empty build folder
on commit 490e574, stopped after the route stage. On its routed database,
before the ECO, clk_cfg already spreads 0.718 ns at ss, from the access
gate's leaves beside the root (3.467 ns) to the threshold gates' leaves in
the north (4.185 ns), so the skew is set by the tree between gated leaves
and not only by the far padded leaves. An ECO step that moves clk_cfg's
leaves toward a 0.55 ns window by resizing pads and leaf buffers in place
was tried from that database (trials 048t and 048u). After its first ECO
pass, trial 048u read clk_cfg at 4.334 ns and 0.784 ns at ss, against
4.339 ns and 0.862 ns for the same pass without the step (trial 048b), the latest
register again behind a leaf copy that the pass's leaf split had just made,
with setup at -0.536 ns and hold at -0.078 ns at ss left to the later
passes, which had not ended when this was written. The step
stays in flow/eco.tcl for trials and acts only where ECO_CFG_SKEW_TARGET is
set, which make never does; without it the step does nothing and the ECO
does what run 045's did (commit 0197e2d). No run of this round went
through sign-off.

Known misses of the project's own checks: `make check-scan` looks at the
flop before each lockup latch and at each chain's tail for a synchronizer's
first stage (first_stages), and the selftest fails unless every listed item
fails on the damaged copy; it does not look at other loads that a first
stage could drive. The ECO's port-register steps compute each clock's mean
from the derated late arrival of the functional scene at ss, where sign-off
uses its own mean (for scan_clk, 5.938 ns on run 042's second-pass
database against sign-off's 5.655 ns on run 043's final one), so their margins (0.25 and 1.0 ns) are set below sign-off's
limits rather than on them.

Open, each in `signoff/pending` with its figure and cause: slew
(electrical), clock-pin slew at tt (clocks), the record, and the clock
report. The clock trees exceed 3.5 ns of insertion at ss after three tree
designs (best clk_core 4.635 ns, run 023).

## Size

With DIES at 2, the lowest that the specification allows, the block has
40,136 cells after synthesis (530,660 um2, run 017) and 47,686 placed with
scan flops and repair buffers (taps left out), against the estimate
of about 37,000 cells. The Implementation Plan gives the reasons in section
9.6: the burst queues hold each burst's seed and first two scramble words,
and sequential cells are two thirds of the area. Placement then adds the
repair buffers, and the clock-tree stage the gate clones and tree buffers
(50,544 cells after it, run 017). With the fitted wire estimates, the port
buffers and gate clones of at most 20 registers, run 018 placed 55,117 cells
and had 59,937 after the clock-tree stage (taps left out).

## RTL freeze

The RTL was frozen at commit d09c09f and changed twice after it. Commit
8a71a8f gave the clk_core reset a third register per region: the setup path
of run 012 (-4.88 ns) ran from the one synchronizer at the corner to a
clock-gate enable 2.7 mm away, and the added cycle of latency is stated in
the Interface Specification. Commit bff73b9 mended three defects seen at the
ports: with DIES at 8 the die check rejected every command, a SEED or
SCRAMBLE write answered SLVERR after a clk_core reset could still be
written, and a PAGE_START command accepted in the cycles before
sq_cmd_ready fell for a flush was dropped without an abort record. The
testbench of commit 8da82da holds a run for each (`make bench-dies`,
reset_core_axi, errors), and each fails on the RTL before bff73b9. Commit
e14adbe then changed the burst queues' entry-gate enables for timing, with
no change at the ports. Runs 039 (bff73b9) and 040 (e14adbe) lay the RTL
out from an empty build folder with the flow of run 038, whose ECO passes
are stages of that flow, so no script or patch of an earlier layout is
applied to them. The outline
stays that of the freeze, set as fixed figures in the floorplan: core
2,746.66 x 1,708.16 um, die 2,766.90 x 1,729.92 um (aspect 1.5994), 46.0%
starting utilization.

## Targets and measured results

Each figure names the commit and the run that produced it. Runs are recorded
in `runs/` (table `runs/runs.csv`, one `.rst` record per run). Run 017 is
the flow of commit e5058f2 on the RTL of commit 8a71a8f, with its nets
renamed once before the finish stage (runs/017-clean-route.rst). Run 020 is
the flow of commit 8c4ce39 on the same RTL, whose stages up to the clock
tree ran on commit c5a346b with the same content (runs/020-full-run.rst).
Run 023 is the flow of commit 0233fe5 on the same RTL, through sign-off
(runs/023-full-run.rst). Run 025 is the flow of commit 7e93175 on the same RTL,
from an empty build folder through sign-off (runs/025-full-run.rst). Run 027
is the flow of commit 61efb93 on the same RTL, from an empty build folder
through sign-off (runs/027-full-run.rst). Run 028 is the flow of commit
c54684d, run 031 the flow of commit 3e3a256, run 032 the flow of commit
944fc9e, run 036 the flow of commit 1cb1d27 and run 038 the flow of commit
1101bcd on the same RTL, each from a clean clone through sign-off
(runs/028-full-run.rst, runs/031-full-run.rst, runs/032-full-run.rst,
runs/036-full-run.rst, runs/038-full-run.rst). Run 039 is run 038's flow on
the RTL of commit bff73b9 and run 040 the same flow on the RTL of commit
e14adbe, each from a clean clone through sign-off (runs/039-full-run.rst,
runs/040-full-run.rst). Run 045 is the flow of commit 65a08a4 and run 046
that of commit b32f763 on the same RTL, each from a clean clone with an
empty build folder; run 046 stopped after its ECO passes. Run 047 is the
flow of commit 66e90ca, stopped in its third ECO pass and taken out again
in commit 6e3bf2f (runs/045-full-run.rst). Run 048 is run 045's flow on
commit 490e574 from an empty build folder, stopped after the route stage,
and trials 048t, 048u and 048b start the ECO from its routed database
(runs/048-trials.rst).

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Compare throughput | 32 bytes per clk_core cycle | 32.002; 32.002 (run 040, signoff bench) | e77c6fe, signoff bench (func4); e5058f2, run 017; e14adbe, run 040 | met |
| Testbench runs | every run ends BENCH PASS | 12 of 12 runs pass (18 of 18 items); at DIES 8, the runs dies, record_full and reset_core pass (`make bench-dies`) | 8da82da, signoff bench (func39); 8da82da, `make ci` on a clean clone | met |
| Coverage | 90% of lines and branches | 100% of lines (1,073), 99.24% of branches (392 of 395), two exclusions with reasons | 8da82da, signoff coverage (func39) | met |
| Mutants | 85% of 30 and 70% of 20 caught | 28 of 30, 19 of 20 | 8da82da, signoff mutants (func39) | met |
| Four-state reset simulation | no control output unknown after reset | every group known for 64 cycles after release, scan_out included, on the routed netlist (runs 017 and 023); passes on the routed netlists of runs 031, 032 and 036; passes on the routed netlist of run 038; passes on the routed netlists of runs 039 and 040; passes on the routed netlist of run 044; passes on the routed netlist of run 045 | e5058f2, run 017; 0233fe5, run 023; 3e3a256, run 031; 944fc9e, run 032; 1cb1d27, run 036; 1101bcd, run 038; bff73b9, run 039; e14adbe, run 040; 28d4685, run 044; 65a08a4, run 045 | met |
| Cells (synthesis) | about 37,000; DIES from 2 to 8 | 40,136 at DIES 2 (Yosys's count; sign-off counts 40,130) (run 017); 40,203 without a222oi_1 (sign-off counts 40,197) (run 023); 40,146 at DIES 2 (run 039) and 57,812 at DIES 8 (`make dies-trial DIES=8`) | e5058f2, run 017; 0233fe5, run 023; bff73b9, run 039 and dies-trial | DIES set to 2 |
| Setup at ss, placed, ideal clocks | worst slack no worse than -0.67 ns | +0.17 ns, TNS 0 (LEF wire figures); -0.12 ns, TNS -0.93 ns with the fitted wire figures (run 018); -0.05 ns (run 020); -0.06 ns, TNS -0.44 ns (run 023); -0.27 ns (run 039); -0.07 ns, TNS -0.45 ns (run 040) | e5058f2, run 017; 4cd3342, run 018; 8c4ce39, run 020; 0233fe5, run 023; bff73b9, run 039; e14adbe, run 040 | met |
| Starting utilization and outline | 46% at 1.6:1, long side east-west | 46.0%, 2,746.66 x 1,708.16 um core, 1.5994:1 die | e5058f2, `make ci` on a clean clone | met |
| Floorplan targets | channels, orientations, pin sides, layers | 15 of 15 items of `make check-floorplan` (also on run 023's final database); 15 of 15 on the final databases of runs 031, 032 and 036; 15 of 15 on the final database of run 038; 15 of 15 on the final databases of runs 039 and 040; 15 of 15 items on the final database of run 044; 15 of 15 items on the final database of run 045 | e5058f2, `make ci` on a clean clone; 0233fe5, run 023; 3e3a256, run 031; 944fc9e, run 032; 1cb1d27, run 036; 1101bcd, run 038; bff73b9, run 039; e14adbe, run 040; 28d4685, run 044; 65a08a4, run 045 | met |
| Scan chains | 8 balanced chains, lockup latches, falling-edge heads, no synchronizer tail, scan_out held low outside scan mode | 8 chains of 2,158 to 2,159 flops, 8 lockup latches, 7 of 7 items of `make check-scan` (also on run 023's final database); 7 of 7 items on the final databases of runs 031, 032 and 036; 7 of 7 items on the final database of run 038; 7 of 7 items on the final databases of runs 039 and 040 (the check does not look at the flop before each lockup latch, where run 040's crossings failure sits); 8 of 8 items of `make check-scan` on the final database of run 044, first_stages included (the item fails on run 040's stitched and final databases); 8 of 8 items on the final database of run 045 | e5058f2, `make ci` on a clean clone; 0233fe5, run 023; 3e3a256, run 031; 944fc9e, run 032; 1cb1d27, run 036; 1101bcd, run 038; bff73b9, run 039; e14adbe, run 040; 28d4685, run 044; 65a08a4, run 045 | met |
| Scan shift simulation | every chain shifts a pattern | 8 of 8 chains shift with no mismatch on the routed netlist (runs 017 and 023); passes on the routed netlists of runs 031, 032 and 036; passes on the routed netlist of run 038; passes on the routed netlists of runs 039 and 040; passes on the routed netlist of run 044; passes on the routed netlist of run 045 | e5058f2, run 017; 0233fe5, run 023; 3e3a256, run 031; 944fc9e, run 032; 1cb1d27, run 036; 1101bcd, run 038; bff73b9, run 039; e14adbe, run 040; 28d4685, run 044; 65a08a4, run 045 | met |
| Global route | no overflow | 0 overflows on met1 to met4 before and after repair (run 017); 136 after repair, at the mouth of the spine channel, with the repair buffers of the fitted estimates (run 018); 0 after repair with the trunk rule on all 62 clock trunk nets, on the taller strip (run 020); 0 with 59 trunk nets, synthesis without a222oi_1 and 0.25 of met1 held back (run 023); 0 overflows after the repair on its estimate (run 038); 0 overflows after the repair on its estimate (runs 039 and 040); 0 overflows after the repair on its estimate (run 045) | e5058f2, run 017; e9625a9, run 018; 8c4ce39, run 020; 0233fe5, run 023; 1101bcd, run 038; bff73b9, run 039; e14adbe, run 040; 65a08a4, run 045 | met in runs 017, 020, 023, 038, 039, 040 and 045 |
| Detailed route | no violation | 0 violations, in 50 min on eight threads; LVS and the kit's DRC deck clean (run 017); 0 violations after 15 rounds in 46.5 min, and 0 after the ECO's reroute of 3,744 nets (run 020, not through DRC and LVS); 0 violations after 15 rounds in 54.8 min, the route stage's database passing sign-off's routing check (run 023); after run 023's ECO, 40 open clock nets and 179 met3 and met4 pieces under the minimum area (sign-off routing, drc and lvs); 0 violations after 12 rounds in 39.5 min; after run 025's ECO, 8 clock trunk nets open and 3 met3 and met4 pieces under the minimum area on them (sign-off routing, drc and lvs); trial 026, with no trunk rule, no net in pieces after its ECO (own count of the extraction); 0 violations after the route stage and after the ECO's reroute, with routing, DRC, LVS and parasitics clean in sign-off (runs 027, 028 and 031); the same in run 032, whose ECO reroute took 56 rounds (2,083 s) against 8 in run 031; the same in run 036, 46 rounds (1,467 s); the same in run 038, after both ECO passes; the same in runs 039 and 040; the same in run 045 | e5058f2, run 017; 8c4ce39, run 020; 0233fe5, run 023; 7e93175, run 025; trial 026; 61efb93, run 027; c54684d, run 028; 3e3a256, run 031; 944fc9e, run 032; 1cb1d27, run 036; 1101bcd, run 038; bff73b9, run 039; e14adbe, run 040; 65a08a4, run 045 | met (runs 027, 028, 031, 032, 036, 038, 039, 040, 045) |
| clk_core insertion and skew | 3.5 ns, 0.7 ns | 5.225 ns, 1.665 ns at ss; 2.885 ns, 0.895 ns at tt; 1.873 ns, 0.556 ns at ff; routed and extracted (7.784 ns, 3.345 ns at ss in run 012); 4.635 ns, 1.173 ns at ss and 1.646 ns, 0.380 ns at ff (run 023); 6.474 ns, 2.189 ns at ss behind an open trunk (run 025); 5.854 ns, 1.685 ns at ss (run 027); 5.865 ns, 1.678 ns (run 028); 5.902 ns, 1.829 ns at ss, 3.303 ns, 1.024 ns at tt, 2.120 ns, 0.625 ns at ff (run 031); 7.245 ns, 2.215 ns at ss, 4.039 ns, 1.236 ns at tt, 2.612 ns, 0.767 ns at ff, with the upper-net split (run 032); 7.241 ns, 2.212 ns at ss, 4.037 ns, 1.236 ns at tt, 2.611 ns, 0.767 ns at ff (run 036); 7.243 ns, 2.215 ns at ss, 4.039 ns, 1.237 ns at tt, 2.611 ns, 0.768 ns at ff (run 038); 5.808 ns, 1.630 ns at ss without the upper-net split (run 037, clock report by hand, with 203 clock pins over the slew limit); 7.527 ns, 2.700 ns at ss (run 039); 7.034 ns, 2.213 ns at ss, 3.915 ns, 1.206 ns at tt, 2.521 ns, 0.727 ns at ff (run 040); 6.823 ns, 2.069 ns at ss (run 044); 6.495 ns, 1.334 ns at ss, 3.584 ns, 0.739 ns at tt, 2.301 ns, 0.465 ns at ff (run 045); 7.365 ns, 2.274 ns at ss with the upper-net split of run 044 (run 046) | e5058f2, run 017; 0233fe5, run 023; 7e93175, run 025; 61efb93, run 027; c54684d, run 028; 3e3a256, run 031; 944fc9e, run 032; 1cb1d27, run 036; 1101bcd, run 038; ed1c5f2, run 037; bff73b9, run 039; e14adbe, run 040; 28d4685, run 044; 65a08a4, run 045; b32f763, run 046 | open |
| clk_cfg insertion and skew | 3.5 ns, 0.7 ns | 4.163 ns, 1.733 ns at ss; 2.379 ns, 1.039 ns at tt; 1.579 ns, 0.687 ns at ff (run 017); 3.592 ns, 1.521 ns at ss, 0.874 ns skew at tt, 1.328 ns, 0.581 ns at ff (run 023); 5.511 ns, 2.356 ns at ss behind the ECO's split leaf (run 025); 3.964 ns, 0.795 ns at ss (run 027); 3.844 ns, 0.720 ns at ss, 2.134 ns, 0.415 ns at tt, 1.394 ns, 0.263 ns at ff (run 031); 5.523 ns, 1.821 ns at ss, 3.090 ns, 1.041 ns at tt, 2.006 ns, 0.648 ns at ff (run 032); 5.523 ns, 1.822 ns at ss, 3.090 ns, 1.042 ns at tt, 2.005 ns, 0.648 ns at ff (run 036); 5.522 ns, 1.821 ns at ss, 3.089 ns, 1.041 ns at tt, 2.005 ns, 0.648 ns at ff (run 038); 4.142 ns, 0.919 ns at ss (run 037); 4.399 ns, 1.059 ns at ss (run 039); 4.474 ns, 0.641 ns at ss, 2.478 ns, 0.355 ns at tt, 1.624 ns, 0.218 ns at ff (run 040); 4.899 ns, 1.198 ns at ss (run 044); 4.342 ns, 0.865 ns at ss, 2.415 ns, 0.491 ns at tt, 1.582 ns, 0.324 ns at ff (run 045); 4.483 ns, 0.981 ns at ss (run 046); 4.185 ns, 0.718 ns at ss on the routed database before the ECO (run 048) | e5058f2, run 017; 0233fe5, run 023; 7e93175, run 025; 61efb93, run 027; 3e3a256, run 031; 944fc9e, run 032; 1cb1d27, run 036; 1101bcd, run 038; ed1c5f2, run 037; bff73b9, run 039; e14adbe, run 040; 28d4685, run 044; 65a08a4, run 045; b32f763, run 046; 490e574, run 048 | open |
| clk_fe insertion and skew | 3.0 ns, 0.5 ns | 3.148 ns, 0.600 ns at ss; 1.741 ns, 0.354 ns at tt; 1.141 ns, 0.249 ns at ff; 2.986 ns, 0.481 ns at ss; 1.676 ns, 0.283 ns at tt; 1.115 ns, 0.192 ns at ff (run 025); 2.985 ns, 0.365 ns at ss (run 027); 3.071 ns, 0.386 ns at ss, 1.720 ns, 0.223 ns at tt, 1.141 ns, 0.154 ns at ff (run 031); 3.074 ns, 0.385 ns at ss, 1.722 ns, 0.220 ns at tt, 1.146 ns, 0.153 ns at ff (run 032); 3.064 ns, 0.383 ns at ss, 1.719 ns, 0.222 ns at tt, 1.146 ns, 0.154 ns at ff (run 036); 3.064 ns, 0.383 ns at ss, 1.719 ns, 0.222 ns at tt, 1.146 ns, 0.154 ns at ff (run 038); 3.068 ns, 0.384 ns at ss (run 039); 3.094 ns, 0.365 ns at ss, 1.732 ns, 0.210 ns at tt, 1.149 ns, 0.144 ns at ff (run 040); 2.838 ns, 0.545 ns at ss; 1.588 ns, 0.291 ns at tt (run 044); 2.604 ns, 0.300 ns at ss, 1.462 ns, 0.159 ns at tt, 0.959 ns, 0.091 ns at ff (run 045); 2.607 ns, 0.317 ns at ss (run 046) | e5058f2, run 017; 7e93175, run 025; 61efb93, run 027; 3e3a256, run 031; 944fc9e, run 032; 1cb1d27, run 036; 1101bcd, run 038; bff73b9, run 039; e14adbe, run 040; 28d4685, run 044; 65a08a4, run 045; b32f763, run 046 | met in runs 025, 027 and 045; 71 ps over at ss in run 031, 74 ps in run 032, 64 ps in runs 036 and 038, 68 ps in run 039, 94 ps in run 040; insertion met and skew 45 ps over at ss in run 044 |
| Clock-pin slew at tt | at most 150 ps | 822.5 ps, 7,785 of 17,274 pins over (run 017, sign-off); 476 of 18,144 pins over, worst 1.894 ns on the detoured trunk (run 018, routed, before post-route repair, own STA count); 266.9 ps, 34 of 17,273 pins over (run 023, sign-off); 229.6 ps, 25 of 17,273 pins over (run 025, sign-off); 151.11 ps, 3 pins over (run 027, sign-off); 345.73 ps, 15 pins over (run 028); 228.95 ps, 12 pins over, behind the ECO's split copy of one clk_cfg leaf (run 031, sign-off); 174.32 ps, 6 pins over, behind the part of a split clk_cfg leaf that stays with the leaf buffer (run 032, sign-off); 136.887 ps, no pin over, with each split leaf moved to its registers (run 036, sign-off); 137.001 ps, no pin over (run 038, sign-off); 159.08 ps, 31 pins over (run 039, sign-off); 307.31 ps, 10 pins over (run 040, sign-off); 142.7 ps, no pin over (run 044, sign-off); 164.36 ps, 6 pins over, one clk_cfg leaf (run 045, sign-off) | e5058f2, run 017; e9625a9, run 018; 0233fe5, run 023; 7e93175, run 025; 61efb93, run 027; c54684d, run 028; 3e3a256, run 031; 944fc9e, run 032; 1cb1d27, run 036; 1101bcd, run 038; bff73b9, run 039; e14adbe, run 040; 28d4685, run 044; 65a08a4, run 045 | open (met in runs 036, 038 and 044) |
| Slew and capacitance, every corner | 0.5 ns and Liberty's limits | 27,779 slew pins at ss, 4 over capacitance (run 017, sign-off); 2,046 slew and 36 capacitance violators over all scenes (run 018, routed, before post-route repair, ECO session); 1,019 slew pins at ss and 17 over capacitance, on the nets that the ECO's route sent round (run 023, sign-off); 792 slew pins at ss, 10 over capacitance; the worst behind a clkbuf_1 that the ECO's repair put on a 564 um net (run 025, sign-off); 886 slew pins at ss, 4 over capacitance (run 027); 918 and 4 (run 028); 452 slew pins at ss, 101 at tt, 8 at ff, none over capacitance, with a second repair on the global-route estimate (run 031, sign-off); 392 slew pins at ss, 46 at tt, 27 at ff, 6 over capacitance at ss and 1 at tt, the worst on two nets that the ECO's reroute sent round (run 032, sign-off); 373 slew pins at ss, 34 at tt, 7 at ff, 1 over capacitance at ss, a hold buffer on a 155 um net that the ECO's global route sent round (run 036, sign-off); 196 slew pins at ss, 12 at tt, 3 at ff, 40 of those at ss on the clock trees, none over capacitance, after the ECO's second pass (run 038, sign-off); 247 slew pins at ss, 34 at tt, 9 at ff, none over capacitance (run 039, sign-off); 193 slew pins at ss, 15 at tt, none at ff, none over capacitance (run 040, sign-off); 112 slew pins at ss, 8 at tt, none at ff, none over capacitance (run 044, sign-off); 183 slew pins at ss, 18 at tt, 3 at ff, none over capacitance (run 045, sign-off) | e5058f2, run 017; e9625a9, run 018; 0233fe5, run 023; 7e93175, run 025; 61efb93, run 027; c54684d, run 028; 3e3a256, run 031; 944fc9e, run 032; 1cb1d27, run 036; 1101bcd, run 038; bff73b9, run 039; e14adbe, run 040; 28d4685, run 044; 65a08a4, run 045 | open |
| Hold buffers and delay cells | at most 8% of cell area | 1.22% (1,031 cells, 10,060 um2 of 823,291 um2) (run 017); 0.89% (882 cells, 8,458 um2 of 949,716 um2) on the routed database before the ECO, which then added 726 hold buffers (run 020); 1.66% (1,629 cells, 15,962 um2 of 959,882 um2) after the ECO (run 023); 1.09% (1,068 cells, 10,395 um2 of 957,079 um2) (run 025); 1.07% (1,049 cells) (run 027); 1.34% (1,330 cells, 13,048 um2 of 970,752 um2, the ECO's count) (run 031); 1.77% (1,749 cells, 17,348 um2 of 978,023 um2) (run 032); 1.77% (1,749 cells, 17,348 um2 of 978,031 um2) (run 036); 1.79% (1,770 cells, 17,497 um2 of 978,670 um2) (run 038); 2.04% (2,045 cells, 20,076 um2 of 983,907 um2) (run 039); 2.17% (2,160 cells, 21,370 um2 of 982,651 um2) (run 040); 2.15% (2,148 cells, 21,222 um2 of 986,858 um2) (run 044); 2.34% (2,355 cells, 23,137 um2 of 989,554 um2, the ECO's count) (run 045) | e5058f2, run 017; 8c4ce39, run 020; 0233fe5, run 023; 7e93175, run 025; 61efb93, run 027; 3e3a256, run 031; 944fc9e, run 032; 1cb1d27, run 036; 1101bcd, run 038; bff73b9, run 039; e14adbe, run 040; 28d4685, run 044; 65a08a4, run 045 | met |
| Setup and hold, every corner and mode | slack not negative | setup -2.38 ns (func, ss, 115 endpoints at clock-gate enables) and -0.57 ns (shift, ss, rst_core_n); hold -0.10 ns at ss, -0.16 ns at tt, -0.11 ns at ff (1 to 32 endpoints) (run 017, sign-off); setup -0.848 ns (func, ss, u_burst_seq die positions in clk_core; clk_cfg read data -0.463 ns) and -2.458 ns (shift, ss, rst_core_n to lane 0), hold -0.943, -0.625 and -0.406 ns at ss, tt and ff, on the extracted route before the ECO (run 020, the ECO's sessions); setup -9.211 ns (func, ss, a path whose short nets the ECO's route sent 2 mm round) and -1.675 ns (shift, ss), hold -0.399, -0.344 and -0.261 ns at ss, tt and ff (run 023, sign-off), where the extracted route before the ECO read -0.550 and -1.397 ns; setup -0.386 ns (func, ss, lane 1 fail counters) and -0.308 ns (shift, ss), hold -1.219, -0.675 and -0.414 ns at ss, tt and ff behind the ECO's split leaf (run 025, sign-off); setup -0.225 ns (func, ss) and -0.489 ns (shift, ss), hold met at every corner (run 027, sign-off); setup -0.232 ns and -0.506 ns, hold met (run 028); setup -0.627 ns (func, ss, dma_rec_ready to the drain's read pointer) and -0.899 ns (shift, ss, rst_fe_n to lane 3's buffer words), hold +0.176, +0.022 and +0.007 ns at ss, tt and ff (run 031, sign-off); setup -4.721 ns (func, ss, the drain's lane read pointer to record buffer 0's chip select, through two nets that the ECO's reroute sent round) and -0.528 ns (shift, ss, rst_core_n to lane 0), hold +0.196 and +0.026 ns at ss and tt and -0.020 ns at ff on one clk_cfg endpoint (run 032, sign-off); setup -0.207 ns (func, ss, a burst-queue token register to a lane clock gate's enable across the die) and -0.064 ns (shift, ss, rst_core_n to lane 3), hold +0.157 and +0.003 ns at ss and tt and -0.035 ns at ff on the same clk_cfg endpoint (run 036, sign-off); setup -0.258 ns (func, ss, a burst-queue token counter to the die-position registers, three die crossings in one cycle) and met in shift, hold met at every corner and mode, worst +0.051 ns at ff (run 038, sign-off); setup -1.277 ns (func, ss, 143 burst-queue entry-gate enables) and -0.299 ns (shift, ss), hold -0.009 ns at ff on one endpoint (run 039, sign-off); setup -0.354 ns (func, ss, 3 endpoints, dma_rec_ready to the drain's read pointer) and -0.415 ns (shift, ss, rst_core_n to lane 0), hold met at every corner and mode, worst +0.033 ns at ff (run 040, sign-off); setup +0.052 ns (func, ss) and +0.125 ns (shift, ss), hold +0.217 ns at ss, +0.089 ns at tt, +0.049 ns at ff, every mode met (run 044, sign-off); setup +0.069 ns (func, ss) and +0.062 ns (shift, ss), hold +0.187 ns at ss, +0.082 ns at tt, +0.051 ns at ff, every mode met (run 045, sign-off) | e5058f2, run 017, signoff slack; 8c4ce39, run 020; 0233fe5, run 023, signoff slack; 7e93175, run 025, signoff slack; 61efb93, run 027; c54684d, run 028; 3e3a256, run 031, signoff slack; 944fc9e, run 032, signoff slack; 1cb1d27, run 036, signoff slack; 1101bcd, run 038, signoff slack; bff73b9, run 039, signoff slack; e14adbe, run 040, signoff slack; 28d4685, run 044; 65a08a4, run 045 | met |
| Static IR drop | 3% per rail, 10 mW per SRAM | 0.089% on vccd1, 0.090% on vssd1 (1.60 mV and 1.62 mV), fed over every met5 strap; SRAM power from the 10 mW figures (estimate); 123.3 mW at tt on the workload run (run 017); 0.090% on each rail, 129.5 mW (run 023); 0.090% on vccd1 and 0.088% on vssd1, 130.7 mW (run 025); 0.09% on each rail, 131.61 mW (run 031); 0.090%, 133.53 mW (run 032); 0.090%, 133.49 mW (run 036); 0.090%, 133.50 mW (run 038); 0.090%, 133.28 mW (run 039); 0.090%, 133.56 mW (run 040); 0.090% on vccd1, 0.088% on vssd1, 134.03 mW (run 044); 0.090% on vccd1, 0.088% on vssd1, 135.06 mW (run 045) | e5058f2, run 017, signoff ir; 0233fe5, run 023; 7e93175, run 025, signoff ir; 3e3a256, run 031, signoff ir; 944fc9e, run 032, signoff ir; 1cb1d27, run 036, signoff ir; 1101bcd, run 038, signoff ir; bff73b9, run 039, signoff ir; e14adbe, run 040, signoff ir; 28d4685, run 044; 65a08a4, run 045 | met |
| Antenna | no violation on the routed wires | 113 nets (run 017); 0 (run 023: diodes at the named pins before the ECO's reroute and in two rounds after it); 1 net over the met1 side-area ratio (run 025); 1 net, the diodes at a flipped flop's origin (run 027); 0 (runs 028, 031, 032 and 036, diodes beside the named pins); 0 (run 038); 0 (runs 039 and 040); 0 (run 044); 0 (run 045) | e5058f2, run 017; 0233fe5, run 023, signoff antenna; 7e93175, run 025, signoff antenna; 61efb93, run 027; c54684d, run 028; 3e3a256, run 031, signoff antenna; 944fc9e, run 032, signoff antenna; 1cb1d27, run 036, signoff antenna; 1101bcd, run 038, signoff antenna; bff73b9, run 039, signoff antenna; e14adbe, run 040, signoff antenna; 28d4685, run 044; 65a08a4, run 045 | met |
| Sign-off | SIGNOFF PASS | run 023: SIGNOFF FAIL, 21 checks pass; routing, drc, lvs and parasitics fail on the ECO's open clock nets and minimum areas, antenna only on its stale pending row (removed), record on figures that moved; slack, clocks and electrical open. Run 017: SIGNOFF FAIL: 22 checks pass; routing, drc and lvs fail only on their stale pending rows (the route, DRC and LVS are clean); record failed on figures that moved and was renewed; antenna, slack, clocks and electrical stay open; run 025: SIGNOFF FAIL, 21 checks pass; antenna fails on one net; routing, drc, lvs and parasitics open on 8 trunk nets in pieces; slack, clocks, electrical and record open; run 027: SIGNOFF FAIL, 21 checks pass, routing, DRC, LVS and parasitics clean; run 028: SIGNOFF FAIL, 20 pass and 5 fail only on stale pending rows (routing, antenna, DRC, LVS, parasitics clean); run 031: SIGNOFF FAIL, 24 checks pass, antenna fails only on its stale pending row (removed), slack, clocks, electrical and record open; run 032: SIGNOFF OPEN, 25 checks pass, slack, clocks, electrical and record open under their pending rows; run 036: SIGNOFF FAIL, 25 checks pass, clocks fails only on its pending row (removed), slack, electrical and record open under their pending rows; run 038: SIGNOFF OPEN, 26 checks pass, slack (setup in func only), electrical (slew only) and record open under their pending rows; run 039: SIGNOFF FAIL, 25 checks pass, clocks fails on clock-pin slew at tt, slack, electrical and record open; run 040: SIGNOFF FAIL, 24 checks pass, crossings (a synchronizer's first stage before a lockup latch) and clocks (clock-pin slew at tt, clk_core port skew) fail, slack, electrical and record open, each of the five under its pending row; run 044: SIGNOFF FAIL, 24 checks pass; crossings, slack and clocks fail only on their stale pending rows (removed); electrical and record open under their pending rows; run 045: SIGNOFF FAIL, 26 checks pass; clocks fails on the clock-pin slew at tt (164.36 ps); electrical and record open under their pending rows | e5058f2, run 017; 0233fe5, run 023; 7e93175, run 025; 61efb93, run 027; c54684d, run 028; 3e3a256, run 031; 944fc9e, run 032; 1cb1d27, run 036; 1101bcd, run 038; bff73b9, run 039; e14adbe, run 040; 28d4685, run 044; 65a08a4, run 045 | open |

Figures of run 017 rest on typical-only SRAM views, which serve every corner
with a 10% derate of their own, so the SRAM arcs in them are estimates.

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
| `make ci` | the test command: sign-off of the function (lock, design, bench, coverage, mutants), the testbench at DIES 8, the four-state reset simulation, the flow through global placement and scan stitching with the floorplan and scan checks and their self-tests, and the early sign-off of the stitched database |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `stitch`, `place` | one stage each; a stage runs again only when the content of its inputs changes |
| `make cts`, `route`, `eco`, `eco2`, `eco3`, `finish`, `gds` | clock trees, routing, the post-route ECO on the extracted route, its second pass on the first pass's extracted result and its third pass for the last violations on the second's, fill with extraction, and the GDS |
| `make views` | the hand-off views: abstract LEF, netlists with and without power pins, a Liberty model and SPEF per corner, the SDC of each mode resolved at each corner, the GDS |
| `make signoff RUN=NNN` | the block from a clean checkout to GDS and views, the sign-off command on that build folder, and the project's own scripts, with one summary (`signoff_summary.txt` and `own_scripts/` in the build folder); RUN names the run in every generated figure; it takes hours and runs outside CI |
| `make hold-doc RUN=NNN`, `make pin-order RUN=NNN`, `make integration-doc RUN=NNN` | rewrite the generated tables of the hold report and the integration notes from the routed database |
| `make check-floorplan`, `make check-scan` | hold the placed design to the floorplan and scan targets |
| `make reset-sim` | four-state simulation of the synthesized netlist through reset |
| `make clock-report`, `make hold-report` | clock insertion and skew, and hold-cell area and worst hold per corner, mode and clock pair, on the routed block |
| `make dies-trial DIES=N` | synthesizes a copy of the RTL with another DIES |
| `make bench-dies DIES=N` | builds the testbench on a copy of the RTL with another DIES (8 by default) and runs dies, record_full and reset_core on it; part of `make ci` |

The test command is `make ci`, which CI calls through `.ci/run`. The route
stage stops when global routing leaves more than ROUTE_MAX_OVERFLOW overflows
(0 by default, since the detailed router refuses guides with any overflow;
a trial that stops after global routing may set more). ROUTE_ANTENNA_ROUNDS
sets the rounds of antenna repair at global route and after the ECO's
detailed route (5), ROUTE_TRUNK_SPAN puts double width and spacing on clock
nets that drive clock cells and span more than that many um (400; "none"
puts the rule on no net), PLACE_DENSITY is the global placer's target
density (0.45), and ECO_EDITS=0 passes the routed database through both
passes of the ECO unchanged. Each of these is part of its stage's stamp.
