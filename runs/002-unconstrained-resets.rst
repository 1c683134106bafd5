.. ----------------------------------------------------------------------------
.. 002-unconstrained-resets.rst
.. Global placement stopped on unconstrained reset endpoints
.. ----------------------------------------------------------------------------

======================================
Run 002: Unconstrained reset endpoints
======================================

``make global_place`` read constraints/fce_func.sdc without a warning and
found every macro legal, then stopped at the constraint check, which then ran
``check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks``
and failed on any output::

    Warning: There are 6 unconstrained endpoints.
      u_rst_cfg_sync.stage1_reg/D
      u_rst_core_on_cfg.stage1_reg/D
      u_rst_core_on_fe.stage1_reg/D
      u_rst_core_sync.stage1_reg/D
      u_rst_fe_on_core.stage1_reg/D
      u_rst_fe_sync.stage1_reg/D
    Error: global_place.tcl, 15 timing setup is incomplete

Each endpoint is the first stage of a reset synchronizer, fed from a reset
pin. The SDC bounds these paths with ``set_max_delay 13.333
-ignore_clock_latency -from`` the pins, and ``report_checks -to`` shows the
bound (12.84 ns of slack). The pins have no input delay, and check_setup
lists every endpoint that no clocked arrival reaches, bounded or not. The
sign-off's early run on the placed database passes the same constraints::

    PASS  constrained  19 of 19 items passed, 256 s
            note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_core_n, rst_fe_n

The flow's check now looks up each endpoint that check_setup lists and
passes it when ``find_timing_paths`` finds a constrained path to it. With
the reset pins' ``set_max_delay`` line removed from a copy of the SDC, the
stage still stops::

    Error: 6 unconstrained endpoints, first: u_rst_cfg_sync.stage1_reg/D ...

Runs 003 to 005 used a trial copy of the SDC in build/ with input delays on
the reset pins instead. Later runs use the committed SDC.

============================ ============ ==========
Constraints, check           Endpoints    Stage
============================ ============ ==========
committed, check_setup only  6            stopped
committed, bounded paths     0            completes
reset bound removed          6            stopped
============================ ============ ==========
