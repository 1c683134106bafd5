# ------------------------------------------------------------------------------
# route.tcl
# Global route, antenna repair and detailed route
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] checks.tcl]

set_thread_count $::env(THREADS)
read_db $::env(STAGE_DIR)/cts.odb

set ::clock_tree_built 1
load_timing

set block      [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ==============================================================================
# Global route
# ==============================================================================

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Capacity held back per layer: met1 for the cells' pins and rails, met2 for
# pin access, little on met3 and met4.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Overflow above ROUTE_MAX_OVERFLOW (0 unless a run sets it) stops the stage
# here: the congestion report and the database are written, and detailed
# routing is not started. The router is asked to finish with whatever
# overflow is left, since its extra rounds on the last few overflows took
# minutes each.
set congestion_report $report_dir/congestion.rpt
file delete -force $congestion_report
utl::teeStringBegin
global_route \
  -guide_file               $::env(STAGE_DIR)/route.guide \
  -congestion_iterations    10 \
  -congestion_report_file   $congestion_report \
  -critical_nets_percentage 10 \
  -allow_congestion \
  -verbose
set log [utl::teeStringEnd]

if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $log -> overflow]} {
  error "no overflow total in the global route report"
}
if {$overflow > $::env(ROUTE_MAX_OVERFLOW)} {
  puts "route: global route left $overflow overflow, detailed route not started"
  write_db $::env(STAGE_DIR)/global_route_failed.odb
  exit 1
}
puts "route: global route left $overflow overflow (at most $::env(ROUTE_MAX_OVERFLOW) allowed)"

# ==============================================================================
# Timing at global route
# ==============================================================================

estimate_parasitics -global_routing

puts "route: timing with global-route parasitics, slow corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/global_route_setup.rpt

# Detailed routing starts only from a setup slack within reach of repair
# after extraction.
set setup_floor -0.30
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
