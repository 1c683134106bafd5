.. ----------------------------------------------------------------------------
.. 018-parasitics-and-leaves.rst
.. Wire estimates fitted to extraction, tighter gate clusters, clk_fe trunks
.. ----------------------------------------------------------------------------

=====================================================================
Run 018: Wire estimates, gate clusters, clk_fe trunks and port buffers
=====================================================================

Run 017 met its limits at every estimate and then lost them after routing:
setup went from +0.11 ns at global route to -2.38 ns at sign-off, and 27,779
pins broke the 0.5 ns slew limit at ss. This record gives the causes found in
run 017's routed database and the changes that run 018 made for them. The
figures of run 018 itself are in runs/018-eco-signoff.rst.

1. Wire estimates
=================

Cause
-----

Every stage before extraction estimated signal wires with the technology
LEF's resistance and capacitance. The signal nets of run 017 were fitted by
least squares: for each of the 21,121 nets with over 30 um of wire, the total
capacitance and resistance in the ss SPEF (maximum RC rules) against the
routed length per layer read from final.def.

====== ============= ============= ============= ============
Layer  Length (um)   Fitted C      LEF C         Fitted R
                     (fF/um)       (fF/um)       (ohm/um)
====== ============= ============= ============= ============
met1   1,312,351     0.186         0.087         2.14
met2   1,672,323     0.168         0.085         2.10
met3   1,390,948     0.220         0.086         0.42
met4   666,492       0.192         0.083         0.36
====== ============= ============= ============= ============

The LEF's capacitance leaves out coupling, so the estimates carried about
half of the extracted capacitance. The fitted resistance includes the vias
of each route. The mean over all nets is 0.192 fF/um.

This explains both misses of run 017: repair before routing met the slew
limit on wires that routing then took past it, and the worst setup path (lane
2's read pointer to its context gate, 13.7 ns) ran through seven clkbuf_2
wire buffers whose loads had been underestimated.

Fix
---

``set_layer_parasitics`` (flow/checks.tcl) sets the fitted figures with
``set_layer_rc`` in every stage that estimates: placement, the clock-tree
stage, global route and the ECO. The clock wire model (0.6 ohm/um,
0.18 fF/um, calibrated on run 012's routed trees) is unchanged.

At placement, run 018 repaired 7,518 slew and 671 capacitance violations in
its first pass and ended at -0.12 ns setup (run 017: +0.17 ns with the LEF
figures).

2. Clock gate clusters
======================

Cause
-----

In run 017 each clock gate was cloned per 32 registers, with no bound on how
far apart they lay. The leaf nets with clock sinks, read from the routed
database:

================ ===== ======= ======================= ===================
Leaf nets        Nets  Sinks   Median wire (um)        Over 500 um of wire
================ ===== ======= ======================= ===================
gate clones      472   12,967  523                     252
builder's leaves 257   4,253   276                     33
================ ===== ======= ======================= ===================

The widest were the mask registers of u_regs: 32 registers of lane 3's mask
over 1,113 x 539 um, with 3,190 um of wire. The router gives leaf nets the
signal layers, and 284 mm of the leaf wiring lay on met1 and met2 against
60 mm on met3 and met4, so these nets gave the 822 ps of clock-pin slew at tt.

Fix and trials
--------------

A gate's registers are now split until each cluster holds at most a given
number within a given half perimeter. Four settings were tried on run 018's
placement, through the clock-tree stage's own repair at ss (trial runs with
CTS_CLONE_SIZE and CTS_CLONE_SPAN, 4 threads):

====================== ======= ================ ============== ===========
Cluster                Clones  Setup before     Setup after    Utilization
                               repair (ns)      repair (ns)
====================== ======= ================ ============== ===========
32, no bound (run 017) 282     -4.39            -0.05          52%
32 within 300 um       644     -10.00           -0.03          53%
20 within 250 um       950     -12.89           +0.05          53%
16 within 150 um       1,731   -16.75           -0.17          54%
====================== ======= ================ ============== ===========

Each clone is one more load on its gate's enable net, which repair then has
to buffer. 20 registers within 250 um is kept. Clock insertion at the
estimate did not move with the clusters: clk_core 4.59 to 6.14 ns in every
trial, set by the upper tree.

3. clk_fe trunks
================

clk_fe now splits into two trunks at its pin in the middle of the north edge,
one buffer for the sinks west of the pin (1,220) and one for those east of it
(1,216), each at the mean x of its half. Arrivals at the registers, ss,
placement estimate, run 018's placement:

=========================== ======= ======= ======= ======= =======
clk_fe                      Min     10th    Median  90th    Max
=========================== ======= ======= ======= ======= =======
one stage at the pin        2.988   3.088   3.241   3.312   3.545
two trunks                  2.927   2.950   2.983   3.022   3.275
=========================== ======= ======= ======= ======= =======

The clk_core and clk_cfg trees are the same in both (4.08 to 5.56 ns and
2.69 to 4.16 ns at the estimate).

4. Port buffers
===============

Run 017 had 420 ports that met logic with no buffer. The placement stage now
runs ``buffer_ports`` on every input and output (buf_4), with the test ports'
case analysis lifted, and gives the three clock inputs, which buffer_ports
skips, a clkbuf_4 each. The stage stops if any port still meets a cell that
is not a buffer. The chain check follows scan_mode through port buffers to
the scan_out gates.

5. Global route of run 018
==========================

Overflow
--------

With the repair buffers that the fitted estimates call for, the placement of
run 018 overflowed at the mouth of the spine channel, x 1,300 to 1,600 um and
y 1,000 to 1,200 um, above the north-west corner of record buffer 0 and at
the foot of lane 2. The wire buffers in the window x 1,200 to 1,480 um, y 880
to 1,160 um went from 218 (run 017) to 551. Trial global routes of the clock
stage's database, 30 rounds each, no trunk rule:

==================================================== =========
Setting                                              Overflow
==================================================== =========
met3 and met4 0.10 held back, clocks on met3 to met4 243
met3 and met4 0.05                                   229
met3 and met4 0.05, clocks on met2 to met4           147
==================================================== =========

The route stage now holds back 0.05 on met3 and met4 and lets the router
put clock nets on met2 (ROUTE_CLOCK_LAYERS). With overflow left, the router
takes the trunk rule off one net at a time and runs all its rounds again,
about 10 minutes a net, so the rule is off (ROUTE_TRUNK_SPAN = none) and up
to 200 overflows are left to the detailed router (ROUTE_MAX_OVERFLOW). The
stage's own global route kept 186 (11 on met1, 39 on met2, 100 on met3, 36 on
met4). The issue's target of no overflow is missed by this run.

