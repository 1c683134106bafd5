.. ----------------------------------------------------------------------------
.. 010-lane-fences.rst
.. Lane fences and the west margin
.. ----------------------------------------------------------------------------

================================
Run 010: Lane fences, west margin
================================

Run 009 found the lanes gathered in the west beside the burst sequencer, so
that the buses to the south and west pins crossed the table block. Two
changes were tried together on the netlist of commit 906c289, in a build
folder of their own, with global placement not timing-driven:

- The macros move east until the record buffers' east faces, which carry six
  pins each, keep 24 um to the core edge. The west margin beside the tables
  grows from 42 um to 199 um.
- Each lane is fenced into its quarter of the lane band under its fe\_ pins.
  The fences are exclusive regions of the placer, so the cells that
  synthesis left without a unit's name join the fence of the registers they
  connect to, a step at a time out from the registers. The control units stay
  free.

The placer did not honour inclusive regions, and for every region it counted
256,554 um2 of fixed area that is not there, whatever the region's size or
place. A region must therefore be larger than that area plus its cells, so
each lane takes the full height of the band. The placer also leaves a few
hundred free cells inside the fences (550 here), which legalization cannot
carry out of a fence 565 um deep. Each is set just below the band before
legalization, and repair and clock buffers that stand in a fence join it
(flow/fences.tcl).

A global route of five rounds on the legalized placement gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            485369        163340           33.65%             1 /  1 / 6
    met2            558220        198374           35.54%             0 /  3 / 62
    met3            587177        203574           34.67%             1 /  0 / 4
    met4            387780         74591           19.24%             0 /  1 / 7
    Total          2018546        639879           31.70%             2 /  5 / 79
    [INFO GRT-0303] Global routing runtime = 00:00:39

The remaining overflows sit at the mouth of the channel between the table
block and the record block (x 1,240 to 1,320 um, y 1,050 to 1,290 um),
where the control logic meets lanes 1 and 2.

============================ ============== ===============
Figure                       Run 009        Run 010
============================ ============== ===============
West margin                  42 um          199 um
Global-route overflow        8,909          79
Global-route runtime         9 min 40 s     39 s
Vertical share of overflow   81%            87%
============================ ============== ===============

The global placement of this trial is shown in 010-lane-fences.png (cells
blue, macros grey, channel blockages hatched), before the 550 free cells were
set below the band. The changes were committed in 35571ad. Not run here: timing-driven
placement, the clock tree and detailed routing (run 011).
