# ------------------------------------------------------------------------------
# route.tcl
# Global route, antenna repair and detailed route
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] checks.tcl]

set_thread_count $::env(THREADS)
read_db $::env(STAGE_DIR)/cts.odb

# Timing at ss, tt and ff in the functional mode, one scene a corner, so
# that repair at global route meets hold at every corner before detailed
# routing. Hold repair after routing reroutes every net that it touches, and
# on run 017's route an ECO of 8,979 cells took 58 minutes of incremental
# global routing and left the detailed router 120,884 violations after its
# first round. The SRAMs have a typical view only, which serves every
# corner; the SDC carries their extra derate.
set ::clock_tree_built 1
foreach lib [list $::env(LIB_SLOW) $::env(LIB_TYPICAL) $::env(LIB_FAST) {*}$::env(MACRO_LIBS)] {
  read_liberty $lib
}
proc read_func_mode {} {
  utl::teeStringBegin
  read_sdc -mode func $::env(SDC)
  set log [utl::teeStringEnd]
  if {[regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\]} $log] > 0} {
    error "STA warnings while reading $::env(SDC)"
  }
}
read_func_mode
foreach {scene lib} [list ss_func $::env(LIB_SLOW) tt_func $::env(LIB_TYPICAL) ff_func $::env(LIB_FAST)] {
  define_scene $scene -mode func -liberty [concat $lib $::env(MACRO_LIBS)]
}
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
set_layer_parasitics
set_wire_rc -signal -layer met2
set_wire_rc -clock  -resistance 0.0006 -capacitance 0.00018

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ==============================================================================
# Global route
# ==============================================================================

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# Capacity held back per layer: met1 for the cells' pins and rails, met2 for
# pin access, little on met3 and met4. Run 018's placement, with the repair
# buffers that the fitted wire estimates call for, overflowed at the mouth of
# the spine channel (x 1,300 to 1,600 um, y 1,000 to 1,200 um): 243 after 30
# rounds with 0.10 on met3 and met4 and the clock nets on met3 and met4 only,
# 229 with 0.05, and 147 with 0.05 and the clock nets free to use met2.
# On run 020's placement, with 0.45 on met1, 3 overflows were left after the
# rounds (1 on met1 and 2 on met3, in two horizontal gcells at the west end
# of the strip under the lane band), and the detailed router refuses guides
# with any overflow (DRT-0352). With 0.40 the rounds took the trunk rule off
# two clock nets and went on overflowing; with 0.35 the global route ended
# with none in 15 rounds (3 min), but the reroute of the antenna repair's
# first round (7,377 diodes, 6,604 nets) stopped on a trunk net
# (GRT-0183, heap underflow during 3D maze routing on
# clknet_4_10_0_core_clk_regs). With 0.30 the global route ends with none,
# the rule kept on all 62 trunk nets, and the antenna repair ends with no
# violation in five rounds. With synthesis without a222oi_1 (trial 022a),
# 0.30 left 6 overflows at the north-west corner of the upper record row
# (x 1,387 to 1,414 um, y 980 to 987 um), and 0.25 none (trial 022b).
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ==============================================================================
# Clock trunks
# ==============================================================================

# Clock nets that drive other clock cells and span more than 400 um take
# double width and spacing, which halves their coupling. Leaf nets keep the
# default rule: with the rule on all 404 clock nets of run 012, global
# routing dropped it net by net for over 40 minutes, and with 90 trunks over
# 150 um it still dropped one every few minutes (run 014). With the 65 over
# 400 um it dropped three and ended with 6 overflows (run 016).
# ROUTE_TRUNK_SPAN of "none" puts the rule on no net. Wherever overflow is
# left after the congestion rounds, the router takes the rule off one net
# and runs all its rounds again, about 10 minutes a net on run 018's
# placement, so the rule is kept only for a placement that routes without
# overflow.
create_ndr -name clock_trunk -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}
set trunk_span $::env(ROUTE_TRUNK_SPAN)
set trunks 0
foreach net [expr {$trunk_span eq "none" ? {} : [$block getNets]}] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__s?df|__dlxtn|sky130_sram} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  set box [$net getTermBBox]
  if {$leaf || [$box dx] + [$box dy] < $trunk_span * [$block getDbUnitsPerMicron]} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
puts "route: $trunks clock trunk nets take double width and spacing"

# Overflow above ROUTE_MAX_OVERFLOW (0 unless a run sets it) stops the stage
# here: the congestion report and the database are written, and detailed
# routing is not started. The detailed router itself refuses guides with any
# overflow left (DRT-0352, run 020), so a higher figure serves only a trial
# that stops after global routing. The router is asked to finish with whatever
# overflow is left, since its extra rounds on the last few overflows took
# minutes each.
set congestion_report $report_dir/congestion.rpt

proc route_globally {label} {
  file delete -force $::congestion_report
  utl::teeStringBegin
  global_route \
    -guide_file               $::env(STAGE_DIR)/route.guide \
    -congestion_iterations    30 \
    -congestion_report_file   $::congestion_report \
    -critical_nets_percentage 10 \
    -allow_congestion \
    -verbose
  set log [utl::teeStringEnd]

  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $log -> overflow]} {
    error "no overflow total in the global route report $label"
  }
  if {$overflow > $::env(ROUTE_MAX_OVERFLOW)} {
    puts "route: global route $label left $overflow overflow, detailed route not started"
    write_db $::env(STAGE_DIR)/global_route_failed.odb
    exit 1
  }
  puts "route: global route $label left $overflow overflow (at most $::env(ROUTE_MAX_OVERFLOW) allowed)"
}

