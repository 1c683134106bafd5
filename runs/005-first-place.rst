.. ----------------------------------------------------------------------------
.. 005-first-place.rst
.. Full RTL placed at 13.333 ns
.. ----------------------------------------------------------------------------

===============================
Run 005: Full RTL placed
===============================

``make place SDC=build/fce/func_trial.sdc`` ran every stage on the RTL of
commit 64e4fc0 with the working tree of that time (DIES 4). The trial SDC is
the committed one with input delays on the reset pins (run 002). The core is
2,788.98 x 1,732.64 um, sized at 46% from 584,309 um2 of cells, 120,553 um2
of scan swap and 1,519,579 um2 of macros::

    floorplan: die 2809.22 x 1754.40 um, core 2788.98 x 1732.64 um, aspect 1.6012, utilization 46.0%
    scan:   clk_core                  16398
    scan:   clk_fe                     2168
    scan:   clk_fe falling              264
    scan:   clk_cfg                     440
    scan: area added 120553.1 um2

Timing is at ss_100C_1v60 with ideal clocks, 5% OCV and 10% on the SRAMs
from the SDC, 0.4 ns setup uncertainty, and wires estimated from placement
with the kit's met2 RC for signals. The worst path of each group is given
below.

============ ========== ==================================================
Group        Slack (ns) Worst path
============ ========== ==================================================
clk_fe       +0.25      fe_ch3_valid to u_lane3.u_capture.valid_q (falling)
clk_core     +1.31      u_lane2.c4_tag_q to u_fail_count count_q[13]
clk_cfg      +9.00      u_regs.ack_q to u_regs.bvalid_q
path delay   +6.36      u_lane0.u_buffer.entry_q to u_lane0.discard_q
============ ========== ==================================================

TNS is 0. The clk_fe figure is a pin straight into a falling-edge scan flop,
with no logic: 6.67 ns less the 5.3 ns input delay, 0.4 ns uncertainty and
the 0.70 ns setup of sdfrtn_1. The clk_fe insertion delay adds to it once the
tree is built. The clk_core path runs through a ripple of five maj3 cells
(about 1 ns each) in the fail counter's add and compare.

Placement added 9,061 cells (repair buffers and tie cells), to 53,926 cells
and 800,084 um2. ``make check-floorplan`` passed all 14 items, with 48.0%
placed utilization and the narrowest bus-face channel at 60.3 um. Seven pins
on three nets remain 0.01 ns over the 0.5 ns max_transition after
legalization.

Stage times on a shared machine, from ``build/fce/stage_times.log``.

============== ========
Stage          Time (s)
============== ========
synth          77
floorplan      7
pdn            26
scan           15
global_place   554
place          64
============== ========

Global placement took about 270 s in an earlier run on a quieter machine.
Not checked here: hold (no clock tree yet), clock insertion and skew,
congestion and global routing, and the scan chains, which are tied to each
flop's own Q until stitching.
