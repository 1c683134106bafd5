.. ----------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

===============================
Amakihi-FCE Design Review
===============================

1. Findings
===========

The implementation plan was reviewed before design work by reviewers who had
only the requirements and the plan and who worked concrete cases through it.
Their findings are RF-1 to RF-12. A second reading of the plan and the
requirements found RC-1 to RC-6 by reading alone, with nothing run. Each
fault, its fix and the test or run that covers it are given in the table
below. A test is a run of the top-level testbench (+test=NAME), and a run is a
stage or check of the flow.

The status column gives the state of the latest runs. For the testbench it is
the sign-off command's bench, coverage and mutants checks on commit cbcbffc
(func5), in which all eleven runs pass. For the layout it is run 017 (commit
e5058f2): the floorplan target check passed 15 of 15 items, global routing
ended with no overflow, detailed routing with no violation, and the kit's
DRC and LVS decks were clean (RF-7 and RF-8 pass). The clock trees are judged
by ``scripts/clock_report.py`` on the routed and extracted block of run 017:
clk_core reaches 5.225 ns of insertion and 1.665 ns of skew at ss and meets
both limits only at ff (RF-6 open), and clk_cfg reaches 4.163 ns at ss. The
hold report of run 017 found clk_cfg to clk_core at +0.186 ns at ss and
+0.001 ns at tt, and the only hold misses inside clk_cfg (-0.104 ns at ss,
-0.155 ns at tt), within fce_regs (RF-9 partial). Run 018 (commit e9625a9)
estimated wires with figures fitted to run 017's extraction, which added
repair buffers: its global route left 136 overflows at the mouth of the
spine channel, and it has not been through sign-off. Run 020 (commit 8c4ce39),
on a floorplan with a 165 um strip under the lane band, routed globally with
no overflow and the trunk rule on all 62 clock trunk nets, and detailed
routing ended with no violation; it was stopped in the post-route ECO and has not
been through DRC, LVS or sign-off (runs/020-full-run.rst). Run 023 (commit
0233fe5, runs/023-full-run.rst) went through sign-off. Its floorplan target
check passed 15 of 15 items. clk_core reached 4.635 ns of insertion and
1.173 ns of skew at ss (RF-6 open). Its hold report found clk_cfg to
clk_core at +0.500 ns at ss, +0.132 ns at tt and +0.059 ns at ff. The hold
misses inside clk_cfg reached -0.399 ns at ss, from u_regs mask registers
to u_regs.error_q scan inputs (RF-9 partial). Its DRC and LVS failures,
at the places that the checks name, are on clock nets that the post-route
ECO rerouted, not at the macros, so
RF-7 and RF-8 keep run 017's result. Run 025 (commit 7e93175,
runs/025-full-run.rst) passed 15 of 15 floorplan items; its clock report
read clk_core at 6.474 ns at ss behind a trunk net that its ECO left in
pieces, and clk_fe within both limits at every corner (RF-6 open). Its
hold misses inside clk_cfg reached -1.219 ns at ss, behind a clock leaf
that the ECO split, and clk_cfg to clk_core held at every corner (RF-9
partial). Its DRC and LVS failures are again on clock nets that the ECO
rerouted. Run 027 (commit 61efb93, runs/027-full-run.rst) had clean
routing, DRC and LVS after its ECO. Its clock report read clk_core at
5.854 ns of insertion and 1.685 ns of skew at ss and clk_cfg at 3.964 ns and
0.795 ns (RF-6 open), and its hold report met every corner, mode and clock
pair, clk_cfg to clk_core and the SRAM inputs included (RF-9 partial: the
clk_cfg tree is above 3.5 ns). Run 031 (commit 3e3a256,
runs/031-full-run.rst) had clean routing, DRC and LVS and no antenna
violation. Its clock report read clk_core at 5.902 ns and 1.829 ns at ss,
clk_cfg at 3.844 ns and 0.720 ns, and clk_fe at 3.071 ns, 71 ps over its
limit (RF-6 open); its hold report met every corner, mode and clock pair
(RF-9 partial, as in run 027). Run 032 (commit 944fc9e,
runs/032-full-run.rst) had clean routing, DRC and LVS and no antenna
violation (RF-7 and RF-8 pass). Its clock report read clk_core at 7.245 ns
and 2.215 ns at ss, clk_cfg at 5.523 ns and 1.821 ns, and clk_fe at 3.074 ns
(RF-6 open); its hold report met ss and tt and missed ff by 0.020 ns on one
clk_cfg to clk_cfg endpoint, while clk_cfg to clk_core held at every corner
(+0.405, +0.127 and +0.082 ns; RF-9 partial). Run 036 (commit 1cb1d27,
runs/036-full-run.rst) had clean routing, DRC and LVS and no antenna
violation (RF-7 and RF-8 pass). Its clock report read clk_core at 7.241 ns
and 2.212 ns at ss, clk_cfg at 5.523 ns and 1.822 ns, and clk_fe at 3.064 ns
(RF-6 open); its hold report met ss and tt and missed ff by 0.035 ns on the
same clk_cfg to clk_cfg endpoint, while clk_cfg to clk_core held at every
corner (+0.407, +0.124 and +0.081 ns; RF-9 partial). Run 038 (commit
1101bcd, runs/038-full-run.rst), the same flow with a second ECO pass, had
clean routing, DRC and LVS and no antenna violation (RF-7 and RF-8 pass).
Its clock report read clk_core at 7.243 ns and 2.215 ns at ss, clk_cfg at
5.522 ns and 1.821 ns, and clk_fe at 3.064 ns (RF-6 open); its hold report
met every corner, mode and clock pair, clk_cfg to clk_core at +0.408,
+0.124 and +0.081 ns (RF-9 partial, as in run 031). Run 040 (commit
e14adbe, runs/040-full-run.rst) had clean routing, DRC and LVS and no
antenna violation (RF-7 and RF-8 pass). Its clock report read clk_core at
7.034 ns and 2.213 ns at ss, clk_cfg at 4.474 ns and 0.641 ns, and clk_fe
at 3.094 ns (RF-6 open); its hold report met every corner, mode and clock
pair, clk_cfg to clk_core at +0.383, +0.127 and +0.064 ns (RF-9 partial).
Run 044 (commit 28d4685 on run 042's database, runs/044-full-run.rst) had
clean routing, DRC and LVS and no antenna violation (RF-7 and RF-8 pass).
Its clock report read clk_core at 6.823 ns and 2.069 ns at ss, clk_cfg at
4.899 ns and 1.198 ns, and clk_fe at 2.838 ns with 0.545 ns of skew (RF-6
open); its hold report met every corner, mode and clock pair, clk_cfg to
clk_core at +0.408 ns at ss (RF-9 partial). Run 045 (commit 65a08a4 from
an empty build folder, runs/045-full-run.rst) had clean routing, DRC and
LVS and no antenna violation (RF-7 and RF-8 pass). Its clock report read
clk_core at 6.495 ns and 1.334 ns at ss, clk_cfg at 4.342 ns and 0.865 ns,
and clk_fe at 2.604 ns and 0.300 ns, within its limits at every corner
(RF-6 open for clk_core and clk_cfg); its hold report met every corner,
mode and clock pair, clk_cfg to clk_core at +0.305, +0.082 and +0.063 ns
(RF-9 partial). Run 048 (commit 490e574, the same flow from an empty
build folder, stopped after the route stage, runs/048-trials.rst) read
clk_cfg at 4.185 ns and 0.718 ns at ss on its routed database before the
ECO, clk_core at 6.480 ns and 1.332 ns and clk_fe at 2.542 ns and 0.307 ns
(RF-6 open); trial 048u's first ECO pass on that database, with the clk_cfg
leaf step that the flow leaves off, read clk_cfg at 4.334 ns and 0.784 ns,
against 4.339 ns and 0.862 ns without it (trial 048b). A row reads pass when every
test that covers it passes, partial when some do, open when none has run or
passed, and done when the recorded run settles it.

===== ================================== ======== ======================================== ========================== =======
ID    Failing case                       Severity Fix or reason for none                   Covered by                 Status
===== ================================== ======== ======================================== ========================== =======
RF-1  With clk_fe and clk_core at one    high     Mesochronous buffer written every clk_fe +test=phase, +test=slip    pass
      frequency, a FIFO that reads only           cycle and read every clk_core cycle
      when its synchronized write                 after a preload of 4. ERROR.SLIP when
      pointer shows data gains an entry           the occupancy leaves 2 to 6.
      at each synchronizer slip and
      overflows under gapless traffic,
      so beats are lost.
RF-2  Four channels start a page in one  high     Minimum command lead of 32 clk_core      +test=workload,            pass
      cycle, each command one cycle               cycles. Seed and first two scramble      +test=errors
      before its beats. The shared seed           words read at queue time. A burst
      port delivers the last seed about           without context is dropped, counted and
      7 cycles late, and first beats are          flushed.
      compared against the previous
      page.
RF-3  A reset of one domain in mid-burst high     First-beat mark in each buffer entry.    +test=reset_core,          pass
      leaves the rest of the burst                After a reset or flush the next valid    +test=reset_cfg,
      without context or shifted by the           beat starts a burst and queued contexts  +test=reset_fe
      lost beats, and every later burst           are discarded (RC-1). Open pages get
      of the channel is compared against          abort records and are reseeded at their
      the wrong context or position.              next page start.
RF-4  rst_fe_n alone clears only the     high     Each buffer side also takes the other    +test=reset_fe,            pass
      write pointer of an idle buffer.            domain's reset through its own           +test=reset_core
      Several Gray bits fall at once and          synchronizer, so both pointer pairs and
      the read side reads stale or                synchronizers clear together.
      misordered entries.
RF-5  An AXI write to a table during     high     STATUS.CORE_READY rises after clk_core   +test=reset_core,          pass
      rst_core_n, or in the first cycle           leaves reset. awready and arready stay   +test=axi
      after it, completes its handshake           low for every clk_core address until
      but is never applied.                       then.
RF-6  A clk_core tree rooted at the die  high     Spine of clkbuf_16 with long segments    clock-tree stage,          open
      centre reaches lane 3, about 4 mm           along the south strip, the channel and   insertion and skew script
      of route from the clock pins, in            the lane band, derived stage by stage    at every corner
      3.5 to 4.1 ns at ss, above the 3.5          (Implementation Plan, section 8.3).
      ns target.                                  Lanes move west if it fails.
RF-7  Four record buffers with 60 um     medium   Region map derived from the LEF          floorplan stage and target pass
      channels need 1,426 x 893 um                outlines, with read ports facing a 120   check, global route
      against a quadrant of 1,310 x 818           um middle channel and the drain at its
      um, so they cover the die centre,           east end (Implementation Plan, section
      and flipping them turns read ports          7.2).
      against the south edge.
RF-8  Every macro face carries pins, so  medium   No macro abuts the core edge or another  floorplan target check,    pass
      abutting any face strands them,             macro. 60 um on a face with a bus, 20 um global route
      and a 20 um strip under a table's           only on a face with at most 9 pins. Each
      74 south-face pins overflows.               orientation stated.
RF-9  clk_cfg and clk_core trees share   medium   clk_core register bank beside each       hold report per corner,    partial
      no common path and lose 0.35 ns to          table's port 0. clk_cfg tree on the      mode and clock pair,
      derate. At ff an AXI write from a           early side of clk_core, never above 3.5  clock-tree script for
      clk_cfg flop to a table's port 0            ns. Hold budgeted at every clk_cfg and   clk_cfg
      pins is 0.2 to 0.5 ns short on              clk_core pair.
      hold.
RF-10 Segment 256 of a page has no       medium   Segment s uses entry s mod 256           +test=wrap_gaps            pass
      scramble entry of its own, and an           (Interface Specification, section 3.2).
      8-bit index wraps without a stated
      rule.
RF-11 An asynchronous reset assertion    medium   Registers between clk_cfg and clk_core   +test=reset_cfg,           pass
      reaches lane 0's shadow threshold           are reset synchronously, now every       +test=reset_core
      before a clk_core edge and lane             register (RC-3).
      3's after it, or clears a counter
      while an AXI read of it is
      answered.
RF-12 DIES chosen by cell count could    not      The requirements let DIES be set from 2  trial synthesis at DIES 2, done
      pick 8 and add about 8,000 cells   accepted to 8 after trial synthesis, and each die 4 and 8
      only to approach the estimate.              is function, not padding. The chosen
                                                  DIES and its counts are recorded         make bench-dies (DIES 8)
                                                  (Implementation Plan, section 9.6).
RC-1  After a reset, the capture marks   high     After a lane reset or flush the next     +test=reset_core,          pass
      no first beat until it sees a               valid beat is a first beat and the       +test=reset_cfg,
      last, so the first burst is                 lane's queued contexts are discarded.    +test=reset_fe
      dropped and its context is left             The test sequencer issues new commands
      for the next burst.                         only after earlier bursts end.
RC-2  The crossing buffer stores idle    high     Entries of 67 bits with a valid bit.     +test=wrap_gaps            pass
      cycles without a valid bit, so an           Only valid entries advance the die's
      idle cycle inside a burst is                state and the counters.
      compared as a beat.
RC-3  An asynchronous reset assertion    high     Both edges of every reset pass two plain +test=reset_cfg,           pass
      can corrupt the SRAM tables and             flops, and every register that has a     +test=reset_core
      the registers between clk_cfg and           reset takes it synchronously.
      clk_core.
RC-4  An AXI access to a clk_core        high     fce_regs tracks its outstanding clk_core +test=reset_core,          pass
      address in flight when clk_core is          access and completes it when CORE_READY  +test=reset_core_axi
      reset never completes, and the bus          falls, with SLVERR unless it is a table
      hangs.                                      write already performed. CORE_READY is
                                                  held low for at least two clk_cfg
                                                  cycles.
RC-5  A clk_cfg reset alone changes      medium   A clk_cfg reset clears CTRL.ENABLE,      +test=reset_cfg, +test=axi pass
      masks and thresholds in                     which stops the engine and flushes every
      mid-codeword, and the result is             lane with abort records. THRESHOLD and
      not marked.                                 MASK writes are refused while running.
RC-6  A clk_core reset erases the        medium   A clk_core reset discards all contexts   +test=reset_core           pass
      contexts that were to be reported           and undrained records without abort
      as aborted, so lost pages go                records and sets the sticky
      unreported.                                 ERROR.CORE_RESET in clk_cfg, on which
                                                  every page whose records were not all
                                                  delivered is reissued.
===== ================================== ======== ======================================== ========================== =======

2. Surviving mutants
====================

The function sign-off (``signoff mutants``) inverts or sticks one bit at a
time, 30 times over the whole RTL and 20 times in control logic, and runs
every testbench run against each change. Run func4, on the RTL with the
third clk_core reset stage and the testbench of the same commit, caught 28
of 30 and 19 of 20. The four changes that survived the earlier runs are
given in the table below with their outcome in that run.

============================== =========== ===================================================
Change                         Outcome     Reason or test
============================== =========== ===================================================
clear_q inverted in fce_regs,  caught by   The clear edge is stated in the Interface
so the counters clear two      +test=axi   Specification, section 4.6. The axi run places a
clk_core cycles late                       rejected command at each of -4 to +3 cycles from
                                           the clear's response and a codeword flag at each
                                           of -3 to +3, and reads the counters after each.
slot_seed_q of fce_table_sched survives    From the all-ones start of the mutant runs the
never loads                                register stays 1, which only adds a seed-table
                                           read for each command without PAGE_START. A lane
                                           loads a seed only at a page start, so that data
                                           reaches no port. From a zero start the same change
                                           reads no seed at all and the workload and axi runs
                                           fail (a run outside sign-off). The enable saves one
                                           macro read per continuing command and is kept.
CLK of lane 2's context gate   survives    The context register then loads at the falling
inverted                                   edge of the cycle that writes it, from sources that
                                           hold for the whole cycle. It is never read in that
                                           cycle, because a context enters only an empty
                                           buffer and leaves only a full one, so no port
                                           changes. The testbench does not look inside the
                                           design.
core_up_q of fce_regs held at  survives    With three clk_core reset stages the clk_cfg
1 in reset                                 synchronizer of rst_core_n clears STATUS.CORE_READY
                                           no later than core_up_q would, and holds it until
                                           core_up_q has risen, for every reset of at least 8
                                           clk_core cycles. core_up_q matters only when a
                                           synchronizer resolves the pin an edge late, which
                                           a zero-delay simulation does not produce.
============================== =========== ===================================================

3. Coverage of the core-reset paths
===================================

With the third clk_core reset stage, the reset_core run no longer reached
the branch of fce_regs that refuses an access while the core is in reset.
The reset_core_axi run offers SUMMARY and SEED reads at five timings around
a fall of rst_core_n (in the clk_cfg cycle of the fall at three offsets, one
cycle before it, and while the pin is held low). A read accepted between the
fall and the release must end with SLVERR, and one accepted after the
release must wait at least three clk_core cycles and complete normally. The
run also offers table writes from a few clk_core cycles before the fall of
rst_core_n to after it and checks every word after STATUS.CORE_READY
returns, unchanged after SLVERR and new after OKAY. The run fails on a copy
of fce_regs that answers OKAY in that branch (18 errors), and every other run
passes on that copy.

The function sign-off of commit 8da82da (``signoff run --only
lock,design,bench,coverage,mutants``) gave 12 of 12 runs BENCH PASS, 100% of
lines (1,073) and 99.24% of branches (392 of 395). The three branches left
are listed below. Mutants: 28 of 30 and 19 of 20, with the same survivors as
in section 2.

============================== =====================================================
Branch                         Reason
============================== =====================================================
fce_regs.sv:273, else of       ST_CORE_START with the core ready and the previous
!core_ack                      acknowledge still high. The acknowledge falls one
                               clk_core edge after the request, and the next access
                               takes at least three clk_cfg cycles to return. This
                               was reasoned, not proven.
fce_lane.sv:330, else          Missed before this change as well
fce_reset_sync.sv:47           The scan-mode bypass, which no functional run selects
============================== =====================================================

The run found two points that the Interface Specification leaves open: the
read data returned with SLVERR (the RTL returns 0), and the clock in which a
port "can still complete a transfer in the first three cycles after a reset
pin falls" (the AXI handshake lands on the second clk_cfg edge after the
fall, up to 53.1 ns later).
