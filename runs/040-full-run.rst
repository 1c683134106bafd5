.. ----------------------------------------------------------------------------
.. 040-full-run.rst
.. Run 040: burst-queue entry gates without flush terms, through sign-off
.. ----------------------------------------------------------------------------

==========================================
Run 040: Full run through sign-off
==========================================

Run 040 is ``make signoff RUN=040 THREADS=8`` on a clean clone of commit
e14adbe, from an empty build folder, started at 01:08 UTC, with run 039
beside it until 01:55. Sign-off wrote its report at 03:10 and the
project's own scripts ended at 03:30. Against run 039 (bff73b9) it adds
only the change of trial 040a (runs/040-trials.rst): the burst queues'
entry gates load on every fetch return for their channel, and the write
pointer moves only on a kept one. Every stage up to global routing gave
trial 040a's figures at eight threads as at four (placement -0.07 ns,
global route after repair -0.66 ns and TNS -11.38 ns). Main carries the
same RTL and testbench (merge ba82f06).

1. Stages (eight threads)
=========================

============== ===========================================================
Stage          Result
============== ===========================================================
synthesis      19 s, 40,276 cells (Yosys's count)
placement      172 s, worst -0.07 ns at the placement estimate
clock tree     209 s and 43 s for the shift pass; 36 upper nets split
               with 77 clkbuf_16, clk_core 5.293 to 6.338 ns at the
               estimate, 889 and 570 hold buffers
route          2,049 s; 372 cells added on the global-route estimate, 0
               overflows, setup -0.66 ns and hold -0.26 ns on the second
               estimate; detailed route with 0 violations
ECO, pass 1    74 s of extraction and 1,528 s; 1,478 cells new, moved or
               resized, 2,327 nets rerouted in 490 s, two antenna rounds
ECO, pass 2    611 s; 226 cells, 442 nets rerouted in 292 s
finish, views  159 s, then GDS, LEF, Liberty of each corner in a session
               of its own and SDC of each mode and corner
============== ===========================================================

2. ECO
======

From ``eco.log`` and ``eco2.log``::

    eco: routed database, extracted
      ss_100C_1v60_func       -0.374     -0.524    -0.341     -4.252
      ss_100C_1v60_shift      -1.412    -62.406    -0.341     -4.252
      violators: slew 1090, capacitance 0, fanout 0
    eco: after the ECO, extracted                       (pass 1)
      ss_100C_1v60_func        0.062      0.000     0.146      0.000
      ss_100C_1v60_shift      -0.721     -5.416     0.146      0.000
      violators: slew 356, capacitance 6, fanout 0
    eco: after the ECO, extracted                       (pass 2)
      ss_100C_1v60_func        0.065      0.000     0.204      0.000
      tt_025C_1v80_func        1.958      0.000     0.080      0.000
      ff_n40C_1v95_func        1.659      0.000     0.033      0.000
      ss_100C_1v60_shift      -0.415     -0.436     0.204      0.000
      violators: slew 193, capacitance 0, fanout 0
      hold cells 2160, 21370 um2 of 982651 um2 standard-cell area, 2.17%

The extracted route before the ECO read -0.374 ns in func (run 039:
-1.328 ns, run 036: -0.477 ns). The ECO's sessions leave the ``sq_``, ``dma_``
and ``axi_`` port budgets to sign-off, so its +0.065 ns in func leaves out the
path that sign-off finds worst.

The layout, with the met3 and met4 wires of the clock trees in red, is
runs/040-final.png.

3. Sign-off
===========

From the make log::

    SIGNOFF FAIL fce (not signed off): 24 passed; failed: crossings, clocks; open: slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults
    fail reset/rst_core_n: rst_core_n to u_rst_core_on_fe.stage1_reg: stage 1 of 2 (u_rst_core_on_fe.stage1_reg) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_2_0, u_rst_core_on_fe.stage2_reg
    fail setup/func/ss_100C_1v60: -0.35395 ns (at least 0), dma_rec_ready to u_drain.rd_ptr_q[7]_reg/D; 3 of 36001 endpoints miss, by 0.8516 ns in all
    fail setup/shift/ss_100C_1v60: -0.415 ns (at least 0), rst_core_n to u_lane0.discard_q[2]_reg/D; 2 of 36188 endpoints miss, by 0.436 ns in all
    fail slew/func/ss_100C_1v60: 193 pins over; worst u_summary.g_channel[3].select_fail_q[11]_reg/D 1.132 ns (at most 0.5), ANTENNA_2730/DIODE 1.132 ns (at most 0.5)
    fail slew/func/tt_025C_1v80: 15 pins over
    fail port_skew/func/ss_100C_1v60/clk_core: 0.5441 ns (at most 0.5), flag_die_q[1]_reg/CLK at 4.954, mean 5.498; 30 of 139 port registers over
    fail slew/func/tt_025C_1v80: 307.31 ps (at most 150), u_regs.error_q[17]_reg/CLK; 10 of 17282 pins over
    figures: ... setup_slack_ns=-0.415 hold_slack_ns=0.032535 ... power_mw=133.56 ...
    summary: FAIL (SIGNOFF FAIL, own scripts 7 of 8 passed)

The lock check is not applicable in the run's clone, which has no locked
limits beside it. Hold passes at every corner and mode (+0.033 ns at ff).
Routing, antenna, DRC, LVS, parasitics, power and IR pass: 0.090% of IR
drop, 133.56 mW. Crossings fails because the scan stitch put the first
stage of rst_core_n's synchronizer onto clk_fe last in its chain's clk_fe
group, where it also drives the lockup latch to the next group:
flow/stitch.tcl moves a first stage off a chain's tail only, and
scripts/check_scan.py does not look at the ends of groups. Runs 038 and 039
passed crossings on their own placements.

The worst path in func at ss (``timing/func/ss_100C_1v60/setup.rpt``,
data part; columns fanout, cap fF, slew, delay, time)::

                              5.3000   11.0734 ^ input external delay
     1   11.1939    0.0736    0.0499   11.1233 ^ dma_rec_ready (in)
     1   68.3466    0.1381    0.2475   11.3708 ^ input362/X (sky130_fd_sc_hd__buf_12)
     1   45.9645    0.3518    0.3727   12.0378 v _35889_/Y (sky130_fd_sc_hd__nand3_4)
     1  135.9814    0.2522    0.4330   13.4961 ^ wire5416/X (sky130_fd_sc_hd__buf_12)
     2   26.2849    0.1013    0.2245   15.8166 ^ wire5401/X (sky130_fd_sc_hd__buf_6)
     5   17.8853    0.1215    0.3667   16.1833 ^ _35892_/X (sky130_fd_sc_hd__and2_4)
     1    2.5441    0.0817    0.1016   17.8662 v _37253_/Y (sky130_fd_sc_hd__nor3_1)
                    0.0817    0.0001   17.8663 v u_drain.rd_ptr_q[7]_reg/D (sky130_fd_sc_hd__sdfxtp_1)

Twelve repeaters (``wire5401`` to ``wire5416``) carry the ready from the
south pins to the drain, 2.3 ns in all.

Own scripts: the clock report fails (clk_core 7.034 ns insertion and 2.213
ns skew at ss, 0.727 ns skew at ff; clk_cfg 4.474 ns at ss; clk_fe 3.094
ns against 3.0). The hold report (2.17% of hold cells, every corner met),
floorplan, scan chains, scan flush, reset simulation, pin order and
hand-off figures pass.

4. Against runs 038 and 039
===========================

======================================= ========== ========== ==========
Figure                                  run 038    run 039    run 040
======================================= ========== ========== ==========
RTL                                     1101bcd    bff73b9    e14adbe
setup, func, ss                         -0.258 ns  -1.277 ns  -0.354 ns
failing setup endpoints, func, ss       10         143        3
setup, shift, ss                        met        -0.299 ns  -0.415 ns
hold, ff                                +0.051 ns  -0.009 ns  +0.033 ns
slew pins, ss / tt / ff                 196/12/3   247/34/9   193/15/0
clock-pin slew at tt                    137.0 ps   159.1 ps   307.3 ps
clk_core insertion at ss                7.243 ns   7.527 ns   7.034 ns
hold cells                              1.79%      2.04%      2.17%
power                                   133.50 mW  133.28 mW  133.56 mW
checks passed                           26         25         24
======================================= ========== ========== ==========

Not checked here: the cause of the clock-pin slew at tt and of the worst
slew pin, which are listed open in signoff/pending.
