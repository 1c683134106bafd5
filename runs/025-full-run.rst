.. ----------------------------------------------------------------------------
.. 025-full-run.rst
.. Run 025: the burst queues' control registers out of the lane fences, and
.. an ECO that keeps the clock trunks' wires
.. ----------------------------------------------------------------------------

==========================================================
Run 025: Full run through sign-off
==========================================================

Run 025 is ``make signoff RUN=025 THREADS=8`` in the checkout of main, with
an empty build folder. It started on commit 5eeb4f3 (placement change of
8e64672, ECO global route with no capacity held back). Two ECO changes were
committed while the route stage ran (87f4178, 7e93175); make was stopped at
the start of the ECO and started again, so the ECO and every stage after it
ran on commit 7e93175, and every earlier stage's inputs are the same in that
commit. Trial 024 has the same placement change on a scratch copy.

The ECO probes of section 4 ran on scratch copies of run 023's routed
database before and during this run.

1. Stages up to the clock tree
==============================

=================== ===========================================================
Stage               Result (eight threads)
=================== ===========================================================
synthesis           37 s; 40,203 cells (as run 023)
floorplan to stitch 2 min 44 s; global placement 111 s
place               5 min 34 s; setup at ss with ideal clocks -0.35 ns, TNS
                    -0.82 ns (run 023: -0.06 ns); design area 2,410,839 um2,
                    51% utilization as the placer reports it
clock tree          5 min 19 s and 50 s for the shift pass; clk_core 4.616 to
                    6.199 ns and clk_cfg 3.585 to 3.944 ns at the estimate;
                    757 hold buffers in func (run 023: 1,036) and 8 in shift;
                    setup -0.00 ns (func, run 023: -0.53 ns) and -1.07 ns
                    (shift, run 023: -0.98 ns), hold +0.05 ns at the estimate
=================== ===========================================================

2. Route stage
==============

One start, 54 min 55 s in all (run 023: 75 min).

- Global route: 0 overflows; 62 clock trunk nets with the double-width rule.
- Setup at the global-route estimate after repair: -0.75 ns, TNS
  -31.41 ns (run 023: -1.00 ns and -32.56 ns); hold -0.07 ns. Trial 024
  read the same figures.
- Antenna repair at global route: 2,319 violations, cleared in five rounds
  (1,031 jumpers and 6,982 diodes in the first).
- Detailed route: 0 violations after 12 rounds, in 39 min 34 s (run 023:
  15 rounds, 54 min 50 s).
- After it, 97 nets broke an antenna ratio (run 023: 109).

Global route::

    Total          2226712        781071           35.08%             0 /  0 /  0

3. ECO stage
============

Extracted route, before the edits (the ECO's own session, both modes, the
port budgets left to the single-mode sessions)::

    scene                 setup ns     TNS ns   hold ns     TNS ns
    ss_100C_1v60_func       -0.633    -15.851     0.130      0.000
    tt_025C_1v80_func        1.930      0.000     0.020      0.000
    ff_n40C_1v95_func        1.644      0.000    -0.008     -0.038
    ss_100C_1v60_shift      -1.556    -32.027    -0.060     -0.109
    tt_025C_1v80_shift       5.567      0.000    -0.075     -0.219
    ff_n40C_1v95_shift       8.431      0.000    -0.057     -0.382
    violators: slew 2548, capacitance 1, fanout 0
    hold cells 785, 7486 um2 of 948587 um2 standard-cell area, 0.79%

Run 023 read -0.550 ns (func) and -1.397 ns (shift) of setup and -0.456 ns
of hold at ss there.

The edits:

- the trunk rule taken off the 62 trunk nets, to be put back before the
  database is written;
- 24 hold buffers removed;
- 29 clock leaves split;
- repair_design: 727 resized, 75 buffers in 555 nets;
- setup repair: to -0.173 ns on the ECO's estimate (run 023: -0.556 ns),
  80 resized, 2 buffers;
- 307 hold buffers (run 023: 601);
- 156 diodes on 144 nets, at the pins over an antenna ratio on the route
  stage's wires.

1,357 cells changed and 3,145 routed nets were cleared; 10 changed trunk
nets kept their wires. The incremental global route took 40 s and ended
with congestion (GRT-0115); no rule was taken off, since none was on. The
detailed route ended with 0 violations after 6 rounds in 19 min 13 s.

Antenna rounds after it:

- round 1: 53 pins on 41 nets, 13 min 9 s;
- round 2: 7 pins on 5 nets, 9 min 33 s;
- rounds 3 to 5: 1 pin each time, the same one, about 9 min each;
- after round 5: 1 net, net569, from the fe_ input buffer input570 to
  u_lane3.u_capture.data_q[18]. Its violation is of the met1 side-area
  ratio (486 against 400), which the six diodes beside the pin did not
  change.

