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
# Reset gates at the middle of their loads
# ==============================================================================

# A reset gate computes only from the reset synchronizers' last stages, the
# reset pins and scan_mode: the scan bypass of each copy, and the merges that
# synthesis made of two resets. Global placement leaves such a gate and the
# stage behind it anywhere inside the box of the gate's many loads, often at
# one end, and the reset then crosses the die through long repeater chains.
# A gate that drives 16 loads or more moves to the centre of its loads' box,
# and the free regional copies behind it follow to the mean of those
# centres. The smaller reset gates then stand beside the stages behind them.
# The gates are not split by lane column, since that lengthens the
# functional paths from the synchronizers, which stay where they are, to
# the copies. A gate behind no stage (the bypass of the pins alone), or
# behind stages more than 50 um apart (a lane's clk_core reset merged with a
# copy of the clk_fe reset), stays where the placer put it, until the
# bypass gates go beside their pins below.
proc reset_source_nets {} {
  global block
  set sources [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {^(rst_core_n|rst_cfg_n|rst_fe_n|scan_mode)$} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict set sources [[$bterm getNet] getId] {}
    }
  }
  set stages 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_rst_[a-z_]+\.(g_copy\\?\[[0-9]+\\?\]\.g_retimed\.stage3|stage2)_reg$} [$inst getName]]} {
      set net [[$inst findITerm Q] getNet]
      if {$net ne "NULL"} {
        dict set sources [$net getId] [list $inst]
        incr stages
      }
    }
  }
  if {$stages == 0} {
    error "no reset synchronizer stage found"
  }
  return $sources
}

proc single_output {inst} {
  set outputs {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend outputs $term
    }
  }
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
}

proc centre_of {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc spread_of {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                - [tcl::mathfunc::min {*}$ys]}]
}

proc move_to {inst x y} {
  global dbu
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  puts [format "place: reset %s (%s) from (%.1f, %.1f) to (%.1f, %.1f)" [$inst getName] \
    [[$inst getMaster] getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Reset gates, each with the last stages behind it
set reset_nets [reset_source_nets]
set gates      [dict create]
for {set level 0} {$level < 4} {incr level} {
  set found [dict create]
  dict for {net_id stages} $reset_nets {
    foreach iterm [[odb::dbNet_getNet $block $net_id] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [regexp {__s?df|__dlx|__sdlclkp} [[$inst getMaster] getName]]
          || [[$inst getMaster] isBlock] || [dict exists $gates $inst]} {
        continue
      }
      set output [single_output $inst]
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      set behind {}
      set only_reset 1
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        if {![dict exists $reset_nets [[$term getNet] getId]]} {
          set only_reset 0
          break
        }
        lappend behind {*}[dict get $reset_nets [[$term getNet] getId]]
      }
      if {$only_reset} {
        dict set found $inst [lsort -unique $behind]
      }
    }
  }
  if {[dict size $found] == 0} {
    break
  }
  dict for {inst behind} $found {
    dict set gates $inst $behind
    dict set reset_nets [[[single_output $inst] getNet] getId] $behind
  }
}

# Gates that distribute a reset, at the centre of their loads
set reset_spread 50.0
set reset_moved  0
set stage_goals  [dict create]
dict for {inst behind} $gates {
  set loads {}
  foreach iterm [[[single_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $behind] == 0 || [llength $loads] < 16 || [spread_of $behind] > $reset_spread * $dbu
      || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [centre_of $loads] x y
  move_to $inst $x $y
  incr reset_moved
  foreach stage $behind {
    dict lappend stage_goals $stage [list $x $y]
  }
}

# The regional copies of a retimed synchronizer follow to the mean of their
# gates' centres. The other synchronizers stay where they are: the clk_fe
# ones beside the clk_fe pin, where global placement set them, and the
# clk_cfg one among the few clk_cfg registers, whose tree it would stretch.
dict for {stage goals} $stage_goals {
  if {[$stage getPlacementStatus] ne "PLACED" || ![regexp {\.g_retimed\.stage3_reg$} [$stage getName]]} {
    continue
  }
  set x [expr {[tcl::mathop::+ 0 {*}[lmap goal $goals {lindex $goal 0}]] / [llength $goals]}]
  set y [expr {[tcl::mathop::+ 0 {*}[lmap goal $goals {lindex $goal 1}]] / [llength $goals]}]
  move_to $stage $x $y
  incr reset_moved
}

# The other reset gates beside the stages behind them
dict for {inst behind} $gates {
  if {[llength $behind] == 0 || [spread_of $behind] > $reset_spread * $dbu || [$inst getPlacementStatus] ne "PLACED"
      || [dict exists $stage_goals $inst]} {
    continue
  }
  set loads 0
  foreach iterm [[[single_output $inst] getNet] getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads >= 16} {
    continue
  }
  set x [expr {[tcl::mathop::+ 0 {*}[lmap stage $behind {lindex [$stage getLocation] 0}]] / [llength $behind]}]
  set y [expr {[tcl::mathop::+ 0 {*}[lmap stage $behind {lindex [$stage getLocation] 1}]] / [llength $behind]}]
  move_to $inst $x $y
  incr reset_moved
}
# A gate behind no stage takes a reset pin straight to the copies' gates in
# scan shift, and stands beside that pin, so that the pin reaches each copy's
# gate on the shortest way.
set pin_gates {}
dict for {inst behind} $gates {
  if {[llength $behind] > 0 || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set pins {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      foreach bterm [[$term getNet] getBTerms] {
        if {[string match rst_* [$bterm getName]]} {
          lappend pins $bterm
        }
      }
    }
  }
  if {[llength $pins] != 1} {
    continue
  }
  set box  [lindex [[lindex [[lindex $pins 0] getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 10 * $dbu, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 3 * $dbu, ([$box yMin] + [$box yMax]) / 2))}]
  move_to $inst $x $y
  incr reset_moved
  lappend pin_gates $inst
}
puts "place: $reset_moved reset gates and stages moved, of [dict size $gates] reset gates found"

# Each load of such a gate gets a buffer of its own beside the gate, so that
# the way to each copy is a net of its own, buffered along its own line. As
# one net, the bypass can reach a copy's gate through a Steiner branch that
# runs hundreds of um past it and comes back.
set star_buffers 0
foreach gate $pin_gates {
  lassign [$gate getLocation] x y
  set net [[single_output $gate] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 \
      -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name reset_branch
    incr star_buffers
  }
}
puts "place: $star_buffers reset branch buffers beside the reset pins' bypass gates"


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
