.. ----------------------------------------------------------------------------
.. 023-full-run.rst
.. Run 023: synthesis without a222oi_1, ECO antenna diodes, and the detours
.. of the ECO's incremental route
.. ----------------------------------------------------------------------------

==========================================================
Run 023: Full run through sign-off
==========================================================

Run 023 is ``make signoff RUN=023 THREADS=8`` in the checkout of main with
the build folder of run 020 in place; the synthesis change made every stage
run again. It started on commit a31dbe1 (synthesis without a222oi_1, met1
at 0.25 at global route). The ECO stage's change of commit 0233fe5 (antenna
diodes at the pins that the check names) was committed before make reached
that stage, so every stage of the build folder matches commit 0233fe5.

1. Stages up to the clock tree
==============================

=================== ===========================================================
Stage               Result (eight threads)
=================== ===========================================================
synthesis           37 s; 40,203 cells (trial 022a had the same count)
floorplan to stitch 2 min 8 s; global placement 77 s
place               5 min 18 s; setup at ss with ideal clocks -0.06 ns, TNS
                    -0.44 ns; design area 2,411,187 um2, 51% utilization as
                    the placer reports it
clock tree          6 min 42 s and 63 s for the shift pass; clk_core 4.788 to
                    6.183 ns and clk_cfg 3.236 to 3.826 ns at the estimate;
                    1,036 hold buffers in func and 9 in shift; setup -0.53 ns
                    (func) and -0.98 ns (shift), hold +0.04 ns at the estimate
=================== ===========================================================

2. Route stage
==============

One start, 75 min in all.

- Global route: 0 overflows, 8 min 19 s (run 020: 3 min with met1 at
  0.30 on the other netlist); 59 clock trunk nets with the double-width
  rule.
- Setup at the global-route estimate after repair: -1.00 ns, TNS
  -32.56 ns; hold -0.07 ns (trial 022b had the same figures).
- Antenna repair at global route: 2,223 violations, cleared in five rounds
  with 6,865 diodes (6,330, 484, 47, 2 and 2). The first round's reroute
  took the trunk rule off one net, clknet_3_1__leaf_core_clk.
- Detailed route: 0 violations after 15 rounds, in 54 min 50 s.
- After it, 109 nets broke an antenna ratio (run 020: 96).

Global route::

    met1            679560        265031           39.00%             0 /  0 /  0
    met2            562750        265598           47.20%             0 /  0 /  0
    met3            593511        167111           28.16%             0 /  0 /  0
    met4            391136         96300           24.62%             0 /  0 /  0
    Total          2226957        794040           35.66%             0 /  0 /  0

3. ECO stage
============

Extracted route, before the edits (the ECO's own session, both modes, the
port budgets left to the single-mode sessions)::

    scene                 setup ns     TNS ns   hold ns     TNS ns
    ss_100C_1v60_func       -0.550    -11.195    -0.456    -21.303
    tt_025C_1v80_func        1.936      0.000    -0.339    -23.149
    ff_n40C_1v95_func        1.649      0.000    -0.224    -17.207
    ss_100C_1v60_shift      -1.397    -27.710    -0.456    -21.873
    tt_025C_1v80_shift       5.613      0.000    -0.339    -23.926
    ff_n40C_1v95_shift       8.436      0.000    -0.224    -19.003
    violators: slew 2320, capacitance 10, fanout 0
    hold cells 1072, 10261 um2 of 948639 um2 standard-cell area, 1.08%

Run 020's extracted route read -0.848 ns (func) and -2.458 ns (shift) at
ss, so the synthesis change gained 0.30 and 1.06 ns there.

The edits:

- 44 hold buffers removed;
- 32 clock leaves split;
- repair_design: 730 resized, 81 buffers;
- setup repair: -1.386 ns to -0.556 ns on the ECO's estimate, 116 resized,
  1 buffer, none removed;
- 601 hold buffers;
- 164 diodes on 150 nets, at the pins over an antenna ratio on the route
  stage's wires.

1,705 cells changed and 3,488 routed nets were cleared. The incremental
global route took 140 s and took the trunk rule off clknet_0_cfg_clk_regs.
The detailed route ended with 0 violations in 27 min.

Antenna rounds after it, each one diode at every pin that the check names
and an incremental route of those nets:

