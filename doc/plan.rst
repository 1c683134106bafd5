.. ----------------------------------------------------------------------------
.. plan.rst
.. Implementation plan of fce: units, floorplan, clocking
.. ----------------------------------------------------------------------------

==================================
Amakihi-FCE Implementation Plan
==================================

1. Design
=========

Amakihi-FCE is the fail capture and compare engine of one test site of the
NAND flash tester ASIC. It compares four channels of read data from the device
under test against expected data that it generates itself, counts the failing
bits of every codeword per die, flags each codeword over a programmable
threshold to the test sequencer and stores one record per codeword for the
result DMA. It compares 32 bytes per clk_core cycle (four channels of 64 bits
at 75 MHz, 2.4 GB/s) with no idle cycle between bursts. Its ports, formats and
registers are given in the Amakihi-FCE Interface Specification.

The block is implemented flat, as one level named ``fce`` with the top module
``fce``, in the sky130A PDK with the sky130_fd_sc_hd standard cells and six
macros from sky130_sram_macros. clk_core runs at 75 MHz (13.333 ns). A
separately hardened lane was considered and rejected. The design is planned at
about 37,000 cells and six macros, which fit one flat run, and a flat block
keeps one clock tree per domain, one sign-off level and no budget split
between levels.

The number of dies tracked per channel is the parameter ``DIES`` of the RTL
package. It can be set from 2 to 8 without a change to the ports or the
throughput, and it is chosen after trial synthesis (section 9.6).

2. Units and data flow
======================

2.1 Units
---------

The units are listed below in data-flow order. Each is one module in its own
file.

======================= =============== ===== ======== =============================================================
Unit                    Module          Count Clock    Function
======================= =============== ===== ======== =============================================================
Input capture           fce_fe_capture  4     clk_fe   registers fe\_ inputs on the falling edge, marks the
                                                       first beat of a burst
Crossing buffer         fce_cdc_fifo    4     clk_fe,  mesochronous buffer of 8 entries of 67 bits (section 5)
                                              clk_core
Burst sequencer         fce_burst_seq   1     clk_core accepts and checks commands, queues 8 contexts per channel
                                                       behind the one that the lane holds (section 2.3)
Table scheduler         fce_table_sched 1     clk_core seed and scramble reads for the sequencer and the lanes
Expected-data generator fce_expgen      4     clk_core per-die randomizer state and scramble word, 64 bits per
                                                       cycle
Compare                 fce_compare     4     clk_core XOR with the expected word, AND with the mask
Popcount                fce_popcount    4     clk_core 64 to 7 bit count in two stages, segment fail flag
Fail counter            fce_fail_count  4     clk_core per-die count select, add and threshold compare in one cycle
Compressor              fce_compress    4     clk_core one four-word record per codeword into the record buffer
Record drain            fce_drain       1     clk_core whole records from the four buffers in turn to the dma\_ port
Summary counters        fce_summary     1     clk_core per-die page, codeword, over-threshold and failing-bit counts
Registers               fce_regs        1     clk_cfg, AXI4-Lite slave and the register map
                                              clk_core
Lane                    fce_lane        4     clk_fe,  capture to compressor of one channel
                                              clk_core
Top                     fce             1     all      clock muxes, reset synchronizers, memories, flag registers
======================= =============== ===== ======== =============================================================

The 64-bit expected and compared words stay inside each lane. Only narrow,
low-rate signals cross the die: burst contexts from the sequencer, one
scramble word per segment and one seed per page from the tables, records to
the buffers, and flags to the south pins.

2.2 Beat pipeline
-----------------

A beat passes the clk_core stages below. C0 is the cycle in which it leaves
the crossing buffer.

====== ===================================================================
Cycle  Work
====== ===================================================================
C0     Buffer read. A beat marked first takes the lane's next context. The
       expected word is formed from the die's randomizer state and the
       segment's scramble word.
C1     Beat, expected word and mask are registered, then XOR and mask.
C2, C3 Popcount in two stages, with the segment fail flag accumulated.
C4     Per-die counter select, add and threshold compare.
C5     Codeword result and flag are registered in the lane, and the record
       words go to the compressor.
C6     Flag is registered beside the south pins and is valid at the pins.
====== ===================================================================

The flag of a codeword is at the south pins in C6, six cycles after the
codeword's last beat leaves the crossing buffer. The specification's limit is
8 cycles, so two cycles are left in reserve, for example for a repeater stage
on the route of about 2.5 mm from lane 3 to the flag pins. The single cycle of
C4 is fixed by the specification, and its budget is derived in section 8.1.

