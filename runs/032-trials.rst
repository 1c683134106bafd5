.. ----------------------------------------------------------------------------
.. 032-trials.rst
.. Trials 032a to 035: the clock tree's upper nets, the ECO's leaf split, and
.. the placement repair's repeater chains
.. ----------------------------------------------------------------------------

==========================================================
Trials 032a to 035 on run 031's database
==========================================================

Each trial ran on a scratch clone with a copy of run 031's build folder up to
the stage that it changes, at eight threads, so that the stages before it
are run 031's own (the stamps matched). The figures are those of the
placement or tree stage's own estimate unless a section says otherwise.
Clock-pin slew and latency at the tree stage were read by a scratch
OpenROAD session on the stage's database: the slow-corner library, the
functional constraints, propagated clocks and the tree stage's wire model
(``estimate_parasitics -placement``), over every input pin of a clock net
and every register clock pin.

Commit 944fc9e carries the changes of trials 032b and 032c and the size-2
repeaters' exclusion; run 032 takes it through a full run
(runs/032-full-run.rst). Trials 032a, 033, 034 and 035 were not taken.

1. Cause: slew on the clock tree's upper nets
=============================================

Run 031 signed off with 452 pins over the 0.5 ns slew limit at ss. Of the
564 pins in its slow-corner slew report, 95 were inputs of clk_core leaf
buffers, 118 antenna diodes on the same nets, 20 padding delay cells and
112 SRAM pins; the worst clock pins read 1.13 to 1.29 ns
(``clkbuf_leaf_92_core_clk/A``). The tree stage's own report already showed
them::

    max slew
    u_record_buf0.u_bank0_gate.u_cell_clone_1/CLK    0.50    0.86   -0.36 (VIOLATED)
    clkbuf_leaf_98_core_clk/A               0.50    0.86   -0.36 (VIOLATED)
    clkbuf_3_0__f_core_clk/X                0.50    0.85   -0.35 (VIOLATED)

The builder spaces buffers by distance (800 um, ``-distance_between_buffers``),
not by the slew limit, so a level-3 buffer such as ``clkbuf_3_2__f_core_clk``
drove 20 leaf buffers and 595 fF (0.95 ns for its stage at ss, routed).

2. Trial 032b: upper nets split by place (taken)
================================================

Change (``flow/cts.tcl``, after the builder): each clock net that drives only
clock cells and shows more than 0.35 ns at a sink is split, its sinks sorted
along the wider spread and dealt into as many parts as the slew is multiples
of 0.35 ns, with a clkbuf_16 at the centre of each part; two rounds.
Routed slews on these nets were 1.3 to 1.5 times the estimate in run 031,
hence 0.35 ns against the 0.5 ns limit.

============================= ================ ================ ================
At the tree stage's estimate  run 031          trial 032b       run 032
============================= ================ ================ ================
clock pins over 0.5 ns        140 (0.857 ns)   2 (0.523 ns)     2 (0.523 ns)
upper nets split, buffers     --               44, 93           38, 81
clk_core register clock pins  3.959-5.644 ns   4.754-6.338 ns   4.754-6.338 ns
clk_cfg register clock pins   3.050-3.949 ns   3.480-4.790 ns   3.480-4.790 ns
clk_fe register clock pins    2.915-3.263 ns   2.915-3.556 ns   2.915-3.263 ns
setup func after repair       -0.00 ns         +0.03 ns         +0.03 ns
hold buffers (func, shift)    677, 8           787, 91          775, 101
============================= ================ ================ ================

Run 032's column is the committed form, which leaves clk_fe as built: its
upper nets routed within the limit in run 031 (only its two trunk inputs,
driven by the root mux, did not), it has the tighter 3.0 ns insertion target,
and the split took its latest arrival 0.29 ns later. The split adds about
0.7 ns to clk_core and 0.8 ns to clk_cfg at the estimate; the insertion
targets were missed before it (runs/031-full-run.rst).

Also tried, on run 031's tree (not taken): ``repair_clock_nets
-max_wire_length 300`` inserted 205 repeaters in 57 nets, left no clock pin
over 0.5 ns (worst 0.275 ns), and took clk_core's latest pin from 5.644 to
8.444 ns, clk_cfg's from 3.949 to 5.674 ns and clk_fe's from 3.263 to
4.133 ns.

3. Trial 032c: the ECO's leaf split (taken)
===========================================

Cause: in run 031, 12 register clock pins read 228.95 ps at tt (limit
150 ps) behind ``clkbuf_3_7__f_cfg_clk_regs_split_1``, the ECO's copy of a
clk_cfg leaf. The copy stood beside the leaf at (1,236.0, 938.4) um and
drove six registers at x 1,431 to 1,468 um and y 1,001 to 1,029 um: 142 fF
of wire, 0.09 ns of slew at its output and 0.19 ns at the registers (tt,
extracted). Both buffers hung on one padding cell ``clock_pad14084``
(clkdlybuf4s50_2).

