.. ----------------------------------------------------------------------------
.. dies-trial.rst
.. Trial synthesis for the number of dies per channel
.. ----------------------------------------------------------------------------

Dies per channel from trial synthesis
=====================================

The full RTL of commit 8e7112b was synthesized with the flow's synthesis script
(``make dies-trial DIES=N``, which edits a copy of the package in build/ and
maps to sky130_fd_sc_hd at ss_100C_1v60) for four values of ``DIES``. The
counts are taken from the ``stat`` report of each run.

The results are given in the table below.

==== ====== ============ =====================
DIES Cells  Area (um2)   Distance from 37,000
==== ====== ============ =====================
2    38,973 520,000      +1,973
3    41,508 551,000      +4,508
4    44,249 584,000      +7,249
8    51,277 685,000      +14,277
==== ====== ============ =====================

Each extra die adds about 2,600 cells: a 64-bit randomizer state, the
codeword count, segment flags and page fields in each lane, the queued
position in the sequencer, and four 32-bit summary counters per channel.
``DIES`` = 2 comes nearest the estimate and was set in the package. Even at
2 the count is 5% above the estimate. Two thirds of the cell area is
sequential: the burst queues keep the seed and two scramble words of each of
32 queued bursts, and each crossing buffer holds 8 entries of 67 bits.

DIES 8 again, on commit bff73b9
-------------------------------

In the RTL of commit 8e7112b the die check compared the command's 3-bit DIE
with ``DIES`` cast to 3 bits, which is 0 at ``DIES`` = 8, so every command was
rejected and synthesis removed the logic that no accepted command could
reach; the 51,277 cells of that trial are too few. Commit bff73b9 compares
in 4 bits. ``make dies-trial DIES=8`` on a clean clone of it gives::

    DIES 8: 57812 7.46E+05 cells

against 40,146 cells (531,485 um2) at ``DIES`` = 2 in run 039's synthesis of
the same commit, so each die above 2 adds about 2,950 cells.

Not checked here: timing of the trial netlists (only the chosen value is
placed), and the cell count after scan insertion and repair.