Counted from the pins, a beat is captured on the falling edge of clk_fe,
written into the crossing buffer on the next rising edge and read three to
five cycles later, depending on the phase (section 5). The flag therefore
reaches the pins at most 12 clk_core cycles after the rising clk_fe edge that
launches the codeword's last beat, against the 16 allowed by the Interface
Specification, section 4.3.

2.3 Commands and contexts
-------------------------

Each accepted command is checked against the open-page state of its die, and
its context joins the queue of its channel. The page seed and the scramble
words of the burst's first two segments are read while the command is
queued, so a command must be accepted at least 32 clk_core cycles before its
first beat is at the pins (section 9.2). During a burst the lane requests the
scramble word of segment k + 2 at the start of segment k. The table scheduler
answers within 10 cycles, and the word is needed 16 cycles after the request.

The queue of a channel holds 8 contexts, and the lane holds the context of
its next burst in a register of its own, ready for the burst's first beat. A
channel therefore holds up to 9 commands whose bursts have not started. The
sequencer counts a command from its acceptance until the lane's register
takes its context, and holds sq_cmd_ready low for every channel while the
count of any channel is 8. The counted contexts cross the die through the
queue's 8 entries, a send stage and a 2-entry buffer at the lane end, which
is part of the sequencer. The count, not this storage, sets the limit.

The first beat of a burst takes the context in the lane's register, and the
register then loads the next context from the queue. The next burst can start
in the cycle after the previous last beat. Each die keeps its own randomizer
state, position, partial count and segment flags, so a codeword may be split
over several bursts of its die.

A burst whose first beat finds no context is dropped whole, and its lane is
flushed. A flush discards the channel's queued contexts and the one in the
lane's register, and closes every open page of the channel with an abort
record. The sequencer keeps the page and block of each die's last PAGE_START,
so the lane can also close a page whose start command was still queued. Two
cycles after the sequencer sees the flush, when the last command accepted
before sq_cmd_ready fell has reached the check stage, it clears the channel's
die states and copies its open set, including the command in the check stage
in that cycle. The lane reads the copy in the next cycle. After a flush or a
reset of a lane, the next valid beat is taken as the first beat of a burst.
The test sequencer issues new commands for a channel only after the bursts of
its earlier commands have ended at the pins, so a burst is never matched with
the context of another.

3. Memories
===========

Six macros of the kit are used, behind two wrappers (fce_sram_256x32 and
fce_sram_512x32). Every macro port is clocked by clk_core. The instances are
listed below with the sizes of their LEF outlines.

================ ================================= =============== =========================== =========================
Instance         Macro                             Size (um)       Port 0 (read and write)     Port 1 (read)
================ ================================= =============== =========================== =========================
u_seed_table     sky130_sram_1kbyte_1rw1r_32x256_8 479.78 x 397.50 AXI access while the engine seed by page, read when a
                                                                   is stopped                  command is queued
u_scramble_table sky130_sram_1kbyte_1rw1r_32x256_8 479.78 x 397.50 AXI access while the engine one word per segment per
                                                                   is stopped                  channel
u_record_buf0 to sky130_sram_2kbyte_1rw1r_32x512_8 683.10 x 416.54 writes of the compressor of reads of the record drain
u_record_buf3                                                      lane N
================ ================================= =============== =========================== =========================

The six macros take 1.52 mm2.

A page has 288 segments and the scramble table 256 entries. Segment s uses
entry s mod 256, so segments 256 to 287 reuse entries 0 to 31. The scramble
read port serves all four channels and is busy in at most half of the cycles
(section 9.4).

A record buffer holds 128 records of 4 words, which is 16 pages of one
channel. A record that finds its buffer full is dropped and counted.

Each wrapper drives the inputs of port 0 from a clk_core register bank placed
beside the macro. The macro input pins then see short paths from registers on
the same clock tree, and an AXI access from clk_cfg is retimed into clk_core
before it reaches a macro. Each wrapper also registers the read data of each
port in use in a flop within 50 um of the pins. The read data changes after
the falling edge, which leaves half a cycle, and the dout pins allow only 27.6
fF, so this flop is their only load.

The address and mask pins of the macros carry a 0.04 ns transition limit that
no cell meets (sky130_fd_sc_hd__buf_16 gives 0.043 ns at the slow corner). The
flow uses a copy of the macros' Liberty view without this limit, the
constraints set a maximum transition instead, and the sign-off configuration
lists these pins with that reason.

The only Liberty view of these macros is typical (1.80 V, 25 C). Macro paths
are timed with it at every corner with a 10% derate, and every figure that
depends on it is an estimate.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The clocks are listed below with the names used in every constraint file.

======== ================= =========== ===================== ======================================
Clock    Pin               Period (ns) Drives                Relation
======== ================= =========== ===================== ======================================
clk_core south-west corner 13.333      every clk_core unit,  reference
                                       the six macros
