.. ----------------------------------------------------------------------------
.. 040-trials.rst
.. Trial 040a: burst-queue entry gates without the flush terms
.. ----------------------------------------------------------------------------

==================================================================
Trial 040a: queue entry gates without flush terms, to global route
==================================================================

1. Cause
========

Run 039 (commit bff73b9) reached the ECO with setup -1.328 ns and TNS
-99.08 ns at ss in func on the extracted route, against -0.477 ns and
-6.39 ns in run 036. An STA session on run 039's route.odb with its ss
SPEF (``report_checks -group_path_count 400 -format end``) lists 178
failing endpoints, nearly all of them the enables of the burst queues'
entry clock gates and their clones::

    u_burst_seq.g_channel[0].g_entry[5].u_gate.u_cell_clone_3/GATE   17.13   18.46   -1.33
    u_burst_seq.g_channel[0].g_entry[5].u_gate.u_cell_clone_4/GATE   17.17   18.46   -1.29
    u_burst_seq.g_channel[0].g_entry[6].u_gate.u_cell_clone_3/GATE   17.31   18.39   -1.07
    u_burst_seq.g_channel[0].queue_wr_q[3]_reg/D                     17.73   18.44   -0.71

The global-route estimate of the route stage named the same class
(``u_burst_seq.fetch_rd_q[0]`` to ``g_channel[0].g_entry[5].u_gate``,
-1.42 ns). Each enable was ``queue_push[c] && queue_wr_q == i``, and
``queue_push`` carries ``fetch_keep``: the fetch head's channel selects
that channel's ``busy`` (its token counter, beside its lane) and
``flush_seen_q``, and the head's kill bit, before the decode reaches up to
14 gate clones per entry in the channel's queue. Run 036's worst path,
-0.207 ns after the ECO, was of the same class; the placement of run 039
moved it past the repair's reach.

2. Change
=========

Commit e14adbe (branch ``queue-gate-enable``) loads the entry at the write
pointer on every fetch return for the channel (``queue_load``, from
``fetch_done`` and the head's channel), and moves the pointer only on a
kept one (``queue_push``, unchanged). A dropped return (killed, flushing
or busy) finds fewer than 8 entries of its channel queued, because the
occupancy counts every accepted command until its lane takes it, and a
killed return precedes every command accepted after its flush. It
therefore loads a free entry, which the next kept return loads again
before the pointer passes it, so the queue's contents at the lanes are
unchanged. This is argued from the code; the bench checks the outcome,
not the equality.

Function sign-off of the branch (``signoff run --only
design,bench,coverage,mutants``): bench 18 of 18, coverage 5 of 5, mutants
2 of 2, with the three survivors of main.

3. Result
=========

``make route ROUTE_GLOBAL_ONLY=1 THREADS=4`` in the branch's own
checkout, from an empty build folder, against run 039 at eight threads
(the thread count alone also moves the placement):

============================================ =========== ===========
Figure (ss, func)                            run 039     trial 040a
============================================ =========== ===========
cells after synthesis                        40,146      40,276
placement, worst setup (ideal clocks)        -0.27 ns    -0.07 ns
placement, TNS                               -1.79 ns    -0.45 ns
global route after repair, worst setup       -1.44 ns    -0.66 ns
global route after repair, TNS               -151.55 ns  -11.38 ns
global route after repair, worst hold        -3.18 ns    -0.26 ns
cells added by the global-route repair       395         372
overflow after repair                        0           0
============================================ =========== ===========

The entry gates left the worst paths of the global-route estimate. Its
worst are now the check stage's accept into channel 3's occupancy
(``command_q[28]`` to ``g_channel[3].occupancy_q[3]``, -0.66 ns), lane 1's
C4 tag into its flag (-0.60 ns) and lane 3's crossing buffer into its
compare (-0.54 ns). Run 040 takes the change through the whole flow
(runs.csv).
