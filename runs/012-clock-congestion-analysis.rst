.. ----------------------------------------------------------------------------
.. 012-clock-congestion-analysis.rst
.. Clock trees and global-route hot spots of run 012
.. ----------------------------------------------------------------------------

=====================================================
Run 012 analysis: Clock insertion and route hot spots
=====================================================

This record takes apart the clock trees and the global-route overflow of
run 012 (commit 328bbc3). Nothing was rebuilt. The routed trees miss their
limits at ss by wide margins (clk_core 7.784 ns of insertion and 3.345 ns of
skew), and global routing left 859 overflows, 427 of them on met2. The
causes are traced below to the tree's structure, the clock wire model, the
places of the clock gates and the placement of the control units.

1. Method
=========

Each figure comes from one OpenROAD session at ss_100C_1v60 on the databases
of run 012, with the functional SDC, propagated clocks and the OCV derates
removed. Latency is the arrival of each sink's active edge, as in
``scripts/clock_report.py``, whose routed figures and estimate
(4.285 ns and 1.282 ns on cts.odb) these sessions reproduce. The cases below
all read final.odb, so the tree, its cells and their places are the same in
each. Only the clock-net parasitics change.

============================== =================================================
Case                           Clock-net parasitics
============================== =================================================
No clock wire                  set_wire_rc -clock with zero R and C
Flow estimate                  placement estimate, clock wires as met4
                               (0.076 fF/um, 0.157 ohm/um)
Extracted C                    estimate with 0.198 fF/um, met4 resistance
Extracted R and C              estimate with 0.198 fF/um and 1.615 ohm/um, the
                               averages of all routed clock nets
Routed                         final.ss_100C_1v60.spef
============================== =================================================

Routed lengths and layers come from final.def, resistance and coupling from
the ss SPEF. The congestion figures come from route.guide and
reports/congestion.rpt, and the per-layer overflow of each gcell from the
grid that global routing stored in route.odb. Global route was also run again
on a copy of cts.odb with the global-route settings of run 012 at four
threads. It took 2 minutes 44 seconds and wrote the same guide file and
report, ending::

    met1            484633        210215           43.38%             3 /  2 / 74
    met2            558220        253271           45.37%             0 /  4 / 427
    met3            587177        226305           38.54%             2 /  0 / 183
    met4            387780         97887           25.24%             1 /  3 / 175
    Total          2017810        787678           39.04%             6 /  9 / 859

Nets are grouped by the unit of their driver and loads, followed through
buffers. Cells that synthesis left without a unit's name take the unit of
most of their neighbours. Cell density comes from place.odb.

2. clk_core
===========

2.1 Insertion by parasitic case
-------------------------------

The insertion and skew of each clock in the five cases are given below
(insertion / skew, ns).

============================== =============== =============== ===============
Case                           clk_core        clk_cfg         clk_fe
============================== =============== =============== ===============
No clock wire                  3.276 / 1.259   2.803 / 0.848   2.031 / 0.568
Flow estimate                  4.229 / 1.282   3.159 / 0.587   2.505 / 0.576
Extracted C                    6.195 / 1.967   3.926 / 0.718   3.236 / 0.617
Extracted R and C              6.415 / 1.840   4.236 / 0.861   3.441 / 0.667
Routed                         7.784 / 3.345   5.791 / 2.172   3.187 / 0.621
============================== =============== =============== ===============

On cts.odb the flow estimate gives 4.285 ns for clk_core. The 0.056 ns lies
in the net from the clock mux to the spine stage. Among registers alone, with
the lockup latches left out, the tree without any wire already spans 2.017 to
2.993 ns (0.976 ns of skew).

The latency of three clk_core sinks is followed through the cases below. The
slowest and fastest are those of the routed tree, and the median is that of
all 14,401 sinks in each case.

======================================= ======= ======= =======
Step (ns)                               Slowest Fastest Median
======================================= ======= ======= =======
Cells and pin loads, no clock wire      2.29    2.35    2.40
Wires of the flow estimate              +1.20   +0.84   +1.02
Extracted capacitance per um            +1.77   +1.22   +1.48
Extracted resistance per um             +0.51   +0.35   +0.38
Routed lengths, detours and layers      +2.01   -0.32   -0.12
Routed                                  7.78    4.44    5.16
======================================= ======= ======= =======