clk_cfg  south-west corner 26.666      fce_regs              synchronous 1:2, rising edges aligned,
                                                             timed both ways
clk_fe   north edge centre 13.333      input capture, buffer same reference, unknown phase,
                                       write sides           asynchronous to both
scan_clk south-west corner 40.000      every flop in shift   shift mode only
                                       mode
======== ================= =========== ===================== ======================================

Each domain clock passes a clock mux (fce_clock_mux, one
sky130_fd_sc_hd__mux2_2) at its root, which selects scan_clk when scan_mode is
1. The muxes are u_clk_core_mux, u_clk_cfg_mux and u_clk_fe_mux, and every
flop is clocked below one of them.

Register banks with a common enable (per-die randomizer states, queue entries,
per-channel counters, table port banks, record staging) are gated by
fce_clock_gate, a wrapper around sky130_fd_sc_hd__sdlclkp_2 with its test
enable on scan_en, so every gated flop is clocked in shift. Single flops are
not gated. The storage of the crossing buffers is written in every cycle and
is not gated.

4.2 Resets
----------

Each domain has its own active-low reset pin. Both edges of every reset pass
two plain flops without asynchronous clear (fce_reset_sync) on each clock that
observes it, and every register that has a reset takes it synchronously from a
synchronizer output. An asynchronous assertion therefore never reaches a timed
path, an SRAM input or a register between clk_cfg and clk_core. The
synchronizers are listed below.

================= ========== ======== ==================================================
Instance          Pin        Clock    Resets
================= ========== ======== ==================================================
u_rst_core_sync   rst_core_n clk_core the clk_core logic and the buffer read sides
u_rst_core_on_fe  rst_core_n clk_fe   input capture and the buffer write sides
u_rst_core_on_cfg rst_core_n clk_cfg  STATUS.CORE_READY and ERROR.CORE_RESET in fce_regs
u_rst_cfg_sync    rst_cfg_n  clk_cfg  the clk_cfg logic
u_rst_fe_sync     rst_fe_n   clk_fe   input capture and the buffer write sides
u_rst_fe_on_core  rst_fe_n   clk_core buffer read sides and the lane flush
================= ========== ======== ==================================================

Each side of a crossing buffer is reset by the resets of both domains, so both
pointer pairs and both synchronizers clear together. A reset pulse of at least
8 clk_core cycles passes the synchronizers on every clock. In scan mode the
synchronizer is bypassed and the pin drives its domain's reset directly, so
the reset can be controlled in test.

In scan shift a reset pin reaches its registers through the bypass gate and
the gate of each reset copy, in the same cycle, so the placement shortens
that way. The bypass gate of each pin stands beside the pin, with a buffer
of its own for each gate that it drives. Each gate that distributes a reset
to 16 registers or more stands at the centre of its loads, and each
regional copy of the clk_core synchronizer stands at the mean of its gates'
places; the other reset gates stand beside their synchronizers.

Each domain can be reset alone while the others run. The outcome at the ports
and registers is specified in the Interface Specification, section 5.5. No
port accepts a transfer while the logic behind it is in reset.
STATUS.CORE_READY rises only after clk_core has left its own reset, and it is
held low for at least two clk_cfg cycles on every clk_core reset so that a
short reset is seen. fce_regs tracks its outstanding clk_core access and
completes it when CORE_READY falls (Interface Specification, section 5.5), so
every accepted access receives a response.

4.3 Modes and scan
------------------

The block has two modes, set by the pins below.

===== ========= ======= ======================================
Mode  scan_mode scan_en Clocks
===== ========= ======= ======================================
func  0         0       clk_core, clk_cfg, clk_fe
shift 1         1       scan_clk through the three clock muxes
===== ========= ======= ======================================

Scan is inserted after synthesis. Every flop is replaced by its scan
equivalent and stitched by placement into 8 chains of balanced length, from
scan_in[7:0] to scan_out[7:0]. In shift the three clock trees carry scan_clk
with different insertion delays, so a chain that passes from one domain to
another does so through a lockup latch, which holds the bit for half a shift
cycle. The falling-edge capture flops stand at the head of their chain. Behind
a rising-edge flop they would take the new bit in the same shift cycle, and
one bit would be lost.

The chains are stitched after global placement. The die is cut into four
columns of equal flop count and each column into a north and a south half,
one chain to each, and within its region a chain walks to the nearest flop,
one clock domain and edge at a time, with the falling-edge flops first. The
first stage of a synchronizer never ends a chain or a domain's run before a
lockup latch, where it would drive more than its second stage. A chain of L
flops whose head holds falling-edge flops shifts in L - 1 cycles, since its
first rising flop takes the bit that the last falling flop took half a cycle
before; any other chain shifts in L cycles. The chains of commit 35571ad hold 2,156 or
2,157 flops each, 17,255 in all, with 10 lockup latches.

