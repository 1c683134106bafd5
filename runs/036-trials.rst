.. ----------------------------------------------------------------------------
.. 036-trials.rst
.. Trials 036a to 036d: the ECO's rerouted nets sent round, and the split clock
.. leaf kept far from its registers
.. ----------------------------------------------------------------------------

==========================================================
Trials 036a to 036d on run 032's databases
==========================================================

Each trial ran in a scratch OpenROAD session at eight threads on a copy of
run 032's databases (commit 944fc9e): its ECO database ``eco.odb`` (routed,
before fill) for trials 036a to 036c, and its route database ``route.odb``
for trial 036d, which ran ``flow/eco.tcl`` of commit 1cb1d27 up to its
legalization. Wire lengths were read by decoding each net's routed wire
(``odb::dbWireDecoder``, the sum of the path segments), the cells' span as
the spread of the centres of the net's cells in x plus that in y, and the
guides from the database, where the route stage and the ECO leave them.

Commit 1cb1d27 carries the changes of trials 036c and 036d; runs 036 and
037 take it through full runs.

1. Cause: the ECO's incremental global route sends short nets round
===================================================================

Run 032's worst functional path (-4.721 ns at ss, runs/032-full-run.rst)
runs through ``_18814_`` and ``_18820_``, whose cells stand 29 by 8 um and
30 by 16 um apart. In run 032's route database their wires were 19.7 and
37.5 um long, on guides over 21 by 7 um. In its ECO database they are 578.3
and 414.7 um long, and their guides, written by the ECO's incremental global
route, cover 145 by 172 um and 90 by 138 um: the detailed router followed
the guides. The ECO database holds 37 nets with more than twice their
cells' span plus 100 um of wire; the route database 16.

Guides of ``_18814_`` in the ECO database (layer, box in um; the first of
21)::

    met1 641.7 1028.1 648.6 1035.0
    met2 641.7 1028.1 648.6 1041.9
    ...
    met4 641.7 1124.7 648.6 1152.3
    li1  641.7 1145.4 648.6 1152.3

A new incremental global route in a session of its own does not route a net
whose wire alone was removed (``Routed nets: 0``), so the net keeps the
guides that it has.

2. Trial 036a: the 37 nets routed again with their guides (not taken)
=====================================================================

The wires of the 37 nets removed and the detailed router run on them with
the rest of the wiring in place: 703 violations in the first round, none
after 6 rounds (503 s), and each net came back as long as before
(``_18814_`` 580.0 um, ``_18820_`` 413.8 um); 37 such nets after it.

3. Trial 036b: the 37 nets' guides replaced by their cells' box (not taken)
===========================================================================

Each of the 37 nets' guides replaced by the box of its cells, 10 um wider on
each side, on li1 and met1 to met4, not aligned to the global-route grid:
1,239 violations in the first round, 406 after 7 rounds, most on met3 and
met4 (432 after the fourth: 108 spacing and 81 shorts on met3, 54 and 54 on
met4). Stopped.

4. Trial 036c: short nets' guides replaced, on the grid (taken)
===============================================================

Only the 11 nets whose cells fit in 80 by 80 um; the box aligned to the
global-route grid (6.9 um, from the die's corner) on met1 to met4, and on
li1 only the grid cells under each of the net's cells. The long nets kept
their wires. 70 violations in the first round, none after 4 (445 s).

===================================================== ========== ==========
Net (cells' span)                                     036a (um)  036c (um)
===================================================== ========== ==========
``_18814_`` (31.7 um)                                 580.0      36.3
``_18820_`` (40.5 um)                                 413.8      51.7
``_18804_`` (16.7 um)                                 234.4      23.1
``_05741_`` (57.9 um)                                 512.6      76.0
``u_summary.g_channel[3].g_die[0].over_lo_q[4]``      676.9      29.7
  (32.8 um)
``net16381`` (50.7 um)                                406.2      62.0
===================================================== ========== ==========

The 26 nets left over the limit are the long ones that the trial did not
touch. ``flow/eco.tcl`` of commit 1cb1d27 applies the rule of trial 036c to
every signal net without a port that the ECO's incremental global route
routed: a net whose guides exceed its cells' box by more than 50 um on a
side and whose cells fit in 80 by 80 um gets the box as its guides before
the detailed route. On run 032's ECO database, with no wire removed, that
rule finds 107 nets whose stored guides exceed their cells' box by more than
100 um in either direction, long nets among them.

5. Trial 036d: the split leaf moved to its part (taken)
=======================================================

Run 032's clock-pin slew at tt (174.32 ps on 6 pins) came from
``clkbuf_3_7__f_cfg_clk_regs``: the ECO split its net and put the copies at
the centre of their registers, but the leaf itself stayed at (1,236.0,
933.0) um with the first part's six registers at y 1,001 to 1,031 um. The
ECO of commit 1cb1d27 moves each split leaf to the centre of the part it
keeps, with its padding cell where the pad drives that leaf alone, and lets
legalization place both. On run 032's route database: 75 leaf nets split,
78 leaf buffers and pad copies, 75 leaves moved; ``clkbuf_3_7__f_cfg_clk_regs`` legalized at
(1,321.1, 1,020.0) um, among its registers. The slew that it gives is read
after the full run's route (runs 036 and 037).
