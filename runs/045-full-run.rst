.. ----------------------------------------------------------------------------
.. 045-full-run.rst
.. Runs 045 to 047: the mended clock-tree stage from an empty build folder
.. ----------------------------------------------------------------------------

========================================================================
Runs 045 to 047: the mended clock-tree stage from an empty build folder
========================================================================

Run 045 is ``make signoff RUN=045 THREADS=7`` on commit 65a08a4, in a clean
clone with an empty build folder, from 15:18 UTC. Run 046 is the same on
commit b32f763, from 15:30 UTC beside it, and was stopped in the views
after its third ECO pass, once its clock report was read. Seven threads
each kept both runs on the machine's cores; the stages up to the clock
tree gave the same placement as eight threads.

1. Causes in run 044
====================

clk_fe. The split that gives registers beside other clock cells a leaf of
their own counted clk_fe's four scan lockup latches as clock cells, so the
29 registers on each of their leaves sat one clkbuf_16 stage (0.25 ns
at ss) behind the rest of the tree. The capture flops among them take the
falling edge, which the root mux2_8 passes 0.16 ns later than the rising
one. Both together made the 0.545 ns, from u_lane2.u_buffer.entry_q[3] at
2.293 ns to u_lane1.u_capture.data_q[61] at 2.838 ns. The trunk buffers
beside the mux were not the cause: the two halves' latest pins were 2.642
and 2.838 ns, and the west one is the split leaf.

clk_cfg. The upper-net split dealt each net's sinks along one axis. One
part under clkbuf_1_1__f_cfg_clk held leaf buffers 525 um apart, north to
south, and its buffer drove 0.88 ns of slew into the two far ones, whose
registers were the latest at 4.898 ns. The split also stacked two
clkbuf_16 beside each of the two lone sinks of the clk_cfg spine net
(0.57 ns that shortened no wire).

2. Changes
==========

=========== ===================================================================
Commit      Change
=========== ===================================================================
65a08a4     A lockup latch stays on its leaf and leaves its registers there.
            Upper nets are halved along the wider spread until each part
            spans at most 400 um, and a net whose parts would each hold one
            sink keeps its wire. Flow comments say what each step does.
b32f763     clk_core's upper nets dealt along one axis as before (run 046).
=========== ===================================================================

On run 042's placement, the clock report on the placement estimate at ss
(``--estimate``) gave:

============ ================ ================ ================
Clock        run 042's tree   65a08a4          b32f763
============ ================ ================ ================
clk_core     6.074, 1.194 ns  5.803, 0.824 ns  6.074, 1.036 ns
clk_cfg      4.846, 1.026 ns  3.990, 0.411 ns  3.990, 0.411 ns
clk_fe       2.801, 0.519 ns  2.605, 0.322 ns  2.605, 0.322 ns
setup, func  -0.05 ns         -0.29 ns         -0.05 ns
============ ================ ================ ================

The setup figure is the tree stage's own, after its repair. On 65a08a4 the
worst paths were clk_core's lane context-gate enables, whose gate clock
came 0.2 ns earlier against a free leaf padded later. Both commits went
through full runs, since the ECO passes decide the final slack.

3. Results
==========

From each run's ECO logs and clock report (routed and extracted, ss):

======================================= ========== ========== ==========
Figure                                  run 044    run 045    run 046
======================================= ========== ========== ==========
setup, func, ss                         +0.052 ns  +0.069 ns  +0.065 ns
setup, shift, ss                        +0.125 ns  +0.062 ns  +0.092 ns
hold, ff                                +0.049 ns  +0.051 ns  +0.050 ns
hold cells                              2.15%      2.34%      2.63%
slew pins at ss (ECO count)             112        183        157
clk_fe insertion, skew                  2.838,     2.604,     2.607,
                                        0.545 ns   0.300 ns   0.317 ns
clk_cfg insertion, skew                 4.899,     4.342,     4.483,
                                        1.198 ns   0.865 ns   0.981 ns
clk_core insertion, skew                6.823,     6.495,     7.365,
                                        2.069 ns   1.334 ns   2.274 ns
