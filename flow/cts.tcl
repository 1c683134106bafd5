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

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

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
  set_layer_parasitics
  set_wire_rc -signal -layer met2
  set_wire_rc -clock  -resistance 0.0006 -capacitance 0.00018
  estimate_parasitics -placement

  # Setup in shift is repaired here as well, because the functional repairs
  # never see the scan-mode paths from the reset pins, which pass the
  # synchronizers' bypass into the lanes' control logic. Buffers stay, since
  # the functional repair placed them and this session times scan shift alone.
  report_worst_slack -max
  repair_timing -setup -setup_margin 0.05 -max_passes 6 -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  report_worst_slack -max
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

# Routed clock wires carry 0.19 to 0.22 fF/um, about half of it coupling,
# and 0.45 to 2.15 ohm/um with the leaves mostly on met1 and met2. The met4
# model is far too optimistic for them, and the trunks take double width and
# spacing, so the model sits between the trunk and the leaf figures.
set_layer_parasitics
set_wire_rc -signal -layer met2
set_wire_rc -clock  -resistance 0.0006 -capacitance 0.00018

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

# ==============================================================================
# Clock gate clones
# ==============================================================================

# Each gate is split into clones that serve a cluster of at most 20
# registers within 250 um (half perimeter) each. A clone drives one
# clkbuf_16 at its cluster's centre, which drives the registers, so that a
# gated register is the same number of stages from the root as a free one:
# the gate stands where the free branch has its last tree buffer. The gate
# alone is too weak for a leaf (0.84 ns of slew at ss with 23 registers).
# Without a bound on their spread, a gate's registers lie wherever their data
# takes them, and its leaf nets run long on met1 and met2 past the clock-pin
# slew limit at tt. Smaller clusters cost setup instead, since each clone's
# enable is one more load on a net that repair must then buffer.
set clone_size 20
set clone_span 250.0
# Trials may set both from the environment; make never does.
if {[info exists ::env(CTS_CLONE_SIZE)]} {
  set clone_size $::env(CTS_CLONE_SIZE)
}
if {[info exists ::env(CTS_CLONE_SPAN)]} {
  set clone_span $::env(CTS_CLONE_SPAN)
}

# Sink pins split in two along the wider spread, until each part fits a clone
proc split_sinks {sinks size span} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($count == 1 || $spread_x + $spread_y <= $span * $::dbu)} {
    return [list $sinks]
  }
  set axis     [expr {$spread_x >= $spread_y ? 1 : 2}]
  set parts    [expr {max(2, ($count + $size - 1) / $size)}]
  set first    [expr {round(double($count) * ($parts / 2) / $parts)}]
  set sorted   [lsort -real -index $axis $sinks]
  return [concat [split_sinks [lrange $sorted 0 $first-1] $size $span] \
                 [split_sinks [lrange $sorted $first end] $size $span]]
}

proc centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]]
}

set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] == 0} {
    error "clock gate [$gate getName] drives no register"
  }

  set index 0
  foreach cluster [split_sinks $sinks $clone_size $clone_span] {
    if {$index == 0} {
      set inst  $gate
      set gated $output
    } else {
      set inst  [odb::dbInst_create $block $gate_master [$gate getName]_clone_$index]
      set gated [odb::dbNet_create $block [$output getName]_clone_$index]
      $gated setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$inst findITerm GCLK] connect $gated
      incr clones
    }
    set leaf     [odb::dbInst_create $block $leaf_master [$gate getName]_leaf_$index]
    set leaf_net [odb::dbNet_create $block [$output getName]_leaf_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $gated
    [$leaf findITerm X] connect $leaf_net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lassign [centre $cluster] x y
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    $inst setLocation [expr {$x - [$gate_master getWidth]}] $y
    $inst setPlacementStatus PLACED
    incr index
  }
}
puts "cts: [llength $gates] clock gates, $clones clones added, each with a leaf buffer for at most $clone_size registers within $clone_span um"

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
# every other branch to match. clk_fe splits into two trunks at its pin in
# the middle of the north edge (below). The stages go in as buf_16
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
  cfg_clk  [list {30.0 18.0}]]

set spine_buffers {}
set spine_nets    {}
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
  lappend spine_nets $net
}

