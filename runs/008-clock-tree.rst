.. ----------------------------------------------------------------------------
.. 008-clock-tree.rst
.. Clock trees from the stock builder to the spine
.. ----------------------------------------------------------------------------

=========================
Run 008: Clock trees
=========================

``flow/cts.tcl`` was run on copies of the placed database in build/be/, first
with stock tree-builder settings (chosen buffer list and clustering only) and
then with the spine, macro and gate handling that the script now has.
Insertion delay and skew are from ``scripts/clock_report.py --estimate``
(placement parasitics, no OCV derate, active edge of each sink, SRAM clock
pins included), and hold from ``scripts/hold_report.py --estimate``.

The stock run gave::

    FAIL  clk_core  ss_100C_1v60   insertion     4.851    3.50  16410 (12), u_record_buf1.u_macro/clk0
    FAIL  clk_fe    ss_100C_1v60   skew          0.642    0.50  2432 (0), ...

    Startpoint: u_record_buf1.csb0_q_reg
         1    0.19    0.79    0.69    0.69 ^ clk_core (in)
         2    0.05    0.41    0.85    1.55 ^ u_clk_core_mux.u_cell/X (sky130_fd_sc_hd__mux2_2)

The tree builder had moved the three root muxes from their pins to the middle
of their sinks (clk_core's to 1,335 x 1,055 um), so the port drove 1.3 mm of
wire at 0.79 ns of slew. It also put the SRAM clock pins and the 220 clock
gates on a second tree and padded it with up to eight delay buffers, which
made the SRAM clock pins the latest sinks of clk_core.

The script now fixes each root mux beside its pin and sizes it to mux2_8,
so that it drives the first spine segment itself. clk_core then runs along
the south strip to a clkbuf_16 at the foot of the channel between the tables
and the record block (1,110 x 150 um), from which the tree builder takes it.
The SRAM clock pins are taken off before the tree is built and hung on the
leaf of the register that launches into each chip select. The clock gates
are sized from sdlclkp_2 to sdlclkp_4, clusters were narrowed to 30 sinks
within 100 um for clk_fe's sake, and clk_cfg gets clkbuf_8 stages after its
spine until its latest sink is within 0.15 ns of clk_core's earliest. Hold is
repaired in a second session with the shift constraints alone, because one
session that held both modes reported port budgets that neither mode has
(-2.45 ns of hold where each mode alone had none below -0.76 ns).

The figures at the slow corner are given in the table below. The first two
columns are on the placement of run 005 (DIES 4), the last on that of run
007.

====================== ============ ============ ============
Figure (ss_100C_1v60)  Stock        Spine, first Spine, final
====================== ============ ============ ============
clk_core insertion     4.851 ns     3.901 ns     3.750 ns
clk_core skew          0.649 ns     0.739 ns     0.708 ns
clk_cfg insertion      2.862 ns     3.035 ns     2.968 ns
clk_cfg skew           0.197 ns     0.132 ns     0.140 ns
clk_fe insertion       2.635 ns     2.271 ns     2.433 ns
clk_fe skew            0.642 ns     0.530 ns     0.497 ns
Hold buffers           927          949          926
Hold-cell area         1.05%        n/a          1.20%
Worst hold, shift      n/a          -0.762 ns    +0.050 ns
====================== ============ ============ ============

At tt and ff every clock is within its limits. The stage took 6.4 minutes on
eight threads (4.0 for the tree and functional repair, 2.4 for the shift
repair). The functional setup slack after repair is +1.25 ns and hold +0.05
ns at both corners; with the spine's first version ``hold_report.py`` failed
in shift on the crossing pointers (-0.762 ns), which is what the second
session is for.

clk_core still misses 3.5 ns and 0.7 ns. The latest branch without any of
the tree builder's padding is the burst sequencer's send gate: 2.08 ns to
the gate's clock pin and 1.37 ns from there to its 137 registers, 3.45 ns in
all. The builder balances each gate's clock pin against the free registers
as if nothing hung below the gate, then pads the other gated branches (0.73
ns before the summary counters' gates) to 3.75 ns. Taking that padding out
branch by branch was tried on a copy: it brought the latest sink to 3.64 ns
but spread the sinks to 0.80 ns, so it was left out. Closing the limit
needs the gated branches shallower, for example the gates beside their
registers and the lanes placed under their pins, where the plan puts them.

Not checked here: anything on routed parasitics.