The median and most of the tree are explained by the resistance and
capacitance per um of the routed clock wires. The routes are only 11% longer
than the estimate's trees in total, and they add delay on a few branches,
which make the skew.

2.2 Slowest and fastest sink
----------------------------

The slowest sink is u_burst_seq.g_channel[3].g_entry[3].entry_q[89]_reg, a
gated register above record buffer 3. Its path is given below, stage by
stage, as routed / flow estimate. Wire delay is from the driver's output to
the next stage's input, and the layers are the routed um on met1, met2, met3
and met4.

== ================================== ========= =========== =========== =========== ==== ===== ===== ===================
No Driver at (x, y) um                Cell      In slew     Cell delay  Wire delay  Fan  Route HPWL  Layers
                                                (ns)        (ns)        (ns)        out  (um)  (um)  (um)
== ================================== ========= =========== =========== =========== ==== ===== ===== ===================
1  clock mux (24, 15)                 mux2_8    0.063/0.057 0.557/0.479 0.030/0.013 1    1,381 1,380 0/0/1,245/135
2  spine stage (1,273, 151)           clkbuf_16 0.426/0.316 0.491/0.380 0.015/0.003 2    630   581   0/5/67/557
3  clkbuf_0_core_clk (1,299, 711)     clkbuf_16 0.218/0.122 0.762/0.384 0.178/0.005 4    2,456 1,265 0/9/1,384/1,062
4  clkbuf_2_2_0_core_clk (1,475,      clkbuf_16 0.905/0.237 0.891/0.385 0.074/0.007 4    1,565 815   0/14/722/828
   1,225)
5  clkbuf_leaf_26_core_clk (1,598,    clkbuf_16 0.599/0.171 0.526/0.313 0.002/0.000 8    236   195   15/23/157/40
   602)
6  clock gate (1,563, 602)            sdlclkp_4 0.162/0.113 1.768/0.505 0.174/0.004 1    2,358 697   0/5/1,053/1,299
7  gated net root (2,042, 826)        clkbuf_16 2.213/0.302 1.254/0.535 0.085/0.010 16   1,432 954   27/59/773/573
8  gated net leaf (2,323, 1,068)      clkbuf_16 0.712/0.338 0.690/0.410 0.247/0.030 8    1,533 957   244/561/727/0
== ================================== ========= =========== =========== =========== ==== ===== ===== ===================

The port adds 0.038 ns of wire, and the sink's slew is 0.679 ns (estimate
0.180). None of the 2,319 clock nets carries a non-default rule, since the
trees were built with -apply_ndr none. The path climbs the spine channel to
the gate tree's root at y 711, rises to the lane band at y 1,225, comes back
down to the middle channel at y 602 where the gate stands, and goes up again
to the registers at y 1,068. Five of its eight nets are routed 1.5 to 3.4
times their half-perimeter.

The fastest sink is u_lane2.u_buffer.rd_gray_q[2]_reg, a free register in
lane 2, at 4.439 ns (estimate 3.184). Its path shares the mux and the spine
stage and then passes four delay buffers that the tree builder added to
balance the free branch against the gated ones (1.06 ns routed, 0.90 ns
estimated, on 141 to 153 um nets of met4), a root buffer (0.22 ns) and three
levels of the free tree. The first of these, clkbuf_0_core_clk_regs at
(1,299, 853), drives 1,878 um (0.62 ns, estimate 0.36), and the last a leaf
net of 1,064 um that lies 92% on met1 and met2.

Seen by cause, the 4.29 ns that the slowest sink gained over the flow
estimate are 2.35 ns of cell delay from larger loads, 1.20 ns of cell delay
from slower input slews and 0.74 ns of wire delay, taken from the Liberty
tables at the routed and the estimated slews and loads. The gate's output
reaches the next buffer with 2.21 ns of slew, against the SDC's 0.5 ns, and
that slew alone costs 0.53 ns in that buffer. Routed, 1,059 of the 21,913
clock-network pins exceed 0.5 ns of slew, against 8 at the flow estimate.