# clk_fe takes two trunks from its pin in the middle of the north edge: one
# for the sinks west of the pin and one for those east of it, which narrows
# the spread of the lanes' buffer words against a single tree from the pin.
# Both trunk buffers stand beside the root mux and drive the long wires to
# their halves themselves, since the mux2_8 is too weak for both wires
# (1,400 um and 230 fF).
set halves [dict create west {} east {}]
set sum_x  [dict create west 0.0 east 0.0]
foreach iterm [[$block findNet fe_clk] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box  [[$iterm getInst] getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set side [expr {$x < $fe_x ? "west" : "east"}]
  dict lappend halves $side [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  dict set sum_x $side [expr {[dict get $sum_x $side] + $x}]
}
dict for {side pins} $halves {
  if {[llength $pins] == 0} {
    error "clk_fe has no sink $side of its pin"
  }
  set x [expr {$fe_x + ($side eq "west" ? -12.0 : 12.0)}]
  set inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $pins \
    -location [list $x [expr {$core_y1 - 10.0}]] \
    -buffer_name fe_clk_trunk_$side -net_name fe_clk_trunk_${side}_net]
  lappend spine_buffers [get_full_name $inst]
  lappend spine_nets [[[[$block findInst [get_full_name $inst]] findITerm X] getNet] getName]
  puts [format "cts: clk_fe trunk %s with %d sinks (mean x %.1f) at x %.1f" $side [llength $pins] \
    [expr {[dict get $sum_x $side] / [llength $pins]}] $x]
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

# The tree builder sees the clock gates as macro sinks and builds them a tree
# of their own. Non-default rules go on at routing, on the trunks only.
# Leaves take up to 30 registers within 100 um: larger clusters shorten the
# tree but left clk_fe's capture flops along the north edge 0.54 ns apart
# from the lanes' buffer words. Clock gates are clustered twelve to a buffer
# within 300 um; with sixteen the builder aborted on clk_cfg's 15 gates.
# Buffers stand 800 um apart on the longest branches. At 400 um the tree
# comes out 0.15 to 0.3 ns later, although at 800 um one buffer of the gates'
# tree drives 0.73 pF with 1.1 ns of slew at ss.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

clock_tree_synthesis \
  -root_buf                      sky130_fd_sc_hd__clkbuf_16 \
  -buf_list                      $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size          30 \
  -sink_clustering_max_diameter  100 \
  -macro_clustering_size         12 \
  -macro_clustering_max_diameter 300 \
  -distance_between_buffers      800 \
  -dont_use_dummy_load \
  -apply_ndr                     none \
  -clk_nets                      $spine_nets \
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
    if {![regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+)_} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# ==============================================================================
# Free branches
# ==============================================================================

# A gated register is clocked through its gate and then a leaf buffer, a free
# one through the leaf buffer alone, so free registers arrive about one gate
# delay early (0.47 ns at ss). Each free leaf of clk_core and clk_cfg that is
# more than 0.15 ns early gets a delay stage ahead of it. Every stage is
# tried with each cell below, and each leaf keeps the cell that brings its
# registers' mean arrival closest to the median gated register of its clock.
set pad_cells {
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2
}

proc is_register {master} {
  return [regexp {__s?df} $master]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Leaf buffers, those that drive registers and no other clock cell: kind
# (gated or free), clock and register clock pins
proc leaves {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} {
      continue
    }
    set pins {}
    set mixed 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[is_register $master]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      } elseif {[regexp {__clkbuf_|__clkdlybuf|__sdlclkp_} $master]} {
        set mixed 1
      }
    }
    if {[llength $pins] == 0 || $mixed} {
      continue
    }
    set clocks [get_property [lindex $pins 0] clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set upstream [driver_of [[$inst findITerm A] getNet]]
    set kind [expr {$upstream ne "" && [string match *__sdlclkp_* [[$upstream getMaster] getName]] ? "gated" : "free"}]
    dict set found [$inst getName] [list $kind [get_full_name [lindex $clocks 0]] $pins]
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# A tree buffer that drives registers beside other clock cells hands its
# registers to a leaf buffer of their own, so that they take a leaf stage
# like every other register. A scan lockup latch is a sink like a register
# and stays where it is: counted as a clock cell, it gave the registers on
# its leaf one stage more than the rest of their tree.
set split 0
foreach inst [$block getInsts] {
  if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} {
    continue
  }
  set registers {}
  set others 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set register [$iterm getInst]
    set master   [[$register getMaster] getName]
    if {[is_register $master]} {
      lappend registers [get_pins [$register getName]/[[$iterm getMTerm] getName]]
      set box [$register getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    } elseif {![string match *__dlxtn_* $master]} {
      incr others
    }
  }
  if {[llength $registers] == 0 || $others == 0} {
    continue
  }
  set count [llength $registers]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $registers \
    -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] -buffer_name clock_split
  incr split
}
puts "cts: $split tree buffers handed their registers to a leaf buffer of their own"

