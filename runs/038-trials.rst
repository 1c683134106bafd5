.. ----------------------------------------------------------------------------
.. 038-trials.rst
.. Trial 038a: the ECO's second pass on run 036's ECO database
.. ----------------------------------------------------------------------------

==========================================================
Trial 038a: a second ECO pass on run 036's ECO database
==========================================================

Trial 038a ran ``flow/eco.tcl`` of commit 1101bcd with ``ECO_PASS=2`` at
eight threads, in a scratch folder, on run 036's ECO database ``eco.odb``
and its three SPEF files (commit 1cb1d27, runs/036-full-run.rst), with the
same constraints, libraries and settings as the make stage ``eco2``. Since
every stage up to the first ECO pass is the same in commits 1cb1d27 and
1101bcd, this is the second pass that run 038 is to meet. Run 038 itself
(``make signoff`` from an empty build folder on 1101bcd) started at the same
time.

1. Cause
========

Run 036's ECO repairs slew, setup and hold against the SPEF of the routed
nets before its reroute, and against estimates for the nets that it
creates (OpenROAD warns ``EST-0027``, no estimated parasitics). Its repair
reported no slew violation left and hold at +0.05 ns; after its reroute and
extraction, 373 pins were over the slew limit at ss and hold was -0.035 ns
at ff. The second pass starts from that extracted result, so that it
repairs what the first reroute left against the wiring that it left.

2. Figures
==========

From the trial's log (the first block is run 036's result after its ECO,
read again by the second pass)::

    eco: routed database, extracted
      scene                 setup ns     TNS ns   hold ns     TNS ns
      ss_100C_1v60_func       -0.207     -1.878     0.157      0.000
      tt_025C_1v80_func        1.946      0.000     0.003      0.000
      ff_n40C_1v95_func        1.651      0.000    -0.035     -0.035
      ss_100C_1v60_shift      -0.064     -0.124     0.157      0.000
      violators: slew 373, capacitance 1, fanout 0
      hold cells 1749, 17348 um2 of 978031 um2 standard-cell area, 1.77%
    [INFO RSZ-0034] Found 154 slew violations.
    [INFO RSZ-0039] Resized 90 instances.
    [INFO RSZ-0038] Inserted 10 buffers in 121 nets.
    [INFO RSZ-0094] Found 27 endpoints with setup violations.
        final |       0 |      29 |        0 |      0 |     0 |    +0.0% |    0.006 | ...
    [INFO RSZ-0046] Found 22 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    eco: 169 cells new, moved or resized, 362 routed nets cleared, 0 changed clock trunks keep their wires
    eco: detailed route                 508 s
    eco: antenna round 1, 1 diodes on 1 nets
    eco: 0 nets with antenna violations, 1 repair rounds
    eco: after the ECO, extracted
      scene                 setup ns     TNS ns   hold ns     TNS ns
      ss_100C_1v60_func       -0.258     -1.461     0.251      0.000
      tt_025C_1v80_func        1.946      0.000     0.087      0.000
      ff_n40C_1v95_func        1.651      0.000     0.051      0.000
      ss_100C_1v60_shift       0.077      0.000     0.251      0.000
      tt_025C_1v80_shift       6.230      0.000     0.087      0.000
      ff_n40C_1v95_shift       8.723      0.000     0.051      0.000
      violators: slew 196, capacitance 0, fanout 0
      hold cells 1770, 17497 um2 of 978670 um2 standard-cell area, 1.79%

=========================== ================= =================
Figure                      After pass 1      After pass 2
                            (run 036)         (trial 038a)
=========================== ================= =================
setup, func, ss             -0.207 ns         -0.258 ns
setup, shift, ss            -0.064 ns         +0.077 ns
hold, ss / tt / ff          +0.157 / +0.003 / +0.251 / +0.087 /
                            -0.035 ns         +0.051 ns