5. Crossing buffer
==================

clk_fe and clk_core come from one reference and run at one frequency with an
unknown phase. Each lane's crossing buffer (fce_cdc_fifo) is therefore a
mesochronous elastic buffer of 8 entries. An entry holds 67 bits: a valid bit,
the first-beat and last-beat marks and the 64-bit beat.

The write side stores an entry in every clk_fe cycle, idle cycles included,
and the valid bit shows whether the entry carries a beat. The read side starts
when the synchronized write pointer shows 2 entries and then reads one entry
in every clk_core cycle without consulting the pointers. Only entries with the
valid bit set advance the die's state and the counters, so an idle cycle
inside a burst is never compared as a beat.

The two-flop synchronizer shows the write pointer two cycles late, or three
when a Gray bit changes inside the first flop's sampling window. A start at a
seen occupancy of 2, decided one cycle ahead in a register, therefore puts the
buffer at a true occupancy of about 4, the preload. A drift of the phase by
less than a period moves a clk_fe edge across at most one clk_core edge, so
the occupancy stays within 3 to 5, and each entry is read three to five
cycles after it is written. An entry is safe to read from an occupancy of 2,
at which the word has had a full period to settle, up to 7, at which the write
side has not yet reused it, so two entries of margin remain on either side.

The Gray pointers are still compared. The read side adds the synchronizer
delay of 2 to the occupancy that it sees, and when that estimate is outside 2
to 6 in two successive cycles, the lane sets ERROR.SLIP. The two cycles cover
a reset of clk_fe, which clears the write pointer up to one cycle before the
read side sees its own copy of the reset. A stopped or lost clk_fe edge lowers
the occupancy, and ERROR.SLIP follows only after entries may already have been
read early. The read side keeps reading one entry per cycle, so the buffer
stays misaligned until a reset restarts both of its sides. A gained edge,
which the common reference excludes, is flagged at an estimate of 7.

An ordinary FIFO that reads only when its synchronized write pointer shows
data would overflow under gapless traffic. A Gray bit that changes in the
first synchronizer flop's window makes the pointer's latency step from two
cycles to three, the reader skips one read, and the occupancy rises by one.
With no idle cycle the reader never catches up, and after a few such steps the
buffer overflows and drops a beat. Every later codeword of that die is then
counted over the wrong beats.

The paths from the Gray registers to their synchronizers are bounded to half
a clk_fe period (6.667 ns), and those from the entries to the read side to
one clk_core period (13.333 ns), with set_max_delay and -ignore_clock_latency.
Their hold checks are removed by endpoint. A Gray pointer steps once per
source cycle, so its bits must reach the first synchronizer flop less than a
source period apart, or a sample can combine bits of two steps and show a
value that the pointer never held. A bound of one full period allows exactly
that limit with no margin. Half a period leaves half a source cycle between
the latest bit of one step and the earliest bit of the next, and it costs
nothing, since both ends of these paths lie inside one lane. The entries need only to settle within
one read period.

6. Interfaces
=============

The ports are grouped by edge in the table below. Input and output delays
count from the mean clock arrival at the port registers, except those of fe\_,
which count from the clk_fe pin. Every other minimum input delay is 10% of its
clock's period. External drivers are taken as sky130_fd_sc_hd__buf_4 and loads
as 20 fF.

========== ================================================ ======== =========== ========
Edge       Ports                                            Clock    Input min,  Output
                                                                     max (ns)    max (ns)
========== ================================================ ======== =========== ========
North      fe_chN_data[63:0], fe_chN_valid, fe_chN_last     clk_fe   1.0, 5.3    none
           (N = 0 to 3), clk_fe
South      sq_cmd_data[63:0], sq_cmd_valid, sq_cmd_ready,   clk_core 1.333, 6.0  6.7
           sq_flag_valid[3:0], sq_flag_die[11:0],
           sq_flag_codeword[11:0]
East       dma_rec_data[31:0], dma_rec_valid, dma_rec_last, clk_core 1.333, 5.3  5.3
           dma_rec_ready
West       axi\_ AXI4-Lite signals, 16-bit address,         clk_cfg  2.667, 13.0 13.0
           32-bit data
South-west clk_core, clk_cfg, scan_clk, rst_core_n,         scan_clk 4.0, 4.0    none
           rst_cfg_n, rst_fe_n, scan_mode, scan_en,                  (scan_in)
           scan_in[7:0], scan_out[7:0]
========== ================================================ ======== =========== ========

The reset pins are asynchronous inputs, bounded like the crossings to one
clk_core period. The registers on each port path are placed beside their pins
and clocked close to the mean arrival of their clock, because the budgets
count from that mean.