# ==============================================================================
# Upper nets over the slew limit
# ==============================================================================

# The builder spaces buffers by distance, not by the 0.5 ns slew limit, and
# its upper nets to the leaf buffers reach 0.9 ns and more at ss once routed.
# Each clk_core and clk_cfg net that drives only clock cells and shows more
# than CTS_UPPER_SLEW at a sink at this estimate is split by place: its sinks
# are halved along the wider spread, again and again, until each part holds
# no more than the net's sinks divided by the slew's multiples of the limit
# and spans at most 400 um (half perimeter), and each part gets a clkbuf_16
# at the centre of its sinks. The driver then drives a few buffer inputs
# instead of the whole spread, and every sink of the net gains the same one
# stage. Dealt along one axis only, a part could hold sinks at both ends of
# the other axis, 500 um apart, and its buffer drive 0.9 ns of slew into
# them. A net whose parts would each hold a single sink is left as built:
# its slew comes from the wire to the sinks, which a buffer beside each sink
# does not shorten, and the stage only delays the clock. clk_fe is left as
# built for its tighter 3.0 ns insertion limit; its upper nets route within
# the slew limit. repair_clock_nets, which repeats long wires at a fixed
# distance, strings repeaters in chains and adds far more delay.
# CTS_UPPER_SLEW sets the limit; "none" splits no net.
set upper_slew_limit $::env(CTS_UPPER_SLEW)
set upper_span 400.0

proc clock_cell {master} {
  return [regexp {__(clkbuf|clkdlybuf4s[0-9]+|sdlclkp)_} $master]
}

set upper_nets 0
set upper_buffers 0
for {set round 0} {$round < ($upper_slew_limit eq "none" ? 0 : 2)} {incr round} {
  estimate_parasitics -placement
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks  {}
    set clock_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![clock_cell [[$inst getMaster] getName]]} {
        set clock_only 0
        break
      }
      set box [$inst getBBox]
      lappend sinks [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {!$clock_only || $driver eq "" || [llength $sinks] < 2 ||
        ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set clocks [lmap clock [get_property [lindex $sinks 0 0] clocks] {get_full_name $clock}]
    if {[llength $clocks] == 0} {
      error "upper clock net [$net getName] carries no clock"
    }
    if {"clk_fe" in $clocks} {
      continue
    }
    set worst 0.0
    foreach sink $sinks {
      set worst [expr {max($worst, [get_property [lindex $sink 0] slew_max])}]
    }
    if {$worst > $upper_slew_limit} {
      lappend candidates [list $sinks $worst]
    }
  }
  if {[llength $candidates] == 0} {
    break
  }
  foreach candidate $candidates {
    lassign $candidate sinks worst
    set parts [expr {min([llength $sinks], int(ceil($worst / $upper_slew_limit)))}]
    set size   [expr {([llength $sinks] + $parts - 1) / $parts}]
    set groups [split_sinks $sinks $size $upper_span]
    if {[llength $groups] == [llength $sinks]} {
      continue
    }
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [lmap sink $group {lindex $sink 0}] \
        -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]] \
        -buffer_name clock_upper
      incr upper_buffers
    }
    incr upper_nets
  }
  puts [format "cts: round %d, %d upper clock nets over %.2f ns, %d split" $round [llength $candidates] \
    $upper_slew_limit $upper_nets]
}
puts "cts: $upper_nets upper clock nets split with $upper_buffers clkbuf_16 (limit $upper_slew_limit)"

estimate_parasitics -placement
set leaf_set [leaves]
set gated_arrivals [dict create]
dict for {name leaf} $leaf_set {
  lassign $leaf kind clock pins
  if {$kind eq "gated"} {
    dict lappend gated_arrivals $clock [mean_arrival $pins]
  }
}
set targets [dict create]
dict for {clock values} $gated_arrivals {
  set values [lsort -real $values]
  dict set targets $clock [lindex $values [expr {[llength $values] / 2}]]
}

