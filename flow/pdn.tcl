# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid: met1 rails, met4 and met5 straps
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] checks.tcl]

set_thread_count $::env(THREADS)
read_db $::env(STAGE_DIR)/floorplan.odb

set block [ord::get_db_block]

# ==============================================================================
# Supply connections
# ==============================================================================

add_global_connection -net vccd1 -pin_pattern {^VPWR$}  -power
add_global_connection -net vccd1 -pin_pattern {^VPB$}
add_global_connection -net vccd1 -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -pin_pattern {^VGND$}  -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$}
add_global_connection -net vssd1 -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name Core -power vccd1 -ground vssd1

# ==============================================================================
# Core grid
# ==============================================================================

# Straps sit on whole tracks of their layer (met4 0.92 um, met5 3.4 um) and
# every 44 and 12 tracks, which leaves most of met4 to signals.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe  -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core -layer met4 -width 1.60 -pitch 40.48 -offset 20.24
add_pdn_stripe  -grid core -layer met5 -width 1.60 -pitch 40.80 -offset 20.40
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ==============================================================================
# SRAM grid
# ==============================================================================

# The macros' supply rings are met4 on their east and west sides. The core's
# met5 straps cross every macro and drop onto those sides.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}

define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_masters \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ==============================================================================
# Checks
# ==============================================================================

check_supplies
check_power_grid -net vccd1
check_power_grid -net vssd1

write_db $::env(STAGE_DIR)/pdn.odb