slew pins (ECO's count)     373               196
capacitance pins            1                 0
hold cells                  1.77%             1.79%
pass time                   3,594 s           1,434 s
=========================== ================= =================

The ECO's own count is over every scene; sign-off's figures for run 038
are in its record.

3. What the second pass leaves: the burst queue's die positions
===============================================================

The functional setup paths that both passes leave run from a channel's
token counter of the burst queue to the die-position registers and the
lanes' clock-gate enables (27 endpoints before the second pass). The worst
after it, from the trial's ``reports/eco2_setup.rpt`` (ss, func; cell
positions in um read from ``eco2.odb``)::

    u_burst_seq.g_channel[3].token_q[0]_reg/CLK     5.60  (leaf behind clock_pad14261, 0.42 ns)
    _40371_  or3_4   (2062, 1077)   7.33
    _40372_  nor2_8  (2044, 1099)   7.60
    wire5012 .. wire5004, 9 buffers to (729, 1121)      10.32
    _29802_ o211ai_4 (643, 1093) .. _29806_ nand3_4 (617, 1093)  11.85
    wire1035 .. wire1030, 6 buffers to (1872, 1151)     14.00
    _36888_  nor2_8  (2067, 1167)   14.28
    wire920 .. wire911, 10 buffers to (655, 1061)       17.18
    _36918_  o21ai_0 (425, 1015)    18.02
    u_burst_seq.die_position_q[3][2]_reg/D            slack -0.26

The path crosses the die three times in one clk_core cycle, through 25 of
the placement repair's buffers (0.28 to 0.35 ns each). The burst queue's
shared command stage (command, lookup, die position and fetch registers)
stands at x 230 to 620 um, while each channel's token counter stands beside
its lane (channel 3 at x 2,030 to 2,070 um): ``busy[c]``, the token counter
not zero, feeds the shared command stage's discard and accept, and the
accept is decoded again beside channel 3. Both passes resize the buffers
and gates on it; the second pass's estimate reached +0.006 ns and its
reroute left -0.258 ns. The repair cannot remove the crossings; they are
set by where the shared stage and the channels stand, and by the
combinational path from a channel's counter to the shared stage. The
east gate ``_36888_`` (nor2_8 at 2067, 1167 um) takes the accept term from
the west (``net1029``, behind ``wire1030``) and ``_08816_``, driven by
``_21044_`` at (2066, 1085) um beside channel 3's ``flush_seen_q`` register,
whose flush clears the channel's die positions, so the accept comes east
to meet it and goes west again to the die-position registers. This path
class is listed as open in signoff/pending and runs/038-full-run.rst with
its cause.

4. Trial 038b: registered copies for the shared stage, to placement
===================================================================

Trial 038b is commit 350a705 on branch ``burst-shared-copies`` (not on
main): the burst queue's shared stage (command check, die state, open-page
flush copy, fetch queue, accept and running state) reads registered copies
of each channel's flush and busy state, ``flush_cmd_q`` loaded beside
``flush_seen_q`` from the same lane-side register, and ``busy_cmd_q``
loaded with ``token_d != 0``, the token counter's next value. Both reset
to zero with the registers that they copy, so by construction each equals
its original in every clk_core cycle after reset; no tool has proven
that equality, and the bench does not look at it. The channel's own logic
keeps ``flush_seen_q`` and ``busy``. Synthesis keeps both copies (40,455
cells; the four ``flush_cmd_q`` registers carry a keep attribute so that
they are not merged with ``flush_seen_q``).

Run in the branch's own checkout from an empty build folder, at four
threads: ``signoff run signoff/fce.toml --only design,bench,coverage``
passed (bench 18 of 18 runs, coverage 5 of 5 items); equiv, structure and
crossings need a final database and did not run. The test command's
function checks (``--only lock,design,bench,coverage,mutants``) then passed
design, bench, coverage and mutants (2 of 2 items), with the three
survivors of main (lane 2's context gate clock inverted, ``core_up_q`` held
in reset, ``slot_seed_q`` never loading; design review, section 2); lock
was not applicable in that checkout, which has no locked limits beside it.
``make
build/fce/place.odb THREADS=4`` then placed it. Both placed databases,
run 038's (main, 1101bcd) and the trial's, were timed at ss in func with
the placement estimate and ideal clocks (``estimate_parasitics
-placement``, the 400 worst endpoints):

================================== ============== ==============
Figure at the placement estimate   run 038        trial 038b
================================== ============== ==============
place stage's worst slack          -0.35 ns       -0.20 ns
worst burst-queue endpoint         -0.35 ns       +0.11 ns
                                   (channel 3     (channel 2
                                   occupancy_q)   occupancy_q)
die-position registers among the   yes (+0.81 to  none
400 worst endpoints                +0.90 ns)
endpoints over at the estimate     38             33
================================== ============== ==============

The trial's worst endpoints are lane 3's discard register (-0.20 ns) and
the drain's read pointer behind dma_rec_ready (-0.15 ns). Trial 038b has
not been routed or taken through a full run; it is the candidate for the
next full run.