2.3 Tree depth
--------------

The cells from the clk_core port to each sink are counted below.

===================== ======================================================= ======
Sinks                 Cells from the port                                     Sinks
===================== ======================================================= ======
Gated registers       8: mux, spine stage, three gate-tree levels, gate, two  5,025
                      levels below the gate
Gated registers       9 to 12: the same with one to four delay buffers        7,628
Free registers, SRAMs 11: mux, spine stage, four delay buffers, root buffer,  1,733
                      four free-tree levels
Free registers, SRAMs 10: the same with three free-tree levels                15
===================== ======================================================= ======

A typical gated leaf is therefore 8 cells from the port and a typical free
leaf 11. The clk_core tree holds the mux, the spine stage, 179 clock gates,
35 gate-tree buffers, 166 free-tree buffers, 62 delay buffers and 1,667
buffers below the gates, all clkbuf_16. The tree builder chose that cell for
the leaves too::

    [INFO CTS-0051] Sink buffer is sky130_fd_sc_hd__clkbuf_16.
    [INFO CTS-0011]  Clock net "core_clk" for macros has 179 sinks.

The buffers below the gates drive 7.6 registers each on average. Every gate
has two levels below it, a root and a row of leaf buffers, and the rows are
long because the registers are spread out. The register
group of a gate spans a median half-perimeter of 414 um (u_burst_seq 629 um,
u_regs 911 um), and 130 of the 192 groups span more than 300 um. The 62
delay buffers form 33 chains. Three of them, after level-2 buffers of the
gate tree, are spread over 2.8 to 4.1 mm of net and take 1.7 to 2.6 ns
routed (0.9 to 1.3 ns estimated).

2.4 Clock gates and their registers
-----------------------------------

The gates that stand farthest from their registers are listed below with the
latest sink that each clocks. Gate delay is given as routed / flow estimate.

=========================================== ============ ==== ========= ======== =========== ======
Gate                                        Gate at (um) Regs To centre Gate net Gate delay  Latest
                                                              (um)      (um)     (ns)        (ns)
=========================================== ============ ==== ========= ======== =========== ======
u_burst_seq.g_channel[3].g_entry[1]         1,547, 578   137  1,002     2,331    1.64/0.50   7.51
u_burst_seq.g_channel[3].g_entry[3]         1,561, 603   137  966       2,358    1.77/0.50   7.78
u_burst_seq.g_channel[3].g_entry[4]         1,545, 605   137  969       2,297    1.54/0.51   7.44
u_burst_seq.g_channel[3].g_entry[6]         1,597, 594   137  930       765      0.85/0.50   7.47
u_regs.g_lane_config[3] mask_hi (clk_cfg)   923, 986     33   796       1,753    1.46/0.54   5.79
u_summary.g_drop[2] record                  532, 831     32   722       1,573    1.29/0.50   5.68
=========================================== ============ ==== ========= ======== =========== ======

All eight entry gates of burst-queue channel 3 stand in the middle channel at
x 1,545 to 1,708, y 578 to 616, beside their enable decoders. Of their 1,096
registers, 880 lie in the strip above the record block (x 1,340 to 2,740)
and 212 in the middle channel. The 179 clk_core gates stand a median 160 um
from the centre of their registers, 24 of them more than 300 um and 13 more
than 600 um. Of the 13 clk_cfg gates, 3 are more than 600 um away. With the
sinks of the 16 gates over 600 um left out, the routed clk_core registers
reach 6.94 ns with 2.50 ns of skew, against 7.78 ns and 3.35 ns.

The SRAM clock pins were hung on register nets after the tree was built. The
write clocks of the record buffers landed on nets that run 490 to 1,726 um
from their leaf buffer, and they see 1.14 to 3.41 ns of slew when routed
(u_record_buf1 clk0 the worst).

2.5 Clock wiring
----------------

The routed clock nets are summed by class below, against the wire model of
the flow estimate. The plan's derivation took about 0.15 fF/um for a met4
clock route (plan, section 8.3).

