.. ----------------------------------------------------------------------------
.. 004-reset-fanout.rst
.. Placement trial without timing-driven mode
.. ----------------------------------------------------------------------------

===================================
Run 004: Reset fan-out in placement
===================================

To measure repair time, the scan database was placed once with a plain
``global_placement -density 0.55`` and ``repair_design``, outside the flow.
Timing at the slow corner with ideal clocks was::

    tns max -117.72
    worst slack max -6.32

    Startpoint: u_rst_core_sync.stage2_reg
    Endpoint: sq_cmd_ready (output port clocked by clk_core)
         2    0.62    0.62 v u_rst_core_sync.stage2_reg/Q (sky130_fd_sc_hd__sdfxtp_1)
         2    0.30    0.93 ^ _22813_/Y (sky130_fd_sc_hd__mux2i_4)
         ...  25 repair buffers in series ...
        17    0.16    9.92 v _22814_/Y (sky130_fd_sc_hd__inv_8)
                                 -6.32   slack (VIOLATED)

Every clk_core path among the 40 worst started at the output of the clk_core
reset synchronizer. Its synchronous reset reaches the whole domain, and
repair strung 25 buffers in series along the spread of its loads. The outputs
sq_cmd_ready (-6.32 ns) and dma_rec_valid (-3.23 ns) depend on that reset
through gates, not through a register. With the reset paths set aside by a
scratch false path, the worst slack was -0.36 ns, in the codeword flag of the
compressor.

Timing-driven global placement, which is what the flow runs, pulls the reset
loads together and gives the same path 3.17 ns of slack (run 005), so the
flow was not changed. The structure stays a risk for the clock-tree stage,
where the reset net becomes one more long net at real clock latency. A
registered copy of the reset per unit, and sq_cmd_ready and dma_rec_valid
taken straight from flops, would remove it.

================================ =================== ===================
Figure                           Plain placement     Timing-driven (005)
================================ =================== ===================
Worst slack, clk_core            -6.32 ns            +1.31 ns
sq_cmd_ready                     -6.32 ns            +3.17 ns
dma_rec_valid                    -3.23 ns            +4.48 ns
================================ =================== ===================

The picture (004-reset-fanout.png) is this trial's placement, on the earlier
floorplan with the record block set against the east edge.