======================================= ========== ========== ==========

Run 046 kept clk_core's old tree and came out worse on it, so b32f763 was
reverted (81d5e2f). Run 045 went through sign-off::

    SIGNOFF FAIL fce (not signed off): 26 passed; failed: clocks; open: electrical, record
    fail slew/func/tt_025C_1v80: 164.36 ps (at most 150), u_regs.error_q[9]_reg/CLK; 6 of 17282 pins over
    fail slew/func/ss_100C_1v60: 183 pins over; worst wire18216/A 1.317 ns (at most 0.5)
    fail slew/func/tt_025C_1v80: 18 pins over; worst clock_upper14467/A 0.797 ns (at most 0.5)
    fail slew/func/ff_n40C_1v95: 3 pins over; worst clock_upper14467/A 0.5484 ns (at most 0.5)
    summary: FAIL (SIGNOFF FAIL, own scripts 7 of 8 passed)

Slack, crossings, antenna, DRC, LVS, IR (0.090%) and power (135.06 mW)
pass. Port skew at ss: clk_core 0.244 ns, clk_fe 0.194 ns, clk_cfg 0.377
ns, scan_clk 0.688 ns. The clock report passes clk_fe at every corner and
clk_cfg's insertion, and fails clk_cfg's skew (0.865 ns) and clk_core. At tt
and ff: clk_core 3.584 and 2.301 ns with 0.739 and 0.465 ns of skew,
clk_cfg 2.415 and 1.582 ns with 0.491 and 0.324 ns, clk_fe 1.462 and 0.959
ns with 0.159 and 0.091 ns.

clk_cfg's skew after routing runs from the access gate's leaves beside the
root (u_regs.access_addr_q[7], 3.477 ns) to free leaves in the east whose
clkdlybuf4s50_2 stages see 0.53 ns of input slew once routed
(u_regs.error_q[9], 4.342 ns). The same far leaf breaks the clock-pin slew
limit at tt. An own count on the third pass's database at ss put 61 of the
slew pins on 10 upper clock nets of clk_core and clk_cfg, most of them
driven over 1,000 um or more (the worst 1.20 ns on clknet_0_core_clk,
0.75 ns in run 044), and the rest on signal nets that the ECO's reroutes
took past the limit.

4. Run 047
==========

Run 047 is ``make signoff RUN=047 THREADS=12`` on commit 66e90ca, in a
clean clone from 18:27 UTC. Its stages up to the route equal run 045's.
Two ECO changes were tried:

- in the first and third passes, the latest clk_cfg leaf without a delay
  stage sets the top, every leaf more than 0.5 ns before it takes a delay
  stage for its registers, and padded leaves take their cell again, toward
  0.25 ns before the top;
- the second and third passes repair slew to 20% under the limit.

On run 045's routed database the first step read clk_cfg at 3.640 to 4.390
ns at ss and added 38 stages. The ECO's figures after each pass::

    pass 1: func -0.501 ns, shift -1.097 ns, hold -0.758 ns at ss; slew 389; hold cells 2.29%
    pass 2: func -0.513 ns, shift -1.341 ns, hold +0.044 ns at ff; slew 1384, capacitance 6; hold cells 2.72%
    eco: clk_cfg 3.900 to 5.500 ns at ss, 124 leaf nets, latest leaf without a stage 4.447 ns

The second pass's repair at 20% under the limit grew the cell area from
988,414 to 1,007,797 um2, and the reroute of the nets that it touched left
1,384 slew pins and 193 nets routed over twice their cells' span. The run
was stopped in its third pass at 20:16 UTC, and commit 6e3bf2f takes both
changes out, so the flow is again that of run 045.

5. Open
=======

clk_cfg's skew (0.865 ns at ss in run 045), the clock-pin slew at tt on its
far free leaf, clk_core's insertion and skew, and the slew counts at every
corner stay open under their rows in signoff/pending. The layout, with the
met3 and met4 wires of the clock trees in red, is runs/045-final.png. Not
checked here: run 046 through views and sign-off, and run 047's third ECO
pass.