============================== ===== ====== ======== ======== ======== =================
Clock nets                     Nets  Length C per um Coupling R per um Layers met1/2/3/4
                                     (mm)   (fF)              (ohm)    (% of length)
============================== ===== ====== ======== ======== ======== =================
Trunk, driving buffers, gates  351   172.3  0.212    48%      0.70     3/7/52/38
Gate outputs                   192   51.8   0.218    53%      0.45     0/2/57/41
Leaf, driving registers        1,776 409.7  0.189    47%      2.15     38/40/20/2
Flow estimate, met4                         0.076             0.157
============================== ===== ====== ======== ======== ======== =================

The leaf nets lie 78% on met1 and met2, although the flow gives the clocks
met3 to met4, and their vias and narrow wires make up most of the
resistance. Routed length is 1.11 times the estimate's tree length for
clk_core (542.5 mm against 488.0 mm), 1.24 for clk_cfg and 1.00 for clk_fe.
Of the 272 clk_core nets longer than 300 um, 40 are routed more than 1.5
times their estimated length. The longest detours are all nets of
burst-queue channel 3: three leaf nets of 2.7 to 3.2 mm against 0.84 to
1.07 mm, and three gate outputs of 2.3 to 2.4 mm against 0.70 to 0.75 mm.
Their guides pass the hot spots F and D, and four of the channel's clock nets
cross record buffer 2 (section 4).

3. clk_cfg and clk_fe
=====================

The two smaller trees are summarised below (routed, ss).

============================ =========================================== =========================================
Figure                       clk_cfg                                     clk_fe
============================ =========================================== =========================================
Insertion / skew             5.791 / 2.172 ns                            3.187 / 0.621 ns
Cells to a leaf              8 to 10 gated, 10 free                      6, no gates
Slowest sink                 u_regs.g_lane_config[3].mask_hi_q[5]        u_lane0.u_buffer.entry_q[228]
Slowest, by case (ns)        2.01, 2.79, 3.93, 4.24, 5.79                1.68, 2.31, 3.24, 3.40, 3.19
Largest stage                mask_hi gate, 1.46 ns (estimate 0.54)       clkbuf_3_2__f_fe_clk, 0.78 ns on 2,227 um
Routed / estimated length    1.24                                        1.00
============================ =========================================== =========================================

The clk_cfg spine stage at (33, 20) drives 1,915 um (1,146 um estimated)
across the tables' north face to the tree root at (502, 703), which takes
0.55 ns and leaves 0.62 ns of slew. u_regs is not at the corner but spread
over x 167 to 1,633 and y 388 to 1,146 (10th to 90th percentile). The mask
gates of lanes 1 to 3 stand at x 901 to 927, y 973 to 1,008, and their
registers lie 380 to 800 um east, toward the lanes. The latest clk_cfg sinks
are under these gates, and the fastest (3.619 ns) is a lane 0 threshold
register whose gate net is 44 um long.

clk_fe has no gate and no detour, and its growth from 2.505 ns is explained
by the capacitance and resistance per um. Its skew is already 0.57 ns with no
wire. Four reset-synchronizer flops on clk_fe (u_rst_fe_sync and
u_rst_core_on_fe) sit at x 528 to 551, y 719 to 725, 700 um south of the
other 2,432 sinks. The tree builder's sink region therefore starts at y 719,
and its root clkbuf_0_fe_clk lands at (1,384, 1,214), reached by a 507 um
net south from the pin and feeding back north over 1,516 um. With no wire the
264 falling-edge capture flops arrive at 1.93 to 2.03 ns and the rising
sinks at 1.46 to 1.68 ns. Routed, the rising sinks alone spread from 2.57 to
3.19 ns, the latest at the west end of lane 0.

4. Global-route hot spots
=========================

4.1 Overflow by region
----------------------

The overflow of the gcell grid in route.odb is summed by region below. Its
total is 850, against the router's 859, and 604 of it lies in six regions.
"Nets" counts the nets with a guide in the region.

