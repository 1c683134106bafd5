.. ----------------------------------------------------------------------------
.. 012-macro-rim-drc-analysis.rst
.. Wires over the SRAMs, DRC markers and antennas of run 012
.. ----------------------------------------------------------------------------

========================================================
Run 012 analysis: Wires over the SRAMs, DRC and antennas
========================================================

No flow stage was run again. The routed block of run 012 (commit 328bbc3)
was read as it stands: ``build/fce/final.odb``, ``final.gds``,
``final.def``, ``route.guide``, ``route.log`` and the congestion report,
with the sign-off outputs of that run under ``build/signoff/full``. Copies
were read with OpenROAD's Python (odb) and KLayout's Python, by scratch
scripts in the build folder that are not kept. ``flow/macro_blockages.tcl``
was tried on copies of the floorplan and placed databases of the same run.
Every figure below comes from those copies.

SRAM edges and the LVS faults
=============================

The LVS check of run 012 reported wires touching the inner met1 and met2
of the SRAMs::

    macro/sky130_sram_1kbyte_1rw1r_32x256_8  6 faults at the macro's edge: a wire touches its inner met1 at (1162.19, 689.10) ...
    macro/sky130_sram_2kbyte_1rw1r_32x512_8  432 faults at the macro's edge: a wire touches its inner met1 at (1728.31, 737.97) ...

Both SRAM LEFs obstruct met1 and met2 with one rectangle 0.62 um inside
the outline on every side, and put every pin on met3 (east and west faces)
or met4 (north and south faces). In the kit's GDS of either macro, met1 and
met2 start 8.02 um (1 KB) and 8.06 um (2 KB) inside the outline. A wire in
the 0.62 um rim therefore cannot touch the macro's own metal.

The router's met1 and met2 shapes over each macro are counted in the table
below (segments and via landings, with the number of nets). A shape in the
rim lies wholly between the obstruction and the outline. An inner shape
reaches past the edge of the obstruction.

================== ====== ============ ============
Instance           Layer  In the rim   Inner
================== ====== ============ ============
u_seed_table       met1   1 (1 net)    0
u_seed_table       met2   8 (5 nets)   0
u_scramble_table   met1   0            17 (2 nets)
u_scramble_table   met2   6 (4 nets)   20 (2 nets)
u_record_buf0      both   0            0
u_record_buf1      met1   2 (1 net)    0
u_record_buf1      met2   2 (1 net)    0
u_record_buf2      met1   6 (2 nets)   17 (2 nets)
u_record_buf2      met2   13 (6 nets)  19 (2 nets)
u_record_buf3      met2   3 (2 nets)   0
================== ====== ============ ============

Most rim shapes are via landings and wire ends at the pins. Two run far
along a face: net3533 on met1 from (200.72, 300.32) to (727.56, 300.46)
under the seed table, and the clock net
clknet_4_9__leaf_u_burst_seq.g_channel[3].g_entry[5].entry_clk on met2 from
(2732.56, 572.15) to (2732.70, 1062.57) along the east face of record
buffer 3. None of them touches the macros' metal, and none of the places
that the LVS check names lies in the rim.

Every touching wire is one of the inner shapes. They belong to four nets,
which cross the macros for tens to hundreds of micrometres:

============================================================== ================== ============ ============
Net                                                            Instance           met1 inside  met2 inside
============================================================== ================== ============ ============
clknet_4_2__leaf_u_burst_seq.g_channel[3].g_entry[7].entry_clk u_record_buf2      99 um        309 um
clknet_4_0__leaf_u_burst_seq.g_channel[3].g_entry[6].entry_clk u_record_buf2      79 um        95 um
clknet_4_1__leaf_u_burst_seq.g_channel[3].g_entry[5].entry_clk u_scramble_table   81 um        37 um
net7221                                                        u_scramble_table   80 um        80 um
============================================================== ================== ============ ============

For example, the first net runs on met2 at x 1728.38 to 1728.52 from
y 737.90 to 979.87, and net7221 on met1 from (1158.44, 605.98) to
(1207.80, 606.12). Merged with the macros' GDS, these wires touch 1 met1
and 5 met2 shapes of the scramble table and 35 met1 and 385 met2 shapes of
record buffer 2. The 6 faults of the 1 KB macro match exactly. Against the
432 of the 2 KB macro this count gives 420, and the other 12 were not
found.

Cause
-----

The global router left these nets across the macros. Of the 549 entries
of the congestion report, 237 lie inside a macro outline, all with a
capacity of 0 (145 over record buffer 2, 71 over the scramble table, 20 over
record buffer 3 and 1 over the seed table). The guide of the first net above
is one met2 column straight over record buffer 2::

    1725000 607200 1731900 1076400 met2

