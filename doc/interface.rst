.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, formats, registers and reset behaviour of fce
.. ----------------------------------------------------------------------------

=====================================
Amakihi-FCE Interface Specification
=====================================

1. Overview
===========

The block ``fce`` compares four NAND read channels against expected data
that it generates itself. Each channel delivers one 64-bit beat per clk_fe
cycle. For every codeword of 2,304 bytes the block counts the failing bits
under a per-channel mask, raises a flag to the test sequencer when the count
exceeds a per-channel threshold, and writes a four-word record that the result
DMA drains. Per-die summary counters and error status are read over
AXI4-Lite.

The terms below are used throughout.

========== ==================================================================
Term       Meaning
========== ==================================================================
beat       one valid 64-bit word on an fe\_ channel
segment    8 consecutive beats of one page (64 bytes)
codeword   36 segments (288 beats, 2,304 bytes)
page       8 codewords (288 segments, 2,304 beats)
burst      the beats of one command, ended by ``last``
die        one of ``DIES`` dies per channel, each with its own page state
========== ==================================================================

``DIES`` is a build parameter of the RTL package. This release is built with
``DIES`` = 2. Every die field is 3 bits wide whatever the value, and the
register ``ID`` reports it.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the table below. All resets are
active low and may be asserted at any time. Each must be held low for at least
8 clk_core cycles.

============= ===== ======================================================
Port          Dir   Function
============= ===== ======================================================
clk_core      in    core clock, 75 MHz
clk_cfg       in    register clock, 37.5 MHz, rising edges aligned with clk_core
clk_fe        in    read-data clock, 75 MHz, forwarded with fe\_ data, any phase
scan_clk      in    scan shift clock, 25 MHz
rst_core_n    in    reset of the clk_core domain
rst_cfg_n     in    reset of the clk_cfg domain
rst_fe_n      in    reset of the clk_fe domain (all four capture paths)
scan_mode     in    1 selects scan_clk for every flop; 0 in functional mode
scan_en       in    1 shifts the scan chains; 0 in functional mode
scan_in[7:0]  in    scan chain inputs
scan_out[7:0] out   scan chain outputs, held low while scan_mode is 0
============= ===== ======================================================

clk_fe must run without interruption while the engine is enabled, because the
crossing buffer of each lane moves one entry per cycle on both sides. After
clk_fe stops or loses an edge, rst_fe_n must be pulsed before CTRL.ENABLE is
set. The stop may set ERROR.SLIP.

2.2 Read data (north, clk_fe)
-----------------------------

Each channel N (0 to 3) has the ports below. They are sampled on the falling
edge of clk_fe. Data is valid at the pins from 1.0 ns to 5.3 ns after the
rising edge of clk_fe.

=================== ===== ================================================
Port                Dir   Function
=================== ===== ================================================
fe_chN_data[63:0]   in    beat data
fe_chN_valid        in    1 when the cycle carries a beat
fe_chN_last         in    1 on the last beat of a burst, read only with valid
=================== ===== ================================================

There is no ready signal. Idle cycles (valid low) may occur anywhere, inside
a burst or between bursts. The bursts of one channel arrive in the order of
their commands.

2.3 Test sequencer (south, clk_core)
------------------------------------

The command port and the flag outputs are listed below.

====================== ===== =============================================
Port                   Dir   Function
====================== ===== =============================================
sq_cmd_data[63:0]      in    command word (section 3.1)
sq_cmd_valid           in    command present
sq_cmd_ready           out   command accepted in a cycle with valid and ready
sq_flag_valid[3:0]     out   bit N pulses for one cycle per over-threshold codeword of channel N
sq_flag_die[11:0]      out   bits 3N+2:3N give the die of channel N's flag
sq_flag_codeword[11:0] out   bits 3N+2:3N give the codeword (0 to 7) within the page
====================== ===== =============================================

