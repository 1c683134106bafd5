.. ----------------------------------------------------------------------------
.. 041-trials.rst
.. Trials 041a to 041c: reset placement, drain registers, clk_fe trunks,
.. port-register stages and the stitch's domain ends
.. ----------------------------------------------------------------------------

======================================================================
Trials 041a to 041c: the causes of run 040's failures, to global route
======================================================================

1. Causes read in run 040
=========================

Each figure below was read from run 040's databases (commit e14adbe) with
OpenROAD sessions of its own: ``final.odb`` and the sign-off SPEF for the
clock pins, ``route.odb`` with its SPEF for the port registers, and the
sign-off reports for the paths.

- Crossings. The stitch put ``u_rst_core_on_fe.stage1_reg`` last in chain
  2's clk_fe run, ahead of ``scan_lockup_2_0``. flow/stitch.tcl kept a
  first stage off a chain's tail only.
- Clock-pin slew at tt, 307.31 ps at ``u_regs.error_q[17]_reg/CLK``. The
  leaf net ``clknet_3_6__leaf_cfg_clk_regs`` had 855 um of wire after the
  route stage with seven registers. The ECO's leaf split moved four of them
  to a copy but left on the net the three antenna diodes that the route
  stage had put beside them, up to x 1,359 um, so the net kept three
  registers within 250 um of each other and was routed again to 1,462 um
  (0.290 pF of wire, 0.306 ns of slew at the pin at tt).
- clk_core port skew, 0.544 ns at ss. The 139 port registers reached 4.95
  to 5.40 ns against a mean of 5.50 ns over all clk_core registers. They
  stand near the south and east pins on free leaves close to the root,
  while the mean is set by the gated registers, one gate stage later.
- Setup in scan shift, -0.415 ns at ss, ``rst_core_n`` to
  ``u_lane0.discard_q[2]``. The pin is at x 36 um on the south edge. Its
  bypass gate stood at (898, 1145) um, copy 4 of the clk_core synchronizer
  at x 727 um and that copy's gate at x 1,916 um, since global placement
  leaves a gate anywhere inside the box of its many loads. The reset went
  east to the gate and 1,575 um back west to lane 0 through 36 repeaters.
- Setup in func, -0.354 ns at ss, ``dma_rec_ready`` to
  ``u_drain.rd_ptr_q[7]``. The register stood at x 632 um, drawn toward
  the lane that reads its copy, and the path from the east pin took 12
  repeaters after the pin's 5.3 ns input delay.
- clk_fe insertion, 3.094 ns at ss. The root mux (mux2_8) beside the pin
  drove both trunk wires to the trunk buffers at the mean x of each half,
  231 fF: 0.81 ns at ss for that stage.

2. Trials
=========

