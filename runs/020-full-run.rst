.. ----------------------------------------------------------------------------
.. 020-full-run.rst
.. Run 020: the block from a clean build folder through sign-off
.. ----------------------------------------------------------------------------

==========================================================
Run 020: Full run on the taller strip
==========================================================

Run 020 is ``make signoff RUN=020 THREADS=8`` in a clean checkout of main
with an empty build folder. It started on commit c5a346b and stopped twice
in the route stage; each stop was read, fixed in the route script and
committed, and make then ran again from the route stage on the same
clock-tree database (the stages before it are stamped by content and did
not run again). The last start was on commit 2d35fda; the ECO stage's
change of commit 8c4ce39 was committed before make reached that stage, so
every stage of the finished build folder matches commit 8c4ce39. The
trials that chose the floorplan and the route settings are in
runs/020-strip-trials.rst.

1. Stages up to the clock tree
==============================

=================== ===========================================================
Stage               Result (eight threads)
=================== ===========================================================
synthesis           29 s
floorplan to stitch 1 min 27 s; global placement 50 s
place               4 min 13 s; setup at ss with ideal clocks -0.05 ns; design
                    area 2,411,003 um2, 51% utilization as the placer reports it
clock tree          5 min 1 s and 50 s for the shift pass; 768 hold buffers in
                    func and 96 in shift; setup -0.10 ns and hold +0.05 ns at
                    the estimate (func), setup -1.29 ns in shift
=================== ===========================================================

2. Route stage
==============

The route stage ran three times on the same clock-tree database:

============ ========================== =====================================
Commit       Global route               Stop
============ ========================== =====================================
c5a346b      3 overflows (met1 1, met3  detailed router: DRT-0352, input
             2) after 30 rounds         route guides are congested
c2e6d2a      0 overflows after 15       antenna repair, first reroute:
             rounds (met1 0.35)         GRT-0183, heap underflow during 3D
                                        maze routing on the trunk net
                                        clknet_4_10_0_core_clk_regs
2d35fda      0 overflows (met1 0.30),   (went on)
             3 min, 62 trunk nets with
             the rule
============ ========================== =====================================

Global route of the last start::

    met1            622057        242420           38.97%             0 /  0 /  0
    met2            562750        258923           46.01%             0 /  0 /  0
    met3            593511        178175           30.02%             0 /  0 /  0
    met4            391136        102092           26.10%             0 /  0 /  0
    Total          2169454        781610           36.03%             0 /  0 /  0

Repair before the global route fixed 757 slew violators (676 cells resized,
85 buffers), then setup (45 cells sized up, 8 buffers added, 12 removed) and
hold (2 buffers). On the global-route estimate, setup at ss was -1.88 ns
(TNS -33.3 ns) and hold -0.20 ns. Antenna repair took five rounds: 2,297
violations, 7,376 diodes and 6,433 nets rerouted in the first round, then
349, 16, 1 and 1 diodes, and no violation left.

3. The repeater chains
======================

The worst setup path on the global-route estimate runs from
u_regs.access_addr_q to u_regs.rdata_q[5] in clk_cfg, through the read
multiplexer, which collects the lane configuration registers placed beside
the lanes (x 1,240 to 1,590 um, y about 1,060 um) into the read-data
register at the west edge. About 13 ns of its 27 ns are two chains of
repeaters: 13 clkbuf_1 after one a222oi_1 and 37 after the next, the
second between _32100_ at (1,315, 1,042) and _32101_ at (761, 792), set
about 22 um apart on a straight line, 0.18 to 0.27 ns each.

The chains come from the placement stage's repair_design, and these
sessions on the stitched placement of run 020 did not change them:

========================================== ============================================
repair_design on the stitched placement    Chain between _32100_ and _32101_; wire
                                           repeaters in all, clkbuf_1 among them
========================================== ============================================
as in the flow (fitted met2, 2.1 ohm/um)   clkbuf_1 about 22 um apart; 9,815, 1,134
wire resistance 1.3 ohm/um                 the same; 11,214, 1,297
wire resistance 0.8 ohm/um                 the same; 9,256, 1,137
-max_wire_length 500                       the same; 9,945, 1,134
clkbuf_1 and buf_1 not used                clkbuf_2 and dlymetal6s2s_1, the same
                                           spacing; 9,733, 0
every buffer removed from the legal        the chain again; 8,007, 1,086
placement and repaired again
========================================== ============================================

The setup repair sizes the repeaters but, with buffer removal left out,
cannot shorten a chain. On the global-route estimate of the 0.35 trial,
the ECO's setup repair without buffer removal left -0.96 ns (TNS -6.41 ns);
with buffer removal and the hold cells kept out of its reach, -0.73 ns
(TNS -1.08 ns), and every path but two read-data paths met. The ECO stage
now repairs that way (commit 8c4ce39).

