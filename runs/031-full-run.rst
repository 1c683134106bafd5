.. ----------------------------------------------------------------------------
.. 031-full-run.rst
.. Run 031: SRAM clock delay stages beside the macros, setup repair in scan
.. shift at the tree stage, and a design repair on the global-route estimate
.. ----------------------------------------------------------------------------

==========================================================
Run 031: Full run through sign-off
==========================================================

Run 031 is ``make signoff RUN=031 THREADS=8`` on a clean clone of commit
3e3a256, from an empty build folder. Against run 028 (commit c54684d) it
adds the three changes that trials 029 and 030 judged
(runs/029-030-trials.rst): the SRAM clock pins' delay stages beside the
macros, a setup repair in the tree stage's scan-shift pass, and a second
design repair on the global-route estimate. Run 028 ran beside it until its
own end, so both shared the 15 cores.

1. Stages (eight threads)
=========================

============== ===========================================================
Stage          Result
============== ===========================================================
synthesis      47 s
placement      344 s; global placement 113 s; the same placement as run 028
clock tree     317 s and 67 s for the shift pass; clk_core 4.616 to
               5.744 ns at the estimate (run 028: 6.199 ns); 677 hold
               buffers (757); shift setup -1.07 ns before its repair and
               +0.08 ns after (6 buffers, 17 cells sized up)
route          4,436 s. First global route: setup -0.73 ns, TNS -24.72 ns,
               hold -0.43 ns, 2,577 slew and capacitance pins on its
               estimate. Repair on it: 1,634 slew violations found, 1,437
               cells resized, 363 buffers in 874 nets; second global route
               with 0 overflows: setup -0.85 ns, TNS -26.47 ns, hold
               -1.28 ns, 383 pins. Detailed route: 0 violations.
ECO            187 s of extraction and 2,855 s of ECO
finish         350 s
============== ===========================================================

The hold figure on the second global route is a clock path: the capture
clock of ``u_record_buf0.addr0_q[0]`` passes ``clkbuf_leaf_92_core_clk``,
whose input net ``clknet_3_4__leaf_core_clk`` (one clkbuf_16 driving nine
leaf buffers over 615 x 1,344 um) read 2.35 ns of slew on that estimate
(1.72 ns on the first global route, 0.73 ns at the placement estimate); the
same query on a scratch copy (trial 030's tree routed globally with this
flow) gave -1.28 ns on that path. The ECO met hold at every corner.

2. ECO
======

From ``eco.log``::

    eco: routed database, extracted
      scene                 setup ns     TNS ns   hold ns     TNS ns
      ss_100C_1v60_func       -0.364     -4.837    -0.488     -5.966
      tt_025C_1v80_func        1.959      0.000    -0.383     -8.645
      ff_n40C_1v95_func        1.659      0.000    -0.253     -6.870
      ss_100C_1v60_shift      -0.498     -2.261    -0.488     -6.279
      violators: slew 1255, capacitance 0, fanout 0
      hold cells 713, 6788 um2 of 960539 um2 standard-cell area, 0.71%
    eco: 78 clock leaf nets over 120 ps at tt split, 78 leaf buffers added
    eco: 127 antenna diodes on 113 routed nets before the reroute
    eco: antenna round 1, 29 diodes on 27 nets
    eco: antenna round 2, 1 diodes on 1 nets
    eco: 0 nets with antenna violations, 2 repair rounds
    eco: after the ECO, extracted
      ss_100C_1v60_func       -0.264     -1.408     0.176      0.000
      tt_025C_1v80_func        1.952      0.000     0.022      0.000
      ff_n40C_1v95_func        1.653      0.000     0.007      0.000
      ss_100C_1v60_shift      -0.899    -12.143     0.176      0.000
      violators: slew 452, capacitance 0, fanout 0
      hold cells 1330, 13048 um2 of 970752 um2 standard-cell area, 1.34%

Before the ECO, against run 028: slew pins 1,255 against 2,361, shift
setup -0.498 ns against -1.823 ns, func setup -0.364 ns against -0.408 ns,
and hold -0.488 ns at ss against +0.045 ns.

3. Sign-off command
===================

From the command's summary::

    SIGNOFF FAIL fce (not signed off): 24 passed; failed: antenna; open:
    slack, clocks, electrical, record; not applicable: lock, frozen,
    rebuilt, levels, faults
    figures: ... cell_area_um2=9.7075e+05 wire_length_um=5.4881e+06
    power_mw=131.61 period_ns=13.333 setup_slack_ns=-0.89889
    hold_slack_ns=0.006954 timed_endpoints=72453 exceptions=18
    excepted_endpoints=14892

