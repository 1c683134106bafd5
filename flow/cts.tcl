# ------------------------------------------------------------------------------
# cts.tcl
# Clock trees, post-tree timing repair and legalization
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] fences.tcl]

set_thread_count $::env(THREADS)

# The stage runs twice: the trees and the functional repair, then hold repair
# in scan shift on the result. One session times one mode only, since port
# budgets taken from the mean clock arrival are not kept apart per mode.
set phase [expr {[info exists ::env(CTS_PHASE)] ? $::env(CTS_PHASE) : "tree"}]
if {$phase eq "tree"} {
  read_db $::env(STAGE_DIR)/place.odb
} else {
  read_db $::env(STAGE_DIR)/cts.odb
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
release_fences

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ==============================================================================
# Timing views
# ==============================================================================

# A scene per corner. The SRAMs have a typical view only, which serves both
# corners; the SDC carries their extra derate.
set slow_libs [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)]
set fast_libs [concat $::env(LIB_FAST) $::env(MACRO_LIBS)]
foreach lib [concat $::env(LIB_SLOW) $::env(LIB_FAST) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# As read_constraints, into a named mode
proc read_mode {mode sdc} {
  utl::teeStringBegin
  read_sdc -mode $mode $sdc
  set log [utl::teeStringEnd]
  if {[regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\]} $log] > 0} {
    error "STA warnings while reading $sdc"
  }
  puts "check: $sdc read as mode $mode without warnings"
}

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# ==============================================================================
# Hold repair in scan shift
# ==============================================================================

# Crossings between the clk_fe and clk_core halves of a lane are bounded
# without hold in the functional mode, but both ends share scan_clk in shift.
if {$phase eq "shift"} {
  set ::clock_tree_built 1
  read_mode shift $::env(SDC_SHIFT)
  define_scene ss_shift -mode shift -liberty $slow_libs
  define_scene ff_shift -mode shift -liberty $fast_libs
  set_wire_rc -signal -layer met2
  set_wire_rc -clock  -layer met4
  estimate_parasitics -placement

  report_worst_slack -min
  set instances_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
  puts "cts: [expr {[llength [$block getInsts]] - $instances_before}] hold buffers inserted for scan shift"

  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  check_placement -verbose
  global_connect
  check_supplies

  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $report_dir/cts_shift_hold.rpt
  write_db $::env(STAGE_DIR)/cts.odb
  exit
}

read_mode func $::env(SDC)
define_scene ss_func -mode func -liberty $slow_libs
define_scene ff_func -mode func -liberty $fast_libs

set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met4

# ==============================================================================
# Clock roots
# ==============================================================================

# Each root mux is fixed beside its clock pin. Placement leaves clk_fe's mux
# wherever its select net pulls it, and the tree builder moves a free root
# toward the middle of its sinks.
proc move_beside_pin {inst_name port_name} {
  global block dbu
  set inst  [$block findInst $inst_name]
  set bterm [$block findBTerm $port_name]
  if {$inst eq "NULL" || $bterm eq "NULL"} {
    error "no $inst_name or no port $port_name"
  }
  set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 10 * $dbu, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 3 * $dbu, ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "cts: %s beside %s at (%.1f, %.1f)" $inst_name $port_name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The muxes are sized up to drive the first spine segment themselves
set root_muxes {u_clk_core_mux.u_cell u_clk_cfg_mux.u_cell u_clk_fe_mux.u_cell}
foreach name $root_muxes {
  replace_cell [get_cells $name] sky130_fd_sc_hd__mux2_8
}
move_beside_pin u_clk_core_mux.u_cell clk_core
move_beside_pin u_clk_cfg_mux.u_cell  clk_cfg
move_beside_pin u_clk_fe_mux.u_cell   clk_fe

# Every gated branch costs a gate and a subtree more than a free one, so
# the gates are sized up to drive their subtree's root quickly.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_2"} {
    replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__sdlclkp_4
  }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach name $root_muxes {
  [$block findInst $name] setPlacementStatus FIRM
}

# ==============================================================================
# Spines
# ==============================================================================

# Trunk stages of the plan driving the tree builder's root. clk_core runs
# east from its mux along the south strip to the foot of the channel between
# the table block and the record block, where the tree builder takes it. A
# second stage at the top of the channel added 0.34 ns and the builder padded
# every other branch to match. clk_fe starts at
# its pin in the middle of the north edge. The stages go in as buf_16
# because the tree builder skips a net that a clock buffer already drives;
# they become clkbuf_16 once the trees are built.
proc macro_box {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
                   [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    }
  }
  error "no macro matching $pattern"
}

set core      [$block getCoreArea]
set core_y0   [expr {[$core yMin] / double($dbu)}]
set core_y1   [expr {[$core yMax] / double($dbu)}]
set channel_x [expr {([lindex [macro_box *scramble*] 2] + [lindex [macro_box *record_buf0*] 0]) / 2.0}]
set fe_pin    [lindex [[lindex [[$block findBTerm clk_fe] getBPins] 0] getBoxes] 0]
set fe_x      [expr {([$fe_pin xMin] + [$fe_pin xMax]) / 2.0 / $dbu}]

set spines [dict create \
  core_clk [list [list $channel_x [expr {$core_y0 + 140.0}]]] \
  cfg_clk  [list {30.0 18.0}] \
  fe_clk   [list [list $fe_x [expr {$core_y1 - 10.0}]]]]

