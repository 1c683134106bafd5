.. ----------------------------------------------------------------------------
.. 032-full-run.rst
.. Run 032: the tree's upper nets split, the ECO's split leaves among their
.. registers, no size-2 repeaters in the route and ECO repairs
.. ----------------------------------------------------------------------------

==========================================================
Run 032: Full run through sign-off
==========================================================

Run 032 is ``make signoff RUN=032 THREADS=8`` on a clean clone of commit
944fc9e, from an empty build folder. Against run 031 (commit 3e3a256) it
adds the changes that trials 032b and 032c judged (runs/032-trials.rst): the
upper clk_core and clk_cfg nets over 0.35 ns of slew at the tree stage's
estimate split under a clkbuf_16 per part, the ECO's split leaf copies at
the centre of their registers with a copy of the padding cell, and no
repeater smaller than size 4 in the route stage's second repair and the
ECO's repair. The trials of section 5 of runs/032-trials.rst ran beside it.

1. Stages (eight threads)
=========================

============== ===========================================================
Stage          Result
============== ===========================================================
synthesis      41 s
placement      311 s; global placement 61 s
clock tree     419 s and 61 s for the shift pass. 38 upper nets split
               with 81 clkbuf_16; clk_core 5.320 to 6.388 ns and clk_cfg
               4.056 to 4.786 ns at the estimate (run 031: 4.616 to
               5.744 ns and 3.585 to 3.944 ns); 2 clock pins over 0.5 ns
               (0.523 ns; run 031: 140, 0.857 ns); setup +0.03 ns func;
               shift -1.07 ns before its repair and +0.08 ns after; 775
               and 101 hold buffers (run 031: 677 and 8)
route          3,923 s. First global route: setup -0.79 ns, TNS -12.46 ns,
               hold -0.74 ns; repair on its estimate: 1,623 slew
               violations found, 376 cells added; second global route with
               0 overflows: setup -0.61 ns, TNS -24.34 ns, hold -0.93 ns.
               Detailed route: 0 violations.
ECO            127 s of extraction and 5,192 s of ECO (run 031: 2,855 s)
finish         299 s
============== ===========================================================

On the second global-route estimate, 21 of the slew pins were inputs of
the tree's new ``clock_upper`` buffers (worst ``clock_upper14157/A``,
1.55 ns): the nets from a split net's driver to its parts' buffers, which
read at most 0.35 ns at the placement estimate.

2. ECO
======

From ``eco.log``::

    eco: routed database, extracted
      scene                 setup ns     TNS ns   hold ns     TNS ns
      ss_100C_1v60_func       -0.477     -6.391    -0.818    -18.857
      tt_025C_1v80_func        1.946      0.000    -0.547    -27.874
      ff_n40C_1v95_func        1.652      0.000    -0.359    -19.640
      ss_100C_1v60_shift      -0.551     -3.341    -0.818    -19.032
      violators: slew 1095, capacitance 0, fanout 0
      hold cells 910, 8807 um2 of 965640 um2 standard-cell area, 0.91%
    eco: 42 of 876 hold buffers in 841 chains can go
    eco: 75 clock leaf nets over 120 ps at tt split, 78 leaf buffers and pad copies added
    eco: 1421 cells new, moved or resized, 2306 routed nets cleared, 0 changed clock trunks keep their wires
    eco: detailed route                2083 s
    eco: antenna round 1               1801 s
    eco: antenna round 2                669 s
    eco: after the ECO, extracted
      ss_100C_1v60_func       -4.721    -27.613     0.196      0.000
      tt_025C_1v80_func        1.956      0.000     0.026      0.000
      ff_n40C_1v95_func        1.657      0.000    -0.020     -0.020
      ss_100C_1v60_shift      -0.528     -1.174     0.196      0.000
      violators: slew 392, capacitance 6, fanout 0
      hold cells 1749, 17348 um2 of 978023 um2 standard-cell area, 1.77%

The ECO's detailed route took 56 rounds to reach no violation (run 031: 8),
and its first antenna round another 1,801 s (run 031: 680 s).

3. Sign-off
===========