The antenna check failed only on its pending row ("nothing fails under the
pending row fce:antenna: remove the row"), which was removed. Routing, DRC
(3,797 s), LVS and parasitics passed, as did design, size, structure, bench,
crossings, coverage, grid, equiv, macros, corners, placement, exceptions,
sdc, constrained, power, ir (0.09% on each rail), gatesim, mutants, rtl and
goals. Open:

- **slack**: setup at ss -0.627 ns in func (``dma_rec_ready`` to
  ``u_drain.rd_ptr_q[7]``, 15 endpoints, 2.762 ns in all) and -0.899 ns in
  shift (``rst_fe_n`` to ``u_lane3.u_buffer.entry_q[11]``, 31 endpoints,
  12.14 ns in all). Read from the command's path reports:

  - func: the input delay of 5.3 ns counts from a clk_core pin at 5.50 ns
    (``u_burst_seq.g_channel[0].g_entry[2].entry_q[88]``), the capture
    clock reaches the drain at 4.67 ns through the register block's tree
    and a clkdlybuf4s25_2 pad, and the data crosses 7.0 ns of logic and
    wire buffers (seven repeaters between the port's input buffer and the
    drain's pointer logic).
  - shift: 13.78 ns against 12.88 ns required under the 13.333 ns bound.
    ``wire16152``, a clkbuf_2, drives 169.5 fF with 1.40 ns of slew
    (1.14 ns for that stage), and a chain of about twenty size-2
    load-splitting and wire buffers (``load_slew3656`` to ``wire3684``,
    0.27 to 0.36 ns each) carries the reset across lane 3's buffer: the
    design repair grows a chain, not a tree, on this net.

  Hold met at ss, tt and ff.
- **clocks**: clock-pin slew at tt 228.95 ps on 12 pins, worst
  ``u_regs.error_q[9]``, behind ``clkbuf_3_7__f_cfg_clk_regs_split_1``:
  the ECO's copy stands beside the leaf buffer at x 1,236 um and drives six
  registers at x 1,431 to 1,468 um, and both hang on one clkdlybuf4s50_2
  pad (``clock_pad14084``). Run 028 had 345.73 ps behind the same copy.
  Port skew met.
- **electrical**: slew at ss on 452 pins (worst ``wire13539/A``, 1.408 ns,
  behind ``wire16152`` above), 101 at tt, 8 at ff (worst
  ``clkbuf_leaf_92_core_clk/A``, 0.600 ns); no capacitance violation.
- **record**: cell area, excepted endpoints, power and setup moved from
  the recorded run 017.

4. Project's own scripts
========================

Seven of eight passed: floorplan, scan chains, scan flush, reset
simulation, hold report (every corner, mode and clock pair met; hold cells
1.34% of cell area), pin order and hand-off figures. The clock report
failed on 6 items:

============ ============================ ============================
Clock        ss insertion / skew          tt insertion / skew
============ ============================ ============================
clk_core     5.902 / 1.829 ns             3.303 / 1.024 ns
clk_cfg      3.844 / 0.720 ns             2.134 / 0.415 ns
clk_fe       3.071 / 0.386 ns             1.720 / 0.223 ns
============ ============================ ============================

At ff every clock met both limits (clk_core 2.120 ns and 0.625 ns). The
latest clk_core pin is now ``u_record_buf2.p1_rdata[16]``, a register,
where runs 027 and 028 had an SRAM clock pin; the insertion did not fall
with the SRAM clock delay stages beside the macros (5.865 ns in run 028),
and clk_cfg fell from 3.967 to 3.844 ns.

5. What the next run needs, from these reports
==============================================

- A buffer tree, not a chain, on the reset and enable nets that fan out
  across a lane (the shift path above), and no size-2 repeater on a long
  net (``wire16152``).
- The ECO's leaf split should not copy a leaf that hangs on a padding delay
  cell, or should place the copy among its registers with its own pad.
- The upper clk_core nets: one clkbuf_16 drives nine leaf buffers over
  615 x 1,344 um (``clknet_3_4__leaf_core_clk``), the late and slew-heavy
  part of the tree at every estimate.
- The dma_rec_ready path: seven repeaters between the port and the drain's
  pointer logic.