set spine_buffers {}
dict for {root points} $spines {
  set net   $root
  set index 0
  foreach point $points {
    set inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net $net -location $point \
      -buffer_name ${root}_spine_$index -net_name ${root}_spine_${index}_net]
    lappend spine_buffers [get_full_name $inst]
    puts "cts: spine stage [get_full_name $inst] at $point"
    set net [[[[$block findInst [get_full_name $inst]] findITerm X] getNet] getName]
    incr index
  }
}

detailed_placement
foreach name $spine_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# The tree builder gives macro clock pins a tree of their own and balances it
# coarsely against the registers. Each SRAM clock pin is taken off instead
# and hung on the leaf of the register that launches into its chip select,
# so that its input pins see the launching clock's own arrival.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {0 1} {
    set path [lindex [find_timing_paths -to [get_pins [$inst getName]/csb$port] \
      -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
      error "no path into [$inst getName]/csb$port"
    }
    set launch [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
    dict set macro_clocks [$inst getName] $port [$launch getName]
    [$inst findITerm clk$port] disconnect
  }
}

# ==============================================================================
# Clock trees
# ==============================================================================

# clkbuf_16 drives the H-tree levels and clkbuf_4 and clkbuf_8 the leaves.
# The trees take no non-default rule: with double spacing on 404 clock nets,
# global routing dropped the rule net by net, ten rounds each, for over 40
# minutes.
# Leaves take up to 30 registers within 100 um: larger clusters shorten the
# tree but left clk_fe's capture flops along the north edge 0.54 ns apart
# from the lanes' buffer words. Buffers stand 800 um apart on the longest
# branches, and clock gates are clustered eight to a buffer within 250 um.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

clock_tree_synthesis \
  -root_buf                      sky130_fd_sc_hd__clkbuf_16 \
  -buf_list                      $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size          30 \
  -sink_clustering_max_diameter  100 \
  -macro_clustering_size         8 \
  -macro_clustering_max_diameter 250 \
  -distance_between_buffers      800 \
  -dont_use_dummy_load \
  -apply_ndr                     none \
  -repair_clock_nets

foreach name $spine_buffers {
  replace_cell [get_cells $name] sky130_fd_sc_hd__clkbuf_16
}

# A leaf is taken only if no clock gate stands between it and its root mux,
# so the SRAMs stay on the free-running clock.
proc ungated {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match u_clk_*_mux.u_cell [$inst getName]]} {
      return 1
    }
    if {![regexp {__(clkbuf|buf)_} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

dict for {macro ports} $macro_clocks {
  dict for {port launch} $ports {
    set leaf [[[$block findInst $launch] findITerm CLK] getNet]
    if {![ungated $leaf]} {
      error "$launch is clocked behind a clock gate"
    }
    [[$block findInst $macro] findITerm clk$port] connect $leaf
    puts "cts: $macro/clk$port on [$leaf getName] with $launch"
  }
}

# ==============================================================================
# Early edge of clk_cfg
# ==============================================================================

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Register and macro clock pins below a net, through buffers and gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|buf)_} $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    } elseif {[string match *__sdlclkp_* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

# Earliest and latest sink arrival below a net at the slow corner, in ns
proc clock_range {root_net} {
  set low  1e9
  set high -1e9
  foreach pin [clock_sinks [$::block findNet $root_net]] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# clk_cfg is brought toward the early edge of clk_core so that paths between
# the two need little hold repair and never lose setup to a late clk_cfg. Each
# stage goes after the spine, ahead of the whole clk_cfg tree, and none goes
# in that would take clk_cfg past 3.2 ns, which keeps it inside the 3.5 ns
# limit with the 5% derate that these arrivals carry.
set stages 0
while {$stages < 12} {
  estimate_parasitics -placement
  lassign [clock_range core_clk] core_low core_high
  lassign [clock_range cfg_clk]  cfg_low  cfg_high
  puts [format "cts: clk_core %.3f to %.3f ns, clk_cfg %.3f to %.3f ns, %d stages added to clk_cfg" \
    $core_low $core_high $cfg_low $cfg_high $stages]
  if {$cfg_high > $core_low - 0.15 || $cfg_high + 0.35 > 3.2} {
    break
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net cfg_clk -location {45.0 18.0} \
    -buffer_name cfg_clk_early_$stages -net_name cfg_clk_early_${stages}_net
  incr stages
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# ==============================================================================
# Constraints on the built tree
# ==============================================================================

# Port budgets count from the mean clock arrival, which exists only now
read_mode func $::env(SDC)
estimate_parasitics -placement

puts "cts: timing after the tree, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ==============================================================================
# Timing repair
# ==============================================================================

# Repair passes over nets held by case analysis, which would leave the test
# nets unbuffered. They are released for the electrical repair only.
set test_ports [get_ports {scan_mode scan_en}]
unset_case_analysis $test_ports
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 $test_ports

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 6

set instances_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
set hold_buffers [expr {[llength [$block getInsts]] - $instances_before}]
puts "cts: $hold_buffers hold buffers inserted"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

global_connect
check_supplies

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/cts_hold.rpt
report_design_area

write_db $::env(STAGE_DIR)/cts.odb