From ``make signoff``::

    OPEN  electrical   9 of 19 items passed, 423 s
    OPEN  slack        29 of 33 items passed, 435 s
            fail setup/func/ss_100C_1v60: -4.7213 ns (at least 0), u_drain.lane_rd_ptr_q[0]_reg/Q to u_record_buf0.csb0_q_reg/D; 24 of 36040 endpoints miss, by 27.67 ns in all
            fail hold/func/ff_n40C_1v95: -0.020002 ns (at least 0), u_regs.g_lane_config[0].mask_hi_q[13]_reg/Q to u_regs.rdata_q[24]_reg/SCD; 1 of 35968 endpoints miss, by 0.02 ns in all
            fail setup/shift/ss_100C_1v60: -0.52772 ns (at least 0), rst_core_n to u_lane0.discard_q[2]_reg/D; 4 of 36196 endpoints miss, by 1.174 ns in all
    OPEN  clocks       14 of 16 items passed, 1017 s
            fail slew/func/tt_025C_1v80: 174.32 ps (at most 150), u_regs.error_q[10]_reg/CLK; 6 of 17273 pins over
    OPEN  record       12 of 16 items passed, 0 s
    SIGNOFF OPEN fce (not signed off): 25 passed; open: slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Electrical: 392 slew pins at ss (run 031: 452), 46 at tt (101) and 27 at ff
(8); 6 pins over capacitance at ss and 1 at tt (none). The worst pins are
``_37906_/A`` (3.831 ns at ss) and ``_37900_/Y`` (126.4 fF against
47.62 fF). No clock leaf-buffer input is left in the slow corner's slew list
(run 031: 95, with 118 diodes on their nets); 18 inputs of the new
``clock_upper`` buffers and 8 padding cells are.

Own scripts: 6 of 8 pass (floorplan 15 of 15, scan chains 7 of 7, scan
flush, reset simulation, pin order, hand-off figures). The clock report::

    FAIL  clk_core  ss_100C_1v60   insertion     7.245    3.50  14408 (12), u_record_buf2.p1_rdata[16]_reg/CLK
    FAIL  clk_core  ss_100C_1v60   skew          2.215    0.70  14408 (12), scan_lockup_6_0/GATE_N to u_record_buf2.p1_rdata[16]_reg/CLK
    FAIL  clk_cfg   ss_100C_1v60   insertion     5.523    3.50  441 (0), u_regs.g_lane_config[2].mask_hi_q[22]_reg/CLK
    FAIL  clk_cfg   ss_100C_1v60   skew          1.821    0.70  441 (0), u_regs.g_lane_config[3].mask_hi_q[12]_reg/CLK to u_regs.g_lane_config[2].mask_hi_q[22]_reg/CLK
    FAIL  clk_fe    ss_100C_1v60   insertion     3.074    3.00  2436 (0), u_lane0.u_buffer.entry_q[353]_reg/CLK
    PASS  clk_fe    ss_100C_1v60   skew          0.385    0.50  2436 (0), u_lane2.u_buffer.entry_q[35]_reg/CLK to u_lane0.u_buffer.entry_q[353]_reg/CLK

The hold report fails on the ff endpoint of the slack row, in both modes.
IR drop 0.090% (1.62 mV), power 133.53 mW at tt.

Worst setup path, func at ss (``timing/func/ss_100C_1v60/setup.rpt`` of the
run, data part, columns fanout, cap fF, slew, delay, time)::

     2   27.2455    0.1490    0.8754    6.5613 ^ u_drain.lane_rd_ptr_q[0]_reg/Q (sky130_fd_sc_hd__sdfxtp_4)
     2   64.8511    1.1838    1.0512   10.2345 ^ _37890_/Y (sky130_fd_sc_hd__o21ai_2)
     2   13.7477    0.2936    0.5217   10.7561 v _37891_/Y (sky130_fd_sc_hd__o21ai_2)
     3   18.9571    0.2812    1.0367   13.0120 v _37895_/X (sky130_fd_sc_hd__maj3_1)
     1  126.3715    3.8296    3.1009   16.1129 ^ _37900_/Y (sky130_fd_sc_hd__o21ai_1)
     2   90.9635    1.9818    2.6779   18.7908 v _37906_/Y (sky130_fd_sc_hd__nand4_2)
     1   14.2460    0.7147    1.1213   19.9121 ^ _37907_/Y (sky130_fd_sc_hd__nor2_1)
                    0.3400    0.0107   22.4990 ^ u_record_buf0.csb0_q_reg/D (sky130_fd_sc_hd__sdfxtp_1)
                                       17.7777   data required time
                                       -4.7213   slack (VIOLATED)

