.. ----------------------------------------------------------------------------
.. 039-full-run.rst
.. Run 039: the mended RTL through sign-off
.. ----------------------------------------------------------------------------

==========================================
Run 039: Full run through sign-off
==========================================

Run 039 is ``make signoff RUN=039 THREADS=8`` on a clean clone of commit
bff73b9, from an empty build folder, started at 23:50 UTC. Sign-off wrote
its report at 01:46 and the project's own scripts ended at 01:55. The flow
is run 038's (commit 1101bcd); the RTL carries the three mends of bff73b9
(the DIES 8 die check, the response of a table write performed before a
clk_core reset, and the page of a command that meets a flush in the check
stages). The function sign-off of the testbench with their runs (commit
8da82da, named func39 here) passed the bench with 12 of 12 runs, coverage
(100% of 1,073 lines, 99.24% of 395 branches) and mutants (28 of 30, 19 of
20). Trial 040a (four threads, from 00:41) and run 040 (eight threads, from
01:08) ran beside it.

The tests of the three mends, each built with Verilator as the sign-off
bench builds it (the new runs of commit 8da82da against the RTL before and
after bff73b9)::

    make bench-dies (DIES 8), RTL of 9f7c9de:  dies, record_full, reset_core FAILED (567, 537, 489 errors)
      first errors: "dies, open pages aborted: channel 0, 8 records missing",
      "REJECTED_COMMANDS ... reads 00000040, expected 00000020"
    make bench-dies (DIES 8), RTL of bff73b9:  DIES 8 dies: BENCH PASS, record_full: BENCH PASS, reset_core: BENCH PASS
    +test=reset_core_axi, 9f7c9de:  SEED[42] write, rst_core_n falling 7 clk_core cycles and 0.2 ns
      after the write's edge, answered 10 ... reads 6c5fa0f1, expected 93a05f0e;  BENCH FAIL: 17 errors
    +test=reset_core_axi, bff73b9:  table writes around a reset of clk_core: 28 answered SLVERR,
      28 OKAY before the fall, 28 OKAY after it, 24 served after the release;  BENCH PASS
    +test=errors, 9f7c9de:  page start 6 cycles after the flushing beat of trigger 0: channel 2,
      1 records missing, first ch 2 die 1 cw 0 ... abort 1 count 0 ... seen 0;  BENCH FAIL: 99 errors
    +test=errors, bff73b9:  sq_cmd_ready fell at the clk_core edge 8 to 8 cycles after the rising
      clk_fe edge of the beat that started the flush;  BENCH PASS

A copy of bff73b9's fce_regs that answers OKAY in the branch refusing an
access while the core is in reset fails reset_core_axi with 18 errors;
the other eleven runs pass on it.

1. Stages (eight threads)
=========================