=== ========================== ================================ ==== ==== ==== ==== ===== =====
    Region                     Place (um)                       met1 met2 met3 met4 Total Nets
=== ========================== ================================ ==== ==== ==== ==== ===== =====
B   Spine channel, south end   x 1,100 to 1,356, y 580 to 720   22   122  5    60   209   321
A   Tables' north faces        x 200 to 1,100, y 650 to 720     5    124  3    20   152   1,400
D   North faces of record      x 1,356 to 2,140, y 990 to 1,060 12   64   12   23   111   577
    buffers 2 and 3
C   Spine channel mouth        x 1,200 to 1,356, y 990 to 1,160 15   19   17   7    58    1,088
E   Over record buffer 2       x 1,356 to 1,990, y 720 to 990   3    41   0    0    44    16
F   Middle channel             x 1,356 to 2,733, y 490 to 633   0    25   3    2    30    1,787
    Elsewhere                                                   10   32   143  61   246
=== ========================== ================================ ==== ==== ==== ==== ===== =====

Of the met3 overflow elsewhere, 82 lies over the control region above the
tables. The mouth of the spine channel carries less overflow than its south
end. Record buffer 2's west face (addr0, csb0 and web0 at y 865 to 1,009)
opens into the upper half of the spine channel, and its north face into D.

4.2 Demand by unit and kind
---------------------------

The vertical guide use (met2 and met4 gcells) in each region is split by
kind and by the unit that drives the net in the table below. SRAM pins
counts the nets between a macro and its wrapper's registers.

====== ===== ===== ===== ====== ===== ================================================================
Region Logic Clock Scan  Output SRAM  Largest sources
                   en.   ports  pins
====== ===== ===== ===== ====== ===== ================================================================
B      68%   11%   10%   10%    1%    u_burst_seq 25%, u_table_sched 17%, u_lane0 16%, u_lane1 12%,
                                      flag registers 9%
A      68%   10%   11%   3%     4%    u_summary 38%, u_regs 13%, scan_en 13%, u_table_sched 10%
D      55%   22%   9%    3%     10%   u_burst_seq 36%, u_table_sched 13%, u_lane1 13%, u_drain 9%
C      80%   10%   6%    4%     0%    u_burst_seq 41%, u_table_sched 12%, u_lane1 12%, u_regs 11%
E      4%    83%   0%    0%     8%    four clock nets of burst-queue channel 3
F      61%   17%   13%   1%     6%    u_burst_seq 26%, u_drain 22%, scan_en 13%, u_lane1 9%
====== ===== ===== ===== ====== ===== ================================================================

The largest single flows are given below as nets with a guide in the region
and their share of its vertical use.

====== ============================================================ ==== =====
Region Flow                                                         Nets Share
====== ============================================================ ==== =====
B      u_lane0 to u_record_buf0 (record write bus)                  29   16%
B      u_burst_seq within itself                                    101  13%
B      u_table_sched to u_burst_seq                                 26   12%
B      u_lane1 to u_record_buf1 (record write bus)                  20   11%
B      flag registers to the sq\_ pins                              15   8%
C      u_burst_seq to u_lane2 (contexts)                            111  20%
C      u_burst_seq within itself                                    180  12%
C      u_table_sched to u_burst_seq                                 73   10%
D      u_burst_seq clock nets                                       65   20%
D      u_burst_seq within itself                                    148  14%
D      u_table_sched to u_burst_seq                                 70   13%
D      u_lane1 to u_record_buf1                                     34   13%
A      u_summary within itself                                      675  30%
A      scan_en to u_summary                                         40   7%
F      u_burst_seq within itself                                    315  11%
F      u_lane1 to u_record_buf1                                     83   9%
F      u_burst_seq clock nets                                       49   9%
====== ============================================================ ==== =====

Counted by signal, u_burst_seq sends about 180 to 200 signals to each lane
and 181 to u_drain, and it receives 167 from u_table_sched and 137 from
u_drain.

4.3 The spine channel
---------------------

At y 660 every north-south wire passes one of five gaps between the macros.
The vertical guides that cross that line are counted below.

====================== ===== ========= ========================================================
Gap                    Width Crossings Largest flows
                       (um)
