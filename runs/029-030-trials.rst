.. ----------------------------------------------------------------------------
.. 029-030-trials.rst
.. Trials 029 and 030: a design repair on the global-route estimate, the
.. SRAM clock pins' delay stages, and setup in scan shift at the tree stage
.. ----------------------------------------------------------------------------

==========================================================
Trials 029 and 030 on run 028's placement
==========================================================

Both trials ran on scratch clones of commit beecbfd with a copy of run 028's
build folder up to the stage that they change, at eight threads, so that the
stages before it are run 028's own (the stamps matched). Each changed one
stage script; the changes went into commit 3e3a256, which run 031 takes
through a full run.

1. Trial 029: a second design repair on the global-route estimate
=================================================================

Cause. The route stage repairs slew on the placement estimate, which runs
every net straight between its pins. No signal crosses an SRAM (their
obstructions cover met1 to met4), so the nets between the control region,
the tables, the record block and the lanes route round them. After run 028's
first global route, the global-route estimate that the stage reports found
2,526 pins over the 0.5 ns slew limit; run 027 signed off with 886 slew pins
at ss, on nets that the router took two to three times their pin spread.

Change. ``flow/route.tcl`` (``ROUTE_GLOBAL_ONLY=1`` for the trial): after
the global route and its estimate, ``repair_design`` once more on that
estimate, with size-1 buffers left out as in the post-route ECO; the new and
resized cells are legalized with the others locked, and the design is routed
globally again.

Result (``route.log`` of the trial)::

    [INFO RSZ-0034] Found 1619 slew violations.
    [INFO RSZ-0039] Resized 1419 instances.
    [INFO RSZ-0038] Inserted 363 buffers in 866 nets.
    Total          2226319        768923           34.54%             0 /  0 /  0

============================== ====================== ======================
Global-route estimate, ss      after run 028's repair after the second repair
============================== ====================== ======================
setup worst slack              -0.77 ns               -0.75 ns
setup TNS                      -33.70 ns              -26.56 ns
hold worst slack               -0.65 ns               -0.24 ns
pins over the slew limit       2,526                  322
pins over capacitance          1                      0
global-route overflow          0                      0
============================== ====================== ======================

The repair took 420 s and the second global route 99 s. About half of the
322 pins left are on clock nets, which the repair leaves alone: the upper
clk_core tree nets (clkbuf_3_4__f_core_clk drives nine leaf buffers over
615 x 1,344 um, 0.98 ns at its output) and the SRAM clock delay stages of
trial 030.

2. Trial 030: the SRAM clock pins' delay stages, and setup in scan shift
========================================================================

Cause. Each SRAM clock pin is hung on the tree beside the register that
launches into its chip select; where that register's leaf is padded, the pin
gets a copy of the pad. The copy stood at the pad, beside the register, and
drove the net to the SRAM's leaf buffer: ``u_record_buf1.u_macro_clk1_pad``,
a clkdlybuf4s25_2, drove 643 um, with 1.27 ns of slew on the global-route
estimate. At the placement estimate of run 028's tree (a scratch STA query
of every clock pin at ss), the three latest clk_core pins were SRAM clock
pins, 5.84 to 6.09 ns, against a 99th percentile of 5.47 ns and a median of
5.22 ns.

Change. ``flow/cts.tcl``: the copy stands beside the macro, at the SRAM
leaf's place, so the tree buffer ahead of it drives the long wire.

============================== ====================== ======================
Tree stage, placement estimate run 028                trial 030
============================== ====================== ======================
clk_core range (stage's line)  4.616 to 6.199 ns      4.616 to 5.744 ns
latest clk_core pin (query)    u_record_buf1.u_macro  u_table_sched.seed_
                               /clk1, 6.091 ns        data_q[5], 5.644 ns
hold buffers, func             757                    677
hold buffers, shift            8                      8
============================== ====================== ======================

Setup in scan shift. The tree stage's shift pass repaired hold only, and
no stage before the ECO repairs setup in scan shift. Its report read
-1.07 ns at the estimate: ``rst_core_n`` passes the synchronizers' bypass
into lane 3's control logic and reaches ``u_lane3.scr_req_index_q[4]/D`` at
13.93 ns against 12.87 ns required (the 13.333 ns bound of the reset pins),
through a chain of six clkbuf_2 repeaters of 0.31 ns each. The shift pass
now runs a setup repair first, with buffer removal, pin swaps and gate
clones left out. Run again on trial 030's tree::

    [INFO RSZ-0040] Inserted 6 buffers.
    [INFO RSZ-0051] Resized 17 instances: 17 up, 0 up match, 0 down, 0 VT
    worst slack max 0.08
    worst slack min 0.05
    [INFO RSZ-0033] No hold violations found.

These are estimates at the stage that each change acts on; the routed and
extracted figures of the three changes together are those of run 031.