# ==============================================================================
# Repair before global routing
# ==============================================================================

# Repaired and new cells are legalized with the rest locked, and the design
# is then routed globally once. Up to run 018 the stage routed globally,
# repaired on that estimate and routed again; with overflow left, the repair
# did not end (below), and each global route of run 018 took 16 minutes.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The repair works on the placement estimate. On the global-route estimate,
# with overflow left, every repeater that repair_design inserts reroutes its
# nets and recounts the overflow of the whole grid (FastRoute's
# getOverflow2Dmaze under ensureWireParasitic), and run 018's first pass had
# not ended after 27 minutes. One resistance serves every layer here, so it
# is the mean that run 017's routed nets of over 500 um carried (1.2 to
# 1.3 ohm/um), not the met2 figure, which includes the vias of short nets
# and built chains of clkbuf_1 at placement.
set_wire_rc -signal -resistance 0.0013 -capacitance 0.000192
estimate_parasitics -placement
read_func_mode
estimate_parasitics -placement

set test_ports [get_ports {scan_mode scan_en}]
unset_case_analysis $test_ports
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 6 -skip_pin_swap
set instances_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
puts "route: [expr {[llength [$block getInsts]] - $instances_before}] hold buffers inserted at global route"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

route_globally "after repair"
estimate_parasitics -global_routing
# The port budgets count from the mean clock arrival at the time the SDC is
# read, so it is read again on the routed estimate, as in the clock-tree
# stage. Read before the estimate, run 018's ports showed -2.96 ns of hold
# and -1.75 ns of setup that the placement estimate did not have.
read_func_mode
estimate_parasitics -global_routing

puts "route: timing after repair at global route, ss, tt and ff"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/global_route_repair_setup.rpt

# ==============================================================================
# Repair on the global-route estimate
# ==============================================================================

# The placement estimate runs each net straight between its pins, but no
# signal crosses an SRAM (their obstructions cover met1 to met4), so the nets
# between the control region, the tables, the record block and the lanes
# route round them. On run 028's first global route, 2,527 pins broke the
# slew limit on this estimate after the placement-estimate repair, and run
# 027 signed off with 886 slew pins at ss on nets routed two to three times
# their pin spread. A second design repair on this estimate, with the new
# cells legalized and the design routed globally again, left 322 (trial
# 029, on run 028's tree: 363 cells in 420 s, no overflow, setup -0.75 ns
# and TNS -26.56 ns against -0.77 ns and -33.70 ns). The clock nets, which
# the repair leaves alone, are most of those left. Buffers of size 1 and 2
# stay out, as in the post-route ECO.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set instances_before [llength [$block getInsts]]
unset_case_analysis $test_ports
set weak_repeaters {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set_dont_use $weak_repeaters
repair_design -slew_margin 5 -cap_margin 5
unset_dont_use $weak_repeaters
set_case_analysis 0 $test_ports
puts "route: [expr {[llength [$block getInsts]] - $instances_before}] cells added by the repair on the global-route estimate"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

route_globally "after the repair on its estimate"
estimate_parasitics -global_routing
read_func_mode
estimate_parasitics -global_routing

puts "route: timing after the repair on the global-route estimate, ss, tt and ff"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/global_route_repair_setup.rpt

# A trial stops here with the globally routed database
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  write_db $::env(STAGE_DIR)/global_route.odb
  exit 0
}

# Detailed routing starts only from a setup slack within reach of the repair
# after extraction, in the ECO stage. The global-route estimate reads long
# for long nets, since the per-layer resistance includes the vias of short
# nets: run 018 read -2.21 ns there, through a clock buffer at 3.67 ns and a
# buf_4 at 4.79 ns on the estimate.
set setup_floor -3.00
set setup_slack [sta::worst_slack_cmd max]
if {$setup_slack < $setup_floor * 1e-9} {
  puts [format "route: setup slack %.3f ns is below %.2f ns, detailed route not started" \
    [expr {$setup_slack * 1e9}] $setup_floor]
  write_db $::env(STAGE_DIR)/global_route_failed.odb
  exit 1
}

# ==============================================================================
# Antennas
# ==============================================================================

# Each round of antenna repair reroutes the repaired nets in one thread. In
# run 012 the first round alone, 7,519 diodes and 4,805 nets over 859
# overflows, ran past 15 minutes. ROUTE_ANTENNA_ROUNDS = 0 leaves the repair
# out, and the violations to the check after detailed routing.
if {$::env(ROUTE_ANTENNA_ROUNDS) > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(ROUTE_ANTENNA_ROUNDS) -ratio_margin 30
} else {
  puts "route: antenna repair left out"
}
check_antennas

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
check_placement -verbose

global_connect
check_supplies

# ==============================================================================
# Detailed route
# ==============================================================================

# The layers come from set_routing_layers above. ROUTE_DR_ROUNDS caps the
# router's rounds (its own default is 64); a capped run leaves violations
# for the checks to count.
detailed_route \
  -output_drc      $report_dir/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_DR_ROUNDS) \
  -verbose         1

check_antennas

write_db $::env(STAGE_DIR)/route.odb