The detailed router was stopped after four rounds, and its own check still
lists 120 violations against the macros' obstructions in
``routing/violations.txt`` (met1 shorts 37, met2 shorts 42, met3 shorts 19,
met4 shorts 8, spacing 14), all on these four nets and on net3000 at the
west face of record buffer 3. The route stage's own settings, which stop
on any global-route overflow and let the router run all its rounds, are
aimed at this cause, and were not run here. The blockages below close the rim, which the router of run 012
used legally, but they do not change this fault, since the global router
already sees no capacity inside the macros.

The route stage sets clock layers met3 to met4, yet 54% of the clock nets'
wire in final.odb is on met1 and met2 (166 mm and 180 mm of 644 mm). The
three clock nets above are part of that.

Macro blockages
===============

``flow/macro_blockages.tcl`` finds every instance whose master is a block
and covers its outline with routing blockages on each layer that its LEF
obstructs. Each pin shape on that layer is left open with 0.6 um around it
(the clearance that the LEF's own obstructions keep), and pieces narrower
than the layer's minimum width are dropped. Supply pins are left open too,
so that the grid's via4 still lands on the macros' met4 rings. Sourced on a
copy of the placed database it printed::

    macro_blockages: 1314 routing blockages over the macros

The blockages of each macro are given in the table below. The open area on
met3 and met4 is the pins with their clearance, mostly the supply rings.

================== ====== ========= ======== ============= ==========
Macro              Layer  Pieces    Pin      Outline       Open area
                                    shapes   covered
================== ====== ========= ======== ============= ==========
1 KB (two)         met1   1         0        100%          0
1 KB (two)         met2   1         0        100%          0
1 KB (two)         met3   34        17       97.05%        5,618 um2
1 KB (two)         met4   179       112      96.98%        5,752 um2
2 KB (four)        met1   1         0        100%          0
2 KB (four)        met2   1         0        100%          0
2 KB (four)        met3   36        20       97.18%        8,017 um2
2 KB (four)        met4   183       111      97.98%        5,751 um2
================== ====== ========= ======== ============= ==========

Four checks were run on copies:

* Geometry. No blockage comes within 0.59 um of any pin shape. A copy of
  the script with no clearance gave 2,814 such faults and failed.
* Power grid. ``flow/pdn.tcl`` ran on the floorplan database with and
  without the blockages. Both wrote the same 148,127 supply shapes and the
  same three PDN-0110 warnings. Of the 282 supply shapes over the macros
  none falls inside a blockage, while a copy that covers the pins as well
  put 236 via4 cuts inside one.
* Routing of the macro nets. A copy of the placed database kept the six
  macros and the 649 cells on their nets (nets of more than 20 pins kept
  only their macro pins and ports). Global route and ten rounds of detailed
  route then ran on 4 threads, with the results below.
* Pin access. ``pin_access`` on the full placed database found 744 access
  points on the macros' pins, all planar and none missing, with and without
  the blockages.

The routing test gave the figures in the table below.

==================================== ================= =================
Routing of the macro nets            No blockages      Blockages
==================================== ================= =================
Nets routed, nets left unrouted      919, 0            919, 0
Violations after the last round      0                 0
Wire length                          90,351 um         90,446 um
Vias                                 6,736             6,760
met1, met2, met3 shapes in the rim   1, 11, 18         0, 0, 0
met4 pin stubs in the rim            520               516
Signal shapes inside a blockage      not applicable    0
Run time                             36 s              42 s
==================================== ================= =================

Every pin was reached, and the rim was no longer used below met4. Note that
neither the router nor ``pin_access`` would have shown a fault here. A copy
of the script that covers every pin, the pins included, also routed all
919 nets with no violation and 744 access points, with 516 pin stubs inside
its blockages. Only the geometry checks above tell the two apart.

DRC
===

``drc/main.lyrdb`` of run 012 holds 718 markers of 11 rules. Each marker
was placed by its box: inside an SRAM (more than 2 um inside its outline),
at an SRAM's edge (within 2 um of it), or in the standard-cell area, as the
table below gives. The check's item for m1.2 names 534 markers, where the
report database holds 540.

========== ====== ====== ====== =====
Rule       Total  Inside Edge   Cells
========== ====== ====== ====== =====
m1.2       540    1      0      539
m2.2       52     3      0      49
npc.2      50     0      0      50
m3.2       28     2      2      24
m1.1       20     0      0      20
m1.7       13     0      0      13
m4.2       8      4      4      0
ct.2       3      0      0      3
via.1a_b   2      0      0      2
m2.7       1      0      0      1
via.2      1      0      0      1
All        718    10     6      702
========== ====== ====== ====== =====

All 16 markers inside or at an SRAM lie on the router's wires of
clknet_4_2__leaf_u_burst_seq.g_channel[3].g_entry[7].entry_clk (8),
net7221 (3), net3000 (3) and
clknet_4_1__leaf_u_burst_seq.g_channel[3].g_entry[5].entry_clk (2), that
is, on the wires over the macros described above. The kit's layouts of the
macros are clean. The same deck with the same options as the check, run on
each macro's GDS alone, found no marker (83 s and 159 s)::

    klayout -b -r $PDK_ROOT/sky130A/libs.tech/klayout/drc/sky130A_mr.drc -rd input=MACRO.gds \
      -rd report=MACRO.lyrdb -rd top_cell=MACRO -rd topcell=MACRO -rd thr=2 -rd threads=2 \
      -rd feol=1 -rd beol=1 -rd offgrid=1

In the standard-cell area, 653 of the 702 markers lie within 1 um of a
violation that the router's own check lists (met1 shorts and spacing for
most of them), so they are the unfinished rounds of the capped route.