Port budgets at global route
----------------------------

The port budgets count from the mean clock arrival when the SDC is read. The
route stage read it before the global-route estimate existed, and its first
report gave -2.06 ns of setup and -5.44 ns of hold. A session on the clock
stage's database showed the cause: read before the estimate, the ports gave
-1.75 ns of setup (sq_cmd_ready) and -2.96 ns of hold (sq_cmd_data[30]); read
again after it, +0.06 ns and +0.05 ns, as the clock stage had reported. The
route stage now reads the SDC again after each global-route estimate.

Repair before detailed routing
------------------------------

The post-route ECO was tried on run 017's route: it repaired 27,699 slew
violators, and 8,979 new, moved or resized cells cleared 15,803 routed nets.
Its incremental global route took 58 minutes and the detailed router had
120,884 violations after its first round, so the trial was stopped. The route
stage therefore repairs at ss, tt and ff, hold included (0.05 ns margin),
before detailed routing, so that the post-route ECO has little left to do.

The first try repaired on the global-route estimate. With overflow left,
every repeater that repair_design inserted rerouted its nets and recounted the
overflow of the whole grid (a stack read with gdb: ensureWireParasitic, then
GlobalRouter::updateDirtyRoutes, then FastRouteCore::getOverflow2Dmaze), and
the first pass had not ended after 27 minutes. The stage now repairs on the
placement estimate with one wire model for every layer, 1.3 ohm/um and
0.192 fF/um (section 6), and routes globally once after it. On run 018 the
repair took about 3 minutes: 802 slew violations, 711 cells resized and 96
buffers, 38 setup endpoints, 4 hold buffers. The ECO's incremental global
route takes 3 congestion rounds.

Antenna repair at global route
------------------------------

With 136 overflows left after the repair, the route stage's antenna repair
(repair_antennas, 5 rounds, 30% ratio margin) found 2,260 violations, put
722 jumpers on 662 nets and 7,004 diodes in its first round, and then
rerouted 7,130 nets. The reroute runs FastRoute's maze routing over the
congested grid for each update (gdb: repairAntennas, then
GlobalRouter::updateDirtyRoutes, then FastRouteCore::mazeRouteMSMD) and had
not ended after 25 minutes, so the stage was stopped. Run 017, with no
overflow, repaired 2,660 nets down to 1 in the same stage. The route of run
018 was then started again with ROUTE_ANTENNA_ROUNDS = 0 (section 7), which
leaves the antenna repair to the ECO stage after detailed routing.

6. Finding left open: the placement estimate
============================================

Before global routing, wires are estimated from one layer. With the fitted
met2 figures (2.1 ohm/um, which include the vias of short nets), repair at
placement built chains of clkbuf_1 wire buffers: the worst setup path at the
first global route ran through 43 of them from u_regs' read multiplexer to
rdata_q[2]. The mean resistance over all routed nets of run 017 falls with
length: 2.21 ohm/um for nets of 30 to 200 um, 1.58 for 200 to 500 um, 1.26 for
500 to 1,000 um and 1.16 above 1,000 um (capacitance 0.19 fF/um in each
band). A placement figure of about 1.2 ohm/um and 0.19 fF/um was expected to serve
the long nets better. It was found after run 018's clock stage, so the
placement and clock stages of run 018 use the met2 figure, and the route
stage's repair uses 1.3 ohm/um.

A trial (run 019, build/r19, from the flow of commit 73c7fb4 with 1.2 ohm/um
and 0.192 fF/um in every placement estimate) took the block to global route
and stopped there (ROUTE_GLOBAL_ONLY=1). It was worse on every figure, so
the change was not kept:

===================================== ================ ================
Figure                                Run 018          Trial 019
===================================== ================ ================
Setup after placement, ss             -0.12 ns         -0.08 ns
Utilization after the clock stage     53%              54%
Overflow after global route           136              447
Setup at global route, estimate       -2.21 ns         -4.13 ns
===================================== ================ ================

The larger capacitance outweighs the lower resistance: placement repaired
8,164 slew violations against 7,518, and the added cells went to the same
channel mouth.

Not checked here
================

The estimates above are placement estimates at ss. The routed and extracted
figures are in runs/018-eco-signoff.rst.
