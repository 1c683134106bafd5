.. ----------------------------------------------------------------------------
.. 013-clock-tree.rst
.. Clock gates cloned to their registers, free leaves padded
.. ----------------------------------------------------------------------------

=========================================================
Runs 013 to 016: Clock trees built from cloned gates
=========================================================

Run 012 routed clk_core at 7.78 ns of insertion and 3.35 ns of skew (ss,
extracted). The clock-tree stage was rebuilt in four trials on the netlist of
commit 8a71a8f, which retimes the clk_core reset by region. Each trial ran the
clock-tree stage alone on a placed database, and each was judged at the
placement estimate with one slow-corner session.

Causes in run 012
=================

The routed tree of run 012 was taken apart stage by stage, one corner per
session. Its slowest sink, a register of the channel-3 burst queue, split as
follows::

    no clock wire                       2.29 ns
    + the flow's clock wire estimate    1.20 ns
    + routed capacitance per um         1.77 ns
    + routed resistance per um          0.51 ns
    + the routes themselves             2.01 ns   (7.78 ns routed)

The flow estimated clock wires as met4, at 0.076 fF/um and 0.157 ohm/um. The
routed clock nets carried 0.19 to 0.22 fF/um and 0.45 to 2.15 ohm/um, and
78% of the leaf wiring lay on met1 and met2. Each of the 192 clock gates had
a root buffer and a row of leaf buffers below it (1,667 buffers for 12,653
registers), and 16 gates stood 600 to 1,000 um from their registers. The tree
builder padded the free branches with four delay buffers (1.06 ns) to match
the deeper gated ones.

Changes
=======

Each gate is now split into clones that serve a cluster of at most 32
registers, found by halving the register group along its wider spread. A
clone drives one clkbuf_16 at its cluster's centre, and the gate stands
beside it. The tree builder gets only the root nets, so no gated net gets a
tree of its own. A gate alone was too weak for a leaf: driving 23 registers,
sdlclkp_4 gave 0.84 ns of slew at ss (run 013, first trial).

Gated registers then arrived one gate delay (0.47 ns) after the free ones.
Each free leaf that is more than 0.15 ns early gets a delay stage, and each
stage keeps the cell, out of clkbuf_2 to clkdlybuf4s50_2, that brings its
registers' mean arrival closest to the median gated register. A first version
stepped the cells pass by pass and oscillated, and a stage put in with
insert_buffer -net took every load of the net, not only the leaf. Tree
buffers that drive registers beside other clock cells hand their registers to
a leaf buffer of their own, and each SRAM clock pin has a leaf buffer beside
the macro, behind a copy of its launching register's delay stage.

The clock wire model of the stage is now 0.6 ohm/um and 0.18 fF/um, between
the routed trunk and leaf figures. The estimates below use it from the third
row on.

Results
=======

Arrivals at the register clock pins, slow corner, placement estimate, are
given below. Run 015 is given as its change against run 014.

===== ========================================= ============ =========== ===========
Run   Change                                    clk_core     clk_cfg     clk_fe
                                                (ns)         (ns)        (ns)
===== ========================================= ============ =========== ===========
013   clones with leaf buffers, met4 model      2.42 - 3.69  1.76 - 2.58 2.03 - 2.25
013   same, 0.9 ohm/um and 0.2 fF/um, stepped   3.69 - 8.68  3.07 - 4.04 2.43 - 2.61
      padding stacked on tree buffers
013   padding chosen per leaf                   3.06 - 6.23  3.19 - 3.76 2.33 - 2.48
014   mixed tree buffers split, SRAM leaves,    3.92 - 4.66  2.50 - 3.36 2.22 - 2.58
      queues in the lane fences
015   buffers 400 um apart (014 placement)      +0.15 to 0.3
016   table block lowered                       3.85 - 4.56  2.50 - 3.19 2.24 - 2.56
===== ========================================= ============ =========== ===========

In run 016 the gated clk_core registers spread from 3.85 to 4.56 ns (median
4.33) and the free ones from 4.07 to 4.50 ns (median 4.28), so the offset
between gated and free branches is gone. clk_cfg stays on the early side of
clk_core, and clk_fe is inside its 3.0 ns and 0.5 ns targets at the
estimate.

clk_core misses its 3.5 ns insertion target by about 1 ns at the estimate. The
slowest path of run 014 shows where it goes::

    u_clk_core_mux.u_cell/X   mux2_8      0.435 ns
    core_clk_spine/X          clkbuf_16   0.513 ns
    clkbuf_0_core_clk/X       clkbuf_16   0.553 ns
    clkbuf_2_1_0_core_clk/X   clkbuf_16   1.032 ns   16 loads, 0.73 pF, 1.10 ns slew
    clkbuf_leaf_10_core_clk/X clkbuf_16   0.812 ns
    clock gate clone/GCLK     sdlclkp_4   0.340 ns
    leaf buffer/X             clkbuf_16   0.298 ns   28 registers

The plan's derivation took about 0.45 ns a stage with long spine segments at
0.15 fF/um. With the calibrated wire model, the builder's second level of the
gates' tree drives 0.73 pF and takes 1.03 ns, and the stage after it loses
about 0.4 ns to the slow edge. Putting buffers 400 um apart (run 015) added
stages and made the tree later still.

Not checked
===========

These are placement estimates at ss only. The routed and extracted figures,
the tt and ff corners and the clock-pin slew at tt come from the routed runs.
