.. ----------------------------------------------------------------------------
.. 028-full-run.rst
.. Run 028: antenna diodes at the named pin, clock leaves split above 120 ps
.. ----------------------------------------------------------------------------

==========================================================
Run 028: Full run through sign-off
==========================================================

Run 028 is ``make signoff RUN=028 THREADS=8`` on a clean clone of commit
c54684d, from an empty build folder. Its flow differs from run 027's in the
post-route ECO only: each antenna diode stands beside the pin that the check
names, and clock leaves are split above 120 ps of clock-pin slew at tt
(130 ps before). Its pending list was still that of run 025, so the command
failed routing, antenna, DRC, LVS and parasitics only on their rows
("nothing fails under the pending row ...: remove the row"); the rows were
removed in beecbfd. The final layout is in runs/028-final.png (clock
wires in red). Trials 029 and 030 (runs/029-030-trials.rst) ran on
copies of its build folder.

1. Stages (eight threads, run 031 beside it from its route stage on)
====================================================================

============== ===================================================
Stage          Time
============== ===================================================
synthesis      31 s
placement      302 s; global placement 53 s
clock tree     322 s and 48 s for the shift pass
route          3,403 s; 0 overflows; detailed route 0 violations
ECO            203 s of extraction and 2,841 s of ECO
finish         293 s
views          about 14 min
============== ===================================================

2. ECO
======

From ``eco.log``::

    eco: routed database, extracted
      scene                 setup ns     TNS ns   hold ns     TNS ns
      ss_100C_1v60_func       -0.408     -5.473     0.045      0.000
      tt_025C_1v80_func        1.944      0.000    -0.074     -0.412
      ff_n40C_1v95_func        1.650      0.000    -0.054     -0.466
      ss_100C_1v60_shift      -1.823    -48.066     0.045      0.000
      violators: slew 2361, capacitance 2, fanout 0
    eco: 74 clock leaf nets over 120 ps at tt split, 74 leaf buffers added
    eco: 159 antenna diodes on 152 routed nets before the reroute
    eco: antenna round 1, 36 diodes on 32 nets
    eco: 0 nets with antenna violations, 1 repair rounds
    eco: after the ECO, extracted
      ss_100C_1v60_func       -0.227     -1.037     0.133      0.000
      tt_025C_1v80_func        1.935      0.000     0.048      0.000
      ff_n40C_1v95_func        1.644      0.000     0.031      0.000
      ss_100C_1v60_shift      -0.506     -4.585     0.133      0.000
      violators: slew 918, capacitance 4, fanout 0
      hold cells 1094, 10688 um2 of 958856 um2 standard-cell area, 1.11%

One antenna round sufficed (run 027: three, with one net left).

3. Sign-off command
===================

Routing, antenna, DRC, LVS and parasitics clean (the first antenna pass of
a run with the ECO's diodes at the named pins; run 027 had one net). Passed
besides: design, size, structure, bench, grid, crossings, equiv, coverage,
macros, placement, corners, exceptions, sdc, constrained, power, ir,
gatesim, mutants, rtl, goals. Open:

- **slack**: setup -0.232 ns at ss in func (``dma_rec_ready`` to
  ``u_drain.rd_ptr_q[7]``, 15 endpoints, 1.29 ns in all) and -0.506 ns in
  shift (``rst_core_n`` to ``u_lane3.scr_req_index_q[4]``, 24 endpoints,
  4.585 ns in all); hold met at every corner.
- **clocks**: clock-pin slew at tt 345.73 ps on 15 pins (limit 150 ps;
  run 027: 151.11 ps on 3). The worst, ``u_regs.error_q[3]``, is behind
  ``clkbuf_3_7__f_cfg_clk_regs_split_1``, the ECO's copy of a clk_cfg leaf
  buffer: it stands beside that leaf at x 1,236 um and drives six registers
  at x 1,431 to 1,468 um, and both buffers hang on one clkdlybuf4s50_2 pad
  (``clock_pad14084``). The split at 120 ps reached this leaf, which the
  130 ps threshold of run 027 left whole.
- **electrical**: slew at ss on 918 pins (worst ``_37234_/A2``, 2.363 ns),
  196 at tt, 35 at ff; capacitance at ss on 4 pins (``_37233_/Y``
  77.15 fF against 47.62 fF; ``wire15838/X`` 196.8 fF).
- **record**: cell area 9.5886e5 against 8.1242e5 um2, excepted endpoints
  14,990 against 15,476, power 131.33 against 124.88 mW, setup -0.506
  against -2.383 ns.

4. Project's own scripts
========================

Seven of eight passed: floorplan (15 items), scan chains (7 items), scan
flush, reset simulation, hold report, pin order and hand-off figures. The
clock report failed on 6 items:

============ ============================ ============================
Clock        ss insertion / skew          tt insertion / skew
============ ============================ ============================
clk_core     5.865 / 1.678 ns             3.256 / 0.924 ns
clk_cfg      3.967 / 0.799 ns             2.211 / 0.463 ns
clk_fe       3.032 / 0.393 ns             1.702 / 0.230 ns
============ ============================ ============================

The latest clk_core pin is again ``u_record_buf3.u_macro/clk1``; clk_fe
passed its 3.0 ns limit in run 027 (2.985 ns) and missed it here by 32 ps.
