# ------------------------------------------------------------------------------
# global_place.tcl
# Global placement and constraint checks
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] checks.tcl]

set_thread_count $::env(THREADS)
read_db $::env(STAGE_DIR)/scan.odb
load_timing

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

check_macros
check_constrained

# ==============================================================================
# Tie cells
# ==============================================================================

# One tie cell per load, placed beside it; conb_1 gets a site of padding on
# each side because some neighbours break npc.2 when it abuts them.
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ==============================================================================
# Placement
# ==============================================================================

# Timing-driven mode doubles the run time; PLACE_TIMING=0 leaves it out where
# only the checks and the floorplan targets are wanted.
if {$::env(PLACE_TIMING)} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_DIR)/global_place.odb
