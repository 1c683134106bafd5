.. ----------------------------------------------------------------------------
.. 011-timing-driven-route.rst
.. Timing-driven placement in the fences, and the clk_core tree
.. ----------------------------------------------------------------------------

=====================================================
Run 011: Timing-driven placement does not route
=====================================================

``make route THREADS=8`` ran on commit 35571ad, whose global placement was
timing-driven inside the lane fences of run 010. The place stage repaired
setup at ideal clocks to a worst slack of +0.17 ns (TNS 0) at
ss_100C_1v60, from -1.10 ns before repair. The worst path was the per-die
counter's select and add in lane 3, where synthesis built the low half of
the add as a ripple of six maj3_1 cells of about 1.0 ns each.

The clock-tree stage then gave, by ``scripts/clock_report.py --estimate``
(placement parasitics, no derate, active edge of each sink)::

    FAIL  clk_core  ss_100C_1v60   insertion     4.497    3.50  14398 (12), scan_lockup_4_0/GATE_N
    FAIL  clk_core  ss_100C_1v60   skew          0.820    0.70  14398 (12), u_drain.committed_q[22]_reg/CLK ...
    FAIL  clk_cfg   ss_100C_1v60   insertion     4.071    3.50  442 (0), scan_lockup_6_0/GATE_N
    PASS  clk_fe    ss_100C_1v60   insertion     2.449    3.00  2437 (0), ...

At tt and ff every clock was within its limits. The latest clk_core register
(u_lane2.u_fail_count.g_die[0].block_q[5]) sat behind the mux (0.46 ns), two
spine stages (0.47 and 0.34 ns), two tree levels (0.79 ns), three delay
buffers that the tree builder added to balance it (1.14 ns), a leaf and one
more delay buffer (0.45 ns), its clock gate (0.32 ns) and two levels below
the gate (0.48 ns). Every one of the 192 clock gates has two levels below it,
so the gated branches are about 0.8 ns deeper than the free ones, and the
builder pads the free branches to match. The stage that brings clk_cfg to
clk_core's early edge followed clk_core past the 3.5 ns limit.

Two variants were tried on copies of the placed database, tree only:

====================== ================ ================ =================
Figure (ss, estimate)  Two spine stages One spine stage  Two stages,
                                                         -balance_levels
====================== ================ ================ =================
clk_core insertion     4.497 ns         4.155 ns         4.497 ns
clk_core skew          0.820 ns         0.775 ns         0.816 ns
clk_cfg insertion      2.925 ns         2.925 ns         2.925 ns
====================== ================ ================ =================

The clock-tree stage now uses one spine stage, and the clk_cfg stages stop
before clk_cfg passes 3.2 ns with derate.

Global routing with up to 30 rounds did not finish. After 80 minutes it was
in its sixteenth extra round, with no overflow figure printed between
rounds, and it was stopped. For 30 of those minutes a second flow at eight
threads ran on the same machine by mistake. A five-round global route of the
one-spine tree database also ran past ten minutes and was stopped.

A third trial released the fences after global placement and placed again
incrementally, timing-driven. Five rounds of global routing then left::

    met1            484767        208492           43.01%             6 /  2 / 6324
    met2            558220        333583           59.76%             1 / 14 / 28368
    met3            587177        225414           38.39%             6 /  1 / 3887
    met4            387780        164362           42.39%             1 /  7 / 10275
    Total          2017944        931851           46.18%            14 / 24 / 48854

Its global placement is shown in 011-released-fences.png. The lanes kept
their columns, and the control logic stayed packed along the foot of the band.
The routing demand of that placement (931,851) is 46% above that of the
placement of run 010 (639,879), which was not timing-driven. Global
placement is therefore no longer timing-driven (PLACE_TIMING = 0), and
setup is repaired in the place and clock-tree stages. The global-route stage
takes ten rounds, and ROUTE_MAX_OVERFLOW, 0 by default, sets how many
overflows may remain for detailed routing to start.