============== ===========================================================
Stage          Result
============== ===========================================================
synthesis      25 s, 40,146 cells (Yosys's count)
placement      212 s, worst -0.27 ns at the placement estimate
clock tree     253 s and 48 s for the shift pass; 39 upper nets split
               with 82 clkbuf_16, 917 and 193 hold buffers
route          1,892 s; 395 cells added on the global-route estimate, 0
               overflows, setup -1.44 ns and hold -3.18 ns on the second
               estimate; detailed route with 0 violations
ECO, pass 1    78 s of extraction and 1,103 s; 1,732 cells new, moved or
               resized, 2,528 nets rerouted in 514 s, one antenna round
ECO, pass 2    846 s; 388 cells, 596 nets rerouted in 309 s, one antenna
               round
finish, views  122 s, then GDS, LEF, Liberty of each corner and SDC of
               each mode and corner
============== ===========================================================

2. ECO
======

From ``eco.log`` and ``eco2.log``::

    eco: routed database, extracted
      ss_100C_1v60_func       -1.328    -99.077    -0.730    -34.404
      ss_100C_1v60_shift      -0.975    -33.587    -0.730    -34.404
      violators: slew 1349, capacitance 0, fanout 0
    eco: after the ECO, extracted                       (pass 1)
      ss_100C_1v60_func       -1.232    -67.057     0.168      0.000
      ff_n40C_1v95_func        1.653      0.000    -0.019     -0.046
      violators: slew 466, capacitance 11, fanout 0
    eco: after the ECO, extracted                       (pass 2)
      ss_100C_1v60_func       -1.277    -61.632     0.281      0.000
      tt_025C_1v80_func        1.949      0.000     0.060      0.000
      ff_n40C_1v95_func        1.653      0.000    -0.009     -0.009
      ss_100C_1v60_shift      -0.299     -1.502     0.281      0.000
      violators: slew 247, capacitance 0, fanout 0
      hold cells 2045, 20076 um2 of 983907 um2 standard-cell area, 2.04%

The extracted route before the ECO was already 0.85 ns worse than run
036's (-1.328 against -0.477 ns). An STA session on ``route.odb`` with its
ss SPEF listed 178 failing endpoints, nearly all of them enables of the
burst queues' entry clock gates (runs/040-trials.rst, section 1). The
repair cannot shorten them: each crosses from the fetch queue's head in the
shared stage, through the head channel's busy and flush terms, to up to 14
gate clones of each entry in the channel's queue.

The layout, with the met3 and met4 wires of the clock trees in red, is
runs/039-final.png.

3. Sign-off
===========

From the make log::

    SIGNOFF FAIL fce (not signed off): 25 passed; failed: clocks; open: slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults
    fail setup/func/ss_100C_1v60: -1.2773 ns (at least 0), u_burst_seq.g_channel[2].token_q[0]_reg/Q to u_burst_seq.g_channel[0].g_entry[5].u_gate.u_cell_clone_3/GATE; 143 of 36004 endpoints miss, by 61.66 ns in all
    fail hold/func/ff_n40C_1v95: -0.008873 ns (at least 0), u_burst_seq.g_channel[2].g_entry[7].entry_q[48]_reg/Q to u_burst_seq.send_ctx_q[324]_reg/D; 1 of 35928 endpoints miss
    fail setup/shift/ss_100C_1v60: -0.29943 ns (at least 0), rst_core_n to u_lane3.flush_timer_q[2]_reg/D; 12 of 36135 endpoints miss, by 1.502 ns in all
    fail slew/func/ss_100C_1v60: 247 pins over; worst wire8082/A 1.157 ns (at most 0.5), ANTENNA_991/DIODE 1.076 ns (at most 0.5)
    fail slew/func/tt_025C_1v80: 34 pins over; fail slew/func/ff_n40C_1v95: 9 pins over
    fail clocks slew/func/tt_025C_1v80: 159.08 ps (at most 150), u_regs.rdata_q[25]_reg/CLK; 31 of 17282 pins over
    summary: FAIL (SIGNOFF FAIL, own scripts 6 of 8 passed)

The lock check is not applicable in the run's clone, which has no locked
limits beside it. Clocks fails on the clock-pin slew at tt, which had no
pending row (run 038: 137.001 ps, no pin over). Routing, antenna, DRC, LVS,
parasitics, power and IR pass: 0.090% of IR drop, 133.28 mW.

Own scripts: the clock report fails (clk_core 7.527 ns insertion and
2.700 ns skew at ss, clk_cfg 4.399 and 1.059 ns, clk_fe 3.068 ns against
3.0), and the hold report fails on the same ff endpoint as sign-off
(-0.009 ns). Floorplan, scan chains, scan flush, reset simulation, pin
order and hand-off figures pass.

4. Against run 038
==================

======================================= =============== ===============
Figure                                  run 038         run 039
======================================= =============== ===============
RTL                                     1101bcd         bff73b9
setup, func, ss                         -0.258 ns       -1.277 ns
failing setup endpoints, func, ss       10              143
setup, shift, ss                        met             -0.299 ns
hold, ff                                +0.051 ns       -0.009 ns
slew pins, ss / tt / ff                 196 / 12 / 3    247 / 34 / 9
clock-pin slew at tt                    137.001 ps      159.079 ps
clk_core insertion and skew at ss       7.243, 2.215 ns 7.527, 2.700 ns
hold cells                              1.79%           2.04%
power                                   133.50 mW       133.28 mW
======================================= =============== ===============

The RTL mends changed the netlist and so the whole placement, and with it
the burst queues' entry-gate paths, which were run 036's worst class at
-0.207 ns, moved past what the ECO could repair. The die-position paths
of run 038 are gone from the failing set, because the die state no longer
reads the busy and flush terms.