Each trial ran ``make route ROUTE_GLOBAL_ONLY=1`` in a working checkout
whose flow differed from the landed commits only as described here, in a
build folder of its own. In 041a the tree stage also had a step for the
port registers at its own estimate, which found none more than 0.15 ns
early (139 port registers, mean of 14,402 registers 5.673 ns), so that step
went to the ECO instead (section 3). 041a started from a copy of run
040's build folder, so synthesis, floorplan, grid and scan insertion were
run 040's, and ran global placement again (the drain registers), at eight
threads. 041b started from 041a's stitched database, at six threads. 041c
ran every stage in a folder of its own at six threads and reached the same
global placement as 041a (the same reset gates, stages and counts). The
clock-tree figures are the stage's own, at its estimate; clk_fe's latest
register was read from ``cts.odb`` in a session of its own with the same
estimate (run 040's ``cts.odb``: 3.295 ns).

All three trials have the drain's ready registers beside the dma\_ pins
(71 registers), clk_fe's trunks at the mux, and the stitch that keeps first
stages off domain ends. They differ in the reset placement:

- 041a: each reset gate with 16 loads or more at the centre of its loads'
  box, the synchronizer stages behind it at the mean of those centres, and
  each pin's bypass gate beside the pin.
- 041b: as 041a, with a buf_8 beside the bypass gate for each gate that it
  drives, and only the retimed copies of the clk_core synchronizer moved
  (041a had also moved the clk_cfg synchronizer to the middle of the die).
- 041c: as 041b, with each reset gate of 8 loads or more split by the
  die's four lane columns, a copy of the gate at the centre of each
  column's loads (33 copies, 57 branch buffers).

=========================================== =========== ========= ========= =========
Figure (ss)                                 run 040     041a      041b      041c
=========================================== =========== ========= ========= =========
clk_fe latest register, clock-tree estimate 3.295 ns    2.923 ns  --        --
func setup after the tree stage's repair    -0.01 ns    -0.05 ns  -0.05 ns  +0.04 ns
shift setup before the tree stage's repair  -1.39 ns    -3.13 ns  -0.47 ns  -0.96 ns
shift setup after it                        -0.17 ns    -0.42 ns  +0.09 ns  +0.05 ns
shift setup after scan-shift hold repair    -0.19 ns    -0.42 ns  +0.09 ns  +0.03 ns
global route, first repair, func setup      -0.70 ns    -0.73 ns  -0.80 ns  -0.88 ns
global route, first repair, func TNS        -22.13 ns   -16.51 ns -20.28 ns -30.65 ns
global route estimate repair, func setup    -0.66 ns    -0.81 ns  -0.68 ns  -0.87 ns
global route estimate repair, func TNS      -11.38 ns   -19.48 ns -20.97 ns -36.90 ns
cells added by the estimate repair          --          360       399       447
overflow after repair                       0           0         0         0
=========================================== =========== ========= ========= =========

In 041a the worst shift path ran from the bypass gate at the pin through a
Steiner branch of the bypass net that rose 470 um past copy 4's gate, at
(1136, 642) um, and came back: 4.6 ns from the pin to the gate. The branch
buffers of 041b gave each gate a line of its own; its worst shift path then
ran from the clk_fe reset's copy gate in lane 2's column back through 950
um to lane 0. With the column copies of 041c the worst shift path is the
direct line from the pin at the south-west corner to lane 3's copy, 3.6 ns,
and then 8 ns in lane 3's own logic. The dma_rec_ready path left the
violators of every trial. The route stage repairs twice, once at global
route and once more on the global-route estimate; the table gives both.
After the second, the worst func paths of 041b are lane 3's C4 tag into
its compressor and counters (-0.68 ns), the clk_fe reset's copy on
clk_core (``u_rst_fe_on_core.stage2``, which stays in place) into lane 0's
discard count (-0.67 ns) and ``u_summary.g_channel[3].low_die_q[0]`` into
the channel's over-threshold comparators (a chain of ten clkbuf_2
repeaters and a ten-stage comparison, -0.62 ns). 041c's column copies
lengthened the paths from ``u_rst_fe_on_core.stage2`` to them (into lane
1's context gates, -0.85 ns), since the stage stays where it is, and gave
the worst figures of the three at global route with no gain in shift.

Run 041 (commit 1f9010e) takes 041c's flow through the whole flow; run 042
(commit ef164c4) takes 041b's reset placement, the same flow otherwise,
beside it. Both are in runs.csv.

3. The ECO's port-register step on run 040's route
==================================================

The first ECO pass, stopped after its new step, on run 040's
``route.odb`` and SPEF (two threads): the leaf split moved 3 diodes with
their registers; the step found the 139 clk_core port registers at -0.554
to -0.114 ns from the mean of 14,402 registers (5.754 ns at ss, functional
scene), 119 of them more than 0.25 ns early on 22 leaf nets, and gave each
of the 22 groups a delay stage (clkbuf_2, clkbuf_4, clkdlybuf4s18_2 or
clkdlybuf4s25_2) that left it between -0.04 and -0.14 ns from the mean, in
7 s.

4. The stitch on run 040's global placement
===========================================

flow/stitch.tcl of commit e15f3e2 on run 040's ``global_place.odb`` ended
chain 2's clk_fe flops on ``u_rst_core_on_fe.stage2_reg`` in place of
``u_rst_core_on_fe.stage1_reg``, with 17,275 flops in 8 chains of 2,159
and 2,160 and 7 lockup latches. scripts/check_scan.py of that commit fails
on run 040's stitched and final databases (``FAIL first_stages
u_rst_core_on_fe.stage1_reg drives scan_lockup_2_0 in chain 2``, 8 items,
1 failed; the script before it passed 7 of 7) and passes 8 of 8 on the new
stitch.

