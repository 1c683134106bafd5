.. ----------------------------------------------------------------------------
.. 020-strip-trials.rst
.. The overflow of run 018 and the floorplan change of commit c5a346b
.. ----------------------------------------------------------------------------

==========================================================
Run 020, trials: The strip under the lane band
==========================================================

This record gives the cause of run 018's global-route overflow, the change
to the floorplan that answers it (commit c5a346b) and the two trials that
judged the change at placement and global route before a detailed route was
paid for. The full run on that commit is in runs/020-full-run.rst.

1. Where run 018 overflowed
===========================

The congestion report of run 018's global route held 76 entries. They were
in two groups, both in the same x range:

- 40 horizontal overflows in the strip between the top of the upper record
  row (y about 1,041 um) and the lane band's lower edge (y about 1,152 um),
  x 1,262 to 1,766 um;
- 36 vertical overflows along the band's lower edge, y 1,145 to 1,173 um,
  x 1,297 to 1,821 um.

The nets named in the entries are the buses from the control region to
lanes 2 and 3: thresholds, masks, the record addresses and read pointers,
and the outputs of u_burst_seq, u_table_sched, u_drain and u_summary, with
many of the buffer nets that repair had put on them. These buses leave the
control region above the tables, run east through the strip, and turn north
into the band at lanes 2 and 3. Nothing routes over an SRAM (the macros
obstruct met1 and met2 whole and about 97% of met3 and met4), so the strip
was their only way east, and it was 103 um tall.

2. The change
=============

The record block's two bus channels were wider than their bus faces need:
the south channel under the lower row was 80 um and the middle channel
between the rows 122 um. They were cut to 62 and 80 um (the check's
narrowest bus channel on the trial's placement is 60.3 um), which moves the
record block to y 62 to 976 um and makes the strip 165 um tall. The
placement density went from 0.50 to 0.45, which spreads the control region
west, away from the strip's west end.

The blockage over the mouth of the spine channel keeps its 107 um height
(y 1,034 to 1,141 um). Grown over the whole 167 um strip it raised the lane
fences' target density from 0.69 to 0.85: the global placer charges every
placement blockage, at its density, to each lane fence's region. At 107 um
the lane fences' utilization is 66.9% (run 018: 68.5%).

A routability-driven global placement was also tried on the new floorplan.
The top level fell back to density 0.50 ("could not reach target") and the
lane fences' target density rose to 0.87 to 0.96, so that trial was stopped
and the mode is left off (PLACE_ROUTABILITY 0).

3. Trials
=========

Both trials ran the flow of commit c5a346b's content in a scratch copy on
eight threads; only the placement density differs.

============================== ==================== ====================
Figure                         Trial 020a           Trial 020b
============================== ==================== ====================
Placement density              0.50                 0.45
Setup at placement (ss)        -0.08 ns             -0.05 ns
clk_core insertion, estimate   4.635 to 6.248 ns    4.609 to 6.184 ns
clk_cfg insertion, estimate    3.278 to 4.046 ns    3.673 to 3.972 ns
Global-route overflow          left after 30 rounds 3 (met1 1, met3 2)
Trunk nets with the rule       dropped net by net   69
Global-route time              stopped              8 min 28 s
============================== ==================== ====================

In trial 020a the router was still overflowing after all 30 congestion
rounds and began taking the double-width rule off trunk nets one by one
(GRT-0273 on clknet_1_1__leaf_cfg_clk and clknet_3_1__leaf_core_clk), so
it was stopped. Trial 020b's 3 overflows were at (1,359, 1,028) and
(1,338, 1,138) um, at the west end of the strip; the clock stage had put
768 hold buffers in func and 96 in shift, and repair after global route
fixed 757 slew violators, resized 676 cells and added 85 buffers. Run 018
kept 136 to 186 overflows and gave the trunk rule to none of its nets.

The default placement density in the Makefile is 0.45 and the stage is let
go on with up to 10 overflows for the detailed router to clear
(ROUTE_MAX_OVERFLOW). The clock nets route on met3 and met4 again, with the
trunk rule on clock nets over 400 um that drive clock cells.

4. The detailed router and the last overflows
=============================================

The first full run on commit c5a346b (flow stages from synthesis on eight
threads) reproduced trial 020b: 768 and 96 hold buffers at the clock stage,
3 overflows after the congestion rounds, 62 trunk nets with the rule. The
route stage went on, since ROUTE_MAX_OVERFLOW was 10, and antenna repair
brought 204 violations down to 1 net in five rounds, but the detailed
router stopped after pin access::

    [ERROR DRT-0352] Input route guides are congested.

The detailed router takes no guides with overflow left, so the stage now
stops at global routing on any overflow (ROUTE_MAX_OVERFLOW 0). The two
overflowing gcells were horizontal, one track over on met1 and on met3,
at (1,359, 1,028) and (1,339, 1,139) um, at the west end of the strip.
The global route's own reserve on met1 was cut, from the clock-tree
database of that run:

========================== ============================================
met1 adjustment            Global route after the repair
========================== ============================================
0.45 (c5a346b)             3 overflows after 30 rounds; DRT-0352
0.40                       the rounds took the trunk rule off
                           clknet_4_10_0_core_clk_regs and clknet_0_core_clk
                           and kept overflowing (stopped)
0.35 (c2e6d2a)             0 overflows after 15 rounds, 3 min 2 s; the rule
                           kept on all 62 trunk nets; met1 39.8%, met2
                           46.3%, met3 32.0%, met4 26.5% used; the antenna
                           repair's first reroute (7,377 diodes, 6,604
                           nets) stopped with GRT-0183 (heap underflow
                           during 3D maze routing) on the trunk net
                           clknet_4_10_0_core_clk_regs
0.35, trunk rule over      0 overflows (4 min 50 s); 39 trunk nets, one
600 um (trial)             of which lost the rule; antenna repair ended
                           with no violation
0.30 (2d35fda)             0 overflows (3 min 46 s), the rule kept on all
                           62 trunk nets; antenna repair from 2,297
                           violations to none in five rounds
========================== ============================================

The 0.35 trial of the global route alone ran on six threads; the two
antenna trials and the 0.30 trial ran the route stage on eight threads up
to the end of the antenna repair, from the clock-tree database of the
full run. The global-route estimate of the 0.35 trial gave -1.90 ns of
setup at ss (TNS -29.6 ns) and -0.25 ns of hold, and that of the 0.30
trial -1.88 ns (TNS -33.3 ns) and -0.20 ns. The worst setup paths are the
clk_cfg read data of u_regs (from the access address through the read
multiplexer, -1.90 ns), u_burst_seq's die positions (-0.70 ns) and the
clk_fe reset into lane 0's burst queue (-0.55 ns). The 0.30 setting keeps
the trunk rule on every trunk net, where the other way past the fault
gives the rule up on 23 nets.

5. What is open
===============

The clock insertion at the placement estimate is still over the 3.5 ns
target for clk_core (4.6 to 6.2 ns), which this change did not address.
