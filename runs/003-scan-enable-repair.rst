.. ----------------------------------------------------------------------------
.. 003-scan-enable-repair.rst
.. Placement repair stalled on the scan enable
.. ----------------------------------------------------------------------------

=================================
Run 003: Scan enable and repair
=================================

The first timing-driven global placement of the full RTL stopped in its
first virtual repair. After 12 minutes the repair table still showed every
net remaining, and the run was ended after 15 minutes::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     45178

A fan-out census of the scan database found scan_en on 19,089 pins, every
SCE of the swapped flops, and the electrical check gave::

    Pin                                    Limit    Slew   Slack
    scan_en                                 0.50  295.61 -295.11 (VIOLATED)

The scan stage now splits the enable into two buffer levels before
placement: leaves of 32 flops taken in name order, so that each leaf stays
within one unit, and trunks of 24 leaves. That gave 603 leaf and 26 trunk
buffers. A plain global placement followed by ``repair_design`` then took
174 s for repair, and the full timing-driven global placement finished in
about 4.5 minutes on an idle machine.

A second fault showed after placement. The functional SDC holds scan_en and
scan_mode at 0, and repair passes over constant nets, so 20,443 SCE pins were
left at 8.2 ns of slew. The place stage now lifts the case analysis on those
two ports for ``repair_design`` only and sets it again afterwards.

======================================= ============== ==============
Figure                                  Before         After
======================================= ============== ==============
scan_en slew                            295.6 ns       within 0.5 ns
repair in global placement              over 12 min    about 3 min
max_transition violators after place    20,443         7
======================================= ============== ==============