====================== ===== ========= ========================================================
West margin            199   254       u_regs 88, u_summary 78, sq\_ commands 35, scan_en 20
Spine channel          78    173       record writes of lanes 0 and 1 49, u_burst_seq 38,
                                       u_table_sched 33, flag registers 19, scan_en 15
Between record columns 60    103       u_burst_seq 41 (24 of them clock nets), record writes
                                       of lane 1 22, u_drain 14
Between the tables     60    92        u_summary 22, u_regs 18, record writes of lane 0 13
East channel           24    47        u_burst_seq 29, scan_en 11
Over a macro                 25        u_burst_seq 13 (10 of them clock nets)
====================== ===== ========= ========================================================

After run 012's layer adjustments (0.35 of met2 and 0.10 of met4 held back)
the spine channel offers about 110 met2 and 70 met4 tracks, so its 173 crossings nearly fill it. The
record write buses of lanes 0 and 1 must reach the south faces of the lower
row, and this channel is their shortest way.

4.4 Macro edges
---------------

Of the 645 overflow that congestion.rpt lists, 279 lie in gcells that
straddle a macro edge, 222 in gcells wholly over a macro and 144 in open
area. The tables' tops (y 697.7) lie 0.8 um into the gcell row from 696.9 to
703.8, as the floorplan script of run 012 places them. The router gives that row 0 to
2 vertical tracks a gcell, and 156 of region A's 160 reported overflows are
in it. The same 0.8 um offset applies to the tops of both record rows
(511.4 and 1,049.6). A global route with ``-grid_origin {0 800}``, meant to
put the gcell edges on the macro tops, gave the same gcells and the same 859
overflows, so the offset itself was not tested.

5. Placement density
====================

The placed cell area (taps left out) of each region of place.odb is given
below.

========================================= ======== ======= ===== ===============================
Region                                    Free     Cells   Util. Main units
                                          (um2)    (um2)
========================================= ======== ======= ===== ===============================
South-west quarter (x < 1,383, y < 865)   741,546  132,407 17.9% u_summary 64%, u_burst_seq 20%
Below the tables (y < 300)                352,548  13,931  4.0%  u_summary 52%
West margin beside the tables             78,991   10,503  13.3% u_regs 52%, u_summary 42%
Above the tables (y 698 to 1,152)         553,705  298,096 53.8% u_burst_seq 62%, u_summary 25%
Above the record block (y 1,050 to 1,152) 148,664  71,631  48.2% u_burst_seq 70%
Mouth (30% limit)                         48,968   12,233  25.0% u_burst_seq 35%, u_regs 20%
Middle channel (40% limit)                173,543  23,993  13.8% u_burst_seq 38%, u_drain 37%
Spine channel                             74,221   2,277   3.1%
Lane band, each lane column               389,300  about   20.1% its own lane, 98 to 99%
                                                   79,000  to
                                                           20.4%
========================================= ======== ======= ===== ===============================

u_burst_seq holds 245,530 um2 of cells, 33% of the placed cell area.
Being free, it settles in a band at y 826 to 1,119 that runs from x 195 to
2,241 (10th to 90th percentile), between the lanes and the macros. u_summary
(88,034 um2) lies at x 127 to 868, y 306 to 836, partly west of and between
the tables. 26 of the 28 flag registers stand at y 1,061 to 1,148 below the
lanes, over 1,000 um from the sq\_ pins, whereas the plan retimes each flag
in a register beside the south pins (plan, section 2.2).

6. Causes and proposed fixes
============================

The causes are listed below in order of effect, each with the fix that acts
on it. None of the fixes has been tried.

1. The clock wire model is 2.6 times too light. The flow estimates clock
   wires as met4 at 0.076 fF/um and 0.157 ohm/um, and the routed clock nets
   carry 0.19 to 0.22 fF/um, about half of it coupling, and 0.45 to 2.15
   ohm/um. Tree building, balancing and repair therefore aim at a tree that
   routes 1.7 ns slower at the median. Set set_wire_rc -clock in the
   clock-tree stage from the routed values (0.21 fF/um on the trunk), and
   judge the 3.5 ns limit against that estimate. A double-spacing rule on
   the 351 trunk nets and 192 gate outputs, without the 1,776 leaf nets,
   would take out part of the coupling. Leaf nets routed mostly on met3 and
   met4, as the trunk is, would bring their 2.15 ohm/um toward the trunk's
   0.70.

