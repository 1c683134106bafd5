.. ----------------------------------------------------------------------------
.. 042-full-run.rst
.. Runs 041 to 043: the mended flow through sign-off, and the third ECO pass
.. ----------------------------------------------------------------------------

======================================================================
Runs 041 to 043: the mended flow through sign-off, and the third pass
======================================================================

Runs 041 and 042 are ``make signoff RUN=NNN THREADS=8`` on clean clones of
commits 1f9010e and ef164c4, from empty build folders, started at 05:57 and
06:10 UTC side by side (with CI and trial 041c beside them for their first
hour). Both carry the stitch that keeps first stages off domain ends, the
ECO's diode and port-register steps, clk_fe's trunks at the mux and the
drain's ready registers beside the dma\_ pins. They differ in the reset
placement: 041 has trial 041c's lane-column copies of the reset gates, 042
trial 041b's gates at their loads' centre (runs/041-trials.rst). Every
stage up to global routing repeated its trial.

1. Stages
=========

======================== ================= =================
Stage                    run 041           run 042
======================== ================= =================
placement                223 s             212 s
clock tree, shift pass   263 s, 45 s       224 s, 42 s
route                    2,250 s           2,131 s
ECO pass 1               90 s + 1,913 s    72 s + 1,263 s
ECO pass 2               1,209 s           1,090 s
finish                   142 s             142 s
======================== ================= =================

2. ECO
======

From ``eco.log`` and ``eco2.log`` (ss unless named; setup ns, TNS ns, hold
ns, TNS ns)::

    run 041, extracted route    func -0.612 -5.197   shift -1.189 -7.818
    run 041, after pass 1       func -1.725 -9.147   shift -0.365 -0.725   hold ff -0.020
    run 041, after pass 2       func -1.075 -1.504   shift -0.351 -1.499   hold ff +0.051
    run 042, extracted route    func -0.712 -1.215   shift -0.976 -4.842
    run 042, after pass 1       func -0.373 -1.841   shift -0.879 -2.404   hold ff -0.025
    run 042, after pass 2       func +0.053  0.000   shift -0.077 -0.077   hold ff +0.045
      violators: slew 138, capacitance 0, fanout 0
      hold cells 2147, 21222 um2 of 986566 um2 standard-cell area, 2.15%

The port-register step of pass 1 found the 139 clk_core port registers at
-0.337 to +0.143 ns from the mean in run 041 (37 more than 0.25 ns early,
8 stages) and at -0.439 to -0.059 ns in run 042 (57 early, 11 stages). Run
041's ECO left -1.075 ns in func and was stopped in its views; run 042 went
through sign-off.

3. Run 042 at sign-off
======================

From the make log::

    SIGNOFF FAIL fce (not signed off): 23 passed; failed: crossings, antenna; open: slack, clocks, electrical, record
    fail nets: 1 nets break an antenna rule: net2914 on met1 at u_lane1.u_compare.beat_q[13]_reg/D (ratio 436.97, at most 400.00)
    fail pending/*: nothing fails under the pending row fce:crossings: remove the row
    fail setup/shift/ss_100C_1v60: -0.076831 ns (at least 0), rst_fe_n to u_lane0.discard_q[2]_reg/D; 1 of 36262 endpoints miss
    fail slew/func/tt_025C_1v80: 277.45 ps (at most 150), u_burst_seq.pin_data_q[6]_reg/CLK; 40 of 17282 pins over
    fail port_skew/shift/ss_100C_1v60/scan_clk: 1.2891 ns (at most 1.2), u_lane2.u_capture.data_q[55]_reg/CLK_N at 4.366, mean 5.655; 3 of 8 port registers over
    fail slew/func/ss_100C_1v60: 138 pins over; worst wire17989/A 1.009 ns (at most 0.5)
    figures: ... power_mw=133.97 ... setup_slack_ns=-0.076831 hold_slack_ns=0.044703 ...

Crossings passes on its items and fails only on its stale pending row;
setup in func and the clk_core port skew pass. Three faults are new:

- The last failing path in shift, rst_fe_n to ``u_lane0.discard_q[2]``,
  kept ``wire17986``, a long-wire repeater that the electrical repair had
  built from a dlymetal6s2s_1 (0.59 ns at ss), because the ECO's setup
  repair keeps every delay cell as a hold cell. Run 042's eco2.odb holds
  39 wire repeaters of dlymetal6s2s_1 and 34 of clkdlybuf4s cells, with 31
  slew and 6 capacitance repeaters of both kinds.
- The 40 clock pins over 150 ps at tt are all port registers behind the
  new delay stages: the first pass chose each stage on its delay alone, and
  the weak cells (clkbuf_2 and clkdlybuf4s) drove up to 13 registers.
- With clk_fe's trunks at its mux, clk_fe's tree is 0.3 ns shorter, and the
  chains' heads (the falling-edge capture registers of the lanes, on
  clk_fe) took scan_clk 1.289 ns before the mean of all scan_clk registers
  at ss, against 1.2 ns (run 040: 1.019 ns).

The clock report (own script): clk_fe 2.839 ns insertion at ss (limit 3.0
ns; run 040: 3.094 ns) with 0.545 ns of skew (limit 0.5), clk_core 6.832
ns and 2.079 ns, clk_cfg 4.899 ns.

4. Run 043: the third ECO pass
==============================

Commit aa913a1 adds a third ECO pass (``ECO_PASS=3``, eco2.odb to
eco3.odb) whose setup repair may resize the repeaters built from delay
cells and uses no delay cell, and finish reads eco3.odb. Run 043 is that
commit's ``make signoff RUN=043 THREADS=8`` in a clone whose build folder
held a copy of run 042's up to eco2.odb. The first two passes are the same
code in both commits, but their stamps read the whole of flow/eco.tcl, so
they were renewed by hand (the stamp rules of ``eco.stamp`` and
``eco2.stamp``, then the outputs touched) and make ran the third pass,
finish, views and sign-off alone. The pass freed 54 repeaters; its setup
repair resized 2 gates and took shift from -0.077 to +0.053 ns at its
estimate::

    eco: after the ECO, extracted                       (pass 3)
      ss_100C_1v60_func        0.052      0.000     0.217      0.000
      ff_n40C_1v95_func        1.571      0.000     0.049      0.000
      ss_100C_1v60_shift       0.125      0.000     0.217      0.000
      violators: slew 112, capacitance 0, fanout 0
      hold cells 2149, 21232 um2 of 986755 um2 standard-cell area, 2.15%

Sign-off of run 043: SIGNOFF FAIL, 24 passed; crossings and slack fail
only on their stale pending rows (setup +0.052 ns, hold +0.049 ns, every
corner and mode met); antenna, DRC, LVS and parasitics pass; clocks stays
open on the clock-pin slew at tt (277.45 ps, 40 pins, the same stages) and
the scan_clk port skew (1.289 ns); electrical on 112 slew pins at ss and 8
at tt. Run 044 (runs/044-full-run.rst) takes the third pass with the two
clock steps that these call for.
