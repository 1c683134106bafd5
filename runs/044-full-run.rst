.. ----------------------------------------------------------------------------
.. 044-full-run.rst
.. Run 044: the third ECO pass with its clock steps, through sign-off
.. ----------------------------------------------------------------------------

==================================================================
Run 044: the third ECO pass with its clock steps, through sign-off
==================================================================

Run 044 is ``make signoff RUN=044 THREADS=8`` on commit 28d4685, started
at 08:56 UTC in a clone whose build folder held a copy of run 042's up to
eco2.odb (runs/042-full-run.rst). As for run 043, the stamps of the first
two ECO passes were renewed by hand, since flow/eco.tcl changed only in
what the third pass does and in the order of a few definitions, and make
ran the third pass, finish, views and sign-off. Against run 043 the third
pass adds two steps:

- the port-register delay stages of the first pass take their cell again
  on the extracted route, from the first pass's list with clkbuf_8 and
  clkbuf_16 added, among the cells that keep their registers within 120 ps
  at tt: 7 of 11 stages took another cell;
- the chains' heads were 1.408 ns before scan_clk's mean at ss (derated
  late arrivals, functional scene of shift), more than 1.0 ns, so scan_clk
  reaches the clk_fe mux's scan input through a clkdlybuf4s50_2, which
  left them 0.626 ns off.

1. ECO, third pass
==================

From ``eco3.log`` (645 s)::

    eco: 54 repeaters of delay cells left to the setup repair
    eco: after the ECO, extracted
      ss_100C_1v60_func        0.052      0.000     0.217      0.000
      tt_025C_1v80_func        1.834      0.000     0.089      0.000
      ff_n40C_1v95_func        1.571      0.000     0.049      0.000
      ss_100C_1v60_shift       0.125      0.000     0.217      0.000
      violators: slew 112, capacitance 0, fanout 0
      hold cells 2148, 21222 um2 of 986858 um2 standard-cell area, 2.15%

2. Sign-off
===========

From the make log::

    SIGNOFF FAIL fce (not signed off): 24 passed; failed: crossings, slack, clocks; open: electrical, record
    fail pending/*: nothing fails under the pending row fce:crossings: remove the row
    fail pending/*: nothing fails under the pending row fce:slack: remove the row
    fail pending/*: nothing fails under the pending row fce:clocks: remove the row
    fail slew/func/ss_100C_1v60: 112 pins over; worst wire17989/A 1.009 ns (at most 0.5)
    fail slew/func/tt_025C_1v80: 8 pins over; worst clkbuf_leaf_9_cfg_clk/A 0.5954 ns (at most 0.5)
    figures: ... cell_area_um2=9.8686e+05 wire_length_um=5.6543e+06 power_mw=134.03 ... setup_slack_ns=0.051765 hold_slack_ns=0.049145 ...
    summary: FAIL (SIGNOFF FAIL, own scripts 7 of 8 passed)

Crossings, slack and clocks pass every item and failed only on the pending
rows of run 040, which are removed. From ``report.json``:

- setup at ss +0.052 ns in func (``u_lane1.u_buffer.rd_gray_q[1]`` to a
  context-gate clone) and +0.125 ns in shift (rst_fe_n to
  ``u_lane0.discard_q[2]``); hold +0.217, +0.089 and +0.049 ns at ss, tt and
  ff in both modes;
- clock-pin slew at tt 142.7 ps, no pin over 150 ps;
- port skew at ss: clk_core 0.241 ns (0 of 139 over 0.5 ns), clk_fe 0.424
  ns, clk_cfg 0.532 ns (limit 0.8), scan_clk 0.508 ns in shift (limit 1.2);
- crossings: 7 reset crossings, each first stage feeding its second stage
  alone;
- antenna 0 nets, IR drop 0.090% on vccd1 and 0.088% on vssd1, power 134.03
  mW; routing, DRC, LVS and parasitics pass.

Own scripts: 7 of 8. The scan check passes 8 of 8 items, first_stages
included. The clock report fails: clk_core 6.823 ns and 2.069 ns at ss,
clk_cfg 4.899 ns and 1.198 ns, clk_fe 2.838 ns (met) with 0.545 ns of skew
against 0.5 ns.

3. Against runs 038 and 040
===========================

======================================= ========== ========== ==========
Figure                                  run 038    run 040    run 044
======================================= ========== ========== ==========
setup, func, ss                         -0.258 ns  -0.354 ns  +0.052 ns
setup, shift, ss                        met        -0.415 ns  +0.125 ns
hold, ff                                +0.051 ns  +0.033 ns  +0.049 ns
hold cells                              1.79%      2.17%      2.15%
slew pins, ss / tt / ff                 196/12/3   193/15/0   112/8/0
clock-pin slew at tt                    137.0 ps   307.3 ps   142.7 ps
clk_core port skew, ss                  pass       0.544 ns   0.241 ns
clk_fe insertion at ss                  3.064 ns   3.094 ns   2.838 ns
clk_core insertion at ss                7.243 ns   7.034 ns   6.823 ns
crossings                               pass       fail       pass
power                                   133.50 mW  133.56 mW  134.03 mW
======================================= ========== ========== ==========

The layout, with the met3 and met4 wires of the clock trees in red, is
runs/044-final.png. Not checked here: the causes of the remaining slew
pins, listed open under electrical in signoff/pending.