7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle of aspect 1.6:1 with the long side east-west. Its
area is set by a starting utilization of 46%, counted as the standard-cell
area of the scan-inserted netlist plus the macro area, over the core area.
Until the cell area is measured, the planned figures of 0.45 mm2 of cells and
1.52 mm2 of macros are used. They give a core of (0.45 + 1.52) / 0.46 = 4.28
mm2, which is 2,618 x 1,636 um. The macros then take 35% of the core and the
cells 16% of the rest. The outline is fixed from the measured cell area at RTL
freeze, and the coordinates below scale with it.

7.2 Macro placement
-------------------

Every face of both macros carries signal pins, as counted from their LEF
below.

================================= ========== ========== ========== =========
Macro                             South face North face West face  East face
================================= ========== ========== ========== =========
sky130_sram_1kbyte_1rw1r_32x256_8 74 on met4 34 on met4 9 on met3  4 on met3
sky130_sram_2kbyte_1rw1r_32x512_8 72 on met4 35 on met4 10 on met3 6 on met3
================================= ========== ========== ========== =========

No macro abuts the core edge or another macro. A face with a bus keeps a
channel of at least 60 um, and a channel of 20 um is allowed only on a face
with at most 9 pins. The region map below is derived from the LEF outlines and
given in um from the core's south-west corner.

================ ================== ========================================================
Region           Place (um)         Contents
================ ================== ========================================================
Lane band        y 1,141 to 1,708,  lanes 0 to 3 west to east, each fenced into a quarter of
                 full width         the width under its fe\_ pins, with its burst queue
Table block      x 158 to 1,178,    seed and scramble tables side by side, tops 21 um above
                 y 102 to 500       the record block's lower row
Record block     x 1,296 to 2,723,  record buffers in two rows of two, read ports facing an
                 y 62 to 976        80 um middle channel
Drain            middle channel     fce_drain and the read-data registers; the drain's
                                    registers that take dma_rec_ready at its east end,
                                    beside the dma\_ pins
West margin      x 0 to 158,        AXI, table-write and command buses running north past
                 y 0 to 1,141       the tables
Control region   x 0 to 1,296,      sequencer front end, table scheduler, summary counters
                 y 500 to 1,141     and fce_regs, between the lanes and the south and west
                                    pins
South strip      y 0 to 102         flag registers under their sq\_ pins
================ ================== ========================================================

The coordinates are in um from the core's south-west corner, whose outline is
2,746.66 x 1,708.16 um. The record block is two buffers and a 60 um channel
wide (2 x 683.10 + 60 = 1,426 um) and two buffers and the middle channel
high. The table block is 2 x 479.78 + 60 = 1,020 um wide. The 118 um spine
channel between the two blocks carries the clk_core spine north (section
8.3). The macros are set as far east as the record buffers' east faces allow:
those faces carry six pins each, so a 24 um channel serves them, and the west
margin takes the remaining 158 um. Every SRAM's top edge lies on the 6.9 um
grid of global-route cells.

The first placement kept the macros 40 um from the west edge and left the
units free. The lanes then gathered in the west beside the burst sequencer, and
the buses from the south and west pins crossed the table block, whose macros
block met1 to met3 and most of met4. Global routing stopped with 8,909
overflows, 81% of them over the table block and its channels. The lanes are
therefore fenced, and every cell that synthesis left without a unit's name
joins the fence of the registers it connects to.

Each channel's burst queue (8 entries, 2 lane entries and the send stage,
about 37,000 um2) joins its lane's fence. Left free, the queues of lanes 2 and
3 settled on the line from the command pins to their lanes, in the middle
channel, and their nets crossed record buffer 2 where the macro leaves no
routing track. The global placer counts the area of every placement blockage,
at its density, against each fence as well, so the blockages are kept to
about 200,000 um2 of such area and the middle channel takes none. With the
tables 190 um higher, the spine channel was the only way north between them
and record buffer 2, and global routing overflowed there by up to 21 tracks a
cell. Lowering the tables to the level of the lower record row opened the
control region onto the spine channel from the middle channel's mouth upward,
and the overflow fell from 628 to 57 (runs 014 and 016).

The buses from the control region to lanes 2 and 3 (thresholds, masks,
record addresses, the sequencer's and the table scheduler's outputs) pass
east through the strip between the upper record row and the lane band and
turn north at the band's lower edge. With the record block at y 84 to 1,039
that strip was 103 um tall, and every global route of run 018 overflowed in
it (x 1,260 to 1,770 um). The record block's south and middle channels were
then cut to 62 and 80 um, the least that their bus faces allow, which makes
the strip 165 um tall; the placement density went from 0.50 to 0.45, which
spreads the control region west. The global route of trial 020 kept 3
overflows, where run 018's kept 136 to 186, and run 020 routed globally
with none once the router held 0.30 of met1's tracks back instead of 0.45
(runs/020-strip-trials.rst, section 4). With synthesis without a222oi_1,
0.30 left 6 overflows at the upper record row's north-west corner and 0.25
none (trials 022a and 022b); run 023 routed globally with 0.25 and no
overflow (runs/023-full-run.rst).

