.. ----------------------------------------------------------------------------
.. 036-full-run.rst
.. Run 036: the ECO's short nets boxed where its global route sent them round,
.. split clock leaves moved to their registers
.. ----------------------------------------------------------------------------

==========================================================
Run 036: Full run through sign-off
==========================================================

Run 036 is ``make signoff RUN=036 THREADS=8`` on a clean clone of commit
1cb1d27, from an empty build folder. Against run 032 (commit 944fc9e) it
changes only the ECO (runs/036-trials.rst): guides that the ECO's
incremental global route sent round are replaced by the box of the net's
cells on nets whose cells fit in 80 by 80 um, and a split clock leaf moves
to the centre of the part that it keeps, with its padding cell. Its stages
up to the route are run 032's, figure for figure.

Run 037, the same flow on commit ed1c5f2 (the upper clock nets not split,
``CTS_UPPER_SLEW`` none), started beside it and was stopped during its
route stage's detailed route, at 04:41 UTC, so that run 036 could finish
in the session: with both at eight threads on the 15 cores, the detailed
router's rounds took 1.5 times as long as in run 032. Its tree stage
matched run 031's (clk_core 4.616 to 5.744 ns and clk_cfg 3.585 to
3.944 ns at the estimate, 677 and 8 hold buffers).

1. Stages (eight threads)
=========================

============== ===========================================================
Stage          Result
============== ===========================================================
synthesis      41 s
placement      481 s (run 037 beside it)
clock tree     452 s and 75 s for the shift pass; as run 032: 38 upper
               nets split with 81 clkbuf_16, clk_core 5.320 to 6.388 ns
               and clk_cfg 4.056 to 4.786 ns at the estimate, 775 and 101
               hold buffers
route          4,759 s (run 037 beside it until 04:41); as run 032: 376
               cells added on the global-route estimate, 0 overflows,
               setup -0.61 ns and hold -0.93 ns on the second estimate;
               detailed route with 0 violations
ECO            123 s of extraction and 3,594 s of ECO (run 032: 5,192 s)
finish         306 s
============== ===========================================================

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
    eco: 75 clock leaf nets over 120 ps at tt split, 78 leaf buffers and pad copies added, 75 leaves moved to their first part
    eco: 1504 cells new, moved or resized, 2309 routed nets cleared, 0 changed clock trunks keep their wires
    eco: 8 nets' guides sent round replaced by their cells' box
    eco:   _18814_ (guides 152 by 159 um, cells 29 by 8 um)
    eco:   _18820_ (guides 104 by 145 um, cells 30 by 16 um)
    eco: detailed route                1467 s
    eco: 39 nets routed over twice their cells' span plus 100 um
    eco:   net14097                                   2919.7 um of wire, cells 1258.1 um apart
    eco:   net7559                                    1734.0 um of wire, cells  369.4 um apart
    eco: antenna round 1, 33 diodes on 30 nets
    eco: antenna round 1                717 s
    eco: antenna round 2, 1 diodes on 1 nets
    eco: antenna round 2                717 s
    eco: after the ECO, extracted
      ss_100C_1v60_func       -0.207     -1.878     0.157      0.000
      tt_025C_1v80_func        1.946      0.000     0.003      0.000
      ff_n40C_1v95_func        1.651      0.000    -0.035     -0.035
      ss_100C_1v60_shift      -0.064     -0.124     0.157      0.000
      tt_025C_1v80_shift       6.163      0.000     0.003      0.000
      ff_n40C_1v95_shift       8.700      0.000    -0.035     -0.035
      violators: slew 373, capacitance 1, fanout 0
      hold cells 1749, 17348 um2 of 978031 um2 standard-cell area, 1.77%

The ECO's first detailed route ended with no violation after 46 rounds
(run 032: 56), in 1,467 s (2,083 s). The 39 nets still over twice their
cells' span plus 100 um after it are long ones (cells 330 to 1,260 um
apart) and clock nets, which the box does not take; none of the eight boxed
nets is among them.

3. Sign-off
===========

