.. ----------------------------------------------------------------------------
.. 001-first-synthesis.rst
.. First synthesis of the full RTL and the DIES trials
.. ----------------------------------------------------------------------------

===============================
Run 001: First synthesis, DIES
===============================

The full RTL was first synthesized with ``make synth`` (Yosys, read_slang,
``synth -flatten`` without its own ABC pass, then ``abc -D 13333`` against
sky130_fd_sc_hd ss_100C_1v60). Registers are kept apart until mapping, so
equal registers in different lanes are not merged. Flops are mapped to dfxtp,
and the falling-edge capture flops to dfrtn with RESET_B tied high, because
the kit has no falling-edge flop without a reset.

The first run gave these lines in ``build/fce/synth_stat.rpt``::

    43333 5.75E+05 cells
    18621 3.73E+05   sky130_fd_sc_hd__dfxtp_1
      264 6.61E+03   sky130_fd_sc_hd__dfrtn_1
    Chip area for module '\fce': 574840.067200
      of which used for sequential elements: 379383.859200 (66.00%)

Flops are two thirds of the cell area. Without the keep on registers the
same RTL gave 18,608 flops instead of 18,621, so the merge that the keep
prevents is small.

The trials below were run with ``make dies-trial DIES=N``, which synthesizes
a copy of the RTL under ``build/diesN`` with DIES edited in the copied
package. All three used the RTL of commit 64e4fc0 with the working tree of
that time, which had changed since the first run.

==== ======= ============= ==========
DIES Cells   Area (um2)    Flops
==== ======= ============= ==========
2    38,947  519,382       not listed
4    44,242  584,309       18,885
8    51,266  685,454       not listed
==== ======= ============= ==========

DIES 2 is nearest the planned 37,000 cells. The choice is left open here.
Macros are not counted in these figures. Scan flops add about 6.3 um2 each
(120,553 um2 at DIES 4, from the scan stage).