The orientation of each macro is given below.

========================= =========== ================================== =================================
Macros                    Orientation Port 0 face                        Port 1 face
========================= =========== ================================== =================================
seed and scramble tables  R0          south, toward the south-west strip north, toward the table scheduler
record buffers, upper row MX          north, toward the lanes            south, into the middle channel
record buffers, lower row R0          south, on a 62 um channel          north, into the middle channel
========================= =========== ================================== =================================

7.3 Pins
--------

Pins are on met2 on the north and south edges and on met3 on the east and west
edges. The fe\_ pins of channel N lie over lane N, west to east, with clk_fe
at the centre of the north edge. The sq\_ pins take the west half of the south
edge, the dma\_ pins the east edge beside the drain, and the axi\_ pins the
west edge beside fce_regs. The clock, reset and scan pins are at the
south-west corner. The pin count of each group is given below.

================= ============ ====
Group             Layer        Pins
================= ============ ====
North, fe\_       met2         265
South, sq\_       met2         94
East, dma\_       met3         35
West, axi\_       met3         114
South-west corner met2 or met3 24
================= ============ ====

7.4 Power grid
--------------

Signals route on met1 to met4. The power grid uses met1 rails along the rows,
met4 straps and met5 straps, and over each macro the met5 straps are joined to
the macro's met4 supply pins. The supplies are vccd1 and vssd1, and the block
is fed from its met5 straps. Static IR drop must stay within 3% of the supply
on each rail, with 10 mW taken for each SRAM (60 mW for the six).

8. Timing budgets
=================

8.1 Critical paths
------------------

The budgets below are derived at the slow corner (ss, 1.60 V, 100 C) with 0.4
ns setup uncertainty, 0.05 ns hold uncertainty and 5% OCV on cells and nets.
Hold is checked in both modes at ss, at tt (1.80 V, 25 C) and at ff (1.95 V,
-40 C).

=========================== ==================================== ======================================
Path                        Budget                               Plan
=========================== ==================================== ======================================
Per-die counter select, add 13.333 ns less 0.4 ns of uncertainty die mux, 15-bit carry-lookahead adder
and compare (C4)            and 0.7 ns of skew, about 12.2 ns    and 15-bit compare, about 8 ns
Macro read data to its      half a cycle, 6.667 ns, less about   flop within 50 um of the pin, no logic
flop                        0.5 ns of access with 10% derate,
                            0.4 ns of uncertainty and the flop
                            setup, about 5.5 ns
fe\_ pins to falling-edge   0.967 ns plus the clk_fe insertion   flop near the pin (section 8.2)
capture                     delay
clk_cfg to clk_core, both   one clk_core period                  one register-to-register route to each
ways                                                             lane's shadow copies of threshold and
                                                                 mask
=========================== ==================================== ======================================

A ripple adder, at about 1.2 ns per bit at the slow corner, would take 18 ns
for the 15-bit count, so the counter path needs a carry-lookahead adder. The
macro access is read from the typical view (0.34 to 0.48 ns) and is an
estimate.

8.2 Read-data capture window
----------------------------

Data at the fe\_ pins changes between 1.0 and 5.3 ns after a rising edge of
clk_fe at its pin, so each beat is stable from 5.3 ns after its edge until 1.0
ns after the next one, at 14.333 ns. It is sampled by the falling edge at
6.667 ns. The margins before the clk_fe insertion delay L at the capture flops
are computed below.

======================= =============== ===========================================
Check                   Arithmetic (ns) Margin (ns)
======================= =============== ===========================================
Setup                   6.667 - 5.3     1.367
Setup after uncertainty 1.367 - 0.4     0.967 plus L, less the input path and setup
Hold                    14.333 - 6.667  7.667
Hold after uncertainty  7.667 - 0.05    7.617 less L, plus the input path
======================= =============== ===========================================

L adds to the setup margin and takes from the hold margin, because the budget
counts from the pin. L is at least a clock mux and one leaf level, about 0.7
ns, so the setup margin is at least 1.67 ns less the input path and the flop
setup. At the 3.0 ns target the hold margin is still 4.6 ns, so none of the
264 fe\_ inputs needs a hold buffer. A rising-edge capture would have 7.6 ns
of setup margin but only 0.95 ns less L of hold margin, which is up to 2 ns
short at the slow corner on all 264 inputs.