The command port follows the usual valid/ready rules: sq_cmd_data must be
held while sq_cmd_valid is high and sq_cmd_ready low, and ready does not
depend on the command's contents. sq_cmd_ready is low while the engine is
stopped, while any domain is in reset, during a lane flush (section 5.3) and
while any channel holds 9 commands whose bursts have not started
(section 4.2).
The port accepts at most one command every 4 clk_core cycles.

The die and codeword outputs of a channel are valid only in a cycle in which
its flag bit is high.

2.4 Result DMA (east, clk_core)
-------------------------------

Records leave on a 32-bit stream, one word per transfer, four words per
record, as given in the table below.

================== ===== ==================================================
Port               Dir   Function
================== ===== ==================================================
dma_rec_data[31:0] out   record word
dma_rec_valid      out   word present
dma_rec_last       out   1 on the fourth word of a record
dma_rec_ready      in    word taken in a cycle with valid and ready
================== ===== ==================================================

Data and last are held while valid is high and ready low, and valid does not
fall before the word is taken, except by a reset of clk_core.

2.5 Registers (west, clk_cfg)
-----------------------------

The register port is AXI4-Lite with a 16-bit byte address and 32-bit data.
The signals are ``axi_awaddr[15:0]``, ``axi_awvalid``, ``axi_awready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr[15:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``,
``axi_rvalid`` and ``axi_rready``. There are no protection signals.

The port serves one access at a time and accepts no access until the
response of the previous one has been taken. A write is accepted when both
its address and its data are present, and awready and wready rise together.
When a read and a write are presented together, the order in which they are
served is free. Byte strobes apply to every writable register and table word.
Addresses are word aligned, and address bits 1:0 are ignored.

Responses are OKAY (0), SLVERR (2) for an access that the block refuses, and
DECERR (3) for an address outside the map. A refused write changes nothing.
Every accepted access receives exactly one response, within 16 clk_cfg
cycles.

3. Formats
==========

3.1 Command word
----------------

Each command describes one burst. Its fields are given in the table below.
Bits 63:35 are ignored.

========= ============ =======================================================
Bits      Field        Meaning
========= ============ =======================================================
1:0       CHANNEL      channel 0 to 3
4:2       DIE          die within the channel, below DIES
5         PAGE_START   1: the burst starts a new page at segment 0
13:6      PAGE         page in block, the seed table index (read with PAGE_START)
25:14     BLOCK        block, copied into the records (read with PAGE_START)
34:26     SEGMENTS     burst length in segments, 1 to 288
========= ============ =======================================================

A die has an open page from the acceptance of a command with PAGE_START
until the command that brings its segment count to 288. The bursts of a die
continue its page in order. A command is rejected when any of the following
holds. A rejected command is still taken by the handshake, is counted in
REJECTED_COMMANDS, sets ERROR.CMD_REJECT, and has no other effect.

- DIE is not below DIES.
- SEGMENTS is 0 or above 288.
- PAGE_START is 1 and the die has an open page.
- PAGE_START is 0 and the die has no open page.
- The die's position plus SEGMENTS exceeds 288.

The minimum command lead is 32 clk_core cycles: a command must be accepted at
least 32 clk_core cycles before the first beat of its burst is at the fe\_
pins. With a shorter lead the burst is either compared normally or found
without context (section 5.2); it is never compared against another burst's
context.

3.2 Expected data
-----------------

Each die keeps a 64-bit randomizer state R. A command with PAGE_START loads
R with {S, ~S}, where S is entry PAGE of the seed table (S in bits 63:32).
Beat n of the page (n = 0 to 2,303) is compared against

    E(n) = R(n) XOR {W(s), W(s)}

where R(0) is the loaded state, R(n+1) = X(R(n)), s = n / 8 is the segment
within the page, and W(s) is entry (s mod 256) of the scramble table.
Segments 256 to 287 therefore reuse entries 0 to 31. X is the xorshift step
below, on 64-bit values.

::

    x = x ^ (x << 13)
    x = x ^ (x >> 7)
    x = x ^ (x << 17)

The state advances once per compared beat, so idle cycles and the bursts of
other dies leave it unchanged.

3.3 Compare and count
---------------------

The failing bits of a beat are F = (D XOR E) AND M, where D is the beat and
M the channel's 64-bit mask (MASK_HI in bits 63:32). FAIL_COUNT of a codeword
is the number of set bits of F over its 288 beats. Segment j of the codeword
(j = 0 to 35) fails when any beat of that segment has a set bit in F. The
codeword is over threshold when FAIL_COUNT is greater than the channel's
THRESHOLD, so a threshold of 0 flags any failing bit and the largest value,
32,767, flags nothing.

3.4 Record
----------

Each completed codeword produces one record of four words, written in the
order W0 to W3. A lane flush produces abort records (section 5.3).

==== ======= ================ ===============================================
Word Bits    Field            Meaning
==== ======= ================ ===============================================
W0   11:0    BLOCK            block of the page
W0   19:12   PAGE             page in block
W0   22:20   CODEWORD         codeword within the page, 0 to 7
W0   25:23   DIE              die
W0   27:26   CHANNEL          channel
W0   29:28   reserved         0
W0   30      OVER             FAIL_COUNT above THRESHOLD (0 in abort records)
W0   31      ABORT            1: the page was aborted in this codeword
W1   14:0    FAIL_COUNT       failing bits of the codeword
W1   15      reserved         0
W1   31:16   SEQUENCE         per-channel record number, from 0 after a clk_core reset
W2   31:0    SEGMENT_FAIL     fail flags of segments 31 to 0
W3   3:0     SEGMENT_FAIL     fail flags of segments 35 to 32
W3   9:4     SEGMENTS_SEEN    segments with at least one compared beat in this
                              codeword, 36 unless aborted
W3   31:10   reserved         0
==== ======= ================ ===============================================

SEQUENCE counts every record that the channel produces, including those
dropped for a full buffer, so a gap in SEQUENCE shows a lost record.

4. Operation
============

4.1 Start
---------

After reset the engine is stopped. Software loads the seed and scramble
tables, the thresholds and the masks, then sets CTRL.ENABLE. STATUS.RUNNING
rises and sq_cmd_ready follows. Every die starts without an open page.

4.2 Bursts and dies
-------------------

Each accepted command joins the queue of its channel. A channel holds up to 9
commands whose bursts have not started (8 in its queue and the context of
the next burst, held by the lane). The block fetches the page seed and the
first two scramble words of the burst when it queues the command. Bursts of
different dies interleave in any order, and no idle cycle is needed between
bursts. The first beat of a burst takes the context held by the lane, and the
lane then takes the next context from the queue. Each die keeps its own
randomizer state, position, partial codeword count and segment flags, so a
codeword may be split over several bursts of its die.

The burst must carry exactly SEGMENTS x 8 beats with ``last`` on the final
one. A ``last`` on an earlier beat, or its absence on the final beat, sets
ERROR.BURST_LENGTH and flushes the lane (section 5.3). The beat that shows the
error (the early ``last``, or the final beat without it) is compared.

4.3 Flags and latency
---------------------

The flag of an over-threshold codeword is raised at most 16 clk_core cycles
after the rising clk_fe edge that launches the codeword's last beat, and its
record's first word is offered on the DMA port after the cycle of the flag.
The flags of one channel leave in codeword order.

4.4 Records and drain
---------------------

Each channel has a record buffer of 128 records. A record stays in its buffer
until its last word has been taken at the DMA port. A record that finds its
buffer full is dropped, counted in DROPPED_RECORDS, and sets
ERROR.RECORD_DROP; its flag and summary counts are still produced. The drain
takes whole records from the four buffers in round-robin order, starting at
channel 0 after a clk_core reset and skipping empty buffers. Within a channel
records leave in the order they were produced.

4.5 Throughput
--------------

With all four channels delivering gapless bursts, the block compares 32
bytes per clk_core cycle. It holds this rate for bursts of 2 segments or
more when the commands keep the minimum lead.

4.6 Summary counters
--------------------

For each channel and die, the block counts pages completed (all 8 codewords
recorded), codewords completed, codewords over threshold, and failing bits.
Abort records are not counted. The counters are 32 bits wide and wrap. They
are cleared by a reset of clk_core and by writing 1 to CTRL.CLEAR.

A write of CTRL.CLEAR clears the summary counters, DROPPED_BEATS,
DROPPED_RECORDS and REJECTED_COMMANDS together at one clk_core edge, the
clear edge. It is the second clk_core edge after edge B, the clk_core edge at
which axi_bvalid of that write rises. A counter read that is accepted after
the write's response returns only the events counted after the clear edge,
and 0 when there were none. Whether an event near the clear edge is counted
after it is given in the table below. An event that is not counted after the
clear is lost.

================================= ==============================================
Event                             Counted after the clear when
================================= ==============================================
rejected command                  its handshake is at the clk_core edge before
(REJECTED_COMMANDS)               edge B, or later
completed codeword                its flag rises on sq_flag_valid after edge B
(summary counters)                (a codeword below threshold is counted with
                                  the timing that its flag would have)
record dropped for a full buffer  the flag of its codeword rises at edge B or
(DROPPED_RECORDS)                 later, or would rise then
dropped beat (DROPPED_BEATS)      it is at the fe\_ pins after the clear edge
================================= ==============================================

A dropped beat at the pins in the 16 clk_core cycles before the clear edge may
be counted or lost, because its latency through the crossing buffer depends on
the phase of clk_fe.

5. Errors, flushes and resets
=============================

5.1 Crossing buffer slip
------------------------

clk_fe and clk_core share a reference, and each lane's crossing buffer runs
at a fixed occupancy of about 4 of its 8 entries. The read side starts when
the synchronized write pointer shows 2 entries, which with the two-cycle
synchronizer latency is an occupancy of 4. It then reads every cycle. The
read side adds the synchronizer latency of 2 to the occupancy that it sees
through the synchronized pointers. If that figure leaves the range 2 to 6,
ERROR.SLIP of the lane is set. Comparison carries on;
results after a slip are not guaranteed until the lane is reset.

5.2 Beats without context
-------------------------

A burst whose first beat finds no context held by its lane is dropped whole.
Its beats are counted in DROPPED_BEATS, ERROR.NO_CONTEXT is set, and the lane
is flushed, so a late context can never be matched with a later burst. Beats
that arrive while the lane is stopped or flushing are dropped and counted in
the same way.

5.3 Lane flush
--------------

A lane is flushed on a burst-length error, on a burst without context, on a
reset of clk_fe, and on every lane when the engine stops. A flush discards
the channel's queued commands and the context held by the lane, writes one
abort record for each die of the channel with an open page (in die order,
after the records already produced), and leaves every die of the channel
without an open page, so each is reseeded at its next PAGE_START. An open
page is one whose PAGE_START command was accepted (section 3.1), whether or
not any of its beats were compared. The abort record of a page with compared
beats carries the codeword reached, its counts so far and SEGMENTS_SEEN. The
abort record of a page without compared beats carries the BLOCK and PAGE of
its PAGE_START command, CODEWORD 0, FAIL_COUNT 0, SEGMENT_FAIL 0 and
SEGMENTS_SEEN 0. A die whose last command of a page was accepted has no open
page, so its page gets no abort record even while its last bursts are still
being compared. The block tells the two cases apart by BLOCK and PAGE: should
the same BLOCK and PAGE be started again while the earlier page's last bursts
are still compared, the abort record carries the earlier page's counts.

sq_cmd_ready is low while a flush is in progress. A flush for a length error
or a burst without context lowers it at the latest at the ninth rising
clk_core edge after the rising clk_fe edge that launches the beat that causes
the flush, and a command can still be accepted at that edge. A command for
the flushed channel accepted at the edge at which sq_cmd_ready falls for such
a flush, or at one of the two edges before it, is discarded with the queue
without being counted as rejected. Every command accepted before
sq_cmd_ready falls for a flush opens or ends its die's page before the flush
closes the channel's pages, so a page that it leaves open gets an abort
record. The test sequencer must reissue each page that did not deliver all 8
normal records.

5.4 Error register
------------------

The sticky error bits are listed in the table below. Each is cleared by
writing 1 to it.

====== ============= ==========================================================
Bits   Field         Set when
====== ============= ==========================================================
3:0    SLIP          lane N's crossing buffer slipped
7:4    NO_CONTEXT    lane N dropped a beat
11:8   RECORD_DROP   lane N dropped a record for a full buffer
15:12  BURST_LENGTH  lane N saw a burst of the wrong length
16     FE_RESET      a reset of clk_fe flushed the lanes
17     CMD_REJECT    a command was rejected
18     CORE_RESET    a reset of clk_core was seen (held in clk_cfg)
31:19  reserved      0
====== ============= ==========================================================

A W1C and an event that sets the same bit within a few cycles of it may leave
the bit set or clear. An event after the write's response leaves it set.

5.5 Reset of one domain
-----------------------

The domains can be reset alone. The outcome of each reset is given in the
table below. SRAM contents survive every reset.

=========== ===================================================================
Reset       Outcome
=========== ===================================================================
rst_core_n  Every clk_core register is cleared: queues, die states, record
            buffer pointers, summary and drop counters, flags. Undrained
            records and open pages are discarded without abort records.
            ERROR.CORE_RESET is set. The crossing buffers restart on both
            sides. sq_cmd_ready and dma_rec_valid are low, and fce_regs holds
            awready and arready low for every clk_core address until
            STATUS.CORE_READY is set again. An access in progress to a
            clk_core address completes with SLVERR, except a SEED or
            SCRAMBLE write that the clk_core side has already performed,
            which completes with OKAY. CTRL.ENABLE keeps its
            value, so the engine resumes, with no open page, once clk_core is
            out of reset. The test sequencer must reissue every page whose
            records were not all delivered before the reset.
rst_cfg_n   Every clk_cfg register of section 6 returns to its reset value, so
            CTRL.ENABLE falls and the engine stops: every lane is flushed and
            sq_cmd_ready is low until software restarts the engine. Summary
            and drop counters survive. The AXI master must be reset with it.
rst_fe_n    The capture logic and the clk_fe side of every crossing buffer are
            cleared, both sides of each buffer restart, and every lane is
            flushed. ERROR.FE_RESET is set. sq_cmd_ready is low until the flush
            ends.
=========== ===================================================================

The reset pins may be released in any order. A clk_core reset that ends
after the clk_cfg logic has left reset sets ERROR.CORE_RESET, and a clk_fe
reset that ends after the clk_cfg and clk_core logic have left reset sets
ERROR.FE_RESET. With releases closer together either bit may stay clear.
Software clears ERROR after power-up.

Each reset is synchronized to every domain that observes it by a two-flop
synchronizer without asynchronous clear. In the clk_core domain a third
register follows for each region of the block (each lane, the sequencer and
tables, the record buffers and drain, the status counters and the registers
beside the pins), so the clk_core logic enters and leaves reset three clk_core
cycles after rst_core_n changes. Registers are reset synchronously, so ports
can still complete a transfer in the first three cycles after a reset pin
falls. Such a transfer is discarded with the rest of the domain's state.
sq_cmd_ready and dma_rec_valid are gated by a synchronizer of rst_core_n of
their own, with the same three stages. It samples the pin on the same
clk_core edges as the synchronizer of the clk_core registers, and the two can
differ only when the fall of the pin meets a clk_core edge within the flops'
resolution window. A transfer can then complete in the fourth cycle, and it
is discarded in the same way.
After a reset pin rises, a port accepts nothing until its logic is out of
reset. A transfer offered in the first cycle after the release waits for the
ready signal and is then served normally.

Beats at the fe\_ pins before the capture logic leaves reset, 2 clk_fe cycles
after rst_fe_n or rst_core_n rises (3 when a synchronizer resolves late), are
ignored, and later beats are captured. After a reset of clk_fe or clk_core,
the capture logic treats the next beat as the first of a burst. Otherwise it
marks a first beat only after a beat with ``last``, so after a flush that is
not a reset, the lane drops beats until the burst in progress at the pins has
ended with ``last``. A burst that the front end cuts off without ``last`` is
recovered by a reset of clk_fe. The test sequencer must issue new commands for
a channel only after the bursts of its earlier commands have ended at the
pins.

6. Registers
============

The register map is given in the table below. Addresses are byte offsets.
Registers marked *core* are held in the clk_core domain: while
STATUS.CORE_READY is 0, awready and arready stay low for them. Writes marked
*stopped* are refused with SLVERR while CTRL.ENABLE is 1. A write to a
read-only register is refused with SLVERR.

=============== ==================== ====== ======== ============ ==========================================
Offset          Name                 Access Domain   Reset        Function
=============== ==================== ====== ======== ============ ==========================================
0x0000          ID                   RO     clk_cfg  0x464345nn   ASCII "FCE" and DIES (nn) in bits 7:0
0x0004          CTRL                 RW     clk_cfg  0            bit 0 ENABLE; bit 1 CLEAR (write 1, reads 0)
0x0008          STATUS               RO     clk_cfg  0            bit 0 CORE_READY; bit 1 RUNNING
0x000C          ERROR                W1C    clk_cfg  0            sticky error bits (section 5.4)
0x0010 + 4N     THRESHOLD[N]         RW     clk_cfg  0            bits 14:0, *stopped* (bits 31:15 are
                                                                  not stored and read 0)
0x0020 + 8N     MASK_LO[N]           RW     clk_cfg  0xFFFFFFFF   mask bits 31:0, *stopped*
0x0024 + 8N     MASK_HI[N]           RW     clk_cfg  0xFFFFFFFF   mask bits 63:32, *stopped*
0x0040 + 4N     DROPPED_BEATS[N]     RO     core     0            beats dropped by lane N
0x0050 + 4N     DROPPED_RECORDS[N]   RO     core     0            records dropped by lane N
0x0060          REJECTED_COMMANDS    RO     core     0            commands rejected
0x0100 + 0x80N  SUMMARY[N][D]        RO     core     0            at + 0x10 x D: pages; + 4: codewords;
                                                                  + 8: over threshold; + 0xC: failing bits
0x1000 + 4I     SEED[I]              RW     core     kept         seed table entry I (0 to 255), *stopped*
0x1400 + 4I     SCRAMBLE[I]          RW     core     kept         scramble table entry I (0 to 255), *stopped*
=============== ==================== ====== ======== ============ ==========================================

SUMMARY slots for D from DIES to 7 read 0. Writes to any SUMMARY slot are
refused with SLVERR. THRESHOLD and MASK can be read at any time. Reads of
the seed and scramble tables are also refused with SLVERR while CTRL.ENABLE is
1, because their read ports serve the engine. Table words written after
CTRL.ENABLE falls are used only by commands accepted after the engine
restarts. Every other offset gives DECERR.

STATUS.CORE_READY falls within 4 clk_cfg cycles of a fall of rst_core_n and
stays 0 for at least two clk_cfg cycles on every clk_core reset, so that a
short reset is always seen. It rises only after clk_core is out of reset.

STATUS.RUNNING is 1 while the clk_core side accepts commands. It follows
CTRL.ENABLE within 8 clk_cfg cycles, and stays 0 while clk_core or clk_fe is
in reset or a flush is in progress.

Writing 1 to CTRL.CLEAR clears all summary, drop and rejected-command
counters at one clk_core edge (section 4.6). Writing 0 to CTRL.ENABLE stops
the engine and flushes every lane. A write that changes THRESHOLD or MASK
while the engine is running is refused, so a codeword is always counted with
one threshold and one mask.