Both chains of the read-data path start at an a222oi_1, whose output slew
at ss is 0.42 to 0.56 ns with only 3 to 6 fF of load, at or over the
0.475 ns that the repair aims at (0.5 ns less its 5% margin). On the
placed database of run 020, 71 chains have 8 or more repeaters in a row;
51 of them start at an a222oi_1, among them every chain over 20 long (48,
41, 41, 37, 36, 33, 32, 31 and 30 repeaters), and the rest at nor3_4,
nor4_4, nor2_4, mux2i_4 and other cells with a weak pull-up. The chains'
spacing is about the length of wire that such a driver can take within
the limit. This reads as the repair giving every segment of a net the
length that the net's driver allows, but that was not proven inside the
tool. A synthesis without a222oi_1 was tried (section 7).

4. Detailed route
=================

Detailed routing ended with no violation after 15 rounds in 46 min 33 s on
eight threads (violations after each round: 48,136, 21,871, 20,299, 3,653,
883, 488, 330, 274, 212, 156, 30, 20, 18, 18, 0). The route stage took
59 min in all. After detailed routing, 96 nets (100 pins) were over the
antenna ratio (run 017: 113 nets).

5. Post-route ECO
=================

The ECO stage extracts the routed database at the three corners and times
ss, tt and ff in both modes in one session. Before any edit:

===================== ========== ========== ========== ==========
Scene                 Setup (ns) TNS (ns)   Hold (ns)  TNS (ns)
===================== ========== ========== ========== ==========
ss, func              -0.848     -24.532    -0.943     -3.114
tt, func              +1.937     0          -0.625     -4.290
ff, func              +1.647     0          -0.406     -3.656
ss, shift             -2.458     -43.504    -0.943     -6.897
tt, shift             +4.952     0          -0.625     -10.091
ff, shift             +7.983     0          -0.406     -10.594
===================== ========== ========== ========== ==========

Hold cells were 882 (8,458 um2, 0.89% of 949,716 um2 of standard cells).
The stage then removed 18 of 865 hold buffers that no path needed, split 33
clock leaf nets over 130 ps at tt (33 leaf buffers), repaired 930 slew
violators (775 cells resized, 87 buffers), repaired setup from -2.458 ns
(158 endpoints) to -0.354 ns (16 endpoints; 195 cells sized up, 1 buffer,
no buffer removed), and put in 726 hold buffers. It changed 1,793 cells
and cleared 3,744 routed nets, which the incremental global route took
88 s to route again.

The worst setup path before the ECO, at ss in shift mode, runs from the
rst_core_n pin through the synchronizers' bypass to u_lane0.discard_q[1],
which the shift constraints bound to 13.333 ns; it took 15.490 ns
(-2.458 ns), about 12 ns of it in two repeater chains (7 buf_6 to buf_12
and 24 buf_2 to buf_6, 0.3 to 0.5 ns a stage) from the south-west corner
to lane 0. The worst in func at ss was u_burst_seq's die positions in
clk_core (-0.848 ns), and the clk_cfg read data of section 3 came next
(-0.463 ns); section 6 gives the worst setup and hold paths in func. The ECO's setup repair, with buffer
removal, took the worst to -0.354 ns by sizing 195 cells; it removed no
buffer.

The ECO's detailed route of the 3,744 cleared nets ended with no violation
after 26 min (18,066 violations after its first round). The antenna check
then found 133 nets over the ratio. The first antenna round placed 386
diodes, and its global reroute took the trunk rule off six clk_core trunk
nets (GRT-0273 on clknet_3_1__leaf_core_clk, clknet_3_5__leaf_core_clk,
clknet_4_6_0_core_clk_regs, clknet_4_7_0_core_clk_regs,
clknet_2_1_0_core_clk_regs and clknet_4_10_0_core_clk_regs). The detailed
route after it began at 10,927 violations and then went 2,596, 2,241, 596,
428, 361, 350, 330, 292, 265, 251, 249, 241, 241, 241, 241, 235, 372, 291,
285, 233, 227, 227, 201, 199 and 480 over 26 rounds (about 45 min). It was
not converging, and the run was stopped there, so the ECO wrote no
database and run 020 has no figures after the ECO.

6. Worst paths on the extracted route
=====================================

Read in one session at ss in func mode on route.odb with the ss SPEF of
the ECO's extraction, before any ECO edit (setup -0.848 ns and hold
-0.943 ns, the ECO's own figures for that scene). Excerpts, clocks
expanded.

