.. ----------------------------------------------------------------------------
.. 048-trials.rst
.. Run 048 and trials 048t, 048u and 048b: clk_cfg's skew on the routed tree
.. ----------------------------------------------------------------------------

==========================================================================
Run 048 and trials 048t, 048u and 048b: clk_cfg's skew on the routed tree
==========================================================================

Run 048 is ``make signoff RUN=048 THREADS=7`` on commit 490e574 (the flow
of run 045), in a clean clone with an empty build folder, from 20:35 UTC on
a new machine. It was stopped at 22:03 UTC in the ECO's first pass, after
the route stage and the extraction of the routed database, which the
trials below start from. Stage times: synthesis 27 s, placement 359 s, the
clock-tree stage 340 s and 63 s (two modes), the route 4,394 s, with no
overflow after the global route's repair and no violation after detailed
routing.

Runs 049 (commit 5f3e55c) and 050 (commits 54428ba to 1d992e9, each
restarted after a trial below stopped) were ``make signoff`` from empty
build folders with the step of section 2, and were stopped before their
ECO, once the trials had shown its faults and the time left no longer
held a full run.

The routed layout of run 048, with the met3 and met4 wires of the clock
trees in red, is runs/048-route.png (flow/layout_image.py on a DEF written
from route.odb); it is the layout that every trial below starts from.

The trials copy run 048's build folder into a clone of the named commit
and run make from the ECO, at seven threads. Their figures are not those
of a run from an empty build folder.

1. Cause of clk_cfg's skew
==========================

The clock report on run 048's routed database (``clock_report.py
build/fce/route.odb``, route SPEF, no derate) gives at ss:

============ ============ ======= =========================================
Clock        insertion    skew    earliest and latest sink
============ ============ ======= =========================================
clk_core     6.480 ns     1.332   u_scramble_table.addr0_q[4],
                                  u_burst_seq ... page_q[2]
clk_cfg      4.185 ns     0.718   u_regs.access_addr_q[7],
                                  u_regs.g_lane_config[0].threshold_q[5]
clk_fe       2.542 ns     0.307   u_lane2.u_buffer.entry_q[3],
                                  u_lane3.u_capture.data_q[7]
============ ============ ======= =========================================

An own listing of every clk_cfg register with its leaf, pad and upper
net (an OpenROAD session on route.odb and its ss SPEF, no derate) puts the
441 clk_cfg registers between 3.467 and 4.185 ns, before any ECO:

- earliest: the access gate's clones beside the root, leaves 0 to 4 with
  1 to 9 registers at 3.467 to 3.515 ns; the gate clone takes its clock at
  2.961 ns from a tree leaf beside it;
- latest: the four threshold gates' leaves in the north at 4.149 to 4.185
  ns, 8 to 15 registers over up to 242 um, behind clknet_1_1__leaf_cfg_clk
  (1,168 um, nine clock-cell loads, 0.742 ns of input slew at
  clock_upper14458) and a tree leaf driving 13 gate clones over 417 um
  (0.291 ns of slew at the gate);
- the eight padded free leaves (clkdlybuf4s50_2 pads) at 3.575 to 3.815
  ns, behind clknet_0_cfg_clk_regs (1,597 um, 0.549 ns of slew).

So the routed tree itself misses 0.7 ns by 18 ps before the ECO, between
gated leaves at the two ends of the die. In run 045 the ECO's leaf split
then gave the far free leaves copies of their clkdlybuf4s50_2 pads,
which the split places beside each copy, away from the upper net's
driver, and their arrival rose to 4.342 ns (u_regs.error_q[9]).

