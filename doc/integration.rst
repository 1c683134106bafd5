.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for placing fce on the chip
.. ----------------------------------------------------------------------------

===============================
Amakihi-FCE Integration Notes
===============================

1. Block
========

``fce`` is the fail capture and compare engine of one test site. It is
delivered as one flat hard block in the sky130A PDK, built from
sky130_fd_sc_hd cells and six sky130_sram_macros, and the tester ASIC places
it once for each of its four test sites. The block is placed with its north
edge toward the pin-electronics front end, its south edge toward the test
sequencer, its east edge toward the result DMA and its south-west corner
toward the chip clock generator.

The outline is a rectangle of aspect 1.6:1 with the long side east-west. Its
core is about 2,618 x 1,636 um until the cell area is measured, and the LEF
gives the final size. The design is described in the Amakihi-FCE
Implementation Plan, and its ports and registers in the Amakihi-FCE Interface
Specification.

2. Pins
=======

Each edge carries the ports of one neighbour, named with one prefix. The exact
order within each edge follows the flow's pin placement, which is not yet
final, and the LEF delivered with the block gives the final positions. The
order planned for each edge is given below.

========== ======= ====== ====================================================================
Edge       Layer   Prefix Planned order
========== ======= ====== ====================================================================
North      met2    fe\_   fe_ch0 to fe_ch3 from west to east, each channel's group over
                          its lane, with clk_fe at the centre of the edge
South      met2    sq\_   the west half of the edge, east of the corner group
East       met3    dma\_  beside the record drain, at the height of the record buffers' middle
                          channel
West       met3    axi\_  beside fce_regs, toward the south end of the edge
South-west met2 or none   clk_core, clk_cfg and scan_clk nearest the corner, then the
corner     met3           resets, scan_mode, scan_en, scan_in[7:0] and scan_out[7:0]
========== ======= ====== ====================================================================

3. Clocks
=========

The block has four clock pins, listed below.

======== ========= =========== ============================== ===============================================
Clock    Frequency Period (ns) Relation                       At the chip level
======== ========= =========== ============================== ===============================================
clk_core 75 MHz    13.333      reference                      from the chip clock generator, balanced with
                                                              clk_cfg at the block pins
clk_cfg  37.5 MHz  26.666      synchronous 1:2 with clk_core, same source as clk_core, balanced with it at
                               rising edges aligned           the block pins
clk_fe   75 MHz    13.333      same reference, any phase,     forwarded by the front end with the fe\_ data,
                               asynchronous to both           matched to its data and not to the other clocks
scan_clk 25 MHz    40.000      shift mode only                needs no balance with the other clocks
======== ========= =========== ============================== ===============================================

clk_core and clk_cfg come from one source. The block times the paths between
them as ordinary paths in both directions, with the two pins taken in phase,
so any skew between them at the block pins adds directly to those paths. The
chip clock tree must bring both to the block pins with matched insertion
delay, and the residual skew between them must be added to the uncertainty
between the two clocks in the chip's own timing.

clk_fe is forwarded by the front end with the read data. The fe\_ data must be
valid at the block pins from 1.0 ns to 5.3 ns after the rising edge of clk_fe
at its pin, so the routes of clk_fe and of the 264 fe\_ signals must be
matched to keep the front end's window and the route skew together inside it.
clk_fe must run without interruption while the engine is enabled. scan_clk is
used only in shift mode.

4. Resets
=========

The block has one active-low reset pin for each clock domain (rst_core_n,
rst_cfg_n and rst_fe_n). Each may be asserted at any time, independently of
the clocks and of the other resets, and must be held low for at least 8
clk_core cycles (106.7 ns), as the Interface Specification, section 2.1,
requires. Both edges of every reset are synchronized inside the block and
every register that has a reset takes it synchronously, so the clocks that
observe a reset must run while it is low. These clocks are given below.

========== ====================================
Reset      Clocks that must run while it is low
========== ====================================
rst_core_n clk_core, clk_cfg, clk_fe
rst_cfg_n  clk_cfg
rst_fe_n   clk_fe, clk_core
========== ====================================

The resets are independent. Each can be asserted alone while the other domains
run, with the outcome given in the Interface Specification, section 5.5. The
integrator must sequence the following:

- At power-up, all three resets are held low with every clock running, and
  they may then be released in any order.
- The AXI master is reset together with rst_cfg_n.
- After a reset of clk_cfg the engine is stopped until software sets
  CTRL.ENABLE again.
- After a reset of clk_core, accesses to the clk_core registers wait until
  STATUS.CORE_READY is set. The port holds them off until then.