Worst setup, u_burst_seq.g_channel[3].token_q[2] to
u_burst_seq.die_position_q[3][11] (clk_core)::

    0.521    2.573 ^ clkbuf_0_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
    1.151    3.724 ^ clkbuf_2_3_0_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
    0.592    4.316 ^ clkbuf_4_14_0_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
    1.089    5.405 ^ clock_pad15016/X (sky130_fd_sc_hd__clkdlybuf4s50_2)
    0.365    5.770 ^ clkbuf_leaf_117_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
    0.815    6.590 v u_burst_seq.g_channel[3].token_q[2]_reg/Q (sky130_fd_sc_hd__sdfxtp_1)
    ... 9 buf_6, 5 buf_12 and 13 buf_6 and buf_4 repeaters, 0.2 to 0.6 ns each
    0.000   18.328 v u_burst_seq.die_position_q[3][11]_reg/D (sky130_fd_sc_hd__sdfxtp_1)
    (capture)
    0.619   17.772 ^ clock_pad14925/X (sky130_fd_sc_hd__clkdlybuf4s25_2)
    0.302   18.074 ^ clkbuf_leaf_22_core_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
   -0.441   17.480   library setup time
            -0.848   slack (VIOLATED)

The launching register's clock arrives at 5.77 ns and the capturing one's
at 4.74 ns (18.075 less the period): the delay cell that balances the
launching leaf (1.089 ns) and a 1.151 ns upper stage cost 1.03 ns against
the path, whose 12.5 ns of data delay are mostly repeaters across the
control region.

Worst hold, flag_valid_q[3] to the scan input of u_record_buf0.addr0_q[0]
(clk_core), the same pair as run 018's::

    0.002    4.650 ^ flag_valid_q[3]_reg/CLK (sky130_fd_sc_hd__sdfxtp_1)
    0.624    5.274 v flag_valid_q[3]_reg/Q (sky130_fd_sc_hd__sdfxtp_1)
    0.001    5.274 v u_record_buf0.addr0_q[0]_reg/SCD (sky130_fd_sc_hd__sdfxtp_1)
    (capture)
    0.846    4.180 ^ clkbuf_3_4__f_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
    1.878    6.059 ^ clkbuf_leaf_89_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
    0.354    6.413 ^ u_record_buf0.u_bank0_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    0.250    6.663 ^ u_record_buf0.u_bank0_gate.u_cell_leaf_0/X (sky130_fd_sc_hd__clkbuf_16)
   -0.331    6.217   library hold time
            -0.943   slack (VIOLATED)

A scan hop with no logic between two registers whose clocks differ by
2.0 ns; the leaf buffer over record buffer 0's gate takes 1.878 ns, the
slowest stage of the clk_core tree on this path. The ECO put 726 hold
buffers in for this and the other 436 hold endpoints; with the run
stopped, the result after them was not extracted.

7. Trial: synthesis without a222oi_1
====================================

A scratch copy of the flow of commit 4c7cb07 with sky130_fd_sc_hd__a222oi_1
added to synthesis's dont-use list was run from synthesis to the global
route on six threads (trial 022a; not committed):

=================================== ================ ==================
Figure                              Run 020          Trial 022a
=================================== ================ ==================
Cells after synthesis               40,136           40,203
Buffers of the first repair         13,524           12,781
Chains of 8 or more repeaters       71, longest 48   19, longest 20
Setup at placement (ideal clocks)   -0.05 ns         -0.06 ns
Global-route overflow               0                6
Setup at the global-route estimate  -1.88 ns         -0.97 ns
Setup TNS there                     -33.3 ns         -31.6 ns
Hold there                          -0.20 ns         -0.08 ns
Worst clk_cfg read-data path        -1.90 ns         +2.65 ns
=================================== ================ ==================

The read-data class is gone; the worst paths are now u_burst_seq's
occupancy and die positions in clk_core (-0.97 ns), which were -0.70 ns in
the 0.35 trial. The 6 overflows are in four gcells at x 1,387 to 1,414 um,
y 980 to 987 um, against the north-west corner of the upper record row
(capacity 0 to 2). The same trial's route stage run again with 0.25 of
met1 held back instead of 0.30 routed globally with no overflow (setup
-1.00 ns, TNS -32.6 ns, hold -0.07 ns at the global-route estimate). The
detailed route and antenna repair of that setting were not run, so neither
change is in the flow yet.

8. Picture
==========

runs/020-routed.png is drawn by flow/layout_image.py from the routed
database of the route stage (route.odb written to DEF), before the ECO,
with the met3 and met4 clock wires in red.

9. What is open
===============

- The run was stopped in the ECO stage and has not been through finish,
  the views, the sign-off command or the project's own scripts.
- Antenna repair after the ECO's detailed route: the global reroute of the
  repaired nets treats the routed wires as obstacles and took the trunk
  rule off six clock nets; the detailed route after it did not settle.
- The repeater chains of section 3, the worst setup paths in both modes;
  synthesis without a222oi_1 removes most of them; with it, global routing
  needs 0.25 of met1 held back for no overflow, and the rest of the route
  stage was not run on that setting (section 7).
- The antenna repair at global route placed 7,743 diodes for 2,297
  violations; the long single-layer runs behind them were not read.
- Clock insertion at ss over 3.5 ns (three tree designs missed it; run
  020's placement estimate gives clk_core 4.6 to 6.2 ns).
