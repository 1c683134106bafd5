.. ----------------------------------------------------------------------------
.. 017-clean-route.rst
.. First route with no overflow and no router violation
.. ----------------------------------------------------------------------------

==========================================================
Run 017: Clean global and detailed route, full sign-off
==========================================================

The block went from synthesis to GDS with the flow of commit cbcbffc and two
route settings that were committed after it (30 congestion rounds, trunk rules
on clock nets over 400 um), by::

    make gds BUILD=build/r17 THREADS=8 ROUTE_MAX_OVERFLOW=60
    make -j3 signoff BUILD=build/r17 RUN=017 THREADS=8 ROUTE_MAX_OVERFLOW=60

ROUTE_MAX_OVERFLOW=60 let the stage go on past a small overflow, but none was
left. The post-route ECO stage did not exist yet, so hold, slew and the
antenna rules were not repaired after detailed routing.

Routing
=======

Global routing gave 65 clock trunk nets double width and spacing and ended
with no overflow in 3 min 30 s::

    met1            482049        198675           41.21%             0 /  0 /  0
    met2            562747        252618           44.89%             0 /  0 /  0
    met3            586550        215140           36.68%             0 /  0 /  0
    met4            391134        107154           27.40%             0 /  0 /  0
    Total          2022480        773587           38.25%             0 /  0 /  0

With global-route parasitics the slow corner gave -0.41 ns of setup (TNS
-3.53 ns) and +0.12 ns of hold. Repair resized 528 cells, added 5 buffers and
brought setup to +0.11 ns, and the second global route also ended with no
overflow. Antenna repair took five rounds and 904 diodes, from 2,660
violations on the global route to 1 net. Detailed routing took 50 minutes on
eight threads and ended with no violation:

===== ========== ===== ==========
Round Violations Round Violations
===== ========== ===== ==========
0     34,208     3     2,305
1     15,704     ...   22, 5, 4, 4
2     14,121     last  0
===== ========== ===== ==========

After detailed routing check_antennas found 113 nets (133 pins) over the
ratio, which the route stage does not repair again. The route log was lost
when a make of the next stage restarted the route stage for a changed
setting and was stopped, so these figures are taken from the log as read
during the run.

Names
=====

The views stage stopped on 24 nets named like the instances that drive them
(each SRAM clock pin's leaf buffer and delay-stage copy and their nets),
which Verilog does not allow and which left some SPEF nodes unread. The nets
of route.odb were renamed with a suffix by a one-off script before the finish
stage ran again; the clock-tree stage names them apart since.

Timing at the finish stage
==========================

The finish stage's own reports, from one session holding all three corners,
gave at ss a setup slack of -2.38 ns on clk_core at the enable of lane 2's
context gate and a hold slack of -2.68 ns at the command registers beside the
sq\_ pins. The setup path runs 13.7 ns through a chain of repair buffers from
the read pointer of lane 2's crossing buffer, and the gate's clock arrives
1.4 ns before the launching register's, which stands behind a delay stage of
its free leaf. Sign-off's own figures follow.

Sign-off
========

``make -j3 signoff`` built the views (10 minutes at three jobs) and ran the
sign-off command on build/r17 in 58 minutes, then the project's own scripts.
The verdict line was::

    SIGNOFF FAIL fce (not signed off): 22 passed; failed: routing, drc, lvs,
    record; open: antenna, slack, clocks, electrical

routing, drc and lvs failed only on their rows in signoff/pending, which
had nothing left to cover: the detailed route, the kit's DRC deck and LVS
were clean (the SRAMs are black boxes to both decks). The rows are removed.
record failed because the figures moved from those of run 012 in
runs/signoff.csv (setup -4.88 to -2.38 ns, hold -2.15 to -0.16 ns, and the
exception counts after the Gray-pointer bound changed), and the slack,
exceptions and constrained checks were run again with --record to renew
them. Every check of the function, logic, timing set-up and layout passed,
among them gatesim (22 of 22 on both netlists), equiv (with the cloned clock
gates), rtl, structure, crossings, power (123.34 mW), ir, macros and grid.

The open checks, with their figures, are listed below.

=========== =========================================================================
Check       Run 017
=========== =========================================================================
slack       setup -2.38 ns (func, ss, 115 endpoints, clock-gate enables) and -0.57 ns
            (shift, ss, rst_core_n to lane 0); hold -0.10 ns at ss, -0.16 ns at tt,
            -0.11 ns at ff, 1 to 32 endpoints in fce_regs
clocks      clock-pin slew at tt 822.5 ps on 7,785 of 17,274 pins (limit 150 ps);
            clk_cfg port skew 0.804 ns (limit 0.800); clk_core port skew passes
electrical  27,779 pins over 0.5 ns of slew at ss, 4,782 at tt, 552 at ff; 4 over
            capacitance; 420 ports without a buffer
antenna     113 nets over the ratio, worst 930.57 on met3 (limit 400)
=========== =========================================================================

Own scripts
===========

The clock report, with the extracted SPEF of each corner and no derate, gave
the figures below (insertion / skew in ns, at ss, tt and ff).

======== ============= ============= ============= ===============
Clock    ss            tt            ff            Run 012 at ss
======== ============= ============= ============= ===============
clk_core 5.225 / 1.665 2.885 / 0.895 1.873 / 0.556 7.784 / 3.345
clk_cfg  4.163 / 1.733 2.379 / 1.039 1.579 / 0.687 5.791 / 2.172
clk_fe   3.148 / 0.600 1.741 / 0.354 1.141 / 0.249 3.187 / 0.621
======== ============= ============= ============= ===============

The latest clk_core sink is an SRAM clock pin (record buffer 1, port 1), and
the skew is taken between it and a lockup latch. The hold report gave 1,031
hold cells (83 buffers, 948 delay cells), 10,060 um2 or 1.22% of the
standard-cell area against 8%, and hold misses only inside fce_regs
(clk_cfg to clk_cfg, -0.104 ns at ss). The floorplan check passed 15 of 15
items at 49.9% placed utilization, and the chain check 7 of 7.