From ``make signoff``::

    OPEN  electrical   11 of 19 items passed, 519 s
            fail slew/func/ss_100C_1v60: 373 pins over; worst _22570_/A1 1.628 ns (at most 0.5), hold16490/X 1.627 ns (at most 0.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst hold16490/X 110.2 fF (at most 100.7)
            fail slew/func/tt_025C_1v80: 34 pins over; worst _22570_/A1 0.968 ns (at most 0.5), hold16490/X 0.9668 ns (at most 0.5)
            fail slew/func/ff_n40C_1v95: 7 pins over; worst _22570_/A1 0.6638 ns (at most 0.5), hold16490/X 0.6631 ns (at most 0.5)
    OPEN  slack        29 of 33 items passed, 529 s
            fail setup/func/ss_100C_1v60: -0.20723 ns (at least 0), u_burst_seq.g_channel[3].token_q[0]_reg/Q to u_burst_seq.g_channel[2].g_entry[1].u_gate.u_cell_clone_11/GATE; 17 of 36040 endpoints miss, by 1.93 ns in all
            fail hold/func/ff_n40C_1v95: -0.034924 ns (at least 0), u_regs.g_lane_config[0].mask_hi_q[13]_reg/Q to u_regs.rdata_q[24]_reg/SCD; 1 of 35968 endpoints miss, by 0.03492 ns in all
            fail setup/shift/ss_100C_1v60: -0.064452 ns (at least 0), rst_core_n to u_lane3.scr_req_index_q[4]_reg/D; 2 of 36196 endpoints miss, by 0.1236 ns in all
    FAIL  clocks       16 of 17 items passed, 1072 s
            fail pending/*: nothing fails under the pending row fce:clocks: remove the row
    PASS  routing      6 of 6 items passed, 1281 s
    PASS  lvs          11 of 11 items passed, 2320 s
    PASS  drc          3 of 3 items passed, 4344 s
    OPEN  record       12 of 16 items passed, 0 s
    SIGNOFF FAIL fce (not signed off): 25 passed; failed: clocks; open: slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The clocks check failed only on its pending row: every one of its items
passed, clock-pin slew at tt among them (run 032: 174.32 ps on 6 pins), and
the row is removed. The shift lines of slack and electrical repeat the
functional ones at ss, tt and ff and are left out above.

Worst setup path, func at ss (``timing/func/ss_100C_1v60/setup.rpt`` of the
run, data part, columns fanout, cap fF, slew, delay, time; the
``wire5004`` to ``wire5012`` and ``wire14695`` to ``wire14708`` buffers are
the placement repair's)::

     6   32.5794    0.1539    0.7895    6.3899 v u_burst_seq.g_channel[3].token_q[0]_reg/Q (sky130_fd_sc_hd__sdfxtp_2)
     2   15.7447    0.1495    0.8840    7.2739 v _40371_/X (sky130_fd_sc_hd__or3_4)
     2   33.7718    0.3675    0.3771    7.6510 ^ _40372_/Y (sky130_fd_sc_hd__nor2_4)
     2   67.7800    0.1832    0.3975    8.0485 ^ wire5012/X (sky130_fd_sc_hd__buf_8)
       (eight more buf_6 repeaters, 0.28 to 0.35 ns each)
     1    5.0425    0.2481    0.3617   10.8477 v _29610_/Y (sky130_fd_sc_hd__o221ai_1)
     1    5.2100    0.1195    0.7474   11.5951 v _29611_/X (sky130_fd_sc_hd__or3_4)
       (four repeaters, 1.47 ns)
     3   30.2683    0.1868    0.8393   13.9031 v _38800_/X (sky130_fd_sc_hd__or3_4)
     1   12.8066    0.3303    0.4404   14.3435 ^ _38979_/Y (sky130_fd_sc_hd__nor3b_4)
       (nine repeaters, clkbuf_2 and buf_4, 3.10 ns)
                    0.1825    0.0007   17.4474 ^ u_burst_seq.g_channel[2].g_entry[1].u_gate.u_cell_clone_11/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                       17.2402   data required time
                                       -0.2072   slack (VIOLATED)

The launch register's clock arrives at 5.60 ns through a padded leaf
(``clock_pad14261``, 0.42 ns), the gate clone's at 4.44 ns (17.78 ns less
the period).

Worst hold path, func at ff (``timing/func/ff_n40C_1v95/hold.rpt``)::

     8   57.3020    0.0575    0.1009    1.3055 ^ u_regs.g_lane_config[0].u_mask_hi_gate.u_cell_leaf_0/X (sky130_fd_sc_hd__clkbuf_16)
     3   38.7500    0.0903    0.2545    1.5623 ^ u_regs.g_lane_config[0].mask_hi_q[13]_reg/Q (sky130_fd_sc_hd__sdfxtp_4)
                    0.0903    0.0023    1.5645 ^ u_regs.rdata_q[24]_reg/SCD (sky130_fd_sc_hd__sdfxtp_4)
     1    8.9779    0.0467    0.4185    1.5291 ^ clock_pad14162/X (sky130_fd_sc_hd__clkdlybuf4s50_2)
    10   64.5872    0.0629    0.1200    1.6491 ^ clkbuf_3_4__f_cfg_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
                    0.0631    0.0029    1.6520 ^ u_regs.rdata_q[24]_reg/CLK (sky130_fd_sc_hd__sdfxtp_4)
                                        1.5995   data required time
                                       -0.0349   slack (VIOLATED)

The capture clock reaches the register at 1.652 ns, 15 ps later than in
run 032 (1.637 ns), the padding cell's stage reading 0.4185 ns against
0.4059 ns; the leaf and its pad stand where the route stage left them in
both runs. The ECO repairs hold before its reroute, to +0.05 ns by its own
figure, with the nets that its edits changed timed on the route stage's
parasitics or, for new nets, on none (its log warns ``EST-0027``: no
estimated parasitics, wire load models used); this endpoint came out of the
reroute and the new extraction at least 0.085 ns lower than the repair
left it.

Own scripts: 6 of 8 pass (floorplan 15 of 15, scan chains 7 of 7, scan
flush, reset simulation, pin order, hand-off figures). The clock report::

    FAIL  clk_core  ss_100C_1v60   insertion     7.241    3.50  14408 (12), u_record_buf2.p1_rdata[16]_reg/CLK
    FAIL  clk_core  ss_100C_1v60   skew          2.212    0.70  14408 (12), scan_lockup_6_0/GATE_N to u_record_buf2.p1_rdata[16]_reg/CLK
    FAIL  clk_cfg   ss_100C_1v60   insertion     5.523    3.50  441 (0), u_regs.g_lane_config[2].mask_hi_q[22]_reg/CLK
    FAIL  clk_cfg   ss_100C_1v60   skew          1.822    0.70  441 (0), u_regs.g_lane_config[3].mask_hi_q[12]_reg/CLK to u_regs.g_lane_config[2].mask_hi_q[22]_reg/CLK
    FAIL  clk_fe    ss_100C_1v60   insertion     3.064    3.00  2436 (0), u_lane0.u_buffer.entry_q[353]_reg/CLK
    PASS  clk_fe    ss_100C_1v60   skew          0.383    0.50  2436 (0), u_lane2.u_buffer.entry_q[321]_reg/CLK to u_lane0.u_buffer.entry_q[353]_reg/CLK

The hold report fails on the ff endpoint of section 3, in both modes. IR
drop 0.090% (``ir_drop_pct`` 0.0902), power 133.49 mW at tt, clock-pin
slew at tt 136.887 ps (``clock_slew_ps``).

4. Against run 032
==================

============================== ================== ==================
Figure                         run 032 (944fc9e)  run 036 (1cb1d27)
============================== ================== ==================
setup func, ss                 -4.721 ns          -0.207 ns
setup shift, ss                -0.528 ns          -0.064 ns
hold ss, tt, ff                +0.196, +0.026,    +0.157, +0.003,
                               -0.020 ns          -0.035 ns
slew pins ss, tt, ff           392, 46, 27        373, 34, 7
capacitance pins ss            6                  1
clock-pin slew at tt           174.32 ps, 6 pins  136.887 ps
clk_core insertion, skew (ss)  7.245, 2.215 ns    7.241, 2.212 ns
clk_cfg insertion, skew (ss)   5.523, 1.821 ns    5.523, 1.822 ns
clk_fe insertion (ss)          3.074 ns           3.064 ns
hold cells                     1.77%              1.77%
ECO run time                   5,192 s            3,594 s
checks passed                  25                 25, and clocks
                                                  passing but for its
                                                  pending row
============================== ================== ==================

5. Causes and next steps
========================

- Functional setup (-0.207 ns, 17 endpoints): burst-queue token registers
  of one channel to the enables of another channel's entry gate clones,
  across the die through the placement repair's repeater chains (eight
  buf_6 in a row, then nine clkbuf_2 and buf_4), launched from a padded
  leaf 1.16 ns after the gate clone's clock. The trials of
  runs/032-trials.rst section 5 did not shorten the chains without losing
  elsewhere; the next attempt is at the cause in the logic's placement (the
  token and the enable it feeds in different lane quarters).
- Setup in shift (-0.064 ns, 2 endpoints): rst_core_n through the
  synchronizer bypass to lane 3, as in runs 028 to 032.
- Hold at ff (-0.035 ns, one clk_cfg scan input): the ECO's hold repair
  runs before its reroute. Next: after the reroute and extraction, a last
  hold pass on the few endpoints left, with its cells routed incrementally.
- Electrical: the worst slew and the one capacitance pin sit on a net that
  the ECO's global route sent round (cells 155 um apart, over the box's
  80 um) behind a dlygate4sd3_1 hold buffer. The 39 nets over twice their
  cells' span plus 100 um after the ECO's detailed route are long ones and
  clock nets; the box, taken to longer nets, left 406 violations in trial
  036b, so a longer net needs a guide of its own shape (a route on an empty
  grid, or the route stage's guides) rather than its cells' box.
- Clock insertion: unchanged from run 032 (the tree is the same). Run 037,
  the same flow without the upper-net split, was stopped during its route
  to let run 036 finish; it is the next full run.
