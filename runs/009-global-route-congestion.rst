.. ----------------------------------------------------------------------------
.. 009-global-route-congestion.rst
.. Global route overflow over the table block
.. ----------------------------------------------------------------------------

=================================================
Run 009: Global route stopped by overflow
=================================================

``make -f Makefile -f flow/backend.mk -o build/fce/place.odb cts route`` ran
the clock-tree stage of run 008 on the placement of run 007 (47,526 cells)
and then global route on met1 to met4, with 0.45, 0.35, 0.10 and 0.10 of
each layer held back. The router ends with overflow, so ``flow/route.tcl``
stops there and detailed routing was not started::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            479062        158725           33.13%             4 /  1 / 1271
    met2            552119        179688           32.55%             0 /  8 / 5933
    met3            581012        159854           27.51%             2 /  1 / 435
    met4            384171         56116           14.61%             1 /  7 / 1270
    Total          1996364        554383           27.77%             7 / 17 / 8909
    [INFO GRT-0303] Global routing runtime = 00:09:40
    route: global route left 8909 overflow, detailed route not started

The stage took 10.2 minutes, and the clock-tree stage before it 6.4 (300 s
and 83 s for its two sessions).

A scratch run on the same clock-tree database with three iterations a round
ended at 10,000. Runs with longer rounds did not finish: with 50 iterations
a round (the first version of the script, on the placement of run 005) the
router was still in its second round after 28 minutes, and with 30 a round,
both with the capacity held back above and with less (0.30, 0.20, 0.05 and
0.05), it was in its second round after 20 minutes. Those runs were stopped.

Usage is low over the die as a whole, and the overflow sits in a few places,
shown in the picture (009-global-route-congestion.png: macros grey, overflow
of 1 to 2 yellow, 3 to 10 orange). The worst regions, summed from
``build/fce/reports/congestion.rpt``, are given in the table below. 81% of
the overflow is vertical.

============================================== ========= ==================================
Region (um from the die origin)                Overflow  Worst tile (x, y)
============================================== ========= ==================================
Seed table and west margin, x 0 to 500         3,485     34, 304: capacity 16, use 27
Scramble table, x 500 to 1,000                 2,112     794, 697: capacity 1, use 5
Channel mouth, x 1,000 to 1,250, up to y 1,100 1,734     1,111, 683: capacity 16, use 24
Record buffer 2, over its west part            1,313     over the macro, met4
Elsewhere                                      232
============================================== ========= ==================================

Of the 640 nets in the overflowing tiles over the table block, the named ones
are mostly south and west pin traffic (sq_cmd_data 35, axi_rdata 28,
axi_wdata 26), the tables' own write and read data (table_wdata 25,
seed_p1_rdata 9), scan_en (19) and clock nets (38).

The cause is in the placement, which the route stage cannot move. The lanes
and the units that talk to them are placed together in the north-west and
centre-west, and the north-east quadrant holds little more than the capture
flops at the fe_ pins (picture of run 007). The south and west pins, the
registers at the corner and the tables' own ports are below the table block,
so their traffic crosses it. The tables block met1 to met3 and most of met4,
which leaves the 60 um gap between them, the 78 um channel east of them and
43 um of margin on the west.

To be decided at placement: the lane band of the plan (each lane under its
fe_ pins, with region constraints), and either the units that use the south
and west pins placed south of the tables or a wider gap between the tables.

To see what would come next, a scratch copy of ``flow/route.tcl`` in build/
went on past the overflow. With global-route parasitics the slow corner gave
-0.32 ns of setup (TNS -0.46 ns), in the summary counters' bit-fail add
(u_summary.g_channel[1].bits_op_q[0] to carry_q[3]), just past the 0.3 ns
at which the stage would also stop. Antenna repair reported::

    [INFO GRT-0006] Repairing antennas, iteration 1.
    [INFO GRT-0012] Found 1260 antenna violations.
    [INFO GRT-0012] Found 866 antenna violations.
    [INFO GRT-0015] Inserted 4317 diodes.
    [INFO GRT-0009] rerouting 3523 nets.

Rerouting those nets with the overflow still there took over 25 minutes,
and the copy was stopped before detailed routing.

Not run: detailed routing, fill, extraction, the GDS, and the sign-off
command, all of which need a routed database.
