# ------------------------------------------------------------------------------
# route.tcl
# Global route, antenna repair and detailed route
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] checks.tcl]

set_thread_count $::env(THREADS)
read_db $::env(STAGE_DIR)/cts.odb

# Timing at ss, tt and ff in the functional mode, one scene a corner, so
# that repair at global route meets hold at every corner before detailed
# routing. Hold repair after routing reroutes every net that it touches,
# which for an ECO of thousands of cells is slow and leaves the detailed
# router with many violations. The SRAMs have a typical view only, which
# serves every corner, and the SDC carries their extra derate.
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
# pin access, little on met3 and met4. More on met3 and met4 overflows the
# mouth of the spine channel. More on met1 leaves overflow under the lane
# band and at the upper record row, makes the router take the trunk rule
# off clock nets, or stops the antenna repair's reroute on a trunk net
# (GRT-0183, heap underflow in 3D maze routing).
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ==============================================================================
# Clock trunks
# ==============================================================================

# Clock nets that drive other clock cells and span more than 400 um take
# double width and spacing, which halves their coupling. Leaf nets and
# shorter trunks keep the default rule, because with the rule on many clock
# nets global routing spends its time dropping it net by net.
# ROUTE_TRUNK_SPAN of "none" puts the rule on no net. Wherever overflow is
# left after the congestion rounds, the router takes the rule off one net
# and runs all its rounds again, so the rule is kept only for a placement
# that routes without overflow.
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
# overflow left (DRT-0352), so a higher figure serves only a trial that
# stops after global routing. The router is asked to finish with whatever
# overflow is left, since its extra rounds on the last few overflows take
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
# is then routed globally.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The repair works on the placement estimate. On the global-route estimate,
# with overflow left, every repeater that repair_design inserts reroutes its
# nets and recounts the overflow of the whole grid (FastRoute's
# getOverflow2Dmaze under ensureWireParasitic), so the repair does not end.
# One resistance serves every layer here, so it is the mean of routed nets
# over 500 um (1.2 to 1.3 ohm/um), not the met2 figure, which includes the
# vias of short nets and builds chains of clkbuf_1.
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
# stage. Read only before it, the ports show setup and hold violations
# that are not there.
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
# route round them, up to two or three times their pin spread, and break
# the slew limit. A second design repair therefore runs on this estimate,
# and the new cells are legalized and the design routed globally again.
# Buffers of size 1 and 2 stay out, as in the post-route ECO.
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
# nets, so the floor lies well below zero.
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

# Each round of antenna repair reroutes the repaired nets in one thread, so
# a first round over thousands of nets is slow. ROUTE_ANTENNA_ROUNDS = 0
# leaves the repair out, and the violations to the check after detailed
# routing.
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
# router's rounds (its own default is 64), and a capped run leaves
# violations for the checks to count.
detailed_route \
  -output_drc      $report_dir/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_DR_ROUNDS) \
  -verbose         1

check_antennas

write_db $::env(STAGE_DIR)/route.odb