- round 1: 42 pins on 38 nets, 15 min 18 s;
- round 2: 2 pins on 2 nets, 9 min 4 s;
- after round 2: 0 nets.

Run 020's ECO, with repair_antennas after detailed routing, stopped with its
first round's detailed route at 199 to 480 violations.

Extracted after the ECO::

    scene                 setup ns     TNS ns   hold ns     TNS ns
    ss_100C_1v60_func       -9.211    -79.897    -0.399     -1.852
    tt_025C_1v80_func        1.921      0.000    -0.344     -3.913
    ff_n40C_1v95_func        1.635      0.000    -0.261     -5.159
    ss_100C_1v60_shift      -1.675     -2.080    -0.399     -1.852
    tt_025C_1v80_shift       5.509      0.000    -0.344     -3.913
    ff_n40C_1v95_shift       8.476      0.000    -0.261     -5.159
    violators: slew 1019, capacitance 17, fanout 0
    hold cells 1629, 15962 um2 of 959882 um2 standard-cell area, 1.66%

4. The detours of the ECO's incremental route
=============================================

The -9.21 ns path runs from u_burst_seq.cleared_seen_q[1] to
u_burst_seq.g_channel[1].token_q[2] (excerpt from the ECO's setup report)::

    0.96    5.49 ^ u_burst_seq.cleared_seen_q[1]_reg/Q (sky130_fd_sc_hd__sdfxtp_1)
    4.30    9.79 v _35967_/Y (sky130_fd_sc_hd__nand2b_1)
   10.71   20.50 ^ _38764_/Y (sky130_fd_sc_hd__o21ai_1)
    4.19   24.69 v _38765_/Y (sky130_fd_sc_hd__o21ai_2)
    1.23   25.91 ^ _38766_/X (sky130_fd_sc_hd__xor2_2)

The three gates stand within 15 um of each other (x 695 to 703 um, y 1,136
to 1,169 um), as they did in the route stage's database. The setup repair
had resized two of them, so their nets were cleared and routed again. In
the ECO's database their nets carry 1,902 um (_17581_) and 2,006 um
(_19374_) of wire, where the route stage's had 25 and 20 um. The extracted
capacitance of _17581_ went from 5.6 fF to 352 fF.

Over the whole database, 110 nets carry more than twice their
half-perimeter plus 200 um of wire after the ECO, against 74 in the route
stage's database. The latter are mostly repair-buffer nets that pass round
an SRAM row.

The cause read here lies in the order of the ECO's steps; it is reasoned
from the logs, not proved. The incremental global route was opened before
the edits. Since run 012 the ECO script has recorded that the route takes
the wires in the database as obstacles when it opens. If so, the wires of
the 3,488 nets that the edits then cleared still counted as used capacity,
and the router met congestion that was not there and went round it. The global route ended
"with congestion" (GRT-0115) and took the trunk rule off a clk_cfg net. The
ECO also held 0.45 of met1 back, against the route stage's 0.25.

Commit 9b4c6b4 tried the other order, with the route stage's capacities.
It did not serve, and commit c6289f2 took it back (section 6).

5. Sign-off
===========

``make signoff`` ran the sign-off command on the finished database::

    SIGNOFF FAIL fce (not signed off): 21 passed; failed: routing, antenna,
    drc, lvs, parasitics, record; open: slack, clocks, electrical; not
    applicable: frozen, rebuilt, levels, faults

============ ===================================================================
Check        Result
============ ===================================================================
antenna      the check itself passed; the item that failed is the pending row
             fce:antenna, which had nothing left to cover, and is removed
routing      40 signal nets open (the five named are clk_core leaf nets to
             clock gates, clknet_leaf_10_core_clk among them); Min_Area on met3
             (92) and met4 (87), the named ones on clock nets
drc          m3.6 (92) and m4.4a (87), the same minimum areas; nothing else
lvs          40 opens, the same nets; no short
parasitics   40 of 60,605 loaded nets with no or partial parasitics (cfg_clk
             and four clk_cfg tree nets named)
slack        setup -9.211 ns at ss in func (section 4), -1.675 ns in shift
             (rst_core_n to lane 3); hold -0.399, -0.344 and -0.261 ns at ss,
             tt and ff (u_regs mask registers to u_regs.error_q scan inputs)
electrical   1,019 slew pins at ss (worst 12.31 ns), 336 at tt; 17 over
             capacitance at ss
clocks       clk_cfg port skew 0.961 ns (limit 0.800); clock-pin slew at tt
             266.9 ps on 34 pins
record       the figures moved from run 017's; not recorded again
passed       lock, design, size, structure, bench, coverage, crossings, equiv,
             grid, placement, corners, exceptions, sdc, constrained, power
             (129.5 mW), ir (0.090%), gatesim (24 of 24), mutants, rtl, goals
============ ===================================================================

The worst hold path, at ss in func (excerpt from sign-off's
timing/func/ss_100C_1v60/hold.rpt; fanout, load in fF, slew, delay,
time)::

    launch  12  130.1970 0.2185 0.3609 1.6195 ^ clkbuf_leaf_3_cfg_clk/X (clkbuf_16)
             4   43.5393 0.0984 0.2471 2.2090 ^ u_regs.g_lane_config[2].u_mask_lo_gate.u_cell_leaf_7/X
             4   30.9164 0.1646 0.7629 2.9747 ^ u_regs.g_lane_config[2].mask_lo_q[20]_reg/Q
                         0.1646 0.0016 2.9763 ^ u_regs.error_q[1]_reg/SCD
    capture 24  422.4057 0.6431 0.6345 1.6144 ^ clkbuf_0_cfg_clk_regs/X (clkbuf_16)
             2   41.4709 0.3575 1.5040 3.1183 ^ clock_pad14174/X (clkdlybuf4s50_2)
             5  133.6811 0.2258 0.4993 3.6176 ^ clkbuf_3_6__f_cfg_clk_regs_split_1/X
                         0.2270 0.0135 3.6311 ^ u_regs.error_q[1]_reg/CLK
                                       -0.3991   slack (VIOLATED)

The capture clock arrives 1.42 ns after the launch clock. The path has no
logic, so the launch flop's output goes straight to the scan input. On the
capture side, clkbuf_0_cfg_clk_regs drives 422 fF. That net is the one whose
trunk rule the ECO's global route took off. The route stage gave it 2,030
um of wire; after the ECO it had 2,328 um. A padding delay cell of 1.50 ns
follows it.

The route stage's own database (route.odb of this run) was taken through
the routing check alone, with the same command and configuration: 6 of 6
items passed, no open and no Min_Area. So the opens and the minimum areas
came from the ECO.

The project's own scripts, run on the same final database:

- clock_report: FAIL, 5 items. clk_core 4.635 ns insertion and 1.173 ns
  skew at ss; clk_cfg 3.592 and 1.521 ns at ss, 0.874 ns skew at tt. The
  rest meet their limits.
- hold_report: FAIL, 17 items. clk_cfg to clk_cfg -0.399 ns at ss;
  clk_core -0.132 to -0.156 ns inside lane 1; SRAM inputs -0.010 ns at ff
  (estimate).
- check_floorplan: 15 of 15 items.
- check_scan: 7 of 7 items.

The make run was stopped while it ran scan_flush. The clock report's make
had found flow/eco.tcl changed, since commit 9b4c6b4 had been made in the
meantime, and began the ECO again in the build folder. The own scripts were
then run again with the ECO's database marked old (``make -o``), so that
nothing was rebuilt.

6. A second ECO order, run on a scratch copy
============================================

Commit 9b4c6b4 changed the order of the ECO's routing steps:

1. the nets are cleared first;
2. the incremental route is opened;
3. each cleared net is touched (one pin taken off and put back);
4. the nets are routed, with 0.25 of met1 held back.

That ECO ran on run 023's routed database, in a scratch folder, on six
threads. It was then taken through finish and GDS, and through sign-off
with ``--only parasitics,slack,electrical,antenna,clocks,lvs,routing``.

Its own figures after extraction: setup -0.680 ns (func) and +0.025 ns
(shift) at ss; hold -0.172, -0.207 and -0.165 ns at ss, tt and ff; 510 slew
violators; antenna 0 after three rounds.

Sign-off's parasitics check found 752 of 60,605 loaded nets with no or
partial parasitics. A script on its final database found 715 nets without
any wire, and every one of them is a net that the edits created: repair
buffer nets and the split clock leaves. The nets that had wires before and
were cleared were all routed. The incremental router therefore routes the
nets that the edits create only when it is open before they are made. The
slack it read is optimistic, since the unrouted nets carry no wire.

Commit c6289f2 goes back to run 023's order and writes its cost beside it.

Three more trials of run 023's order then ran on the same database, in
scratch folders on four threads. Each stopped after the incremental global
route and wrote its guides. The route stage's guide file is the baseline.
The figures are the half-perimeters of each net's guide box.

- **met1 at 0.45**, as in run 023:
  - the route ended with congestion (GRT-0115) and took the trunk rule off
    clknet_0_cfg_clk_regs;
  - _17581_, the net of the -9.21 ns path, had a guide box of 959 um
    (34.5 um in the route stage);
  - 70 nets' boxes grew by more than 200 um.
- **met1 at 0.45, then opened a second time**, with every dirty net touched
  and routed again: the second pass took 7 s and wrote guides equal to the
  first, byte for byte, so it changed nothing.
- **met1 at 0.25**, the route stage's figure:
  - still congestion, and the same clk_cfg net lost its rule;
  - _17581_ had 62.1 um;
  - 58 nets grew by more than 200 um.

Holding back 0.45 of met1 where the route stage held 0.25 explains the
worst detour. It does not explain all of the congestion. Commit 886402a
takes the route stage's figure into the ECO. The rest is open: which
routes the incremental route counts when it opens, and why new nets made
before it opens are not routed.

7. Trial 024: the burst queues' control registers left free
=============================================================

The worst setup path on run 023's extracted route, with the SDC read alone
at ss (-0.550 ns, u_burst_seq.g_channel[3].token_q[1] to
u_burst_seq.die_position_q[3][2]), crosses the die three times in one
cycle. Its cells, from a script on the route stage's database:

- the token register and the first gates at x about 2,070 to 2,130 um
  (lane 3's quarter, where the lane fence holds the channel's queue);
- nine buf_6 repeaters west to the command decision at x about 676 um;
- back east through twelve repeaters to x about 2,080 um;
- back west to the die-position register at x about 504 um.

Each buf_6 takes 0.22 to 0.32 ns for about 160 um. The global placement
fences every register of u_burst_seq.g_channel[N] with lane N, control
registers included. The queue storage belongs there, but token_q,
credit_q and occupancy_q feed the shared command decision beside the sq_
pins.

The trial left those three registers of each channel free. It ran on a
scratch copy of commit 0233fe5, on six threads, up to global route
(ROUTE_GLOBAL_ONLY=1). The change to flow/global_place.tcl is one further
condition on the queue test: the instance name must not contain
``.token_q``, ``.credit_q`` or ``.occupancy_q``.

======================================= ================ ================
Figure                                  Run 023          Trial 024
======================================= ================ ================
placement, setup at ss (ideal clocks)   -0.06 ns         -0.35 ns
placement, TNS                          -0.44 ns         -0.82 ns
clock tree, func setup after repair     -0.53 ns         -0.00 ns
clock tree, shift setup after repair    -0.98 ns         -1.07 ns
global route overflow                   0                0
global route, setup at ss               -1.00 ns         -0.75 ns
global route, TNS                       -32.56 ns        -31.41 ns
global route, hold                      -0.07 ns         -0.07 ns
======================================= ================ ================

At global route the die-position class is gone from the worst paths. The
worst are now:

- inside lane 1: c4_tag_q to u_compress.flag_valid_q, -0.75 ns, through
  a chain of eight clkbuf_2 that placement's repair hung on one net of a
  nor3b_4;
- token_q to the queue entries' clock gates: -0.69 ns.

The trial did not go through detailed routing, and the change is not part
of the flow.

8. Picture
==========

runs/023-final.png is drawn by flow/layout_image.py from run 023's final
database (final.def), with the met3 and met4 clock wires in red.

9. What is open
===============

- The ECO's incremental route. Opened before the edits, it gave detours
  and open clock nets (by the reading of section 4, because the cleared
  nets' old wires still count as used). Opened after them, it leaves the
  new nets unrouted.
- Setup: the die-crossing u_burst_seq paths (trial 024 judged one answer at
  global route), and chains of small repeaters inside the lanes.
- Hold in u_regs and lane 1 after the ECO.
- Clock insertion at ss: clk_core 4.635 ns and clk_cfg 3.592 ns against
  3.5 ns, after three tree designs.
- Slew at ss on the detoured nets, and clk_cfg port skew.
