.. ----------------------------------------------------------------------------
.. 027-full-run.rst
.. Run 027: no clock trunk rule, the ECO's leaf-split copy beside its leaf
.. buffer, and no size-1 repair buffers
.. ----------------------------------------------------------------------------

==========================================================
Run 027: Full run through sign-off
==========================================================

Run 027 is ``make signoff RUN=027 THREADS=8`` on commit 61efb93 (flow of
e791504), from an empty build folder. It ran over two sessions: the stages
from synthesis to the views in the first, then the sign-off command and the
project's own scripts in the second, on the same build folder and commit.

The machine was replaced after the run, and its build folder with it: the
routed database, the reports and the layout picture of run 027 are gone.
The figures below were read from its logs and reports (``eco.log``, the
sign-off command's summary and its check reports, ``own_scripts/``) before
that, and written down then; no picture of this run is committed.

1. Stage times (eight threads)
==============================

============== ===================================================
Stage          Time
============== ===================================================
route          3,613 s
ECO            3,794 s
finish         320 s
views          about 12 min
sign-off       about 70 min (the command's checks at every corner)
============== ===================================================

2. ECO
======

From ``eco.log``:

=================================== ================= =================
Figure (extracted)                  before the ECO    after the ECO
=================================== ================= =================
setup at ss, func                   -0.408 ns         -0.214 ns
setup at ss, shift                  -1.823 ns         -0.489 ns
hold at ss                          not written down  +0.133 ns
hold at tt                          -0.074 ns         +0.048 ns
hold at ff                          -0.054 ns         +0.033 ns
slew pins at ss                     not written down  886
capacitance pins at ss              not written down  4
hold cells                                            1,049 (1.07% of
                                                      cell area)
=================================== ================= =================

- 24 clock leaf nets split at 130 ps of clock-pin slew at tt.
- 159 diodes before the reroute; antenna rounds 1 to 3 met 41, 2 and 1
  pins (about 11 to 12 min each) and stopped on the repeated pin.
- No trunk net (the trunk rule is off since e791504).

3. Sign-off command
===================

SIGNOFF FAIL. Passed: lock, design, size, structure, bench, equiv, grid,
crossings, coverage, placement, corners, macros, exceptions, sdc,
constrained, power, gatesim, ir, mutants, rtl, goals. Routing, DRC, LVS and
parasitics were clean: the command reported that nothing failed under their
pending rows and asked for the rows to be removed (they are).

Open, each at its cause where one was found:

- **antenna**: 1 net, net7521 (load_slew7522, buf_6, to wire7521, buf_12,
  and the SCD pin of ``u_regs.g_lane_config[2].mask_lo_q[10]``), met1
  side-area ratio 515.89 against 400. The flop is flipped, so its SCD pin is
  at its far side (x about 1,540.77 um) from its origin (x about
  1,536.86 um). The ECO put its four diodes at the origin; the router joined
  them to a met1 piece of the net from 1,486 to 1,540.77 um, while the SCD
  pin sat on a 116 um met1 piece of its own (1,540.77 to 1,656.23 um) with
  no diffusion on it. Fix (c54684d): each diode is put beside the pin that
  the check names.
- **slack**: setup at ss -0.225 ns in func (input ``dma_rec_ready`` to
  ``u_drain.rd_ptr_q[7]``, 15 endpoints, TNS -1.162 ns: the port budget's
  reference pin arrives at 5.31 ns through lane 3's slot gate, the capture
  clock at 4.66 ns through the register block's tree, and the data runs a
  long chain of wire buffers) and -0.489 ns in shift (``rst_core_n`` to
  ``u_lane3.scr_req_index_q[4]``, 23 endpoints, TNS -3.574 ns). Hold
  passed at every corner.
- **clocks**: clock-pin slew at tt 151.11 ps on 3 pins
  (``u_burst_seq.send_ctx_q[281]`` among them; limit 150 ps). The port
  skew check passed. Change (c54684d): leaves are split above 120 ps.
- **electrical**: slew at ss on 886 pins (worst ``_37234_/A2``, 3.18 ns:
  net ``_18340_``, 22 um between its pins, routed 504 um round a detour after
  the ECO), 210 at tt, 32 at ff; capacitance at ss on 4 pins
  (``_37233_/Y``, o21ai_0, 104.5 fF; ``wire15838/X``, 196 fF). Of the 445
  violating nets, a scratch parse of the routed DEF found 32 routed more
  than three times their pin box's half perimeter, and 92 long repeater nets
  routed about 2 to 2.5 times it (``net7807``: clkbuf_16 ``wire7808``,
  603 um half perimeter, 1,555 um routed); 130 nets were short and 191 were
  not matched by the parse. The ECO's ``repair_design`` runs with the
  routed parasitics read from SPEF, and the nets that it makes or changes
  get only the estimate (the log's EST-0027); it does not see the router's
  detours. Not changed in a full run yet.
- **record**: cell area 9.57e5 against 8.12e5 um2, excepted endpoints
  14,992 against 15,476, power 130.76 against 124.88 mW, and setup differ
  from the recorded run.

4. Project's own scripts
========================

Seven of eight passed (hold report, floorplan, scan chains, scan flush,
reset simulation, pin order, hand-off figures). The clock report failed:

============ ===================== =====================
Clock        ss insertion / skew   tt skew
============ ===================== =====================
clk_core     5.854 / 1.685 ns      0.932 ns
clk_cfg      3.964 / 0.795 ns
clk_fe       2.985 / 0.365 ns
============ ===================== =====================

The latest clk_core pin is ``u_record_buf3.u_macro/clk1``. Limits: 3.5 ns
and 0.7 ns for clk_core and clk_cfg, 3.0 ns and 0.5 ns for clk_fe.