Ten clock nets exceed 0.5 ns of slew at ss on the same database, all
upper nets of 1,050 to 1,650 um driven by one clkbuf_16: clknet_0_core_clk
(1.196 ns), clknet_0_core_clk_regs (1.020 ns), clknet_3_4__leaf_core_clk
(0.946 ns), clknet_1_1__leaf_cfg_clk (0.771 ns), clknet_3_0__leaf_core_clk,
clknet_3_5__leaf_core_clk, clknet_3_1__leaf_core_clk, the clk_core spine
net from the root mux (0.596 ns), clknet_4_8_0_core_clk_regs and
clknet_0_cfg_clk_regs (0.549 ns). clknet_0_core_clk has 2,303 um of wire
for a span of 1,324 um, about 800 um of it on met1 and met2 (own count of
the wire's segments).

2. Change tried
===============

An ECO step, in the first and third passes, moves clk_cfg's leaves toward
a window of 0.55 ns at ss on the extracted route without adding a stage or
moving a cell: a late padded leaf takes a faster pad cell, and an early
leaf a smaller buffer or a delay cell in the leaf buffer's place, within
120 ps of slew at tt (commits 5f3e55c to 2349885 on the way, each a trial
that stopped or misread, as below).

======== ========= ===========================================================
Trial    Commit    Result
======== ========= ===========================================================
048t     5f3e55c   late pads only; stopped, since the routed tree's spread
                   lies between gated leaves, which a pad does not reach
048t     8cabfdd   stopped on an empty arrival report
048t     54428ba   read data pins and data arrivals through the clock muxes'
                   selects as clock arrivals (3.640 to 10.180 ns) and resized
                   data repeaters; stopped
048t     50446b5   found no leaf (the two-mode session gives no clk_cfg in a
                   pin's clocks property); stopped
048t     1d992e9   stopped on a missing procedure
048t     2349885   first pass completed, below
======== ========= ===========================================================

Trial 048t on commit 2349885 read clk_cfg at 3.640 to 4.390 ns (the ECO's
derated arrivals) and changed 14 leaves: access gate leaves 1 to 4 took
clkdlybuf4s15_2 and clkdlybuf4s25_2 (3.640 to 3.890 ns for leaf 2),
leaf 0 clkbuf_4 (3.680 to 3.720 ns), five single-register mask-gate leaves
clkdlybuf4s18_2, and three leaf copies that the leaf split had just
created clkdlybuf4s18_2. The padded free leaves with 7 to 11 registers
kept clkbuf_16, since a delay cell there broke 120 ps at tt. After the
first pass and its reroute::

    ss func  setup -0.516 ns  hold -0.970 ns;  ss shift setup -1.056 ns
    violators: slew 374, capacitance 1;  hold cells 2,304 (2.29%)
    clock report on eco.odb: clk_cfg 5.021 ns, 1.472 ns at ss (0.865 ns at tt)

The worst hold path ends at u_regs.error_q[17], whose clock runs through
the split copy's pad (clkdlybuf4s50_2, 1.11 ns) and the copy's new
clkdlybuf4s18_2 (1.26 ns): the delay cell was chosen on the copy's
estimated nets, which the reroute then made long. The trial was stopped in
its second pass.

Commit 0197e2d judges only leaves whose own net keeps its pins and wire
and whose input nets keep their wires, and none that the pass moved, and
lets a late leaf give back a delay cell in its place. It also puts the
step out of the flow: it acts only where ECO_CFG_SKEW_TARGET is set, which
make never does, so the flow's ECO is that of run 045. Commit ca21bc6
lets the two choices share one list of the cells that fit in place; a
first pass of eco.tcl on run 048's routed database with the target set
printed the same 11 leaf changes as trial 048u and was stopped after its
hold repair.

3. Trials 048u and 048b
=======================

Trial 048u runs ``make eco2`` on commit 0197e2d with
ECO_CFG_SKEW_TARGET=0.55, and trial 048b ``make eco`` on the same commit
without it (the ECO of run 045), both from run 048's routed database,
from 00:16 UTC.

Trial 048u changed 11 leaves in its first pass: the access gate's leaves
1 to 4 took clkdlybuf4s15_2 and clkdlybuf4s25_2 (leaf 2 from 3.640 to
3.890 ns), leaf 0 clkbuf_4 and leaf 5 clkbuf_8, and five single-register
mask-gate leaves clkdlybuf4s18_2 (the ECO's derated arrivals). It passed
over the three leaf copies that the split had just made, and the padded
free leaves with 7 to 11 registers kept clkbuf_16. After the first pass,
its reroute and two antenna rounds (one net left for the next pass)::

    ss func  setup -0.536 ns  hold -0.078 ns;  ss shift setup -1.039 ns
    violators: slew 370, capacitance 1;  hold cells 2,305 (2.29%)
    clock report on eco.odb: clk_cfg 4.334 ns, 0.784 ns at ss
                             (0.444 ns at tt, 0.291 ns at ff)

The earliest register is now u_regs.access_addr_q[2] on leaf 0 (9
registers, where no delay cell kept 120 ps at tt), and the latest
u_regs.error_q[9] at 4.334 ns, on a leaf copy that the split had just made
with a copy of its clkdlybuf4s50_2 pad, as in run 045. That copy is routed
by the third pass, where the step may give its pad a faster cell. The
second and third passes had not ended when this record was written, so
the trial's final skew is not known.

Trial 048b, the same first pass without the step, ended with::

    ss func  setup -0.530 ns  hold -0.081 ns;  ss shift setup -1.032 ns
    violators: slew 371, capacitance 1;  hold cells 2,305 (2.29%)
    clock report on eco.odb: clk_cfg 4.339 ns, 0.862 ns at ss
                             (0.489 ns at tt, 0.323 ns at ff)

so the first pass of run 045's ECO already sets clk_cfg's final figures
(4.342 ns and 0.865 ns in run 045), and the step took 78 ps off the skew
at ss for the same setup, hold, slew and hold-cell figures within 6 ps and
one pin. Trial 048b was stopped after its first pass.

4. Open
=======

clk_cfg's skew stays open: the routed tree spreads 0.718 ns at ss before
the ECO, between the access gate's leaves beside the root and the
threshold gates' leaves in the north. clk_cfg's insertion (4.342 ns in run
045) meets run 040's 4.474 ns; clk_fe met its limits in run 045. The
clock-pin slew at tt, the slew counts and the ten upper clock nets above
0.5 ns stay open under their rows in signoff/pending. No run of this
round went through sign-off: the ECO's antenna rounds took 14 to 16 min
each at seven threads beside a second run, and a full run from an empty
build folder did not fit the time left.
