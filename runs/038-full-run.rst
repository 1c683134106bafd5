.. ----------------------------------------------------------------------------
.. 038-full-run.rst
.. Run 038: the ECO's second pass
.. ----------------------------------------------------------------------------

==========================================================
Run 038: Full run through sign-off
==========================================================

Run 038 is ``make signoff RUN=038 THREADS=8`` on a clean clone of commit
1101bcd, from an empty build folder, started at 10:51 UTC; sign-off ended
at 14:28 and the project's own scripts at 14:45. Against run 036 (commit
1cb1d27) it adds only the ECO's second pass (stage ``eco2``,
``ECO_PASS=2``): on the first pass's database and SPEF it repairs slew,
capacitance, setup and hold again, reroutes what it changed and extracts
again; ``finish`` reads its database. Every stage up to the first ECO pass
gave run 036's figures (376 cells added on the global-route estimate,
1,095 slew pins and hold -0.818 ns before the ECO, the same figures after
the first pass), and the second pass gave trial 038a's figures
(runs/038-trials.rst), to the digit. The own scripts write their generated
regions into the clone's ``doc/`` during the run, so the generated regions
name the commit "with uncommitted changes".

1. Stages (eight threads, alone on the machine)
===============================================

============== ===========================================================
Stage          Result
============== ===========================================================
placement      275 s
clock tree     351 s and 58 s for the shift pass
route          3,104 s (run 036, beside run 037: 4,759 s); 0 overflows,
               detailed route with 0 violations
ECO, pass 1    168 s of extraction and 2,911 s (run 036: 3,594 s)
ECO, pass 2    1,749 s; 169 cells new, moved or resized, 362 nets
               rerouted in 646 s, one antenna round (563 s)
finish         262 s
views          669 s (GDS, LEF, Liberty of each corner and SDC of
               each mode and corner)
sign-off       3,363 s to its last check (drc)
============== ===========================================================

2. ECO
======