Extracted after the ECO::

    scene                 setup ns     TNS ns   hold ns     TNS ns
    ss_100C_1v60_func       -0.386     -7.035    -1.219     -6.285
    tt_025C_1v80_func        1.902      0.000    -0.675     -4.610
    ff_n40C_1v95_func        1.622      0.000    -0.414     -3.394
    ss_100C_1v60_shift      -0.308     -0.423    -1.219     -6.984
    tt_025C_1v80_shift       6.145      0.000    -0.675     -4.979
    ff_n40C_1v95_shift       8.674      0.000    -0.414     -3.656
    violators: slew 792, capacitance 10, fanout 0
    hold cells 1068, 10395 um2 of 957079 um2 standard-cell area, 1.09%

Setup at ss is the best that an extracted route of this block has read
(run 023 after its ECO: -9.211 ns). Hold is not: the worst path, u_regs
threshold and mask registers to the error_q scan inputs on clk_cfg, has its
capture clock 1.22 ns late behind the split of clkbuf_3_7__f_cfg_clk_regs::

    0.62    2.05 ^ clkbuf_0_cfg_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
    2.63    4.68 ^ clock_pad14084/X (sky130_fd_sc_hd__clkdlybuf4s50_2)
    1.00    5.68 ^ clkbuf_3_7__f_cfg_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)

The leaf split puts the copy of a leaf buffer at the centre of its
registers and drives it from the leaf's input. Here that input is a padding
delay cell, which then drives the copy through a long wire. The hold repair
ran on the estimate of that new wire, before it was routed.

Eight trunk nets are in two to four pieces in the ECO's extraction (a
connectivity count of the SPEF's resistor network, written for this probe,
not part of the flow): clknet_leaf_10_core_clk, clknet_leaf_50_core_clk,
clknet_0_core_clk, clknet_3_1__leaf_core_clk,
clknet_4_0__leaf_core_clk_regs, clknet_4_6__leaf_core_clk_regs,
clknet_4_14__leaf_core_clk_regs and clknet_0_fe_clk_trunk_east_net13615.
Section 4 gives the cause as far as it was found.

4. ECO probes on run 023's routed database
==========================================

Each probe ran on a scratch copy of run 023's route stage database, with
the ECO script of the time and one change. The figure for detours is the
number of nets whose global-route guide box exceeds twice their pins' box
plus 200 um; the route stage's own guides have 35.

=========================================== ================================================
Probe                                       Result
=========================================== ================================================
incremental global route opened in a fresh  0 nets rerouted, 0 demand on every layer: the
session, one net touched, its wire kept     route counts no wire of the database
full global route in the ECO's session,     routed only the 44 nets without wires; the
before the incremental one                  extracted parasitics were dropped and the setup
                                            repair then found no violation; not taken
route stage's capacities (met1 0.25, met2   161 overflows, 45 detours; the edits changed
0.35, met3 and met4 0.05), rule off the 10  the pins of 10 trunk nets (3 by diodes, 7 by
changed trunk nets                          leaf splits)
0.10, 0.15, 0 and 0                         78 overflows, 32 detours
nothing held back                           67 overflows, 19 detours; taken (5eeb4f3)
nothing held back, every cleared net        the same 2,410 nets rerouted; not taken
touched once the route is open
the 40 nets open after run 023's ECO        all 40 are trunk nets (rule on); their guides
                                            were not changed by the global route; all 59
                                            trunk nets' wires differ between run 023's
                                            route and ECO databases, against 206 of 2,707
                                            other clock nets
five signal nets cleared, detailed route,   1,737 violations in the first round, all 59
rule kept                                   trunk nets rerouted (19 min 16 s); with the
                                            wires set FIXED or the nets do-not-touch, the
                                            same counts and 52 of 59 trunk nets in pieces
five signal nets cleared, detailed route,   236 violations in the first round; 49 of 59
rule off                                    trunk wires unchanged, parts of 10 rewritten
                                            (a jogged wide met3 run became one default
                                            segment) (14 min 5 s)
rule off and put back, no route             DEF identical for every net
extraction with the rule off                77.19 fF on clknet_leaf_10_core_clk, as with it
the whole ECO, rule off, changed trunks     sign-off (routing, parasitics, slack, clocks,
cleared (87f4178)                           electrical, antenna): 8 trunk nets open (was 40),
                                            5 met3 and 3 met4 pieces under the minimum area,
                                            all on them; antenna passes; setup -1.701 ns,
                                            hold -0.520 ns at ss; a trunk cleared for one
                                            diode took 1.52 ns for its stage (0.89 ns for
                                            its sibling)
=========================================== ================================================

So the detailed router, in an incremental run, does not keep the trunk
rule's wires: with the rule it reroutes all of them and leaves many in
pieces; without it, it rewrites a few jogged wide runs and leaves those in
pieces. Run 025 (rule off, changed trunks keep their wires) ended with 8
trunk nets in pieces, as the 87f4178 probe did.

5. Sign-off
===========

``make signoff`` ran the sign-off command on the finished database::

    SIGNOFF FAIL fce (not signed off): 21 passed; failed: antenna; open:
    routing, drc, lvs, parasitics, slack, clocks, electrical, record; not
    applicable: frozen, rebuilt, levels, faults