2. Clock gates stand far from their registers. The 8 channel-3 entry gates
   of the burst queue, 3 mask gates of u_regs and 5 drop-counter gates of
   u_summary are 600 to 1,000 um away, and they hold the latest sinks of
   both clk_core and clk_cfg. Before the clock-tree stage, each gate should
   be moved to the centre of its registers and legalized there, since its
   enable path has a whole cycle. Without those gates' sinks the routed tree
   is 0.85 ns shorter and its skew 0.85 ns smaller.

3. The tree is deep because gated register groups are spread. With groups
   of a median 414 um, every gate gets two levels of clkbuf_16 below it
   (1,667 buffers for 12,653 registers), and the builder pads the free
   branch with four delay buffers (1.06 ns) and other branches with 58 more.
   A gate for each compact group of at most about 30 registers, placed with
   them, needs one buffer level at most. The typical gated leaf then comes to
   7 cells, and the four delay buffers of the free branch have less to
   match. Smaller leaf buffers
   (-sink_clustering_buffer with clkbuf_4 or clkbuf_8) would unload the
   levels above.

4. The control units have no place of their own. u_burst_seq is the source
   of 25 to 41% of the vertical demand in hot spots B, C, D and F, and its
   clock nets alone of 20% in D. The control units pack the area above the
   tables to 54% and the strip above the record block to 48%, with
   u_burst_seq 62% and 70% of those cells, while the lane band is at 20% and
   the area below the tables at 4%. The burst queue of each channel (8
   entries, 2 lane entries and the send stage, 137 bits each, about 37,000
   um2 of registers) can join the fence of its lane, which then rises to
   about 34%. Its contexts to the lane (about 190 signals for each lane)
   become local, and its writes arrive from the 64-bit command and the table
   scheduler.

5. The flag registers are not at the sq\_ pins. Setting the 28 flag
   registers beside their pins, as the SRAM-side registers are set beside
   their macro pins before global placement, takes 19 crossings out of the
   spine channel and 19 nets out of region B.

6. The spine channel is full at its south end. After fixes 4 and 5 it still
   carries the record write buses of lanes 0 and 1 (49 crossings), which
   the two-row record block sends through it. Moving the table block 40 um
   west would widen the channel from 78 to 118 um, about 90 more vertical
   tracks after adjustment. The west margin would then be 159 um wide, for
   its 254 crossings in about 370 tracks.

7. Macro tops lie 0.8 um into a gcell row. A floorplan with the tops of the
   tables and record rows on the 6.9 um gcell lattice should be judged by
   one global route. The floorplan script records that offsets of 2.5 and
   3.6 um overflowed, and no run record gives a result for an offset of 0.

8. clk_fe is rooted 500 um too far south. Its four reset-synchronizer flops
   belong in the lane band near the clk_fe pin, so that the tree is rooted at
   the north edge as the plan has it. The SRAM write clocks need a leaf
   buffer of their own beside each macro, in place of a register net up to
   1.7 mm away.

7. Not run or not checked
=========================

Only ss was analysed. The corners tt and ff, the scan-shift mode and the hold
report were not. No fix above was built, placed or routed, so their effects
are estimates from the figures of run 012. The split by slew and load in
section 2.2 reads the Liberty tables at each net's total capacitance. On the
slowest path they give 0.40 ns more than the timer, which reads the
effective load, and that amount was taken off the load part. A unit is assigned to an unnamed cell by
a vote of its neighbours, and a net that repair buffered is counted once for
each of its segments in section 4.2. The routing-congestion heat map could
not be written without a display (GUI-0072), so the per-layer overflow comes
from the gcell grid in route.odb, whose total is 850 against the router's
859. The grid-origin trial in section 4.4 changed nothing and is not a test
of the macro offset.