Worst hold path, func at ff (``timing/func/ff_n40C_1v95/hold.rpt``): the
launch comes through a clock gate's leaf, the capture through a padded free
leaf 0.33 ns later, and the scan input has no delay cell::

     8   57.3020    0.0575    0.1009    1.3057 ^ u_regs.g_lane_config[0].u_mask_hi_gate.u_cell_leaf_0/X (sky130_fd_sc_hd__clkbuf_16)
     3   38.7500    0.0903    0.2545    1.5625 ^ u_regs.g_lane_config[0].mask_hi_q[13]_reg/Q (sky130_fd_sc_hd__sdfxtp_4)
                    0.0903    0.0023    1.5648 ^ u_regs.rdata_q[24]_reg/SCD (sky130_fd_sc_hd__sdfxtp_4)
     1    8.9138    0.0465    0.4059    1.5146 ^ clock_pad14162/X (sky130_fd_sc_hd__clkdlybuf4s50_2)
    10   64.4272    0.0628    0.1198    1.6344 ^ clkbuf_3_4__f_cfg_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
                    0.0630    0.0029    1.6373 ^ u_regs.rdata_q[24]_reg/CLK (sky130_fd_sc_hd__sdfxtp_4)
                                        1.5848   data required time
                                       -0.0200   slack (VIOLATED)

4. Against run 031
==================

============================== ================== ==================
Figure                         run 031 (3e3a256)  run 032 (944fc9e)
============================== ================== ==================
setup func, ss                 -0.627 ns          -4.721 ns
setup shift, ss                -0.899 ns          -0.528 ns
hold ss, tt, ff                +0.176, +0.022,    +0.196, +0.026,
                               +0.007 ns          -0.020 ns
slew pins ss, tt, ff           452, 101, 8        392, 46, 27
capacitance pins ss            0                  6
clock-pin slew at tt           228.95 ps, 12 pins 174.32 ps, 6 pins
clk_core insertion, skew (ss)  5.902, 1.829 ns    7.245, 2.215 ns
clk_cfg insertion, skew (ss)   3.844, 0.720 ns    5.523, 1.821 ns
clk_fe insertion (ss)          3.071 ns           3.074 ns
hold cells                     1.34%              1.77%
checks passed                  24                 25
============================== ================== ==================

5. Causes and next steps
========================

- Functional setup (-4.721 ns). The path runs from
  ``u_drain.lane_rd_ptr_q[0]`` through the record buffer 0's chip-select
  logic. Before the ECO the worst functional path read -0.477 ns at ss; the
  ECO's setup repair sized four gates of this path up (``_37891_``,
  ``_37897_``, ``_37900_``, ``_37906_``), legalization moved three of them
  by 5 to 14 um, and their
  nets were cleared and routed again. The extracted capacitance of
  ``_18814_`` (``_37900_/Y`` to ``_37906_/A``, pins 25 um apart) went from
  5 fF on the route stage's extraction to 122 fF, and of ``_18820_`` from 9
  to 87 fF: 3.10 and 2.68 ns for the two stages. Between the two
  extractions, 75 nets gained more than 20 fF and 13 more than 50 fF (own
  comparison of ``route.ss_100C_1v60.spef`` and ``final.ss_100C_1v60.spef``
  of the run). The ECO's detailed route needed 56 rounds (run 031: 8).
  Next: after the ECO's detailed route, compare each rerouted net's
  extracted capacitance with its pins' spread and route the detoured ones
  again, or give up an edit whose nets came back longer; this is the third
  run whose ECO reroute detoured short nets (run 023: -9.21 ns).
- Setup in shift (-0.528 ns): rst_core_n through the synchronizer bypass to
  lane 0's discard counters, through the placement repair's chains of
  repeaters. The trials of runs/032-trials.rst section 5 did not shorten
  them without losing the functional mode.
- Hold at ff (-0.020 ns) on one clk_cfg scan input in the register block:
  the ECO's hold repair ended with this endpoint left.
- Clock-pin slew at tt (174.32 ps on 6 pins): the ECO puts the split copies
  among their registers, but the leaf buffer itself keeps the first part:
  ``clkbuf_3_7__f_cfg_clk_regs`` at (1,236.0, 933.0) um drives six
  registers at x 1,146 to 1,425 um and y 1,001 to 1,031 um. Next: move the
  leaf (and its pad) to the centre of the part it keeps, as the copies.
- Clock insertion: the upper-net split removed the clock leaf inputs from
  the slew list but added a stage to most clk_core and clk_cfg branches
  (7.245 and 5.523 ns at ss). The nets from a split net's driver to its
  parts' buffers read up to 1.55 ns of slew on the global-route estimate.