============ ===================================================================
Check        Result
============ ===================================================================
slack        setup -0.386 ns (func, ss; u_lane1.c4_tag_q[2] to
             u_lane1.u_fail_count.g_die[0].count_q[14], 43 endpoints) and
             -0.308 ns (shift, ss; rst_core_n to lane 3, 4 endpoints); hold
             -1.219, -0.675 and -0.414 ns at ss, tt and ff (u_regs threshold
             and mask registers to u_regs.error_q scan inputs, section 3)
routing      8 of 60,255 signal nets open, all trunk nets; 2 met3 and 1 met4
             pieces under the minimum area on clknet_leaf_10_core_clk and
             clknet_leaf_50_core_clk
lvs          the same 8 opens; no short
parasitics   the same 8 nets with partial parasitics
drc          m3.6 (2) and m4.4a (1) at those pieces; no other rule
antenna      1 net (net569, met1 side-area ratio 486 against 400)
clocks       clk_core port skew 0.859 ns at ss and 0.508 ns at tt
             (u_drain.out_q[0]); clock-pin slew at tt 229.6 ps on 25 pins
             (u_regs.error_q[10])
electrical   792 slew pins at ss (worst 7.02 ns at wire7764/A, driven by the
             ECO's clkbuf_1 wire15873 over 564 um), 223 at tt, 85 at ff;
             10 capacitance pins at ss
record       cell area, excepted endpoints, hold, power and setup moved
             against run 017's record; not recorded again
power, ir    130.7 mW; 0.090% on vccd1 and 0.088% on vssd1
============ ===================================================================

Own scripts (``make signoff``'s summary: FAIL, SIGNOFF FAIL, own scripts 6
of 8 passed):

- clock_report fails: clk_core 6.474 ns insertion and 2.189 ns skew at ss
  at u_record_buf1.u_macro/clk1, behind clknet_0_core_clk, which is open;
  clk_cfg 5.511 ns and 2.356 ns at ss at u_regs.error_q[10], behind the
  split leaf; clk_fe meets both limits at every corner (2.986 ns and
  0.481 ns at ss).
- hold_report fails on 24 items (the u_regs paths above, clk_core -0.261 ns
  at ss into u_drain.out_q[0], clk_core to clk_cfg in shift -0.307 ns, the
  SRAM inputs -0.047 ns at ff on the typical view); hold cells 1.09% of
  cell area.
- check_floorplan 15 of 15, check_scan 7 of 7, scan_flush, reset_sim,
  pin_order and handoff_figures pass. The generated regions of
  doc/hold_report.rst and doc/integration.rst are run 025's.

6. Trial 026: no trunk rule
===========================

Trial 026 is ``make eco THREADS=8 ROUTE_TRUNK_SPAN=none`` on a clone of
commit 7e93175, with copies of run 025's stages up to the clock tree (the
copies' dates made make run those stages again; their results match run
025's). No net takes the trunk rule.

- Route stage: 0 overflows, setup -0.77 ns at the global-route estimate,
  0 violations after the detailed route; 55 min in all.
- Extracted route before the ECO: setup -0.408 ns (func) and -1.823 ns
  (shift) at ss; hold +0.045, -0.074 and -0.054 ns at ss, tt and ff (run
  025: -0.633, -1.556, +0.130, +0.020 and -0.008 ns).
- ECO: 1,335 cells changed, 3,144 nets cleared; antenna rounds 37 pins,
  then 1, then none.
- After the ECO: no net in pieces in the ss extraction (the same count of
  the resistor network that finds run 025's 8), setup -0.388 ns (func) and
  -0.721 ns (shift) at ss, hold -1.756 ns at ss behind the same split leaf
  (clock_pad14084 3.22 ns for its stage).

Trial 026 was not taken through finish or sign-off. The flow now takes no
trunk rule by default (ROUTE_TRUNK_SPAN of none), and the ECO's leaf split
puts the copy beside the leaf buffer, the ECO's repair_design uses no buffer
of size 1, and the antenna rounds stop when a round meets the pins of the
round before. These follow from sections 3 and 5 and have not been through
a run.

7. Picture
==========

runs/025-final.png is drawn by flow/layout_image.py from run 025's final
database (final.def), with the met3 and met4 clock wires in red.

8. What is open
===============

- Trunk nets in pieces after the ECO (routing, drc, lvs, parasitics); the
  next run takes no trunk rule (trial 026).
- Hold in u_regs behind the split leaf; the split now keeps the copy beside
  the leaf buffer.
- Setup: -0.386 ns at ss in lane 1's fail counters, -0.308 ns in shift.
- One antenna net over the met1 side-area ratio.
- Clock insertion at ss after three tree designs; clk_core port skew at
  u_drain.out_q[0]; clock-pin slew at tt behind the split leaf.
- Slew at ss behind the ECO's clkbuf_1 repeaters.