set pads [dict create]
dict for {name leaf} $leaf_set {
  lassign $leaf kind clock pins
  if {$kind ne "free" || ![regexp {^(clk_core|clk_cfg)$} $clock] || ![dict exists $targets $clock]} {
    continue
  }
  if {[dict get $targets $clock] - [mean_arrival $pins] <= 0.15} {
    continue
  }
  set box [[$block findInst $name] getBBox]
  set pad [insert_buffer -buffer_cell [lindex $pad_cells 0] -load_pins [get_pins $name/A] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clock_pad]
  dict set pads $name [list [get_full_name $pad] $clock $pins]
}

# Arrival of each padded leaf with each cell
set trial [dict create]
foreach cell $pad_cells {
  dict for {name pad} $pads {
    replace_cell [get_cells [lindex $pad 0]] $cell
  }
  estimate_parasitics -placement
  dict for {name pad} $pads {
    dict set trial $name $cell [mean_arrival [lindex $pad 2]]
  }
}

set worst 0.0
dict for {name pad} $pads {
  lassign $pad instance clock pins
  set target [dict get $targets $clock]
  set best ""
  dict for {cell arrival} [dict get $trial $name] {
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $cell
      set best_arrival $arrival
    }
  }
  replace_cell [get_cells $instance] $best
  set worst [expr {max($worst, abs($best_arrival - $target))}]
}
estimate_parasitics -placement
puts [format "cts: %d free leaves padded toward the gated median, largest offset left %.3f ns" \
  [dict size $pads] $worst]

# ==============================================================================
# SRAM clock leaves
# ==============================================================================

# Each SRAM clock pin gets a leaf buffer of its own beside the macro, driven
# from the net that drives the leaf buffer of the register launching into its
# chip select, so the pin sees that register's arrival without a long leaf
# net. Nets take a suffix, since a net named like its driver breaks the SPEF
# and the netlist views.
proc beside_face {pin_box macro_box gap} {
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set faces [dict create \
    N [expr {[$macro_box yMax] - $y}] S [expr {$y - [$macro_box yMin]}] \
    E [expr {[$macro_box xMax] - $x}] W [expr {$x - [$macro_box xMin]}]]
  switch [lindex [lsort -integer -stride 2 -index 1 $faces] 0] {
    N {return [list $x [expr {[$macro_box yMax] + $gap}]]}
    S {return [list $x [expr {[$macro_box yMin] - 2 * $gap}]]}
    E {return [list [expr {[$macro_box xMax] + $gap}] $y]}
    W {return [list [expr {[$macro_box xMin] - 4 * $gap}] $y]}
  }
}

set sram_leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
dict for {macro ports} $macro_clocks {
  dict for {port launch} $ports {
    set leaf [[[$block findInst $launch] findITerm CLK] getNet]
    if {![ungated $leaf]} {
      error "$launch is clocked behind a clock gate"
    }
    set parent [[[driver_of $leaf] findITerm A] getNet]
    set macro_inst [$block findInst $macro]

    # Behind a delay stage, the pin gets a stage of the same cell. The copy
    # stands beside the macro, so that the tree buffer ahead of it drives the
    # long wire and the delay cell only the short net to the leaf. Beside the
    # launching register's pad, a delay cell would drive the long wire itself
    # with over 1 ns of slew, and the SRAM pins would be the latest of clk_core.
    set pad [driver_of $parent]
    if {$pad ne "" && [string match clock_pad* [$pad getName]]} {
      set copy [odb::dbInst_create $block [$pad getMaster] ${macro}_clk${port}_pad]
      set copy_net [odb::dbNet_create $block ${macro}_clk${port}_pad_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$pad findITerm A] getNet]
      [$copy findITerm X] connect $copy_net
      set pin [$macro_inst findITerm clk$port]
      lassign [beside_face [$pin getBBox] [$macro_inst getBBox] [expr {3 * $dbu}]] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set parent $copy_net
    }
    set pin    [$macro_inst findITerm clk$port]
    set buffer [odb::dbInst_create $block $sram_leaf_master ${macro}_clk${port}_leaf]
    set net    [odb::dbNet_create $block ${macro}_clk${port}_leaf_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $pin connect $net
    lassign [beside_face [$pin getBBox] [$macro_inst getBBox] [expr {3 * $dbu}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: $macro/clk$port on a leaf of its own beside the macro, from [$parent getName] with $launch"
  }
}

# ==============================================================================
# Early edge of clk_cfg
# ==============================================================================

# Register and macro clock pins below a net, through buffers and gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+)_} $master]} {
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