The 50 npc.2 markers are not the router's. Every one sits where a
sky130_fd_sc_hd__and2_0 abuts another cell: o21ai_0 (22), decap_12 (16),
and2_0 (7), clkbuf_1 (4) and o21ai_1 (1). The NPC of and2_0 has a tab at
x 0.16 to 0.53 um, y 1.345 to 1.9 um of the cell, so an abutting cell's NPC
at its own edge comes 0.16 um from it, against 0.27 um. The NPC of and2_1,
which has the same 2.30 um footprint, is one plain strip. Marking and2_0 as
don't-use in synthesis and repair, or padding it like conb_1 before each
legalization, removes these markers. Neither was tried.

Antennas
========

The route stage of run 012 left antenna repair out. Its own check found
1,580 nets before detailed routing and 1,447 after, the same count as the
sign-off check::

    route: antenna repair left out
    [INFO ANT-0002] Found 1580 net violations.
    [INFO ANT-0001] Found 2243 pin violations.
    ...
    [INFO ANT-0002] Found 1447 net violations.
    [INFO ANT-0001] Found 2044 pin violations.

Every violation in ``antenna/antenna.rpt`` is of the side-area ratio, and
1,242 of the 1,447 nets break it at the limit of 400, which applies where no
driver's diffusion joins the net below that layer. The worst net is net6682
into u_record_buf3.u_macro/addr1[6], at 12,505 (31 times the limit) on met3.
The net that the check names first, _00744_ at 1,014, is not the worst. The
median net is 1.94 times over its limit, 701 nets are over twice and 281
over five times. On a single sdfxtp_1 D pin, met3 adds up to 10 to the
ratio per micrometre, so 40 um of met3 on the pin's side of the net breaks
the rule. The SRAM inputs carry the gate area of 0.06 um2 that the LEF copy
gives them, which makes that about 15 um.

The nets are long but direct. The median half-perimeter of a met3 net is
596 um, 756 nets span more than 500 um, and the median wire is 1.12 times
the half-perimeter. The table below places the longest straight run on
each net's worst layer.

============================= ===== ===== ===== ===== =====
Region of the longest run     met1  met2  met3  met4  All
============================= ===== ===== ===== ===== =====
Lane band (y above 1,152 um)  84    125   525   64    798
Control region above tables   3     21    152   29    205
Record middle channel         25    0     105   0     130
West margin                   2     24    28    35    89
South of the tables           6     2     54    0     62
Strip above record block      1     7     32    6     46
Record column gap             0     39    1     3     43
Spine channel                 3     21    8     6     38
Elsewhere                     1     17    12    6     36
All                           125   256   917   149   1,447
============================= ===== ===== ===== ===== =====

Most nets run east and west on met3 in the lane band and the control
region, into flop inputs of the sequencer and the lanes (1,218 of the
violating pins are sdfxtp_1). 129 nets carry a port, among them
sq_cmd_data (34) and the fe_chN_data nets (64). An input port gives its net
no diffusion at all, and the worst sq_cmd_data nets climb the west margin on
met4 for 570 to 905 um. Nine violating pins are SRAM inputs (addr1[2],
addr1[3], addr1[6] to addr1[8] and web0 of record buffer 3, csb1 of record
buffers 1 and 2, clk0 of record buffer 2), and only two of the long runs
cross a macro.

The cause is the repair that was left out, and the fix is to run it:
``repair_antennas`` in the route stage after a global route without
overflow, as the stage does with its own settings (five rounds, 30% margin).
Repeaters are not the remedy, since a flop's D pin would need one every
40 um of met3. The route stage's own note gives the reason the repair was
left out: in run 012 its first round alone, 7,519 diodes on 4,805 nets over
859 overflows, ran past 15 minutes.
The input port nets can only be protected by a diode or by an input
buffer beside the pin.

Not run or not found
====================

* No flow stage, route, LVS or DRC was run with the blockages. Their effect
  is shown only on the macro nets of a copy and on the power grid.
* The other 12 touching places of the 2 KB macro, and the 6 m1.2 markers
  that the check's item leaves out of the report database's 540, were not
  found.
* Only 5 of the 160 LVS shorts are named in the report, all in the
  standard-cell area. The rest were not placed.
* Neither the and2_0 fix nor an antenna repair was tried.
