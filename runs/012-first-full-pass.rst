.. ----------------------------------------------------------------------------
.. 012-first-full-pass.rst
.. First pass to GDS and the first full sign-off run
.. ----------------------------------------------------------------------------

==================================================
Run 012: First pass to GDS and full sign-off
==================================================

The block went from synthesis to GDS on commit 328bbc3 with::

    make gds THREADS=8 ROUTE_MAX_OVERFLOW=2500 ROUTE_ANTENNA_ROUNDS=0 ROUTE_DR_ROUNDS=3

The three route settings make this a capped, dirty pass. Detailed routing
was allowed to start with global-route overflow left, antenna repair was
left out, and the router stopped after four rounds. The pass was run so that
every class of violation is known. It is not a candidate for sign-off.

Stage by stage
==============

Global placement was not timing-driven and used density 0.50, with the lane
fences of run 010 and a 30% density limit at the mouth of the spine channel.
The fences were released before legalization. The stitch stage made 8 chains
of 2,157 or 2,158 flops with 12 lockup latches. After repair, the placed
design met setup at ideal clocks (ss_100C_1v60, worst slack +0.06 ns, TNS 0).
Placed utilization was 49.7%, counted without taps, fill and decap.

The clock-tree stage used one clk_core spine stage and no non-default rules.
It added 1,685 hold buffers in the functional session and 7 in the shift
session. It ended at +0.06 ns of setup and +0.05 ns of hold, with placement
parasitics.

Global routing took 2 minutes 56 seconds and left 859 overflows::

    met1            484633        210215           43.38%             3 /  2 / 74
    met2            558220        253271           45.37%             0 /  4 / 427
    met3            587177        226305           38.54%             2 /  0 / 183
    met4            387780         97887           25.24%             1 /  3 / 175
    Total          2017810        787678           39.04%             6 /  9 / 859

With global-route parasitics, setup was -0.18 ns and hold -0.39 ns. The
route stage repairs neither. check_antennas found 1,580 nets with
violations before detailed routing and 1,447 after it.

Detailed routing ran four rounds in 39 minutes on eight threads. The
violation counts by round were 40,036, 13,510, 11,377 and 2,147.