Change (``flow/eco.tcl``): the copy stands at the centre of its registers;
where a padding delay cell drives the leaf, the part gets a copy of that
cell beside the leaf's copy, driven from the pad's own input, so that the
tree buffer ahead of the pad, not the delay cell, drives the long wire (the
fault of run 025's centred copies).

Trial: the ECO on run 031's routed database, stopped after the split::

    eco: 78 clock leaf nets over 120 ps at tt split, 85 leaf buffers and pad copies added
    split cell clkbuf_3_7__f_cfg_clk_regs_split_1 sky130_fd_sc_hd__clkbuf_16 1457433 1015920 A=clkbuf_3_7__f_cfg_clk_regs_split_1_pad_net
    split cell clkbuf_3_7__f_cfg_clk_regs_split_1_pad sky130_fd_sc_hd__clkdlybuf4s50_2 1453293 1015920 A=clknet_0_cfg_clk_regs

Seven of the 78 split leaves hang on a padding cell. The slew that the
change gives is read in run 032.

4. Size-2 repeaters out of the route and ECO repairs (taken)
============================================================

Run 031's worst shift path (-0.899 ns) passed ``wire16152``, a clkbuf_2 that
the ECO's design repair put on rst_fe_n's net; after rerouting it drove
170 fF with 1.40 ns of slew at ss. Before the ECO the path read -0.498 ns.
The ECO and the route stage's second repair now keep buffers of size 1 and
2 out, as the ECO already did for size 1. Not tried apart from run 032.

5. Repeater chains from the placement repair (not taken)
========================================================

Cause: the electrical repair at placement splits a spread net's loads while
it walks the net's Steiner tree from the far end, one repeater each time the
load behind it reaches the limit, so loads along a line give a chain. A
scratch session on run 031's placement counted, over every signal net driven
by a cell that the repair did not insert, the longest run of repair buffers
(``wire*`` and ``load_slew*``) below it::

    depth 0: 37292   depth 5: 227   depth 10: 18   depth 15: 3   depth 20: 2
    depth 1: 3233    depth 6: 174   depth 11: 13   depth 16: 1   depth 21: 2
    depth 2: 544     depth 7: 75    depth 12: 5    depth 17: 1   depth 22: 2
    depth 3: 273     depth 8: 57    depth 13: 4    depth 18: 2
    depth 4: 169     depth 9: 31    depth 14: 3    depth 19: 2

The write enable of one entry of lane 3's buffer (``_15408_``, 70 loads
over 593 x 122 um) had 48 repair buffers, 20 in a row: about 6 ns of run
031's worst shift path.

============================ ========== =========== =========== ===========
Placement stage              run 031    trial 032a  trial 033   trial 034
============================ ========== =========== =========== ===========
change                       --         sizes 1, 2  chains      one wire
                                        left out    rebuilt as  model, 1.3
                                                    trees       ohm/um
buffers, first repair        12,754     12,689      12,754 and  14,158
                                                    2,111 more
                                                    in the
                                                    second
chain on ``_15408_``         20         17          --          --
nets with 6 or more in a row 395        --          98 (max 21) 549
setup func at placement      -0.35 ns   -0.15 ns    -0.23 ns    -0.39 ns
setup func after the tree    -0.00 ns   -0.21 ns    -0.50 ns    not run
shift before and after its   -1.07,     -1.85,      -0.52,      not run
repair at the tree stage     +0.08 ns   +0.07 ns    +0.14 ns
hold buffers (func, shift)   677, 8     894, 89     908, 150    not run
============================ ========== =========== =========== ===========

Trials 032a and 033 ran with trial 032b's upper-net split (032a with clk_fe
included, 033 without), so their tree-stage figures compare with trial
032b's (+0.03 ns, 787 and 91 hold buffers) rather than run 031's.

- Trial 032a kept buffers of size 1 and 2 out of both placement repairs.
  The chain on ``_15408_`` went from 20 to 17 and the buffer count hardly
  moved: the repeater's size does not set the chain's length.
- Trial 033 removed the repair buffers of each net with six or more in a
  row (395 nets, 5,050 buffers) and built a tree in their place: loads
  halved along the wider spread until a group holds at most 12 within
  120 um, a buf_8 at each group's centre, the groups grouped again with a
  buf_16 each (4,653 buffers). Shift improved at the tree stage, but the
  second repair filled the long wires between a tree's levels with 2,111
  repeaters, and the worst functional path after the tree,
  ``u_burst_seq.command_q[27]`` to ``u_burst_seq.g_channel[3].occupancy_q[3]``
  (-0.50 ns), passed 20 of them, 0.22 to 0.33 ns each, ahead of a tree's top
  buffer at the centre of far loads.
- Trial 034 gave the placement and tree stages the route stage's single
  wire model (1.3 ohm/um and 0.192 fF/um, against the fitted met2 figures of
  2.1 ohm/um and 0.168 fF/um). The higher capacitance made more load
  splits: 14,158 buffers and 549 nets with six or more in a row. Stopped at
  placement.
- Trial 035 ran the first placement repair with ``-pre_placement`` (the
  repair's gain-based buffering by fanout, which refuses placement
  parasitics, EST-0104, so it ran without them) and the second repair on the
  legal placement as before. The first repair put 4,166 buffers in 5,122
  nets, the second 7,451 in 5,964; 183 nets kept six or more repair buffers
  in a row (at most 21, on a 2-load net). Setup at placement -0.59 ns;
  after the tree (with the committed upper-net split) -0.16 ns in func,
  -1.23 ns and 0.00 ns in shift before and after its repair, 740 and 261
  hold buffers.

None of the three shortened the worst paths at the tree stage in both
modes, so the placement repair is unchanged. What is left is a weakness of
the flow: the repair's chains stay, and the shift paths from the reset pins
through them are open (runs/032-full-run.rst).
