.. ----------------------------------------------------------------------------
.. 007-read-registers.rst
.. SRAM registers set beside their pins
.. ----------------------------------------------------------------------------

=====================================
Run 007: SRAM registers at their pins
=====================================

The floorplan asks for a register within 50 um of every SRAM read-data pin,
since read data follows the falling edge and the dout pins allow only
27.6 fF. A look at the global placement of run 006 found the read registers
of the west record buffers at the east end of the middle channel, beside the
drain that reads them::

    ('u_record_buf0.u_macro', 'dout1') 740.2
    ('u_record_buf2.u_macro', 'dout1') 782.6
    ('u_scramble_table.u_macro', 'dout0') 294.2

The floorplan check gained an item for this rule, and it fails on that
placement::

    FAIL  read_registers         88 beyond 50 um, first: u_record_buf0.u_macro/dout1[0] 746 um, ...

Global placement now first sets every register on a dout pin, and every
register that drives an SRAM input, 6 um outside the macro face that carries
the pin, and holds them locked while the rest is placed. Registers on the
pins of several macros (the drain's shared read address) are left to the
placer. The place stage legalizes them with the rest. On commit 0638218
this moved 532 registers.

The place stage also repairs a second time after legalization, which
cleared the last pins that legalization had pushed 0.01 ns over
max_transition.

The figures before (run 006) and after are given below, both at ss_100C_1v60
with ideal clocks.

================================== ============ ============
Figure                             Run 006      Run 007
================================== ============ ============
Farthest read register             783 um       20.8 um
Worst slack, clk_fe                +0.25 ns     +0.25 ns
Worst slack, clk_core              +1.14 ns     +1.44 ns
Worst slack, clk_cfg               +8.12 ns     +8.15 ns
TNS                                0            0
max_transition violators           0            0
Placed cells                       47,235       47,530
check-floorplan                    14 of 14     15 of 15
================================== ============ ============

The RTL changed between the two runs (17,002 flops against 16,990), so the
slack figures compare two netlists. Not checked here: hold, clock insertion
and skew, global routing and the scan chains.
