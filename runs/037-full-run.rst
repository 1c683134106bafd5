.. ----------------------------------------------------------------------------
.. 037-full-run.rst
.. Run 037: run 036's flow with the upper clock nets not split
.. ----------------------------------------------------------------------------

==========================================================
Run 037: Full run without the upper-net split
==========================================================

Run 037 is ``make signoff RUN=037 THREADS=8`` on a clean clone of commit
ed1c5f2 (branch ``upper-split-off``): commit 1cb1d27, run 036's flow, with
the Makefile's default ``CTS_UPPER_SLEW`` set to ``none``, so that the tree
stage splits no upper clock net under a clkbuf_16 per part. It asks whether
the split, taken in 944fc9e (run 032) against the slew of the upper nets,
costs more in insertion delay and hold than it gains in slew.

It started from an empty build folder beside run 036. Its make was stopped
during the route stage's detailed route (04:41 UTC) so that run 036 could
finish in its session, started again from its route stage, and ran through
the ECO, finish, views and 27 of sign-off's checks; the session's end
stopped it in sign-off's DRC check (10:32 UTC). DRC, record and the
project's own scripts did not run in that make; the clock report below was
run on its final database afterwards, by hand
(``python3 scripts/clock_report.py build/fce/final.odb``). Its figures are
those of an unfinished run and are not the README's.

1. Stages (eight threads)
=========================

============== ===========================================================
Stage          Result
============== ===========================================================
clock tree     0 upper nets split (limit none), 149 free leaves padded;
               clk_core 4.616 to 5.744 ns and clk_cfg 3.585 to 3.944 ns
               at the estimate (run 036: 5.320 to 6.388 ns and 4.056 to
               4.786 ns)
route          4,122 s (after the restart); 363 cells added on the
               global-route estimate, 0 overflows, setup -0.78 ns and
               hold -0.58 ns on the second estimate, its worst slew pins
               the inputs of clkbuf_leaf_92_core_clk and
               clkbuf_leaf_93_core_clk (1.67 and 1.65 ns at ss); detailed
               route with 0 violations
ECO            131 s of extraction and 2,581 s of ECO (run 036: 3,594 s)
finish         225 s
============== ===========================================================

2. ECO
======

From ``eco.log``::

    eco: routed database, extracted
      scene                 setup ns     TNS ns   hold ns     TNS ns
      ss_100C_1v60_func       -0.434     -5.857    -0.416     -8.345
      tt_025C_1v80_func        1.944      0.000    -0.301     -9.623
      ff_n40C_1v95_func        1.651      0.000    -0.202     -6.513
      ss_100C_1v60_shift      -0.572     -3.096    -0.416     -8.345
      violators: slew 1242, capacitance 0, fanout 0
      hold cells 718, 6850 um2 of 960978 um2 standard-cell area, 0.71%
    eco: 76 clock leaf nets over 120 ps at tt split, 82 leaf buffers and pad copies added, 75 leaves moved to their first part
    eco: 1141 cells new, moved or resized, 1862 routed nets cleared, 0 changed clock trunks keep their wires
    eco: 3 nets' guides sent round replaced by their cells' box
    eco: detailed route                 860 s
    eco: 28 nets routed over twice their cells' span plus 100 um
    eco: after the ECO, extracted
      scene                 setup ns     TNS ns   hold ns     TNS ns
      ss_100C_1v60_func       -0.281     -1.686     0.257      0.000
      tt_025C_1v80_func        1.954      0.000     0.064      0.000
      ff_n40C_1v95_func        1.656      0.000     0.013      0.000
      ss_100C_1v60_shift      -0.347     -0.615     0.195      0.000
      tt_025C_1v80_shift       6.034      0.000     0.064      0.000
      ff_n40C_1v95_shift       8.669      0.000     0.013      0.000
      violators: slew 501, capacitance 0, fanout 0
      hold cells 1193, 11729 um2 of 969734 um2 standard-cell area, 1.21%

Run 036's ECO began at hold -0.818, -0.547 and -0.359 ns and ended at
+0.157, +0.003 and -0.035 ns, with 1,749 hold cells (1.77%).

3. Sign-off checks that ran
===========================

From the make log (``signoff run``, stopped in drc)::

    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 501 pins over; worst clkbuf_leaf_92_core_clk/A 1.394 ns (at most 0.5), ANTENNA_6498/DIODE 1.394 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 115 pins over; worst clkbuf_leaf_92_core_clk/A 0.8956 ns (at most 0.5)
            fail slew/func/ff_n40C_1v95: 14 pins over; worst clkbuf_leaf_92_core_clk/A 0.6352 ns (at most 0.5)
    OPEN  slack        31 of 33 items passed
            fail setup/func/ss_100C_1v60: -0.34075 ns (at least 0), dma_rec_ready to u_drain.rd_ptr_q[7]_reg/D; 14 of 36047 endpoints miss, by 2.132 ns in all
            fail setup/shift/ss_100C_1v60: -0.34662 ns (at least 0), rst_core_n to u_lane0.discard_q[2]_reg/D; 4 of 36176 endpoints miss, by 0.6148 ns in all
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row fce:clocks: remove the row

Every other check that ran passed: routing, antenna, placement, macros,
grid, parasitics, corners, lvs, gatesim, power, ir, sdc, constrained,
exceptions and the RTL checks. Hold is met in every scene (worst in the
sign-off reports: +0.263, +0.064 and +0.013 ns at ss, tt and ff in func).
Of the 613 pins over the slew limit at ss in the report, 203 are clock-tree
pins (run 036: 40), among them the inputs of the tree's level-2 buffers and
the outputs of its root and level-3 buffers, which the ECO's repair does
not touch.

4. Clock report
===============

``scripts/clock_report.py`` on run 037's final database, routed and
extracted:

========= ======== ================ ================
Clock     Corner   Run 037          Run 036
========= ======== ================ ================
clk_core  ss       5.808, 1.630 ns  7.241, 2.212 ns
clk_core  tt       3.222, 0.889 ns  4.037, 1.236 ns
clk_core  ff       2.068, 0.540 ns  2.611, 0.767 ns
clk_cfg   ss       4.142, 0.919 ns  5.523, 1.822 ns
clk_fe    ss       3.083, 0.388 ns  3.064, 0.383 ns
========= ======== ================ ================

(insertion, skew; targets 3.5 and 0.7 ns for clk_core and clk_cfg, 3.0 and
0.5 ns for clk_fe)

5. Result
=========

Without the split, the trees are 1.4 ns shorter at ss and hold closes in
the ECO's one pass, but the upper nets' slew returns: 501 pins over at ss
(run 036: 373), 203 of them on the clock trees (40), up to 1.394 ns at a
leaf buffer's input; and setup is worse (-0.341 ns in func on a port-budget
path, -0.347 ns in shift, against -0.207 and -0.064 ns). A clock pin over
the slew limit is a violation that the ECO's repair cannot reach, since it
does not resize or buffer the tree. The split stays (``CTS_UPPER_SLEW``
0.35 ns, the default on main); the insertion delay that it costs stays open
under the clock report's row.