From ``eco2.log`` (the first block is the first pass's result)::

    eco: pass 2, eco.odb to eco2.odb
    eco: routed database, extracted
      ss_100C_1v60_func       -0.207     -1.878     0.157      0.000
      ff_n40C_1v95_func        1.651      0.000    -0.035     -0.035
      ss_100C_1v60_shift      -0.064     -0.124     0.157      0.000
      violators: slew 373, capacitance 1, fanout 0
    eco: after the ECO, extracted
      scene                 setup ns     TNS ns   hold ns     TNS ns
      ss_100C_1v60_func       -0.258     -1.461     0.251      0.000
      tt_025C_1v80_func        1.946      0.000     0.087      0.000
      ff_n40C_1v95_func        1.651      0.000     0.051      0.000
      ss_100C_1v60_shift       0.077      0.000     0.251      0.000
      tt_025C_1v80_shift       6.230      0.000     0.087      0.000
      ff_n40C_1v95_shift       8.723      0.000     0.051      0.000
      violators: slew 196, capacitance 0, fanout 0
      hold cells 1770, 17497 um2 of 978670 um2 standard-cell area, 1.79%

3. Sign-off
===========

From the make log::

    SIGNOFF OPEN fce (not signed off): 26 passed; open: slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults
    fail slew/func/ss_100C_1v60: 196 pins over; worst clock_upper14157/A 1.091 ns (at most 0.5), ANTENNA_6870/DIODE 1.091 ns (at most 0.5)
    fail slew/func/tt_025C_1v80: 12 pins over; worst clock_upper14152/A 0.718 ns (at most 0.5), clock_upper14157/A 0.7165 ns (at most 0.5)
    fail slew/func/ff_n40C_1v95: 3 pins over; worst clock_upper14157/A 0.5101 ns (at most 0.5), ANTENNA_6870/DIODE 0.51 ns (at most 0.5)
    fail setup/func/ss_100C_1v60: -0.25781 ns (at least 0), u_burst_seq.g_channel[3].token_q[0]_reg/Q to u_burst_seq.die_position_q[3][2]_reg/D; 10 of 36040 endpoints miss, by 1.516 ns in all
    figures: ... setup_slack_ns=-0.25781 hold_slack_ns=0.051121 ... power_mw=133.5 ...
    clock_slew_ps 137.001, ir_drop_pct 0.0902222, utilisation_pct 54.3619, placed_cells 68277

The lock check is not applicable in the run's clone, which has no locked
limits beside it. Slack fails only on setup in func at ss: shift setup
and hold at every corner and mode pass. Electrical fails only on slew; no
pin is over capacitance. Clocks passes with no pending row. Record fails
on figures that moved since run 017 (not recorded again). Routing,
antenna, DRC, LVS, parasitics, power and IR pass.

Of the 196 pins at ss, 40 are clock-tree pins (inputs of the upper split
buffers, up to 1.091 ns, of padding cells and of the trunk buffers, and
outputs of root and level-3 buffers), which the ECO's repair does not
resize or buffer. The data pins
left sit on about 45 nets (own count at ss in func, on trial 038a's
second-pass database, whose figures run 038 repeats): short
nets that the ECO's reroute sent round in two crowded spots, the control
region near (630, 1,140) um and lane 1's fail counter near (1,300, 1,250)
um (``_05741_``, driven by an inv_1: 360 um of wire for cells 52 um apart;
``_19043_``: 270 um for 46 um), and nets of the route stage over 1 mm of
wire behind buf_12 to buf_16 repeaters (``net7559``, 1,734 um for cells
371 um apart).

4. Worst setup path (func, ss)
==============================

From ``build/signoff/full/timing/func/ss_100C_1v60/setup.rpt``, shortened::

    Startpoint: u_burst_seq.g_channel[3].token_q[0]_reg
    Endpoint: u_burst_seq.die_position_q[3][2]_reg
         1    9.3177    0.0958    0.4150    5.2541 ^ clock_pad14261/X (sky130_fd_sc_hd__clkdlybuf4s15_2)
                        0.1702    0.0051    5.5954 ^ u_burst_seq.g_channel[3].token_q[0]_reg/CLK (sky130_fd_sc_hd__sdfxtp_4)
         6   30.3369    0.1065    0.8194    6.4148 v u_burst_seq.g_channel[3].token_q[0]_reg/Q (sky130_fd_sc_hd__sdfxtp_4)
         2   28.9734    0.2137    0.2734    7.5996 ^ _40372_/Y (sky130_fd_sc_hd__nor2_8)
         2   37.4963    0.1327    0.2823   10.3210 ^ wire5004/X (sky130_fd_sc_hd__buf_6)
         2   63.0592    0.4545    0.5399   11.8531 v _29806_/Y (sky130_fd_sc_hd__nand3_4)
         1   74.0596    0.1305    0.3369   13.9960 v wire1030/X (sky130_fd_sc_hd__buf_6)
         1   34.1285    0.2468    0.2825   14.2786 ^ _36888_/Y (sky130_fd_sc_hd__nor2_8)
         2   42.2429    0.1464    0.2880   17.1805 ^ wire911/X (sky130_fd_sc_hd__buf_6)
                        0.2357    0.0001   18.0226 ^ u_burst_seq.die_position_q[3][2]_reg/D (sky130_fd_sc_hd__sdfxtp_1)
        30  109.4753    0.1892    0.3728   18.2015 ^ clkbuf_leaf_22_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
                                 -0.4000   17.8036   clock uncertainty
                                  0.2343   18.0380   clock reconvergence pessimism
                                 -0.2732   17.7648   library setup time
                                           -0.2578   slack (VIOLATED)

The cause (runs/038-trials.rst, section 3): the path crosses the die three
times in one clk_core cycle, between channel 3's token counter beside its
lane (x about 2,060 um), the shared command stage in the west (x about 620
um), an east gate that meets channel 3's flush term, and the die-position
registers (x about 420 um). Trial 038b (branch ``burst-shared-copies``)
gives the shared stage registered copies of the channels' flush and busy
state; it is not yet routed.

Worst hold path (func, ff), from ``build/signoff/full/timing/func/ff_n40C_1v95/hold.rpt``, shortened::

    Startpoint: u_lane2.word_current_q[3]_reg
    Endpoint: u_lane2.segments_left_q[8]_reg
         1    8.0498    0.0327    0.1064    1.7388 ^ u_lane2.u_word_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        16   64.3492    0.0627    0.1043    1.8430 ^ u_lane2.u_word_gate.u_cell_leaf_0/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0632    0.0041    1.8472 ^ u_lane2.word_current_q[3]_reg/CLK (sky130_fd_sc_hd__sdfxtp_1)
         2    9.1405    0.0712    0.2140    2.0612 ^ u_lane2.word_current_q[3]_reg/Q (sky130_fd_sc_hd__sdfxtp_1)
                        0.0712    0.0002    2.0614 ^ u_lane2.segments_left_q[8]_reg/SCD (sky130_fd_sc_hd__sdfxtp_1)
         1    9.3792    0.0437    0.2130    1.9464 ^ clock_pad14240/X (sky130_fd_sc_hd__clkdlybuf4s25_2)
        22   81.1645    0.0751    0.1286    2.0750 ^ clkbuf_leaf_92_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0751    0.0017    2.0767 ^ u_lane2.segments_left_q[8]_reg/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  0.0500    2.1267   clock uncertainty
                                 -0.0518    2.0749   clock reconvergence pessimism
                                 -0.0646    2.0103   library hold time
                                            0.0511   slack (MET)

A scan-input path from a gated leaf to a padded free leaf: the capture
clock arrives 0.23 ns after the launch clock at ff.

5. Own scripts
==============

From the summary at the end of the make log::

    clock_report     OPEN     2     9           10
    hold_report      PASS     0     71          0           hold_report: PASS, 0 failing items
    check_floorplan  PASS     0     15          0           check_floorplan: 15 items, 0 failed
    check_scan       PASS     0     7           0           check_scan: 7 items, 0 failed
    scan_flush       PASS     0     1           0           scan_flush: PASS
    reset_sim        PASS     0     1           0           reset_sim: PASS
    pin_order        PASS     0     3           0           pin_order: PASS, 0 failing items
    handoff_figures  PASS     0     3           0
    summary: FAIL (SIGNOFF OPEN, own scripts 7 of 8 passed)

Clock report, routed and extracted, at ss: clk_core 7.243 ns insertion and
2.215 ns skew, clk_cfg 5.522 and 1.821 ns, clk_fe 3.064 ns (limit 3.0) and
0.383 ns (met); the trees are run 036's.

Hold (doc/hold_report.rst, run 038): worst +0.251, +0.087 and +0.051 ns
at ss, tt and ff on clk_core to clk_core, every class met in both modes;
hold cells 1,770, 17,497 um2, 1.79% of standard-cell area (limit 8%).

6. Against run 036
==================

============================ ================= =================
Figure                       Run 036           Run 038
============================ ================= =================
sign-off                     FAIL, 25 passed   OPEN, 26 passed
setup, func, ss              -0.207 ns (17)    -0.258 ns (10)
setup, shift, ss             -0.064 ns (2)     met
hold, ss / tt / ff           +0.157 / +0.003 / +0.251 / +0.087 /
                             -0.035 ns         +0.051 ns
slew pins, ss / tt / ff      373 / 34 / 7      196 / 12 / 3
capacitance pins             1                 0
clock-pin slew at tt         136.887 ps        137.001 ps
hold cells                   1.77%             1.79%
power                        133.49 mW         133.50 mW
own scripts                  6 of 8            7 of 8
============================ ================= =================

7. Next
=======

- Trial 038b through the route and the ECO: the burst queue's shared stage
  with registered copies of the channels' flush and busy state.
- Clock-tree pins over the slew limit: the upper split buffers' input nets
  (up to 1.091 ns at ss), which no repair reaches after the tree stage.
- Short nets that the ECO's reroute sends round in the two crowded spots,
  including those rerouted in its antenna rounds on new guides.
- Renew the record only for a release candidate.
