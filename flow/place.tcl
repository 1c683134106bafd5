# ------------------------------------------------------------------------------
# place.tcl
# Electrical repair, legalization and placement timing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] fences.tcl]

set_thread_count $::env(THREADS)
read_db $::env(STAGE_DIR)/stitch.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
release_fences
load_timing

check_macros
check_constrained

# ==============================================================================
# Repair and legalization
# ==============================================================================

# The functional constraints hold scan_mode and scan_en constant, and repair
# passes over constant nets, which would leave the test nets unbuffered for
# shift. They are released for the electrical repair only.
set test_ports [get_ports {scan_mode scan_en}]
unset_case_analysis $test_ports

# ==============================================================================
# Port buffers
# ==============================================================================

# Every port that switches meets a buffer beside its pin, so that the
# neighbour drives one known input and the block's own wires start inside it.
# buffer_ports skips the clock inputs, and the test ports only while they are
# held by case analysis; those left meeting logic get a clock buffer each.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

proc is_buffer {master} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} $master]
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [regexp {POWER|GROUND} [$net getSigType]]} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![is_buffer [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} {
    error "output port [$bterm getName] meets logic after buffer_ports"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 10 * $dbu, ([$box xMin] + [$box xMax]) / 2)) / double($dbu)}]
  set y [expr {max([$core yMin], min([$core yMax] - 3 * $dbu, ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [$net getName] -location [list $x $y] \
    -buffer_name port_[$bterm getName]_buffer -net_name port_[$bterm getName]_net
  incr port_buffers
}
puts "place: $port_buffers ports that buffer_ports left get a clock buffer"

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [regexp {POWER|GROUND} [$net getSigType]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![is_buffer [[[$iterm getInst] getMaster] getName]]} {
      error "port [$bterm getName] still meets [[$iterm getInst] getName]"
    }
  }
}

estimate_parasitics -placement
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 $test_ports

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Legalization lengthens a few nets past the limits; a second repair on the
# legal placement catches them.
estimate_parasitics -placement
unset_case_analysis $test_ports
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 $test_ports

# The per-die counters' select, add and compare come out of synthesis as a
# ripple of maj3_1 cells, about 1 ns a bit at the slow corner, and the lane
# fences spread each lane over its column. Sizing up at ideal clocks keeps
# the clock-tree stage's repair small.
repair_timing -setup -setup_margin 0.05 -max_passes 6
detailed_placement
check_placement -verbose

global_connect
check_supplies

# ==============================================================================
# Timing at the slow corner
# ==============================================================================

estimate_parasitics -placement

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $report_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout}
report_design_area

write_db  $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