8.3 Clock trees
---------------

The clock trees and their targets are listed below. The targets apply at every
corner, and the slow corner binds.

======== ================= ============== ========= =======================================================
Clock    Root              Insertion (ns) Skew (ns) Structure
======== ================= ============== ========= =======================================================
clk_core south-west corner 3.5            0.7       spine of clkbuf_16 east along the south strip, north
                                                    through the channel at x 1,060 to 1,134, then east and
                                                    west along the lower half of the lane band, with no
                                                    branch point over a macro
clk_cfg  south-west corner 3.5            0.7       short tree at the corner, on the early side of clk_core
clk_fe   north edge centre 3.0            0.5       trunk east and west along the north band
======== ================= ============== ========= =======================================================

The clk_core spine is derived stage by stage from the slow-corner Liberty. A
sky130_fd_sc_hd__clkbuf_16 takes about 0.41 to 0.48 ns driving 1 mm of clock
route and about 0.65 ns driving 2 mm, for input slews of 0.1 to 0.3 ns and a
met4 route of about 0.15 fF/um. The clock mux takes about 0.35 ns, a clock
gate about 0.4 ns and two leaf levels about 0.7 ns. The farthest clk_core
register, in lane 3, is about 3.8 mm of route from the clock pins, and the
stages to it are given below.

============================ ========== ==========
Stage                        Route (mm) Delay (ns)
============================ ========== ==========
Clock mux at the corner                 0.35
Spine buffer, south strip    1.1        0.50
Spine buffer, channel north  1.1        0.50
Spine buffer, lane band east 1.6        0.58
Clock gate                              0.40
Two leaf levels                         0.70
Total                        3.8        3.03
============================ ========== ==========

The total of about 3.0 ns leaves 0.5 ns against the 3.5 ns target. With 1 mm
segments the same route takes four spine buffers and about 3.3 ns, so the
spine uses long segments. On met3, whose capacitance per mm is about 45%
higher, each spine stage is about 0.1 ns slower and the total rises to about
3.3 ns. If the spine does not close once the floorplan is fixed, the fe\_ pin
field and the lanes are moved west before any other change.

The implemented tree keeps one spine stage, a clkbuf_16 at the foot of the
spine channel, from which the tree builder takes clk_core over the die. A
second stage at the top of the channel added 0.34 ns, and the builder then
padded the other branches to match (run 011). Every clock gate is split into
clones that each serve a cluster of at most 32 registers, and each clone
drives one clkbuf_16 at its cluster's centre. A gated register is then the
same number of stages from the root as a free one, with the gate where the
free branch has its last tree buffer. The free leaves take a delay stage,
chosen leaf by leaf, that brings them to the median gated arrival. Each SRAM
clock pin gets a leaf buffer beside the macro, on the branch of the register
that launches into its chip select. After routing, the
port registers of clk_core that reach the extracted route more than 0.25 ns
before the clock's mean arrival at ss take a delay stage per leaf net, chosen
to bring them within about 0.1 ns of the mean, since sign-off holds them
within 0.5 ns of it; the ECO's last pass chooses each stage's cell again on
the extracted route so that its registers stay within 120 ps of slew at
tt. In scan shift, scan_clk reaches the clk_fe mux through a delay stage
when the chains' heads, on clk_fe, sit more than 1.0 ns before scan_clk's
mean arrival.

The clock-tree stage estimates clock wires at 0.6 ohm/um and 0.18 fF/um,
between the routed trunk and leaf figures of run 012, and at that estimate
the tree misses the 3.5 ns target by about 1 ns (runs 013 to 016). The
builder's levels over a die of this size, with the slow corner's clkbuf_16
driving 0.3 to 0.7 pF a stage, take 0.5 to 1.0 ns each, against the 0.45 ns
that the derivation above assumed. The skew, which decides the paths between
registers, is within about 0.7 ns at the same estimate.

clk_fe is short by comparison. A clock mux, one trunk buffer over 1.3 mm and
two leaf levels take about 1.6 ns, or 2.0 ns with a clock gate. The two
trunk buffers, one for the sinks west of the pin and one for those east of
it, stand beside the mux, so that each drives the wire to its half and the
mux drives only their inputs. Its reset
synchronizers stand beside its pin, so the tree is rooted at the north edge.
The clk_cfg registers of fce_regs spread from the corner toward the lanes
whose configuration they hold, and the clk_cfg tree arrives on the early side
of clk_core (3.48 to 4.34 ns against 5.16 to 6.50 ns at ss in run 045). It
is not delayed to match clk_core. The clk_cfg and
clk_core trees start at separate pins and share no common path, so paths
between them get no pessimism removal and carry the full 5% derate of both
trees.

8.4 Hold
--------