Finish filled the rows and extracted each corner. Its own reports, from one
session holding all three corners, gave setup of -4.88 ns on clk_core (a
clock gate's enable in lane 3), -1.03 ns on clk_cfg and -0.82 ns on clk_fe at
ss, and hold of -3.56 ns at ss.

Own scripts on the routed block
===============================

The project's scripts ran on build/fce/final.odb with the extracted SPEF.
Lines from each are given below.

``scripts/clock_report.py`` fails 10 items. With routed parasitics the
trees are far worse than the placement estimate, whose ss figures were
clk_core 4.285 ns and 1.282 ns, clk_cfg 3.159 ns and clk_fe 2.505 ns::

    FAIL  clk_core  ss_100C_1v60   insertion     7.784    3.50  ... u_burst_seq.g_channel[3].g_entry[3].entry_q[89]_reg/CLK
    FAIL  clk_core  ss_100C_1v60   skew          3.345    0.70
    FAIL  clk_cfg   ss_100C_1v60   insertion     5.791    3.50
    FAIL  clk_fe    ss_100C_1v60   insertion     3.187    3.00
    FAIL  clk_fe    ss_100C_1v60   skew          0.621    0.50
    PASS  clk_core  ff_n40C_1v95   insertion     2.836    3.50

``scripts/hold_report.py`` fails 12 items. The area passes::

    PASS  hold cells 1705, 16904 um2 of 812425 um2 standard-cell area, 2.08% (limit 8%)
    FAIL  ss_100C_1v60   func   clk_core  clk_core     -2.151  u_drain.g_fifo_entry[1].entry_q ...
    FAIL  ff_n40C_1v95   func   clk_cfg   clk_cfg      -0.346  u_regs.g_lane_config[1].mask_lo ...
    FAIL  ff_n40C_1v95   shift  scan_clk  scan_clk     -0.784  u_drain.g_fifo_entry[1].entry_q ...

``scripts/check_floorplan.py`` passes 15 of 15 items, and
``scripts/check_scan.py`` passes 6 of 6.

Cause
=====

The clock trees were built on met3 and met4 only, and without a
non-default rule. Detailed routing left 2,147 violations and had not cleared
the global-route overflow. The clock nets through the congested channel
mouth and over the record block were routed long or not at all, so the
trees that the estimate put at 4.3 ns reached 7.8 ns. Most of the setup and
hold misses follow from that skew. The next pass needs global routing without
overflow before detailed routing. The remedies are the clock nets routed
first on met4 with their rule back, repair after global routing, and all
rounds of the router. The clk_core tree itself must also come within 3.5 ns
at the estimate (plan, section 8.3).

Sign-off
========

``signoff run signoff/fce.toml --record --out build/signoff/full -j 8`` ran
on the database and GDS of this pass, in both modes and at all three corners.
Its results by check are given below, in the order the command printed them.

============ ============ ==========================================================
Check        Result       Figure or first fault
============ ============ ==========================================================
lock         PASS         2 of 2
design       PASS         14 of 14
size         PASS         2 of 2
structure    FAIL         33 unread inputs not listed: command bits 63 to 35 and the
                          AXI address bits 1:0, which the specification ignores; the
                          allow entries with these reasons were added after the run
bench        PASS         17 of 17, 11 runs
equiv        PASS         6 of 6
coverage     PASS         5 of 5
crossings    PASS         6 of 6
antenna      FAIL         1,447 nets, worst ratio 1,014 on met3 (limit 400)
parasitics   PASS         3 of 3
electrical   FAIL         20,165 pins over 0.5 ns of slew at ss, worst 5.21 ns
slack        FAIL         setup -4.88 ns (func, ss), hold -2.15 ns (ss), -0.78 ns (ff)
corners      PASS         12 of 12
grid         PASS         7 of 7
placement    PASS         4 of 4
clocks       FAIL         clk_core port skew 1.41 ns at ss, clock slew 2.0 ns at tt
exceptions   PASS         3 of 3
constrained  PASS         19 of 19
sdc          PASS         25 of 25
macros       PASS         11 of 11
gatesim      PASS         22 of 22, on the synthesized and the routed netlist
power        PASS         5 of 5
routing      FAIL         4 of 19 items; met1 shorts 896, met1 spacing 714, met2
                          shorts 158
ir           PASS         0.09% on vccd1 and on vssd1, fed over every met5 strap
mutants      PASS         2 of 2
lvs          FAIL         160 shorts, and wires on the SRAMs' inner met1 and met2
rtl          PASS         6 of 6
drc          FAIL         11 of the kit's rules: m1.2 spacing 534, m2.2 52, npc.2 50,
                          m3.2 28, m1.1 20, m1.7 13, m4.2 8 and 4 others
goals        PASS         compare throughput 32.002 bytes per cycle
record       N/A          14 figures written to runs/signoff.csv, not compared
============ ============ ==========================================================

Every miss is listed in signoff/pending with its figure. The scan shift
simulation (``scripts/scan_flush.py``) passed on the routed netlist, with all
8 chains shifting without a mismatch. The four-state reset simulation
(``scripts/reset_sim.py``) on the routed netlist found scan_out unknown after
reset, since each chain ends on a register without a reset. Every
functional control output was known.

The run took 57 minutes and ended::

    SIGNOFF FAIL fce (not signed off): 21 passed; failed: structure, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_compare_bytes_per_cycle=32.002 synth_cells=39901 die_area_um2=4.7865e+06 core_area_um2=4.6917e+06 cell_area_um2=8.1243e+05 wire_length_um=5.528e+06 power_mw=124.88 period_ns=13.333 setup_slack_ns=-4.8843 hold_slack_ns=-2.1515

The DRC check ran the kit's KLayout and Magic decks on the 128 MB GDS, and
took 57 minutes of the run. runs/signoff.csv holds the figures that
``--record`` wrote, and is generated by the sign-off command.