- The test sequencer reissues pages after a reset or a flush as the
  Interface Specification, sections 5.3 and 5.5, states.

5. Constraints by mode
======================

One SDC is delivered for each mode. The modes and their case analysis are
given below. The port budgets are those of the Implementation Plan, section 6.

===== ====================== ====================================== =================================
Mode  Case analysis          Clocks                                 Port budgets
===== ====================== ====================================== =================================
func  scan_mode 0, scan_en 0 clk_core, clk_cfg, clk_fe              fe\_, sq\_, dma\_ and axi\_ ports
shift scan_mode 1, scan_en 1 scan_clk through the three clock muxes scan_in
===== ====================== ====================================== =================================

Both modes use 0.4 ns of setup uncertainty, 0.05 ns of hold uncertainty, 5%
early and late derates on cells and nets, and 10% on the SRAM macros, whose
only Liberty view is typical. Port budgets count from the mean clock arrival
at the port registers, except those of fe\_, which count from the clk_fe pin.
External drivers are sky130_fd_sc_hd__buf_4 and loads 20 fF.

The exceptions are listed below with their reasons. There is no clock group
and no false path between whole clocks, and the paths between clk_cfg and
clk_core carry no exception.

========================= ======================================= =========================================
Constraint                Paths                                   Reason
========================= ======================================= =========================================
set_max_delay 13.333      Gray pointers from clk_fe into their    The clocks are asynchronous. The
-ignore_clock_latency and clk_core synchronizers and buffer       synchronizer or the preload makes the
set_false_path -hold      entries to the read side, each named by paths safe, and the bound keeps the skew
                          its endpoints                           of the Gray bits and the settling of an
                                                                  entry within one period.
the same bound            rst_core_n, rst_cfg_n and rst_fe_n into The resets are asynchronous inputs.
                          their first synchronizer flops
set_max_transition on     address and mask pins of the six macros The macros' 0.04 ns limit is met by no
SRAM pins                                                         cell, so the limit that cells can meet is
                                                                  set instead.
set_case_analysis         scan_mode and scan_en                   Selects each mode's clocks at the clock
                                                                  muxes and the reset bypass.
========================= ======================================= =========================================

6. Views delivered
==================

The views below are built from the routed database by the repository's
Makefile.

=========== ===============================================================================
View        Contents
=========== ===============================================================================
GDS         layout of the routed block with its cells and macros
LEF         abstract with the outline, the signal pins on met2 and met3, the supply pins on
            the met5 straps, and obstructions over the whole block on met1 to met4
Liberty     timing model of the block at ss, tt and ff, with macro arcs from the typical
            SRAM view, so its macro figures are estimates
Netlist     gate-level Verilog of the routed block, scan included
SPEF        extracted parasitics at the slow, typical and fast corners
SDC         one file per mode, fce_func.sdc and fce_shift.sdc
Hold report section 7
=========== ===============================================================================

7. Hold report
==============

The hand-off includes a hold report from the final sign-off run. It gives the
area of hold buffers and delay cells with its share of the standard-cell area,
which must stay within 8%, and the worst hold slack of each clock pair below
at each corner.

===== ======== ========== =============================================
Mode  Launch   Capture    Note
===== ======== ========== =============================================
func  clk_core clk_core   includes the SRAM input pins
func  clk_cfg  clk_cfg
func  clk_cfg  clk_core   separate trees, full derate of both
func  clk_core clk_cfg    separate trees, full derate of both
func  clk_fe   clk_fe     falling-edge capture to the buffer write side
func  inputs   each clock against the minimum input delays
func  clk_fe   clk_core   no hold check, bounded crossing
shift scan_clk scan_clk   chains and lockup latches
===== ======== ========== =============================================

The corners are given below.

====== ============= ==============
Corner Conditions    Checks
====== ============= ==============
ss     1.60 V, 100 C setup and hold
tt     1.80 V, 25 C  hold
ff     1.95 V, -40 C hold
====== ============= ==============

8. Power
========

The block has two supply nets, vccd1 and vssd1, which connect the standard
cells' VPWR and VGND pins and the macros' vccd1 and vssd1 pins. The block is
fed from its met5 straps, which are its supply pins in the LEF, and the chip
grid connects to them. Signals inside the block route on met1 to met4, and the
chip routes no signal over the block.

The block holds its static IR drop within 3% of the supply on each rail,
measured from its met5 straps with 10 mW taken for each SRAM. The drop of the
chip grid up to the straps adds to this, so the chip budgets its own share of
the drop separately. The power of the block at the workload's activity is not
yet measured.
