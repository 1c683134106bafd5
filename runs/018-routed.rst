.. ----------------------------------------------------------------------------
.. 018-routed.rst
.. Run 018 routed and extracted, before any post-route repair
.. ----------------------------------------------------------------------------

==================================================
Run 018: Detailed route and extracted timing
==================================================

Run 018 carries the changes of runs/018-parasitics-and-leaves.rst. Its route
stage was run with the antenna repair left out, after the repair at global
route had been stopped (section 5 of that record), and the routed database
then went through the ECO stage with its edits left out, which extracts it
and reports it in the same sessions that the ECO uses::

    make route BUILD=build/r18 THREADS=8 ROUTE_ANTENNA_ROUNDS=0
    make eco   BUILD=build/r18 THREADS=8 ROUTE_ANTENNA_ROUNDS=0 ECO_EDITS=0

The flow is that of commit e9625a9. The run has not been through finish,
the views or sign-off.

1. Route
========

Global routing left 136 overflows after the repair, and detailed routing
ended with no violation after 13 rounds in about 48 minutes on eight
threads (37,729 violations after the first round, 669 after the fifth). The
stage took 67 minutes in all. With no antenna repair, 1,282 nets (1,426
pins) were over the antenna ratio after detailed routing.

2. Extracted figures
====================

The ECO's sessions time ss, tt and ff in both modes at once on the SPEF of
each corner (maximum, nominal and minimum RC rules). On run 017's route the
same sessions gave exactly sign-off's figures. The table compares the two
routes, neither with any post-route repair.

============================= ================= =================
Figure                        Run 017           Run 018
============================= ================= =================
Setup, func, ss               -2.383 ns         -1.627 ns
Setup TNS, func, ss           -89.5 ns          -88.1 ns
Setup, shift, ss              -0.568 ns         -2.522 ns
Hold, ss / tt / ff            -0.104 / -0.155 / -2.881 / -1.819 /
                              -0.111 ns         -1.094 ns
Slew violators, all scenes    27,699            2,046
Capacitance violators         4                 36
Hold cells, share of area     1.22%             1.03%
Antenna nets after the route  113               1,282 (no repair)
Clock pins over 150 ps at tt  7,887 of 17,476   476 of 18,144
Worst clock-pin slew at tt    0.837 ns          1.894 ns
============================= ================= =================

The clock-pin rows count every pin named CLK that a clock reaches, in one
session at tt on the tt SPEF of each run (run 017's final database, run
018's routed one). Sign-off counted 7,785 of 17,274 on run 017.

The fitted wire figures cut the slew violators by a factor of 13, and the
worst setup path of run 017 is gone. The gate clusters of at most 20
registers within 250 um cut the clock pins over 150 ps at tt from 7,887 to
476. Hold, shift setup and the worst clock-pin slew are worse, and the
cause is in the clock tree.

The routed picture, runs/018-routed.png, is drawn by flow/layout_image.py
from the routed database (written to DEF) with the met3 and met4 clock wires
in red. The clock wiring crowds the lane band and the control region above
the tables, and the upper trees run along the band's lower edge through the
mouth of the spine channel.

3. Cause of the hold misses
===========================

The worst hold path runs from flag_valid_q[3] to the scan input of
u_record_buf0.addr0_q[0], both on clk_core. The launching register is
clocked at 4.75 ns and the capturing one at 8.69 ns::

    clkbuf_0_core_clk/X             clkbuf_16   0.73 ns
    clkbuf_2_2_0_core_clk/X         clkbuf_16   2.59 ns
    clkbuf_3_4__f_core_clk/X        clkbuf_16   0.96 ns
    clkbuf_leaf_91_core_clk/X       clkbuf_16   2.30 ns
    u_record_buf0.u_bank0_gate ...  sdlclkp_4   0.35 ns

The net that clkbuf_0_core_clk drives spans 1,096 x 267 um between its four
loads and was routed with 5,149 um of wire, 2,015 um of it on met2. Run 018
lets clock nets use met2 and puts no trunk rule on them, to cut the
overflow at the mouth of the spine channel (runs/018-parasitics-and-leaves.rst,
section 5), and the router detoured the gates' upper tree through and
around that congestion. Repairing this with hold buffers would pad data paths
for a clock fault. The trunks need their own layers and a rule again, which
asks for a placement that routes without overflow.

4. Post-route ECO
=================

The ECO stage with its edits was started on a copy of this route
(build/r18eco). It split 36 clock leaf nets over 130 ps at tt (388 on run
017's route), repaired slew, setup and hold in about 4 minutes, and changed
3,009 cells, which cleared 5,035 routed nets (15,803 on run 017's). Its
incremental global route took 693 s with three congestion rounds. The
detailed router then had 25,838 violations after its first round, 8,639,
8,278, 4,700, 3,961 and 3,584 after the next five, and 3,250 after the
seventh, about 30 minutes in. It had not ended, and the antenna rounds,
extraction and figures after the ECO had not run, when this record was
written, so run 018 has no figures after the ECO.