Hold buffers and delay cells may take at most 8% of the standard-cell area. At
0.45 mm2 of cells this is 36,000 um2, or about 3,600 cells of the size of
sky130_fd_sc_hd__dlygate4sd3_1 (10.0 um2). Hold is expected at the endpoints
below and at none of the fe\_ capture flops (section 8.2).

=================== ===================================== =============================================
Place               Endpoints                             Cause
=================== ===================================== =============================================
SRAM input pins     338 (55 per table, 57 per record      short paths from the register banks, macro
                    buffer)                               clock pins late in the tree, 10% macro derate
clk_cfg to clk_core 316 shadow bits in the lanes (64 mask separate trees with no common path, clk_cfg
                    and 15 threshold bits per lane) and   early, 5% derate on both trees
                    the register access path
Scan shift          flop to flop within a chain           no logic between flops, skew up to 0.7 ns
=================== ===================================== =============================================

If each of the 654 SRAM and shadow endpoints took two delay cells, they would
use about 13,100 um2, or 2.9% of the cell area. This leaves about 22,900 um2
for the scan paths and the rest.

9. Sizes and margins
====================

9.1 Counts
----------

A codeword has 288 beats of 64 bits, so its fail count reaches at most 18,432.
This needs 15 bits, because 14 bits hold only 16,383, and THRESHOLD has the
same width. The popcount of one beat (0 to 64) needs 7 bits, and the segment
position within a page (0 to 287) needs 9.

9.2 Command queue and minimum lead
----------------------------------

A command's context must be in its lane before the burst's first beat reaches
C0. After acceptance the sequencer checks the command and reads the seed in
about 3 cycles, the table scheduler returns the two scramble words within 10
cycles, and the context crosses the die through registers at both ends in
about 3 cycles. This is about 16 cycles. A beat then takes at least five more
cycles from the pins to C0 (section 5), so the minimum lead of 32 cycles at
the pins leaves about 21 cycles in reserve.

At full throughput with the shortest bursts that keep it (2 segments, 16
cycles), a channel takes one command every 16 cycles. A command waits from
its acceptance until its burst's first beat takes the context in C0, so with
the 32-cycle lead two or three commands of a channel wait at a time. The 9
commands that a channel holds (section 2.3) cover 9 such bursts, 144 cycles,
so the test sequencer can run up to about that far ahead.

9.3 Crossing buffer
-------------------

The read side runs at a true occupancy of 4 and stays within 3 to 5 as the
phase drifts (section 5). An entry is safe from an occupancy of 2 to 7, so
the drift leaves at least one entry of margin below and two above. A preload
of 4 keeps the flag latency from the pins well within the 16 cycles of the
Interface Specification, section 4.3, which the top-level testbench checks
for every flag.

9.4 Scramble port load
----------------------

Each segment of each channel needs one scramble word, whether it is read when
the command is queued or requested by the lane during the burst. Four channels
at one segment per 8 cycles therefore need 4 reads in 8 cycles, half of the
port's cycles. A one-segment burst reads a second word that it does not use,
but the command port accepts at most one command every 4 cycles, so the load
stays at half.

9.5 Record buffer
-----------------

A channel produces one record of 4 words per codeword, every 288 cycles at
full rate. The four channels need 16 words in 288 cycles, 5.6% of the dma\_
port. A record buffer of 128 records holds 128 x 288 = 36,864 cycles (0.49 ms)
of one channel's records, which is how long the result DMA can stall before
records are dropped. The 512 words of the macro hold exactly 128 records.

9.6 Dies per channel
--------------------

``DIES`` can be set from 2 to 8 with the throughput unchanged, and every die
field is 3 bits wide whatever its value. Each tracked die is function (its own
randomizer state, position, counters and summary), so no value of ``DIES``
adds logic only to reach a size. After trial synthesis ``DIES`` is set to the
value whose cell count comes nearest 37,000. The planned value was 4. The
counts of the trial synthesis (flow synthesis script at the slow corner, run
dies-trial) are given in the table below, for DIES 2 to 4 on the RTL of
commit 8e7112b and for DIES 8 on the RTL of commit bff73b9, which gives
40,146 cells (0.531 mm2) at DIES 2.

==== ===================== ================== =======
DIES Cells after synthesis Cell area (mm2)    Commit
==== ===================== ================== =======
2    38,973                0.520              8e7112b
3    41,508                0.551              8e7112b
4    44,249                0.584              8e7112b
8    57,812                0.746              bff73b9
==== ===================== ================== =======

``DIES`` = 2 comes nearest and is the value built. The count lies above the
estimate because the burst queues hold each burst's seed and first two
scramble words, and because sequential cells are two thirds of the area.

The value chosen is also given in the Interface Specification, section 1, and
read back in the register ID.
