run,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
001-first-synthesis,d6e30e8,synth,,,,,,574840,43333,first synthesis of the full RTL with DIES 4; 18885 flops; RTL from the working tree
001-first-synthesis,64e4fc0,synth,,,,,,519382,38947,DIES 2 trial on a copy of the package
001-first-synthesis,64e4fc0,synth,,,,,,584309,44242,DIES 4 on the same RTL as the DIES 2 and 8 trials
001-first-synthesis,64e4fc0,synth,,,,,,685454,51266,DIES 8 trial on a copy of the package
002-unconstrained-resets,d6e30e8,global_place (stopped by check),,,,,,,,6 unconstrained endpoints: the first stage of every reset synchronizer
003-scan-enable-repair,d6e30e8,global_place (stopped after 15 min),,,,,,,,repair inside timing-driven placement did not finish; scan_en drove 19089 SCE pins
004-reset-fanout,4936438,place (trial without timing-driven placement),-6.32,-117.72,,,,,,reset fan-out from u_rst_core_sync built as a 25-buffer chain; -0.36 with the reset paths set aside
005-first-place,64e4fc0,place,0.25,0.00,,,,800084,53926,clk_fe capture +0.25 and clk_core +1.31 at ideal clocks; 7 pins 0.01 ns over max_transition; trial SDC with reset input delays
006-dies2-place,3dce5a5,place,0.25,0.00,,,,709240,47235,DIES 2; committed SDC; clk_core +1.14 and clk_cfg +8.12 at ideal clocks; no max_transition violator; check-floorplan 14 of 14
007-read-registers,0638218,place,0.25,0.00,,,,711965,47530,SRAM read and input registers set at their macro pins before global placement; farthest read register 20.8 um (was 783 um); no electrical violator; check-floorplan 15 of 15
008-clock-tree,2341897,cts (placement parasitics),1.25,0.00,0.05,,,,,clk_core 3.750 ns insertion and 0.708 ns skew at ss (limit 3.5 and 0.7); clk_cfg 2.968/0.140; clk_fe 2.433/0.497; hold cells 1.20% of cell area; shift hold repaired in its own session
ci-6a65f93,6a65f93,make ci on a clean clone (function sign-off; global placement),,,,,,,,bench 15 of 17 items (9 of 11 runs; reset_cfg and errors listed open); workload 32.002 bytes per cycle; mutants not run; floorplan check and self-test pass; early sign-off open only on the scan_in and scan_out bounds; 4 passed 0 failed in 8 min 54 s
009-global-route-congestion,2341897,global route (stopped by overflow),,,,8909,,,47526,met1 to met4 with 0.45/0.35/0.10/0.10 held back; 81% of overflow vertical over the table block and the channel mouth; detailed route not started; cause is placement (lanes clustered west)
ci-21d92b3,21d92b3,make ci on a clean clone (function sign-off; global placement),,,,,,,,bench 16 of 17 items (10 of 11 runs; errors listed open); mutants not run; floorplan check and self-test pass; early sign-off open only on the scan_in and scan_out bounds; 4 passed 0 failed in 10 min 34 s
010-lane-fences,906c289,global route (trial; five rounds),,,,79,,,,lane fences and a 199 um west margin; global placement not timing-driven; 79 overflow in 39 s against 8909 in run 009; committed in 35571ad
011-timing-driven-route,35571ad,global route (stopped),0.11,0.00,0.04,,,,,placed +0.17 ns at ideal clocks; clk_core 4.497 ns and 0.820 ns at ss (estimate) with two spine stages and 4.155/0.775 with one; global route did not finish in 80 min; timing-driven placement with released fences gave 48854 overflow; global placement no longer timing-driven
012-first-full-pass,328bbc3,GDS and full sign-off (capped route),-4.88,-286.4,-2.15,859,2147,812425,,placed +0.06 ns at ideal clocks; global route 859 overflow; no antenna repair; four detailed-route rounds; clk_core 7.784 ns and 3.345 ns at ss routed; hold cells 2.08%; IR 0.09%; gatesim 22 of 22; scan shift 8 of 8 chains
ci-328bbc3,328bbc3,make ci on a clean clone (function sign-off with coverage and mutants; reset simulation; global placement and stitching with floorplan and scan checks and self-tests; early sign-off),,,,,,,,6 passed 0 failed in about 12 min
ci-54a14b5,54a14b5,make ci on a clean clone (function sign-off with coverage and mutants; reset simulation; global placement and stitching with floorplan and scan checks and self-tests; early sign-off),,,,,,,,6 passed 0 failed in about 13 min
013-clock-tree,8a71a8f,clock tree (placement estimate; trials of the clock-tree stage),,,,,,,40136,reset retimed per region; placed +0.12 ns; clock gates cloned with a leaf buffer each; clk_core 2.42-3.69 ns with the met4 wire model and 3.06-6.23 ns with the calibrated model before mixed leaves were split
014-queues-fenced,cbcbffc,global route (trial),-0.55,-1.77,0.26,628,,,,flags under their pins; tables 40 um west; SRAM tops on the route grid; burst queues fenced with their lanes (1198 overflow with the queues free); clk_core 3.92-4.66 ns at the calibrated estimate; flow of the working tree that became cbcbffc
015-buffer-distance,cbcbffc,clock tree (trial on the placement of 014),,,,,,,,buffers 400 um apart: clk_core 0.15 to 0.3 ns later than at 800 um; not kept; flow of the working tree that became cbcbffc
016-tables-lowered,cbcbffc,global route (trial),-0.57,-2.32,0.33,57,,,,table tops level with the lower record row; overflow near the band bottom west of the mouth; clk_core 3.85-4.56 ns at the calibrated estimate; with trunk rules on 65 nets over 400 um and the wider mouth blockage the global route ended with 6 overflows; flow of the working tree that became cbcbffc
017-clean-route,e5058f2,GDS and full sign-off,-2.38,-90.48,-0.16,0,0,823291,50544,first clean route: global route 0 overflow with 65 clock trunk rules; detailed route 0 violations in 50 min; 904 antenna diodes; 113 antenna nets after detailed route; LVS and DRC clean; SIGNOFF FAIL with 22 passing (antenna slack clocks electrical open); clk_core 5.225 ns and 1.665 ns at ss routed; hold cells 1.22%; power 123.3 mW; no post-route ECO; 24 nets renamed by hand before finish
018-clock-trials,07e060b,clock tree (four trials of the gate clusters on run 018's placement),,,,,,,,32 registers unbounded 282 clones -0.05 ns; 32 within 300 um 644 clones -0.03 ns; 20 within 250 um 950 clones +0.05 ns (kept); 16 within 150 um 1731 clones -0.17 ns; setup after the clock stage's repair at ss; clk_fe two trunks spread 2.95-3.02 ns (10th-90th percentile) against 3.09-3.31 ns
018-parasitics,e9625a9,global route; antenna repair stopped,-2.21,-140.55,-4.76,136,,928494,59937,fitted wire figures in every estimate; port buffers; gate clones of 20 within 250 um; clk_fe two trunks; 55117 cells placed and 59937 after the clock stage (taps left out); global route 187 overflow before and 136 after repair with clocks on met2-met4 and no trunk rule; figures are global-route estimates at ss/tt/ff; antenna repair at global route stopped after 25 min in its first round's reroute (7004 diodes and 7130 nets)
018-routed,e9625a9,detailed route and extraction (no antenna repair; ECO edits left out),-1.627,-88.084,-2.881,136,0,931854,,detailed route 0 violations in about 48 min; 1282 antenna nets with no repair; extracted in the ECO sessions: func ss setup -1.627 ns; shift ss setup -2.522 ns; hold -2.881/-1.819/-1.094 ns at ss/tt/ff; 2046 slew and 36 capacitance violators (run 017: 27699 and 4); the gates' upper clk_core tree detoured (5149 um of wire for a 1096 x 267 um net; 2015 um on met2); not through finish or sign-off
019-placement-wire-trial,73c7fb4,global route (trial; 1.2 ohm/um and 0.192 fF/um in every placement estimate; not kept),-4.13,-534.21,-2.62,447,,,,placement -0.08 ns; 54% after the clock stage (run 018: 53%); global route 447 overflow against 136; setup and hold are global-route estimates at ss/tt/ff; the change was not committed
018-eco-trial,73c7fb4,post-route ECO with edits on a copy of run 018's route (not ended),,,,,,,,36 clock leaves split (run 017's route: 388); repair about 4 min; 3009 cells changed and 5035 nets cleared; incremental global route 693 s; detailed route 25838 violations after the first round and 3250 after the seventh (about 30 min); no antenna rounds or figures after the ECO
020-strip-trials,c5a346b,global route (trials 020a and 020b on a scratch copy),-0.05,,,3,,,,record block south and middle channels 62 and 80 um and the strip under the lane band 165 um; 020a at density 0.50: overflow left after 30 rounds and the trunk rule dropped net by net (stopped); 020b at density 0.45: placement -0.05 ns; clk_core 4.609-6.184 ns and clk_cfg 3.673-3.972 ns at the estimate; 3 overflows (met1 1; met3 2) and 69 trunk nets with the rule; figures of 020b
020-route-trials,2d35fda,global route and antenna repair (trials from run 020's clock-tree database),-1.88,-33.29,-0.20,0,,,,met1 adjustment 0.45: 3 overflows and DRT-0352; 0.40: trunk rule taken off two nets (stopped); 0.35: 0 overflow but GRT-0183 in the antenna reroute; 0.35 with trunk rule over 600 um: 0 overflow and antenna repair clean (39 trunks; one lost the rule); 0.30: 0 overflow and antenna repair clean with 62 trunks (kept); figures of the 0.30 trial at the global-route estimate
020-full-run,8c4ce39,post-route ECO (stopped in its first antenna round),-2.458,-43.504,-0.943,0,0,949716,67615,make signoff RUN=020 from a clean build folder; route stage run three times on one clock-tree database (c5a346b DRT-0352; c2e6d2a GRT-0183; 2d35fda went on); detailed route 0 violations after 15 rounds in 46.5 min; 96 antenna nets after it; 7743 diodes; setup and hold are the extracted route before the ECO at ss/tt/ff in both modes (func ss -0.848 ns; shift ss -2.458 ns from rst_core_n through repeater chains); ECO setup repair with buffer removal to -0.354 ns; 726 hold buffers; ECO detailed route 0 violations in 26 min; first antenna round's reroute took the trunk rule off six clk_core nets and its detailed route stayed at 199 to 480 violations for 20 rounds (stopped; no figures after the ECO); cells include the diodes and leave out 41772 taps; area is standard cells
022a-no-a222oi,4c7cb07,global route (trial on a scratch copy; not committed),-0.97,-31.58,-0.08,6,,,,synthesis with sky130_fd_sc_hd__a222oi_1 not used: 40203 cells; 19 repeater chains of 8 or more (run 020: 71) and the longest 20 (48); placement -0.06 ns; global route 6 overflows against the upper record row's north-west corner (x 1387-1414 um; y 980-987 um); clk_cfg read data +2.65 ns (run 020 trial: -1.90 ns); worst u_burst_seq occupancy -0.97 ns; six threads
022b-no-a222oi-met1,4c7cb07,global route (trial 022a's route stage again with 0.25 of met1 held back; not committed),-1.00,-32.56,-0.07,0,,,,0 overflow where 0.30 left 6; setup hold and TNS at the global-route estimate; detailed route and antenna repair not run; six threads
023-full-run,0233fe5,sign-off (SIGNOFF FAIL; 21 checks passed),-9.211,-79.897,-0.399,0,179,959882,67035,make signoff RUN=023 on the build folder of run 020 (synthesis changed so every stage ran); synthesis without a222oi_1 (40203 cells); global route 0 overflow with met1 0.25 and 59 trunk nets; antenna at global route 2223 to 0 with 6865 diodes; detailed route 0 violations after 15 rounds in 54.8 min; route stage database passes sign-off routing alone; extracted before the ECO setup -0.550 ns (func ss) and -1.397 ns (shift ss); ECO diodes before the reroute (164) and two rounds after it leave 0 antenna nets; the ECO's incremental route sent short nets up to 2 mm round (-9.211 ns) and left 40 open clock nets and 179 met3/met4 minimum-area pieces; hold cells 1.66%; clk_core 4.635 ns insertion at ss; own scripts 6 of 8 pass (clock_report and hold_report fail)
023-eco-order,9b4c6b4,ECO finish and partial sign-off (scratch copy of run 023's routed database; reverted in c6289f2),-0.680,-7.948,-0.207,,,,,nets cleared before the incremental route opens and touched after: every cleared net routed but none of the 715 nets that the edits created; sign-off parasitics 752 of 60605 nets without full parasitics so the slack is optimistic; antenna 0 after three rounds; 510 slew pins at ss; six threads
024-burst-control,0233fe5,global route (trial on a scratch copy; not committed),-0.75,-31.41,-0.07,0,,,,token_q credit_q and occupancy_q of each burst queue left outside the lane fences; placement -0.35 ns; clock tree func setup -0.00 ns after repair; global route 0 overflow; die-position class gone from the worst paths; worst now lane 1 c4_tag_q to u_compress.flag_valid_q (-0.75 ns through eight clkbuf_2) and token_q to the queue entries' clock gates (-0.69 ns); six threads
023-eco-gr-trials,c6289f2,ECO to its incremental global route (scratch copies of run 023's routed database),,,,,,,,guide boxes against the route stage's: met1 0.45 (run 023's ECO) 70 nets grown by over 200 um and _17581_ 959 um (34.5 in the route stage); a second incremental pass with every dirty net touched wrote identical guides; met1 0.25 58 nets and _17581_ 62.1 um; GRT-0115 congestion and the rule taken off clknet_0_cfg_clk_regs in all; four threads
023-eco-gr-fresh,87f4178,ECO probes on scratch copies of run 023's routed database,,,,,,,,an incremental global route opened in a fresh session with one net touched and its wire kept rerouted 0 nets and counted 0 demand on every layer; a full global route in the ECO session routed only the 44 nets without wires and dropped the extracted parasitics (the repair then found no setup violation); four to eight threads
023-eco-gr-adjust,87f4178,ECO to its incremental global route (scratch copies of run 023's routed database),,,,,,,,nets whose guide box exceeds twice their pins' box plus 200 um: route stage 35; ECO with met1 0.25 met2 0.35 met3 and met4 0.05: 45 and 161 overflows; 0.10 0.15 0 0: 32 and 78; nothing held back: 19 and 67; touching every cleared net changed nothing (2410 nets rerouted either way); four to six threads
023-eco-dr-trunks,87f4178,ECO detailed-route probes (scratch copies of run 023's routed database),,,,,0,,,five signal nets cleared and rerouted; trunk rule kept: 1737 violations in the first round and all 59 trunk nets rerouted (1156 s); kept with the trunk wires set FIXED or the nets do-not-touch: the same counts and 52 of 59 trunk nets in pieces in the extraction; rule taken off: 236 in the first round and 49 of 59 trunk wires unchanged (845 s); run 023's ECO had rerouted all 59 and left 40 open; three to five threads
023-eco-trunk-rule-off,87f4178,"ECO, finish and partial sign-off (scratch copy of run 023's routed database)",-1.701,-21.189,-0.520,,,,,"trunk rule off for the reroute and put back; changed trunks cleared; sign-off routing: 8 trunk nets open (was 40) and 5 met3 and 3 met4 pieces under the minimum area, all on them; antenna pass; 901 slew pins at ss; a trunk cleared for one diode took 1.52 ns for its stage against 0.89 ns for its sibling; six threads"
025-full-run,7e93175,sign-off (make signoff from an empty build folder),-0.386,-7.035,-1.219,0,3,957079,40203,"SIGNOFF FAIL 21 passed; burst queue control registers out of the lane fences; route stage 55 min (detailed route 39.5 min, 12 rounds); extracted before the ECO setup -0.633 ns func and -1.556 ns shift, hold +0.130 ns at ss; ECO with no global-route capacity held back and the trunk rule off for its reroute: setup -0.386 ns func and -0.308 ns shift at ss, hold -1.219 ns at ss behind the split copy of a leaf 308 um from its padding delay cell; 8 trunk nets in pieces (routing lvs parasitics) and 3 minimum-area pieces on them; antenna 1 net (met1 side-area ratio); 792 slew pins at ss; own scripts 6 of 8; eight threads"
026-no-trunk-rule,7e93175,ECO (trial on a clone with ROUTE_TRUNK_SPAN=none; not through finish or sign-off),-0.388,-2.017,-1.756,0,0,,,"no net with the trunk rule; extracted before the ECO setup -0.408 ns func and -1.823 ns shift, hold +0.045 ns at ss; after the ECO no net in pieces in the ss extraction (own count of the resistor network; run 025 had 8), antenna 0 after two rounds, shift setup -0.721 ns, hold -1.756 ns at ss behind the same split leaf; eight threads"
027-full-run,61efb93,sign-off (make signoff from an empty build folder),-0.225,-1.162,0.033,0,0,,,"SIGNOFF FAIL 21 passed; no trunk rule; routing, DRC, LVS and parasitics clean; ECO: setup -0.214 ns func and -0.489 ns shift at ss, hold +0.133/+0.048/+0.033 ns at ss/tt/ff, 1,049 hold cells (1.07%); antenna 1 net (diodes at a flipped flop's origin, not at its SCD pin); 886 slew pins at ss; clock-pin slew 151.11 ps at tt on 3 pins; own scripts 7 of 8 (clk_core 5.854 ns insertion, 1.685 ns skew at ss); hold figure is the ECO's extracted ff figure; database lost with the machine, no picture; eight threads"
029-gr-repair,beecbfd,global route (trial on a copy of run 028's tree; ROUTE_GLOBAL_ONLY),-0.75,-26.56,-0.24,0,,,,"second repair_design on the global-route estimate: 2,526 slew pins to 322 (half of them on clock nets), 363 buffers and 1,419 cells resized in 420 s, no overflow after the second global route; before it -0.77 ns, TNS -33.70 ns, hold -0.65 ns; eight threads"
030-sram-pad,beecbfd,clock tree (trial on a copy of run 028's placement),-1.07,,0.05,,,,,"SRAM clock delay stage beside the macro: clk_core 4.616 to 5.744 ns at the estimate against 6.199 ns, 677 hold buffers against 757; setup repair in the shift pass run again on its tree: shift -1.07 to +0.08 ns with 6 buffers and 17 cells sized up; figures at the placement estimate; eight threads"
028-full-run,c54684d,sign-off (make signoff from an empty build folder),-0.506,-4.585,0.031,0,0,958860,40203,"SIGNOFF FAIL 20 passed; routing, antenna, DRC, LVS and parasitics clean and failed only on run 025's pending rows; diodes at the named pins: antenna 0 after one round; leaves split above 120 ps: 74 splits and clock-pin slew 345.73 ps at tt on 15 pins behind a split clk_cfg leaf; setup -0.232 ns func and -0.506 ns shift at ss; hold met; 918 slew pins at ss; own scripts: clock report fails (clk_core 5.865 ns, 1.678 ns at ss; clk_fe 3.032 ns); cell area from the command's record figures; eight threads"
031-full-run,3e3a256,sign-off (make signoff from an empty build folder),-0.899,-12.14,0.007,0,0,970750,40203,"SIGNOFF FAIL 24 passed; antenna failed only on its stale pending row (no violation); routing, DRC, LVS, parasitics clean; setup -0.627 ns func (dma_rec_ready) and -0.899 ns shift (rst_fe_n, size-2 repeater chain) at ss; hold +0.176/+0.022/+0.007 ns; 452 slew pins at ss, no capacitance violation; clock-pin slew 228.95 ps at tt on 12 pins; own scripts 7 of 8 (clk_core 5.902 ns, 1.829 ns at ss; clk_cfg 3.844 ns; clk_fe 3.071 ns); global-route estimate after the second repair: 383 pins, hold -1.28 ns; eight threads, beside run 028"
032a-weak-repeaters,228dc32,clock tree (trial on a copy of run 031's build; with trial 032b's split),-0.21,-0.24,0.04,,,,,"buffers of size 1 and 2 kept out of both placement repairs: 12,689 buffers against 12,754, the chain on lane 3's buffer word enable 20 to 17, setup -0.15 ns at placement; after the tree -0.21 ns func, shift -1.85 to +0.07 ns, 894 and 89 hold buffers; not taken; eight threads"
032b-upper-split,228dc32,clock tree (trial on a copy of run 031's placement),0.03,0.00,0.05,,,,,"upper clock nets over 0.35 ns at the estimate split under a clkbuf_16 per part (clk_fe included): clock pins over 0.5 ns 140 to 2, clk_core latest 5.644 to 6.338 ns, clk_cfg 3.949 to 4.790 ns, clk_fe 3.263 to 3.556 ns; 787 and 91 hold buffers; taken without clk_fe in 944fc9e; eight threads"
032c-eco-split,228dc32,ECO up to the clock leaf split (trial on run 031's routed database),,,,,,,,"split leaf copies at the centre of their registers, with a copy of the padding cell where one drives the leaf: 78 nets split, 85 cells, 7 of them pad copies; taken in 944fc9e; eight threads"
033-chain-trees,944fc9e,clock tree (trial on a copy of run 031's build),-0.50,-0.90,0.05,,,,,"395 nets with 6 or more repair buffers in a row rebuilt as trees (5,050 buffers removed, 4,653 inserted); the second repair added 2,111 buffers and left 98 such nets; setup -0.23 ns at placement, -0.50 ns func after the tree, shift -0.52 to +0.14 ns; 908 and 150 hold buffers; not taken; eight threads"
034-wire-model,944fc9e,placement (trial on a copy of run 031's build),-0.39,-1.15,,,,,,"the route stage's single wire model (1.3 ohm/um, 0.192 fF/um) at placement: 14,158 buffers, 549 nets with 6 or more repair buffers in a row; not taken; stopped at placement; eight threads"
035-gain-buffering,944fc9e,clock tree (trial on a copy of run 031's build),-0.16,-0.16,0.05,,,,,"first placement repair with -pre_placement (gain buffering, without placement parasitics): 4,166 and 7,451 buffers, 183 nets with 6 or more in a row; setup -0.59 ns at placement, -0.16 ns func after the tree, shift -1.23 to 0.00 ns; 740 and 261 hold buffers; not taken; eight threads"
032-full-run,944fc9e,sign-off (make signoff from an empty build folder),-4.721,-27.67,-0.020,0,0,978023,40197,"SIGNOFF OPEN 25 passed; slack, clocks, electrical and record open under their pending rows; routing, antenna, DRC, LVS, parasitics clean; setup -4.721 ns func (ECO reroute detours on two nets of the drain-to-record-buffer path) and -0.528 ns shift at ss; hold +0.196/+0.026/-0.020 ns; 392 slew pins at ss, 6 over capacitance; clock-pin slew 174.32 ps at tt on 6 pins; own scripts 6 of 8 (clk_core 7.245 ns, 2.215 ns at ss; clk_cfg 5.523 ns; clk_fe 3.074 ns; hold report fails at ff); cells are the command's synth_cells; eight threads"
036a-detour-reroute,944fc9e,ECO detailed route (trial on run 032's ECO database),,,,,0,,,"the wires of the 37 nets with more than twice their cells' span plus 100 um of wire removed and routed again with their guides: 0 violations after 6 rounds (503 s), every net as long as before (_18814_ 580.0 um for cells 31.7 um apart); not taken; eight threads"
036b-detour-boxes,944fc9e,ECO detailed route (trial on run 032's ECO database),,,,,406,,,"the same 37 nets' guides replaced by their cells' box plus 10 um on li1 and met1 to met4, off the global-route grid: 1,239 violations in the first round, 406 after 7, most on met3 and met4; stopped; not taken; eight threads"
036c-short-detour-boxes,944fc9e,ECO detailed route (trial on run 032's ECO database),,,,,0,,,"the 11 of them whose cells fit in 80 by 80 um boxed on the global-route grid (met1 to met4, li1 under the cells only): 0 violations after 4 rounds (445 s), _18814_ 578.3 to 36.3 um and _18820_ 414.7 to 51.7 um; taken in 1cb1d27; eight threads"
036d-leaf-move,1cb1d27,ECO up to legalization (trial on run 032's route database),,,,,,,,"a split clock leaf moved to the centre of the part it keeps, with its pad: 75 leaf nets split, 78 leaf buffers and pad copies, 75 leaves moved, clkbuf_3_7__f_cfg_clk_regs from (1236.0 933.0) to (1321.1 1020.0) um among its registers; taken in 1cb1d27; eight threads"
036-full-run,1cb1d27,sign-off (make signoff from an empty build folder),-0.207,-1.93,-0.035,0,0,978031,40197,"SIGNOFF FAIL 25 passed; clocks failed only on its pending row (every item passed, clock-pin slew at tt met; row removed); slack, electrical and record open under their pending rows; routing, antenna, DRC, LVS, parasitics clean; setup -0.207 ns func (burst-queue token to a gate clone's enable across the die) and -0.064 ns shift at ss; hold +0.157/+0.003/-0.035 ns; 373 slew pins at ss, 1 over capacitance; ECO 3,594 s with 8 short nets boxed; own scripts 6 of 8 (clk_core 7.241 ns, 2.212 ns at ss; clk_cfg 5.523 ns; clk_fe 3.064 ns); cells are the command's synth_cells; eight threads, beside run 037 until 04:41"
037-full-run,ed1c5f2,"sign-off, stopped in its drc check (make signoff from an empty build folder; stopped in the route stage and started again from it)",-0.341,-2.13,0.013,0,,969734,,"run 036's flow without the upper-net split (CTS_UPPER_SLEW none); 27 sign-off checks ran before the session's end stopped drc: slack and electrical open, clocks failing only on its pending row, the rest passed; setup -0.341 ns func (dma_rec_ready port budget) and -0.347 ns shift at ss; hold met at every corner (+0.263/+0.064/+0.013 ns); 501 slew pins at ss, 203 of them clock-tree pins (run 036: 40), worst clkbuf_leaf_92_core_clk/A 1.394 ns; clock report by hand on its final database: clk_core 5.808 and 1.630 ns, clk_cfg 4.142 and 0.919 ns, clk_fe 3.083 ns at ss; area is the ECO's standard-cell area; split kept on main (runs/037-full-run.rst); eight threads"
038a-eco-pass2,1101bcd,second ECO pass (trial on run 036's ECO database),-0.258,-1.461,0.051,,,978670,,"ECO_PASS=2 on run 036's eco.odb and SPEF: setup func -0.207 to -0.258 ns (burst-queue die positions, three die crossings in one cycle), shift -0.064 to +0.077 ns, hold +0.157/+0.003/-0.035 to +0.251/+0.087/+0.051 ns, slew pins 373 to 196, capacitance 1 to 0 (ECO's counts over every scene), hold cells 1.79%; 362 nets rerouted in 508 s, 1,434 s in all; taken in 1101bcd (runs/038-trials.rst); eight threads"
038b-burst-copies,350a705,"placement (branch burst-shared-copies, not on main)",-0.20,,,,,,40455,"burst queue's shared stage reads registered copies of each channel's flush and busy state: bench 18 of 18, coverage and mutants pass (same three survivors); at the placement estimate, ideal clocks, ss func: place stage's worst -0.35 to -0.20 ns, worst burst-queue endpoint -0.35 to +0.11 ns, die positions out of the 400 worst; not routed; cells are synthesis's (runs/038-trials.rst); four threads"
038-full-run,1101bcd,sign-off (make signoff from an empty build folder),-0.258,-1.516,0.051,0,0,978670,40197,"SIGNOFF OPEN 26 passed; slack (setup in func only: burst-queue token counter to die-position registers, three die crossings in one cycle), electrical (slew only: 196/12/3 pins at ss/tt/ff, 40 at ss on the clock trees, none over capacitance) and record open under their pending rows; shift setup met; hold met at every corner (+0.251/+0.087/+0.051 ns); clocks, routing, antenna, DRC, LVS, parasitics clean; ECO pass 1 2,911 s, pass 2 1,749 s; own scripts 7 of 8 (clock report: clk_core 7.243 ns, 2.215 ns at ss; clk_cfg 5.522 ns; clk_fe 3.064 ns); stages up to the first ECO pass and the second pass repeat run 036 and trial 038a; cells are the command's synth_cells; eight threads, alone on the machine from 10:51 to 14:45 UTC"
039-full-run,bff73b9,sign-off (make signoff from an empty build folder),-1.277,-61.66,-0.009,0,0,983910,40140,"SIGNOFF FAIL 25 passed; clocks failed (clock-pin slew at tt 159.08 ps, 31 pins over, no pending row); slack (setup func -1.277 ns, 143 endpoints, burst-queue entry-gate enables; shift -0.299 ns; hold ff -0.009 ns), electrical (slew 247/34/9 pins at ss/tt/ff, none over capacitance) and record open; routing, antenna, DRC, LVS, parasitics, power, IR clean; RTL mends of bff73b9 on run 038's flow; own scripts 6 of 8 (clock report: clk_core 7.527 ns, 2.700 ns at ss; hold report -0.009 ns at ff); cells are the command's synth_cells; eight threads, 23:50 to 01:55 UTC, trial 040a and run 040 beside it (runs/039-full-run.rst)"
040a-queue-gate-enable,e14adbe,"global route (branch queue-gate-enable, ROUTE_GLOBAL_ONLY=1)",-0.66,-11.38,-0.26,0,,,40276,"burst-queue entry gates load on every fetch return for their channel, the write pointer moves only on a kept one: placement -0.27 to -0.07 ns (TNS -1.79 to -0.45), global route after repair -1.44 to -0.66 ns setup, TNS -151.55 to -11.38 ns, hold -3.18 to -0.26 ns against run 039; bench, coverage and mutants pass; four threads against run 039's eight (runs/040-trials.rst)"
040-full-run,e14adbe,sign-off (make signoff from an empty build folder),-0.415,-0.852,0.033,0,0,982651,40270,"SIGNOFF FAIL 24 passed; crossings failed (the scan stitch put u_rst_core_on_fe.stage1 last in a clk_fe group, feeding a lockup latch) and clocks failed (clock-pin slew at tt 307.31 ps on 10 pins, clk_core port skew 0.544 ns at ss); slack (setup func -0.354 ns on 3 endpoints, dma_rec_ready to the drain's read pointer; shift -0.415 ns, rst_core_n; hold met everywhere, +0.033 ns at ff), electrical (slew 193/15/0 pins at ss/tt/ff, none over capacitance) and record open under their pending rows; routing, antenna, DRC, LVS, parasitics, power, IR clean; stages up to global route repeat trial 040a; own scripts 7 of 8 (clock report: clk_core 7.034 ns, 2.213 ns at ss); TNS is func's; cells are the command's synth_cells; eight threads, 01:08 to 03:30 UTC, run 039 beside it until 01:55 (runs/040-full-run.rst)"
041a-reset-gates,not landed,"global route (working checkout, ROUTE_GLOBAL_ONLY=1)",-0.81,-19.48,,0,,,40276,"reset gates of 16 loads or more at their loads' centre with the stages behind them, bypass gates beside the pins; drain ready registers beside the dma_ pins, clk_fe trunks at the mux, stitch off domain ends: shift -0.42 ns at the clock-tree estimate (run 040: -0.17), clk_fe latest register 2.923 ns (3.295), func -0.81 ns TNS -19.48 after the route stage's estimate repair; eight threads from run 040's scan database (runs/041-trials.rst)"
041b-reset-branches,ef164c4,"global route (working checkout, ROUTE_GLOBAL_ONLY=1)",-0.68,-20.97,,0,,,40276,"041a with a branch buffer per copy gate at each bypass gate, only retimed copies moved: shift +0.09 ns at the clock-tree estimate, func -0.68 ns TNS -20.97; six threads (runs/041-trials.rst)"
041c-reset-columns,1f9010e,"global route (working checkout, ROUTE_GLOBAL_ONLY=1)",-0.87,-36.90,,0,,,40276,"041b with each reset gate of 8 loads or more split by lane column (33 copies): shift +0.03 ns at the clock-tree estimate, func -0.87 ns TNS -36.90; six threads from synthesis (runs/041-trials.rst)"
041-full-run,1f9010e,"ECO pass 2 (make signoff, stopped in views)",-1.075,-1.504,0.051,0,,994920,40270,"041c's flow: ECO pass 1 func -1.725 ns, pass 2 func -1.075 ns, shift -0.351 ns, hold +0.051 ns at ff, 258 slew pins, hold cells 2.49%; stopped for run 042; eight threads from 05:57 UTC beside run 042 (runs/042-full-run.rst)"
042-full-run,ef164c4,sign-off (make signoff from an empty build folder),-0.077,-0.077,0.045,0,0,986570,40270,"SIGNOFF FAIL 23 passed; antenna failed on one net (net2914, met1 ratio 436.97 against 400), crossings failed only on its stale pending row; shift setup -0.077 ns (rst_fe_n, a long-wire repeater of a delay cell kept from the setup repair), func met; clocks: slew at tt 277.45 ps on 40 port registers behind the new delay stages, scan_clk port skew 1.289 ns against 1.2; 138 slew pins at ss; clock report clk_fe 2.839 ns, clk_core 6.832 ns; eight threads from 06:10 UTC (runs/042-full-run.rst)"
043-eco3,aa913a1,"sign-off (run 042's build to eco2.odb, stamps of ECO passes 1 and 2 renewed by hand)",0.052,0,0.049,0,0,986760,40270,"SIGNOFF FAIL 24 passed; crossings and slack fail only on stale pending rows (setup +0.052 ns, hold +0.049 ns, all met); antenna, DRC, LVS pass; clocks open on slew at tt (277.45 ps, 40 pins) and scan_clk port skew (1.289 ns); 112 slew pins at ss, 8 at tt; third ECO pass freed 54 delay-cell repeaters for the setup repair (runs/042-full-run.rst)"
044-full-run,28d4685,"sign-off (run 042's build to eco2.odb, stamps of ECO passes 1 and 2 renewed by hand)",0.052,0,0.049,0,0,986860,40270,"SIGNOFF FAIL 24 passed; crossings, slack and clocks pass every item and fail only on run 040's stale pending rows (removed); electrical (112/8/0 slew pins at ss/tt/ff) and record open; setup +0.052 func, +0.125 shift, hold +0.049 ff, hold cells 2.15%; clock-pin slew at tt 142.7 ps; clk_core port skew 0.241 ns; scan_clk port skew 0.508 ns; clock report clk_fe 2.838 ns (met), 0.545 ns skew; third ECO pass with port stages re-chosen against tt slew and a scan_clk stage at the clk_fe root (runs/044-full-run.rst)"
045a-tree-trial,65a08a4,"clock tree (run 042's placement, eight threads)",-0.29,-1.31,0.05,,,,40276,"compact upper-net split for clk_core and clk_cfg, lockup latches stay on their leaf; clock report --estimate at ss: clk_core 5.803/0.824 ns, clk_cfg 3.990/0.411 ns, clk_fe 2.605/0.322 ns; setup after the stage's repair (runs/045-full-run.rst)"
045b-tree-trial,b32f763,"clock tree (run 045's placement, seven threads)",-0.05,-0.17,0.05,,,,40276,"clk_core's upper nets dealt along one axis as before; clock report --estimate at ss: clk_core 6.074/1.036 ns, clk_cfg 3.990/0.411, clk_fe 2.605/0.322 (runs/045-full-run.rst)"
045-full-run,65a08a4,sign-off (make signoff from an empty build folder),0.062,0,0.051,0,0,989550,40270,"SIGNOFF FAIL 26 passed; clocks failed on clock-pin slew at tt (164.36 ps, 6 pins behind a clk_cfg far leaf); electrical (183/18/3 slew pins at ss/tt/ff) and record open; setup +0.069 func, +0.062 shift; hold cells 2.34%; clock report clk_fe 2.604/0.300 ns, clk_cfg 4.342/0.865 ns, clk_core 6.495/1.334 ns at ss; seven threads from 15:18 UTC (runs/045-full-run.rst)"
046-full-run,b32f763,"ECO pass 3 (make signoff, stopped in views)",0.065,0,0.050,0,,990261,40270,"clk_core's old upper-net split: clock report clk_core 7.365/2.274 ns, clk_cfg 4.483/0.981 ns, clk_fe 2.607/0.317 ns at ss; shift +0.092 ns; 157 slew pins (ECO count); hold cells 2.63%; reverted in 81d5e2f; seven threads from 15:30 UTC (runs/045-full-run.rst)"
047-full-run,66e90ca,"ECO pass 2 (make signoff, stopped in pass 3)",-1.341,-7.356,0.044,0,,1007797,40270,"clk_cfg leaves given delay stages on the extracted route (38 in pass 1) and slew repaired to 20% under the limit in passes 2 and 3: pass 2 left func -0.513 ns, shift -1.341 ns, 1,384 slew pins, hold cells 2.72%, clk_cfg 3.900 to 5.500 ns at ss; reverted in 6e3bf2f; twelve threads from 18:27 UTC (runs/045-full-run.rst)"
048-full-run,490e574,"route (make signoff from an empty build folder, stopped in the ECO)",-1.182,-8.406,-0.378,0,0,978158,,"run 045's flow on a new machine: route 4,394 s, 0 overflow, 0 violations; extracted route at ss: setup -0.693 func, -1.182 shift, hold -0.378; 1,229 slew violators over all scenes; hold cells 1.87%; clock report on route.odb: clk_cfg 4.185/0.718 ns, clk_core 6.480/1.332 ns, clk_fe 2.542/0.307 ns at ss; seven threads from 20:35 UTC (runs/048-trials.rst)"
048t-cfg-leaves,2349885,ECO pass 1 (trial on run 048's routed database),-1.056,-3.492,-0.970,,,987851,,"clk_cfg leaf step at 0.55 ns: 14 leaves resized, three of them leaf copies on estimated nets; a clkdlybuf4s18_2 copy drove u_regs.error_q[17] through 1.26 ns once routed; clock report on eco.odb clk_cfg 5.021/1.472 ns at ss; slew 374; hold cells 2.29%; stopped in pass 2 (runs/048-trials.rst)"
048u-cfg-leaves,0197e2d,ECO pass 1 (trial on run 048's routed database),-1.039,-3.447,-0.078,,,987909,,"clk_cfg leaf step at 0.55 ns (ECO_CFG_SKEW_TARGET) on routed leaves only: 11 leaves resized; func setup -0.536 ns; clock report on eco.odb clk_cfg 4.334/0.784 ns at ss, 0.444 at tt, 0.291 at ff; slew 370, capacitance 1; hold cells 2.29%; later passes not ended when recorded (runs/048-trials.rst)"
048b-eco-pass1,0197e2d,ECO pass 1 (trial on run 048's routed database),-1.032,-3.407,-0.081,,,988076,,"run 045's ECO (the clk_cfg leaf step off): func setup -0.530 ns; clock report on eco.odb clk_cfg 4.339/0.862 ns at ss, 0.489 at tt, 0.323 at ff; slew 371, capacitance 1; hold cells 2.29%; stopped after pass 1 (runs/048-trials.rst)"
