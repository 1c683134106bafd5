.. ----------------------------------------------------------------------------
.. 006-dies2-place.rst
.. Full RTL placed with DIES 2 and the committed SDC
.. ----------------------------------------------------------------------------

==================================
Run 006: DIES 2 placed
==================================

After DIES was set to 2, ``make ci-flow`` and then ``make place`` ran every
stage on commit 3dce5a5 with the committed constraints/fce_func.sdc. The
constraint checks passed on it::

    check: constraints/fce_func.sdc read without warnings
    check: 6 macros fixed, on grid, inside the core, apart
    check: every endpoint constrained (6 by a path delay alone), every register clocked
    check: every supply pin connected

Synthesis gave 38,973 cells and 16,990 flops. The core is 2,739.30 x
1,702.72 um at 46%::

    floorplan: cells 519697 um2, scan swap +106289 um2 (16990 flops), macros 1519579 um2
    floorplan: die 2759.54 x 1724.48 um, core 2739.30 x 1702.72 um, aspect 1.6002, utilization 46.0%
    scan:   clk_core                  14118
    scan:   clk_fe                     2168
    scan:   clk_fe falling              264
    scan:   clk_cfg                     440

The worst slack of each group at ss_100C_1v60, with ideal clocks, is given
below. TNS is 0, and no pin breaks max_transition, max_capacitance or
max_fanout after legalization.

============ ========== ===================================================
Group        Slack (ns) Worst path
============ ========== ===================================================
clk_fe       +0.25      fe_ch0_data[0] to u_lane0.u_capture.data_q[0] (falling)
clk_core     +1.14      u_summary bits_op_q to bits_lo_q[15] (summary counter add)
clk_cfg      +8.12      u_regs.ack_q to u_regs.rdata_q[29]
path delay   +6.13      u_lane3.u_buffer.entry_q to u_lane3.discard_q
============ ========== ===================================================

The placed design has 47,235 cells and 709,240 um2 of cell area, and
``make check-floorplan`` passed its 14 items at 47.8% utilization.

The stage times are given below. The machine was shared with other jobs.

========================================= ========
Stage                                     Time (s)
========================================= ========
synth                                     66
floorplan                                 9
pdn                                       31
scan                                      14
global_place, without timing-driven mode  115
global_place, timing-driven               about 310
place                                     42
========================================= ========

``make ci-flow`` runs global placement without timing-driven mode, so the CI
flow takes about 4 minutes; ``make place`` runs it again in timing-driven
mode. Not checked here: hold, clock insertion and skew, global routing and
the scan chains.
