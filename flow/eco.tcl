# ------------------------------------------------------------------------------
# eco.tcl
# Post-route hold, slew and antenna repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] checks.tcl]

# The ECO runs in three passes (ECO_PASS), from route.odb to eco.odb, then
# to eco2.odb and eco3.odb, each with its SPEF. The first pass sizes and
# buffers against the SPEF of the nets before their reroute and against
# estimates for the nets that it creates, so its reroute moves slew and
# hold again, and the second pass repairs what is left. The third pass also
# lets the setup repair resize the repeaters built from delay cells.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$pass ni {1 2 3}} {
  error "ECO_PASS is $pass, not 1, 2 or 3"
}
set source [lindex {route eco eco2} [expr {$pass - 1}]]
set target [lindex {eco eco2 eco3} [expr {$pass - 1}]]
puts "eco: pass $pass, $source.odb to $target.odb"

set_thread_count $::env(THREADS)
read_db $::env(STAGE_DIR)/$source.odb

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set stage_dir  $::env(STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir

set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  puts [format "eco: %-28s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# Slow corner with the maximum RC rules, typical with nominal, fast with
# minimum, as sign-off pairs them.
set corners {
  ss_100C_1v60 max
  tt_025C_1v80 nom
  ff_n40C_1v95 min
}

proc extract_corners {prefix} {
  dict for {corner rules} $::corners {
    extract_parasitics -ext_model_file [format $::env(RCX_RULES) $rules]
    write_spef $prefix.$corner.spef
  }
}

# ==============================================================================
# Extraction of the routed database
# ==============================================================================

# Extraction rewrites every wire it reads and drops the detailed router's
# patches, and the incremental route would then inherit the damage. The
# routed database is therefore extracted in a session of its own
# (ECO_PHASE=extract), and the editing session only reads the SPEF back.
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "edit"}]
if {$phase eq "extract"} {
  if {$pass != 1} {
    error "a later pass reads the SPEF of the pass before it and extracts nothing first"
  }
  extract_corners $stage_dir/route
  step_done "extraction"
  exit
}

# ==============================================================================
# Clock trunks
# ==============================================================================

# The clock trunks' non-default rule is taken off for the edits and the
# reroute, and put back before the database is written. In an incremental
# run the detailed router reroutes every net that has the rule, which
# leaves many violations and open trunks. A wire keeps the width of each
# segment, so the trunks' wide segments stay wide, and what the router adds
# is default width, written as taper. Extraction reads the same widths with
# or without the rule.
set trunk_rules [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set trunk_rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "eco: the trunk rule taken off [dict size $trunk_rules] clock nets"

# ==============================================================================
# Timing views
# ==============================================================================

set libraries [dict create \
  ss_100C_1v60 $::env(LIB_SLOW) \
  tt_025C_1v80 $::env(LIB_TYPICAL) \
  ff_n40C_1v95 $::env(LIB_FAST)]
dict for {corner lib} $libraries {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

proc read_mode {mode sdc} {
  utl::teeStringBegin
  read_sdc -mode $mode $sdc
  set log [utl::teeStringEnd]
  if {[regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\]} $log] > 0} {
    error "STA warnings while reading $sdc"
  }
  puts "check: $sdc read as mode $mode without warnings"
}

# Both modes are timed at once. With two modes in one session, OpenSTA
# drops the reference pin of a port delay, so the budgets that the SDC
# counts from the mean clock arrival would be timed from the ideal edge.
# Those ports are taken out of this session, and their paths are left to
# the single-mode sessions of finish and sign-off. The fe_ inputs count
# from the clk_fe pin and stay in.
set port_budgets [dict create \
  func  {sq_* dma_* axi_*} \
  shift {scan_in*}]

set ::clock_tree_built 1
foreach {mode sdc} [list func $::env(SDC) shift $::env(SDC_SHIFT)] {
  read_mode $mode $sdc
  set patterns [dict get $port_budgets $mode]
  set exclusions $stage_dir/eco_ports_$mode.sdc
  set file [open $exclusions w]
  puts $file "set_false_path -from \[get_ports -filter {direction == input} {$patterns}\]"
  if {[llength [get_ports -quiet -filter {direction == output} $patterns]] > 0} {
    puts $file "set_false_path -to \[get_ports -filter {direction == output} {$patterns}\]"
  }
  close $file
  read_mode $mode $exclusions
}

# Parasitics and scenes follow both modes' constraints. In any other order
# one mode loses its constraints or both are timed with ideal clocks.
dict for {corner lib} $libraries {
  read_spef -name $corner $stage_dir/$source.$corner.spef
}
foreach mode {func shift} {
  dict for {corner lib} $libraries {
    define_scene ${corner}_$mode -mode $mode -liberty [concat $lib $::env(MACRO_LIBS)] -spef $corner
  }
}

# Estimates for the nets that the repair creates or changes
set_layer_parasitics
set_wire_rc -signal -layer met2
set_wire_rc -clock  -resistance 0.0006 -capacitance 0.00018
step_done "timing views"

# ==============================================================================
# Figures
# ==============================================================================

# Hold cells are the buffers named hold* and every delay cell. Standard-cell
# area leaves out fill, decap and taps.
proc hold_area {} {
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [regexp {__(dlygate|dlymetal)} [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  return [list $hold_cells $hold_area $cell_area]
}

# Pins over a limit, at any scene. OpenSTA's own fanout count crashes with
# two modes, so the report is read instead, and a line of any other form
# stops the stage.
proc violators {check} {
  utl::redirectStringBegin
  report_check_types $check -violators
  set log [utl::redirectStringEnd]
  set count 0
  foreach line [split $log "\n"] {
    if {[regexp {^\S+\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)$} $line]} {
      incr count
    } elseif {![regexp {^(\s*|max (slew|capacitance|fanout)|Pin\s+Limit\s+\S+\s+Slack|-+)$} $line]} {
      error "unread line in the $check report: $line"
    }
  }
  return $count
}

# A scene without a constrained path has lost its constraints, so it stops
# the stage.
proc report_figures {label} {
  puts "eco: $label"
  puts [format "  %-20s %9s %10s %9s %10s" scene "setup ns" "TNS ns" "hold ns" "TNS ns"]
  foreach scene [sta::scenes] {
    set setup [sta::worst_slack -scene $scene -max]
    set hold  [sta::worst_slack -scene $scene -min]
    if {abs($setup) > 1e6 || abs($hold) > 1e6} {
      error "scene $scene has no constrained setup or hold path"
    }
    puts [format "  %-20s %9.3f %10.3f %9.3f %10.3f" $scene \
      $setup [sta::total_negative_slack -scene $scene -max] \
      $hold  [sta::total_negative_slack -scene $scene -min]]
  }
  puts [format "  violators: slew %d, capacitance %d, fanout %d" \
    [violators -max_slew] [violators -max_capacitance] [violators -max_fanout]]
  lassign [hold_area] cells area total
  puts [format "  hold cells %d, %.0f um2 of %.0f um2 standard-cell area, %.2f%%" \
    $cells $area $total [expr {100.0 * $area / $total}]]
}

report_figures "routed database, extracted"
step_done "figures before"

# ECO_EDITS = 0 writes the routed database unchanged, with the figures above
# as its record, for a run whose reroute would not end in time.
if {!$::env(ECO_EDITS)} {
  puts "eco: edits left out (ECO_EDITS = 0), $source.odb written unchanged"
  write_db $stage_dir/$target.odb
  exit
}

# ==============================================================================
# Incremental global route
# ==============================================================================

# No capacity is held back. A global route opened in a session of its own
# counts no demand from the wires in the database, so it routes the changed
# nets over an empty grid, and capacity held back for pin access only sends
# them round.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}

remove_fillers

# Placement and connections before the edits, to find the nets to reroute
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}


# ==============================================================================
# Hold buffers no longer needed
# ==============================================================================

# A hold buffer goes if the worst hold slack through it, over every scene,
# stays above the margin without its delay. The delay is taken from the
# latest arrivals, the slow corner's, which bounds it at every corner. A
# chain of hold buffers shares its paths, so its members share one budget.
set hold_margin 0.05

proc hold_buffer {inst} {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] && [[$inst getMaster] getType] eq "CORE"}
}

proc pin_arrival {pin} {
  set pin [get_pins $pin]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
}

# Only the first pass removes hold buffers; the later ones read none.
set chains [dict create]
foreach inst [expr {$pass == 1 ? [$block getInsts] : {}}] {
  if {![hold_buffer $inst]} {
    continue
  }
  set name [$inst getName]
  set slack [get_property [get_pins $name/X] slack_min]
  lassign [pin_arrival $name/A] rise_in  fall_in
  lassign [pin_arrival $name/X] rise_out fall_out
  set delay [expr {max($rise_out - $rise_in, $fall_out - $fall_in)}]

  # Chain root: the first driver that is not a hold buffer
  set root $inst
  while {[hold_buffer $root]} {
    set driver ""
    foreach iterm [[[$root findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set root $driver
  }
  dict lappend chains [$root getName] [list $name $slack $delay]
}

set removable {}
dict for {root members} $chains {
  set budget 1e9
  foreach member $members {
    set budget [expr {min($budget, [lindex $member 1] - $hold_margin)}]
  }
  foreach member [lsort -real -index 2 $members] {
    lassign $member name slack delay
    if {$delay <= $budget} {
      lappend removable $name
      set budget [expr {$budget - $delay}]
    }
  }
}
puts "eco: [llength $removable] of [llength [concat {*}[dict values $chains]]] hold buffers\
  in [dict size $chains] chains can go"

# remove_buffers with an empty or unmatched argument removes every buffer,
# clock tree included. It takes the names as separate arguments, all of which
# must exist, and no other cell may disappear.
set cells_before [llength [$block getInsts]]
if {[llength $removable] > 0} {
  if {[llength [get_cells $removable]] != [llength $removable]} {
    error "[llength $removable] hold buffers listed, [llength [get_cells $removable]] found"
  }
  # The buffers go before the incremental route opens, because with the
  # route open remove_buffers stops on the merged nets (GRT-0703) and
  # destroys their wires. The nets on both sides lose their wires here, and
  # each merged net is touched once the route is open, so that the router
  # takes it as changed.
  set merged_loads {}
  foreach name $removable {
    foreach pin {A X} {
      set net [[[$block findInst $name] findITerm $pin] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach iterm [[[[$block findInst $name] findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend merged_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  remove_buffers {*}$removable
}
set removed 0
foreach name $removable {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
if {$cells_before - [llength [$block getInsts]] != $removed} {
  error "[expr {$cells_before - [llength [$block getInsts]]}] cells removed, $removed of them listed"
}
puts "eco: $removed hold buffers removed"
report_figures "hold buffers removed"
step_done "hold buffer removal"

global_route -start_incremental
set touched [dict create]
foreach load [expr {[info exists merged_loads] ? $merged_loads : {}}] {
  lassign $load inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net   [$iterm getNet]
  if {[dict exists $touched [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] 1
}
puts "eco: [dict size $touched] merged nets routed again"
step_done "global route start"

# ==============================================================================
# Clock leaves over the typical slew limit
# ==============================================================================

# Sign-off holds clock-pin slew at tt to 150 ps. A leaf net whose registers
# see more than 120 ps at tt is split by place. Its registers are sorted
# along the wider spread of the net and dealt into one part per 120 ps of
# worst slew, rounded up. Each part after the first gets a copy of the leaf
# buffer at the centre of its registers, driven from the leaf buffer's own
# input, so every register keeps the same number of stages from the root.
# Where a padding delay cell drives the leaf, the part also gets a copy of
# that cell beside the leaf's copy, so that a tree buffer, not the delay
# cell, drives the long wire. A delay cell on a long wire makes a slow
# stage and breaks hold behind it. Hold is repaired after this.
set leaf_slew_limit 0.120
set leaf_scene      tt_025C_1v80_func

proc typical_slew {pin} {
  utl::redirectStringBegin
  report_slews -scenes $::leaf_scene $pin
  set log [utl::redirectStringEnd]
  if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $log -> rise fall]} {
    error "unread slew report for $pin: $log"
  }
  return [expr {max($rise, $fall)}]
}

# An antenna diode of the route stage stands beside the register pin that
# it protects, so when registers leave a clock net for a new one, each diode
# of the net follows the register nearest to it. A diode left behind would
# hold the old net to its old spread of wire and slew. SINKS lists
# {iterm x y} of every register that was on NET. Returns the number of
# diodes moved.
proc diodes_follow {net sinks} {
  set moved 0
  foreach diode [$net getITerms] {
    if {![regexp {__diode_} [[[$diode getInst] getMaster] getName]]} {
      continue
    }
    set box [[$diode getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach sink $sinks {
      set distance [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest [lindex $sink 0]
        set nearest_distance $distance
      }
    }
    if {$nearest ne "" && [$nearest getNet] ne $net} {
      set target [$nearest getNet]
      $diode disconnect
      $diode connect $target
      incr moved
    }
  }
  return $moved
}

set split_nets   0
set leaf_copies  0
set leaves_moved 0
set diodes_moved 0
set moved_clock_cells [dict create]
# Only the first pass splits leaves; the later ones read none.
foreach net [expr {$pass == 1 ? [$block getNets] : {}}] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks  {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [regexp {__s?df|__dlxtn} [$master getName]]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2 ||
      ![regexp {__clkbuf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set worst 0.0
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set worst [expr {max($worst, [typical_slew [[$iterm getInst] getName]/[[$iterm getMTerm] getName]])}]
  }
  if {$worst <= $leaf_slew_limit} {
    continue
  }
  set parts [expr {min([llength $sinks], int(ceil($worst / $leaf_slew_limit)))}]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set leaf   [$driver getInst]
  set input  [[$leaf findITerm A] getNet]
  set pad    ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__clkdlybuf4s[0-9]+_} [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  for {set part 1} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $sorted] / $parts}]
    set last  [expr {($part + 1) * [llength $sorted] / $parts - 1}]
    set name  [$leaf getName]_split_$part
    set copy  [odb::dbInst_create $block [$leaf getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    set sum_x 0.0
    set sum_y 0.0
    set group [lrange $sorted $first $last]
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $group])}]
    set y [expr {round($sum_y / [llength $group])}]
    if {$pad ne ""} {
      set pad_copy [odb::dbInst_create $block [$pad getMaster] ${name}_pad]
      set pad_net  [odb::dbNet_create $block ${name}_pad_net]
      $pad_net setSigType CLOCK
      [$pad_copy findITerm A] connect [[$pad findITerm A] getNet]
      [$pad_copy findITerm X] connect $pad_net
      [$copy findITerm A] connect $pad_net
      $pad_copy setLocation [expr {$x - [[$pad getMaster] getWidth]}] $y
      $pad_copy setPlacementStatus PLACED
      incr leaf_copies
    } else {
      [$copy findITerm A] connect $input
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr leaf_copies
  }
  incr diodes_moved [diodes_follow $net $sinks]
  # The leaf buffer keeps the first part and moves to its registers' centre,
  # its pad beside it, when the pad drives nothing else. Left in place, it
  # would drive its part through a long wire.
  set group [lrange $sorted 0 [expr {[llength $sorted] / $parts - 1}]]
  set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
  set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap sink $group {lindex $sink 2}]] / [llength $group])}]
  lassign [$leaf getLocation] leaf_x leaf_y
  set pad_alone [expr {$pad eq "" || [llength [$input getITerms]] == 2}]
  if {$pad_alone && abs($x - $leaf_x) + abs($y - $leaf_y) > 20 * $dbu} {
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    dict set moved_clock_cells [$leaf getName] 1
    if {$pad ne ""} {
      $pad setLocation [expr {$x - [[$pad getMaster] getWidth]}] $y
      $pad setPlacementStatus PLACED
      dict set moved_clock_cells [$pad getName] 1
    }
    incr leaves_moved
  }
  incr split_nets
}
puts "eco: $split_nets clock leaf nets over [expr {round($leaf_slew_limit * 1000)}] ps at tt split, $leaf_copies leaf buffers and pad copies added, $leaves_moved leaves moved to their first part, $diodes_moved diodes moved with their registers"
step_done "clock leaf split"

# ==============================================================================
# Port registers of clk_core
# ==============================================================================

# Sign-off holds every register on a path to or from a port within 0.5 ns of
# its clock's mean arrival at each corner. The clk_core port registers stand
# at the south and east pins, near the root, and take fewer or shorter
# stages than the gated registers that set the mean. They sit near the mean
# at the clock-tree estimate but come early once routed and extracted, so
# they are corrected here. The port registers of each leaf net that are
# more than 0.25 ns early at ss take a delay stage of their own beside
# them, with the cell of the list below that brings their mean arrival
# closest to 0.1 ns under the clock's mean. Hold is repaired after this.
# clk_cfg and clk_fe meet the check as routed and are left alone. Arrivals
# are read from the functional scene at ss alone, because with both modes
# loaded a pin's arrival property gives the later of clk_core and scan_clk.
set port_scene   ss_100C_1v60_func
set port_early   0.25
set port_target  0.10
set port_cells {
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2
}

# Registers reached from the input ports matching PATTERNS through logic
# alone, on any input but the scan pins, and registers that reach the output
# ports through logic alone
proc port_registers {patterns {scan_pins 0}} {
  set registers [dict create]
  set seen [dict create]
  foreach bterm [$::block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      incr matched [string match $pattern [$bterm getName]]
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    set pending [list [list [$bterm getNet] [$bterm getIoType]]]
    while {[llength $pending] > 0} {
      lassign [lindex $pending end] net direction
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen [$net getId],$direction]} {
        continue
      }
      dict set seen [$net getId],$direction 1
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match *__sdlclkp_* $master]} {
          continue
        }
        set register [regexp {__s?df} $master]
        if {$direction eq "INPUT" && [$iterm isInputSignal]} {
          if {$register} {
            if {$scan_pins || [[$iterm getMTerm] getName] ni {SCD SCE}} {
              dict set registers [$inst getName] 1
            }
            continue
          }
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
              lappend pending [list [$term getNet] INPUT]
            }
          }
        } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {$register} {
            dict set registers [$inst getName] 1
            continue
          }
          foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
              lappend pending [list [$term getNet] OUTPUT]
            }
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# Latest rising arrival of CLOCK at PIN in the port scene, or "" where the
# pin takes another clock
proc scene_arrival {pin clock {scene ""}} {
  if {$scene eq ""} {
    set scene $::port_scene
  }
  utl::redirectStringBegin
  report_arrival -scene $scene $pin
  set log [utl::redirectStringEnd]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $log -> arrival]} {
    return $arrival
  }
  if {![regexp {\(\S+ [\^v]\) r } $log]} {
    error "unread arrival report for $pin: $log"
  }
  return ""
}

set port_pads 0
set port_registers_early 0
# Mean arrival of CLOCK in SCENE over the registers that it clocks on one
# of the clock pins TERMS, and their count
proc clock_mean {clock scene {terms CLK}} {
  set total 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![regexp {__s?df} [[$inst getMaster] getName]]} {
      continue
    }
    set term [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]
    if {$term ni $terms} {
      continue
    }
    set arrival [scene_arrival [get_pins [$inst getName]/$term] $clock $scene]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no $clock register in $scene"
  }
  return [list [expr {$total / $count}] $count]
}

# The cell of the list that brings the mean arrival of PINS closest to
# TARGET ns from MEAN, among those that keep the pins within SLEW_LIMIT ns at
# tt when one is given. Returns the cell, the offset and the worst slew.
proc choose_pad_cell {pad pins mean target slew_limit cells} {
  set best ""
  foreach cell $cells {
    $pad swapMaster [[ord::get_db] findMaster $cell]
    set sum 0.0
    set slew 0.0
    foreach pin $pins {
      set arrival [scene_arrival $pin clk_core]
      if {$arrival eq ""} {
        error "[get_full_name $pin] lost clk_core behind [$pad getName]"
      }
      set sum [expr {$sum + $arrival}]
      if {$slew_limit ne ""} {
        set slew [expr {max($slew, [typical_slew [get_full_name $pin]])}]
      }
    }
    set offset [expr {$sum / [llength $pins] - $mean}]
    set within [expr {$slew_limit eq "" || $slew <= $slew_limit}]
    if {$best eq "" || ($within && !$best_within)
        || ($within == $best_within && ($within ? abs($offset - $target) < abs($best_offset - $target)
                                                : $slew < $best_slew))} {
      set best $cell
      set best_offset $offset
      set best_slew $slew
      set best_within $within
    }
  }
  $pad swapMaster [[ord::get_db] findMaster $best]
  return [list $best $best_offset $best_slew]
}

if {$pass == 1} {
  lassign [clock_mean clk_core $port_scene] clock_mean count

  set port_list [port_registers {sq_* dma_*}]
  set early [dict create]
  set offsets {}
  foreach name $port_list {
    set inst [$block findInst $name]
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set arrival [scene_arrival [get_pins $name/CLK] clk_core]
    if {$arrival eq ""} {
      continue
    }
    lappend offsets [expr {$arrival - $clock_mean}]
    if {$arrival < $clock_mean - $port_early} {
      set box [$inst getBBox]
      dict lappend early [[$inst findITerm CLK] getNet] \
        [list [$inst findITerm CLK] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr port_registers_early
    }
  }
  puts [format "eco: %d clk_core port registers, %.3f to %.3f ns from the mean of %d registers (%.3f ns) at ss, %d more than %.2f ns early on %d leaf nets" \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $count $clock_mean \
    $port_registers_early $port_early [dict size $early]]

  set first_master [[ord::get_db] findMaster [lindex $port_cells 0]]
  dict for {net sinks} $early {
    # Every register on the net, for the diodes
    set all_sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {__s?df|__dlxtn} [[[$iterm getInst] getMaster] getName]]} {
        set box [[$iterm getInst] getBBox]
        lappend all_sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set name clock_port_pad_[incr port_pads]
    set pad  [odb::dbInst_create $block $first_master $name]
    set pad_net [odb::dbNet_create $block ${name}_net]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $pad_net
    set pins {}
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $pad_net
      lappend pins [get_pins [[$iterm getInst] getName]/CLK]
    }
    set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks])}]
    set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks])}]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    incr diodes_moved [diodes_follow $net $all_sinks]

    lassign [choose_pad_cell $pad $pins $clock_mean [expr {-$port_target}] "" $port_cells] best best_offset
    puts [format "eco: %s (%s) for %d port registers on %s, %.3f ns from the mean" $name $best \
      [llength $pins] [$net getName] $best_offset]
  }
}
puts "eco: $port_pads delay stages for $port_registers_early early clk_core port registers"
step_done "port registers"

# ==============================================================================
# clk_cfg leaves against the skew limit
# ==============================================================================

# clk_cfg's leaves spread further once routed and extracted than on the
# placement estimate that built the tree. The earliest are the access gate's
# leaves beside the root, the latest the far leaves behind long upper nets:
# the padded free leaves, whose delay cells' delay grows fast with the
# routed input slew, and the gated leaves in the north. The step is for
# trials and acts only where ECO_CFG_SKEW_TARGET (ns) is set; make never
# sets it, so the flow's ECO leaves the clk_cfg leaves as the tree stage
# built them. With it set, in the first and third passes, at ss, on the
# leaves that can be judged on the extracted route:
# - each clk_cfg leaf whose latest register is more than the target after
#   the earliest clk_cfg register takes, in the leaf's place where a delay
#   cell stands there and then in its pad, the cell no wider than the one
#   there whose latest register comes nearest that bound without passing
#   it, or the fastest when none stays within;
# - then each clk_cfg leaf whose earliest register is more than the target
#   before the latest clk_cfg register takes the leaf cell, among the clock
#   buffers and delay cells no wider than its own, that keeps its registers
#   within 120 ps at tt and no later than the latest clk_cfg register, and
#   brings its earliest register to that bound with the least change, or
#   nearest to it. A smaller buffer alone gains little, since the gate or
#   pad ahead of it then drives less and speeds up; a delay cell in the
#   leaf's place delays its registers without a stage.
# A narrower cell keeps its place, so no other cell moves, and the step
# adds no stage. The hold repair below meets the hold that the changed
# arrivals take.
set cfg_scene       ss_100C_1v60_func
set cfg_pad_cells {
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2
}
set cfg_leaf_cells {
  sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2
}

# Register clock pins on a clock net, or "" where the net also drives a
# clock cell
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {__s?df} $master] && [regexp {^CLK} [[$iterm getMTerm] getName]]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } elseif {[regexp {__(clkbuf|clkdlybuf4s[0-9]+|sdlclkp|buf)_} $master]} {
      return ""
    }
  }
  return $pins
}

# clk_cfg's latest rising arrival at ss at the clock pin PIN, or "" where
# the report gives none
proc cfg_arrival {pin} {
  utl::redirectStringBegin
  report_arrival -scene $::cfg_scene [get_pins $pin]
  set log [utl::redirectStringEnd]
  if {[regexp {\(clk_cfg \^\) r [-0-9.]+:([-0-9.]+)} $log -> arrival]} {
    return $arrival
  }
  return ""
}

# Earliest and latest clk_cfg arrival at ss over PINS, "" "" where no pin
# has one
proc cfg_range {pins} {
  set low  ""
  set high ""
  foreach pin $pins {
    set arrival [cfg_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  return [list $low $high]
}

# Instance that drives NET, or ""
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Worst slew at tt over PINS
proc worst_typical_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [typical_slew $pin])}]
  }
  return $worst
}

# clk_cfg leaf buffers and their register pins, and the earliest and latest
# clk_cfg register. The leaves are found from the clk_cfg mux's output
# through the clock buffers, delay cells and gates below it, since the
# arrival report at a clk_core register can also carry clk_cfg's data
# arrivals through the clock muxes' selects.
proc cfg_leaves {} {
  set mux [$::block findInst u_clk_cfg_mux.u_cell]
  if {$mux eq "NULL"} {
    error "no u_clk_cfg_mux.u_cell"
  }
  set leaves [dict create]
  set low  ""
  set high ""
  set unread 0
  set pending [list [[$mux findITerm X] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|clkdlybuf4s[0-9]+|buf)_} $master]} {
        set out [[$inst findITerm X] getNet]
      } elseif {[string match *__sdlclkp_* $master]} {
        set out [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$out eq "NULL"} {
        continue
      }
      lappend pending $out
      set pins [register_pins $out]
      if {[llength $pins] == 0 || ![regexp {__(clkbuf|clkdlybuf4s[0-9]+)_} $master]} {
        continue
      }
      lassign [cfg_range $pins] leaf_low leaf_high
      if {$leaf_low eq ""} {
        incr unread
        continue
      }
      dict set leaves [$inst getName] $pins
      if {$low eq "" || $leaf_low < $low} {
        set low $leaf_low
      }
      if {$high eq "" || $leaf_high > $high} {
        set high $leaf_high
      }
    }
  }
  if {$low eq ""} {
    error "no clk_cfg leaf in $::cfg_scene"
  }
  if {$unread > 0} {
    puts "eco: $unread clk_cfg leaves without an arrival at ss left out"
  }
  # A spread of several ns is no clock arrival but a misread report
  if {$high - $low > 2.0} {
    error [format "clk_cfg registers read from %.3f to %.3f ns at ss" $low $high]
  }
  return [list $leaves $low $high]
}

# A leaf is judged only on the extracted route: its own net keeps its pins
# and its wire, its input net and its pad's input net keep their wires, and
# no step of this pass moved it. A leaf that the split above created, moved
# or left with fewer registers is timed on estimates or on a stale network,
# and a delay cell chosen on them drove its registers through 1.26 ns once
# routed in the first trial of this step.
proc cfg_routed {leaf} {
  if {[dict exists $::moved_clock_cells [$leaf getName]]} {
    return 0
  }
  set out [[$leaf findITerm X] getNet]
  if {$out eq "NULL" || ![dict exists $::pins_before [$out getName]] ||
      [dict get $::pins_before [$out getName]] ne [net_pins $out]} {
    return 0
  }
  set nets [list [[$leaf findITerm X] getNet] [[$leaf findITerm A] getNet]]
  set driver [driver_of [lindex $nets 1]]
  if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
    if {[dict exists $::moved_clock_cells [$driver getName]]} {
      return 0
    }
    lappend nets [[$driver findITerm A] getNet]
  }
  foreach net $nets {
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      return 0
    }
  }
  return 1
}

# The cells of CELLS no wider than INST's own cell, which can take its
# place without moving it or its neighbours
proc cfg_fitting {inst cells} {
  set width [[$inst getMaster] getWidth]
  set fitting {}
  foreach cell $cells {
    if {[[[ord::get_db] findMaster $cell] getWidth] <= $width} {
      lappend fitting $cell
    }
  }
  return $fitting
}

# The cell of CELLS, no wider than INST's own, whose latest register of
# PINS comes nearest BOUND without passing it, or the fastest when none
# stays within it; with SLEW set, only cells that keep the pins within the
# leaf slew limit at tt. Returns the cell and the latest arrival.
proc cfg_late_cell {inst cells pins bound slew} {
  set best ""
  foreach cell [cfg_fitting $inst $cells] {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    lassign [cfg_range $pins] low latest
    if {$slew && [worst_typical_slew $pins] > $::leaf_slew_limit} {
      continue
    }
    set within [expr {$latest <= $bound}]
    if {$best eq "" || ($within && (!$best_within || $latest > $best_latest)) ||
        (!$within && !$best_within && $latest < $best_latest)} {
      set best $cell
      set best_latest $latest
      set best_within $within
    }
  }
  return [list $best $best_latest]
}

# ECO_CFG_SKEW_TARGET turns the step on for a trial; make never sets it,
# and without it the step does nothing.
set cfg_skew_target [expr {[info exists ::env(ECO_CFG_SKEW_TARGET)] ? $::env(ECO_CFG_SKEW_TARGET) : "none"}]
set cfg_pads_changed   0
set cfg_leaves_changed 0
if {$cfg_skew_target ne "none" && $pass in {1 3}} {
  lassign [cfg_leaves] cfg_leaf_set cfg_low cfg_high
  set cfg_bound [expr {$cfg_low + $cfg_skew_target}]
  puts [format "eco: %d clk_cfg leaves, registers %.3f to %.3f ns at ss, late bound %.3f ns" \
    [dict size $cfg_leaf_set] $cfg_low $cfg_high $cfg_bound]

  # Late leaves: a delay cell in the leaf's place first, then the pad
  dict for {name pins} $cfg_leaf_set {
    set leaf [$block findInst $name]
    if {![cfg_routed $leaf]} {
      continue
    }
    lassign [cfg_range $pins] before_low before
    if {$before <= $cfg_bound} {
      continue
    }
    set stages {}
    if {[regexp {__clkdlybuf4s} [[$leaf getMaster] getName]]} {
      lappend stages [list $leaf $cfg_leaf_cells 1]
    }
    set pad [driver_of [[$leaf findITerm A] getNet]]
    if {$pad ne "" && [regexp {^clock_pad|_pad$} [$pad getName]] &&
        [[$pad getMaster] getName] in $cfg_pad_cells &&
        [llength [[[$pad findITerm X] getNet] getITerms]] == 2} {
      lappend stages [list $pad $cfg_pad_cells 0]
    }
    foreach stage $stages {
      lassign $stage inst cells slew
      set master [[$inst getMaster] getName]
      lassign [cfg_late_cell $inst $cells $pins $cfg_bound $slew] best latest
      if {$best eq ""} {
        set best $master
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      lassign [cfg_range $pins] low latest
      puts [format "eco: %s from %s to %s for %d clk_cfg registers, latest %.3f to %.3f ns" [$inst getName] \
        [regsub {^sky130_fd_sc_hd__} $master ""] [regsub {^sky130_fd_sc_hd__} $best ""] [llength $pins] \
        $before $latest]
      incr cfg_pads_changed [expr {$master ne $best}]
      if {$latest <= $cfg_bound} {
        break
      }
    }
  }

  lassign [cfg_leaves] cfg_leaf_set cfg_low cfg_high
  set cfg_floor [expr {$cfg_high - $cfg_skew_target}]
  puts [format "eco: clk_cfg registers %.3f to %.3f ns at ss after the late leaves, early bound %.3f ns" \
    $cfg_low $cfg_high $cfg_floor]

  # Early leaves: a smaller buffer or a delay cell in the leaf's place
  dict for {name pins} $cfg_leaf_set {
    set leaf [$block findInst $name]
    if {![cfg_routed $leaf]} {
      continue
    }
    lassign [cfg_range $pins] before before_high
    if {$before >= $cfg_floor} {
      continue
    }
    set master [[$leaf getMaster] getName]
    set best ""
    foreach cell [cfg_fitting $leaf $cfg_leaf_cells] {
      $leaf swapMaster [[ord::get_db] findMaster $cell]
      lassign [cfg_range $pins] earliest latest
      if {$latest > $cfg_high || [worst_typical_slew $pins] > $leaf_slew_limit} {
        continue
      }
      set reached [expr {$earliest >= $cfg_floor}]
      if {$best eq "" || ($reached && (!$best_reached || $earliest < $best_earliest)) ||
          (!$reached && !$best_reached && $earliest > $best_earliest)} {
        set best $cell
        set best_earliest $earliest
        set best_reached $reached
      }
    }
    if {$best eq ""} {
      set best $master
      set best_earliest $before
    }
    $leaf swapMaster [[ord::get_db] findMaster $best]
    puts [format "eco: leaf %s from %s to %s for %d clk_cfg registers, earliest %.3f to %.3f ns" $name \
      [regsub {^sky130_fd_sc_hd__} $master ""] [regsub {^sky130_fd_sc_hd__} $best ""] [llength $pins] \
      $before $best_earliest]
    incr cfg_leaves_changed [expr {$master ne $best}]
  }
  lassign [cfg_leaves] cfg_leaf_set cfg_low cfg_high
  puts [format "eco: %d late and %d early clk_cfg leaf stages take another cell, registers %.3f to %.3f ns at ss" \
    $cfg_pads_changed $cfg_leaves_changed $cfg_low $cfg_high]
  step_done "clk_cfg leaves"
}

# The first pass chooses each delay stage on its delay alone, before the
# stage is routed, and the weaker cells of the list can then drive their
# registers past the 150 ps slew limit at tt. The third pass chooses each
# stage's cell again on the extracted route, from the same list with
# clkbuf_8 and clkbuf_16 added, among the cells that keep its registers
# within 120 ps at tt, as the leaf split does, or else the one with the
# least slew.
if {$pass == 3} {
  lassign [clock_mean clk_core $port_scene] clock_mean count
  set repicked 0
  foreach pad [$block getInsts] {
    if {![string match clock_port_pad_* [$pad getName]]} {
      continue
    }
    set pins {}
    foreach iterm [[[$pad findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {__s?df} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set before [[$pad getMaster] getName]
    lassign [choose_pad_cell $pad $pins $clock_mean [expr {-$port_target}] $leaf_slew_limit \
      [concat $port_cells sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16]] best offset slew
    puts [format "eco: %s from %s to %s for %d port registers, %.3f ns from the mean, %.1f ps at tt" \
      [$pad getName] [regsub {^sky130_fd_sc_hd__} $before ""] [regsub {^sky130_fd_sc_hd__} $best ""] \
      [llength $pins] $offset [expr {$slew * 1000}]]
    incr repicked [expr {$before ne $best}]
  }
  puts "eco: $repicked port-register stages take another cell"
  step_done "port stages against slew"
}

# ==============================================================================
# scan_clk at the clk_fe root
# ==============================================================================

# In scan shift every tree takes scan_clk through its root mux, and
# sign-off holds the chains' heads (the registers on the scan inputs) within
# 1.2 ns, 3% of scan_clk's 40 ns period, of the mean arrival of all its
# registers, which the clk_core tree sets. Chains start with the
# falling-edge clk_fe capture registers, and clk_fe's tree is the shortest
# of the three, so those heads come early. The third pass puts a delay
# stage between scan_clk and the clk_fe mux's scan input when a scan port
# register is more than 1.0 ns from the mean, with the cell that brings the
# farthest closest to the mean. The stage acts in scan shift alone, since
# the functional mode takes clk_fe through the mux.
set scan_scene  ss_100C_1v60_shift
set scan_margin 1.0
proc scan_port_offset {registers} {
  lassign [clock_mean scan_clk $::scan_scene {CLK CLK_N}] mean count
  set worst 0.0
  foreach name $registers {
    set inst [$::block findInst $name]
    set term [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]
    set arrival [scene_arrival [get_pins $name/$term] scan_clk $::scan_scene]
    if {$arrival eq ""} {
      error "$name takes no scan_clk in $::scan_scene"
    }
    if {abs($arrival - $mean) > abs($worst)} {
      set worst [expr {$arrival - $mean}]
    }
  }
  return [list $worst $mean]
}
if {$pass == 3} {
  set scan_registers [port_registers {scan_in*} 1]
  lassign [scan_port_offset $scan_registers] worst mean
  puts [format "eco: %d scan port registers, farthest %.3f ns from scan_clk's mean %.3f ns at ss" \
    [llength $scan_registers] $worst $mean]
  if {abs($worst) > $scan_margin} {
    set mux [$block findInst u_clk_fe_mux.u_cell]
    if {$mux eq "NULL"} {
      error "no u_clk_fe_mux.u_cell"
    }
    set scan_input [[$mux findITerm A1] getNet]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $port_cells 0]] scan_clk_fe_stage]
    set stage_net [odb::dbNet_create $block scan_clk_fe_stage_net]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect $scan_input
    [$stage findITerm X] connect $stage_net
    [$mux findITerm A1] disconnect
    [$mux findITerm A1] connect $stage_net
    lassign [$mux getLocation] x y
    $stage setLocation [expr {$x - [[$stage getMaster] getWidth]}] $y
    $stage setPlacementStatus PLACED
    set best ""
    foreach cell $port_cells {
      $stage swapMaster [[ord::get_db] findMaster $cell]
      lassign [scan_port_offset $scan_registers] offset mean
      puts [format "eco: scan_clk stage of %s, farthest scan port register %.3f ns from the mean" $cell $offset]
      if {$best eq "" || abs($offset) < abs($best_offset)} {
        set best $cell
        set best_offset $offset
      }
    }
    $stage swapMaster [[ord::get_db] findMaster $best]
    puts [format "eco: scan_clk reaches the clk_fe mux through %s, farthest scan port register %.3f ns from the mean" \
      $best $best_offset]
  }
  step_done "scan_clk at the clk_fe root"
}

# ==============================================================================
# Repair
# ==============================================================================

# The repair's buffers are no smaller than size 4. A size 1 or 2 buffer at
# the head of a long net gives several ns of slew at ss once the net is
# rerouted, and chains of them slow the setup paths. The hold repair after
# it may still use any size.
set weak_repeaters {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set_dont_use $weak_repeaters
# The third pass builds no repeater of a delay cell either (see the setup
# repair below).
set delay_cells {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf4s*}
if {$pass == 3} {
  set_dont_use $delay_cells
}
repair_design -slew_margin 5 -cap_margin 5
step_done "repair design"

# Pin swaps and clones would reroute more nets than the repair gains.
# Buffer removal stays in, because placement's repair builds chains of
# small repeaters about 22 um apart on long nets from weak drivers, and only
# removal shortens them. The hold cells are kept out of its reach.
#
# The electrical repairs of every stage also build long-wire and slew
# repeaters (wire*, load_slew*, max_cap*) from delay cells. In the first two
# passes these count as hold cells and stay as they are, but such a
# repeater is slow and can sit on a failing setup path. The third pass
# keeps only the hold repair's own cells and the delay cells that no repair
# named as a repeater, and puts every delay cell out of the setup repair's
# choice.
set repeater_names {^(wire|load_slew|max_cap)[0-9]+$}
set kept_hold_cells {}
set freed_repeaters 0
foreach inst [$block getInsts] {
  set delay_cell [regexp {__(dlygate|dlymetal)} [[$inst getMaster] getName]]
  if {$pass == 3 && $delay_cell && [regexp $repeater_names [$inst getName]]} {
    incr freed_repeaters
    continue
  }
  if {([regexp {^hold[0-9]+$} [$inst getName]] || $delay_cell) && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_hold_cells $inst
  }
}
if {$pass == 3} {
  puts "eco: $freed_repeaters repeaters of delay cells left to the setup repair"
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 6 \
  -skip_pin_swap -skip_gate_cloning
if {$pass == 3} {
  unset_dont_use $delay_cells
}
foreach inst $kept_hold_cells {
  $inst setDoNotTouch 0
}
puts "eco: [llength $kept_hold_cells] hold cells kept out of the setup repair"
step_done "repair setup"

# The hold cells may take 8% of the standard-cell area. The buffers left
# to the repair are counted in delay cells, as a share of all instances.
lassign [hold_area] cells area total
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set delay_area   [expr {double([$delay_master getWidth]) * [$delay_master getHeight] / $dbu / $dbu}]
set hold_room    [expr {max(0.0, 0.08 * $total - $area) / $delay_area}]
set hold_percent [expr {100.0 * $hold_room / [llength [$block getInsts]]}]
puts [format "eco: room for %.0f delay cells, %.2f%% of the instances" $hold_room $hold_percent]

unset_dont_use $weak_repeaters
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_percent
step_done "repair hold"

# ==============================================================================
# Antenna diodes
# ==============================================================================

# The pins over an antenna ratio, from the checker's verbose report on the
# wires in the database: a list of {net instance pin}. Every line of the
# report is read, and a line of any other form stops the stage.
proc antenna_pins {} {
  utl::redirectStringBegin
  check_antennas -verbose
  set log [utl::redirectStringEnd]
  set pins {}
  set net ""
  set pin ""
  set violated_pins [dict create]
  set nets ""
  foreach line [split $log "\n"] {
    if {[regexp {^Net: (\S+)$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(\S+\)$} $line -> inst term]} {
      set pin [list $net $inst $term]
    } elseif {[regexp {VIOLATED} $line]} {
      if {$pin eq ""} {
        error "antenna violation outside a pin in the check: $line"
      }
      dict set violated_pins $pin 1
    } elseif {[regexp {^\[INFO ANT-0002\] Found (\d+) net violations\.$} $line -> nets]} {
    } elseif {![regexp {^(\s*|\s+Layer: \S+|\s+(Partial|Cumulative) area ratio:\s+[\d.]+|\s+Required ratio:\s+[\d.]+ \((Gate|Side|Cumulative|Cumulative side) area\)\s*|\[INFO ANT-0001\] Found \d+ pin violations\.)$} $line]} {
      error "unread line in the antenna check: $line"
    }
  }
  if {$nets eq ""} {
    error "no net count in the antenna check"
  }
  set violated [dict keys $violated_pins]
  if {[llength [lsort -unique [lmap pin $violated {lindex $pin 0}]]] != $nets} {
    error "antenna check counts $nets nets, its pins name [llength [lsort -unique [lmap pin $violated {lindex $pin 0}]]]"
  }
  return $violated
}

# One diode beside each pin that the check names, joined to the pin's net.
# The legalization then gives it a free site. repair_antennas is not used
# after detailed routing, because its reroute rips up nets that cross its
# congestion while their routed wires stay in the database, and takes the
# rule off clock trunks, after which the detailed route does not converge.
# A pin that the edits moved to another net (a hold buffer in front of it)
# is left out, since the check read its old net's wire, which the reroute
# replaces. Returns the new diodes' names as a dictionary and the nets as a
# list.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_count  0
proc insert_diodes {pins} {
  set diodes [dict create]
  set nets [dict create]
  set moved 0
  foreach pin $pins {
    lassign $pin net_name inst_name term
    set inst [$::block findInst $inst_name]
    set net  [$::block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $term] eq "NULL"} {
      error "antenna check names $inst_name/$term on $net_name, which the database does not have"
    }
    if {[[$inst findITerm $term] getNet] ne $net} {
      incr moved
      continue
    }
    set name ANTENNA_ECO[expr {$::pass == 1 ? "" : $::pass}]_[incr ::diode_count]
    set diode [odb::dbInst_create $::block $::diode_master $name]
    [$diode findITerm DIODE] connect $net
    # At the pin, not at the instance origin. On a flipped flop the origin
    # is at the far side from its SCD pin, and a diode there can be joined
    # to another met1 piece of the net, leaving the pin's own piece with no
    # diffusion.
    set pin_box [[$inst findITerm $term] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$::diode_master getWidth] / 2}]
    $diode setLocation $x [lindex [$inst getLocation] 1]
    $diode setPlacementStatus PLACED
    dict set diodes $name 1
    dict set nets $net_name 1
  }
  puts "eco: [llength $pins] pins over an antenna ratio, $moved of them now on another net"
  return [list $diodes [dict keys $nets]]
}

# ==============================================================================
# Legalization
# ==============================================================================

# Only the named cells move. The rest are locked around the placer.
proc legalize {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The routed wires that the edits leave break the antenna rules where the
# route stage's detailed route did. They get their diodes now, and their
# nets are routed again with the ECO's.
lassign [insert_diodes [antenna_pins]] diodes diode_nets
puts "eco: [dict size $diodes] antenna diodes on [llength $diode_nets] routed nets before the reroute"

set movable [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [dict exists $moved_clock_cells $name] ||
      [lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set movable $name 1
  }
}
legalize $movable

global_connect
check_supplies
step_done "legalization"

# ==============================================================================
# Incremental detailed route
# ==============================================================================

# A net is rerouted when its pins changed or one of its cells moved or
# changed master. A clock trunk keeps its wire, and the detailed router only
# joins the new pin to it (a diode, or the input of a split leaf's copy). A
# trunk routed again from scratch can come out far slower than its sibling
# and break the hold that the repair has just met.
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $state} {
    dict set changed_insts $name 1
  }
}
set rerouted 0
set trunks_kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name  [$net getName]
  set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$dirty} {
      break
    }
    set dirty [dict exists $changed_insts [[$iterm getInst] getName]]
  }
  if {$dirty && [dict exists $trunk_rules $name]} {
    incr trunks_kept
  } elseif {$dirty && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $changed_insts] cells new, moved or resized, $rerouted routed nets cleared,\
  $trunks_kept changed clock trunks keep their wires"

# As in the route stage, the router keeps whatever overflow is left after
# its rounds. It counts no wire of the database, so the overflow it reports
# lies among the nets that it reroutes. It does not reroute every cleared
# net, and the others keep the route stage's guides for the detailed router.
# No congestion report file is named, because the router does not write the
# named files and leaves its reports in the working folder under stray
# names.
#
# The route opens before the edits, so that it takes the nets that they
# create. Opened after them, it routes every cleared net but none of the new
# ones.
global_route -end_incremental \
  -congestion_iterations  3 \
  -allow_congestion
step_done "global route end"

# The incremental route can send a short net's guides far round, and the
# detailed router follows them into hundreds of um of wire. Such guides are
# replaced by the box of the net's cells, 10 um wider on each side and on
# the global-route grid, on met1 to met4, with the cells' own grid cells on
# li1 for the pins, and the detailed router finds its way inside it. A
# guide counts as sent round when its box exceeds the box of its cells by
# more than 50 um on a side. Only nets whose cells fit in 80 by 80 um are
# boxed, since boxes on long nets leave the detailed router with violations
# that it does not clear. Clock nets keep their guides, since they route on
# met3 and met4 only.
proc cell_box {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  return [box_union $boxes]
}
proc box_union {boxes} {
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list $x1 $y1 $x2 $y2]
}
# A box on the global-route grid: the grid's origin is the die's corner and
# its pitch is that of the smallest guide of the net.
proc grid_box {x1 y1 x2 y2 pitch} {
  set box [odb::Rect]
  $box init [expr {max(0, $x1 / $pitch * $pitch)}] [expr {max(0, $y1 / $pitch * $pitch)}] \
    [expr {min([[$::block getDieArea] xMax], ($x2 / $pitch + 1) * $pitch)}] \
    [expr {min([[$::block getDieArea] yMax], ($y2 / $pitch + 1) * $pitch)}]
  return $box
}
set tech        [[ord::get_db] getTech]
set guide_slack [expr {50 * $dbu}]
set guide_rim   [expr {10 * $dbu}]
set boxed_span  [expr {80 * $dbu}]
set boxed       {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" ||
      [llength [$net getBTerms]] > 0} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0 || [llength [$net getITerms]] < 2} {
    continue
  }
  lassign [box_union [lmap guide $guides {$guide getBox}]] gx1 gy1 gx2 gy2
  lassign [cell_box $net] cx1 cy1 cx2 cy2
  if {($gx2 - $gx1) - ($cx2 - $cx1) <= 2 * $guide_slack && ($gy2 - $gy1) - ($cy2 - $cy1) <= 2 * $guide_slack} {
    continue
  }
  if {$cx2 - $cx1 > $boxed_span || $cy2 - $cy1 > $boxed_span} {
    continue
  }
  set pitch [tcl::mathfunc::min {*}[lmap guide $guides {[$guide getBox] dx}]]
  foreach guide $guides {
    odb::dbGuide_destroy $guide
  }
  set box [grid_box [expr {$cx1 - $guide_rim}] [expr {$cy1 - $guide_rim}] \
    [expr {$cx2 + $guide_rim}] [expr {$cy2 + $guide_rim}] $pitch]
  foreach layer {met1 met2 met3 met4} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $box 0
  }
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    odb::dbGuide_create $net [$tech findLayer li1] [$tech findLayer met1] \
      [grid_box [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax] $pitch] 0
  }
  lappend boxed [format "%s (guides %.0f by %.0f um, cells %.0f by %.0f um)" [$net getName] \
    [expr {double($gx2 - $gx1) / $dbu}] [expr {double($gy2 - $gy1) / $dbu}] \
    [expr {double($cx2 - $cx1) / $dbu}] [expr {double($cy2 - $cy1) / $dbu}]]
}
puts "eco: [llength $boxed] nets' guides sent round replaced by their cells' box"
foreach line [lrange $boxed 0 9] {
  puts "eco:   $line"
}

proc detailed_route_pass {} {
  detailed_route \
    -output_drc      $::report_dir/eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_DR_ROUNDS) \
    -verbose         1
}

detailed_route_pass
step_done "detailed route"

# Nets with more than twice their cells' span plus 100 um of wire, counted
# for the record
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne {}} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) +
                                    abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION ||
              $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set last {}
    }
  }
  return $length
}
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc detoured_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" ||
        [dict exists $::trunk_rules [$net getName]]} {
      continue
    }
    set length [wire_length [$net getWire]]
    set span   [pin_span $net]
    if {$length > 2 * $span + 100 * $::dbu} {
      lappend found [list [$net getName] $length $span]
    }
  }
  return $found
}
proc report_detours {detours} {
  foreach detour [lrange [lsort -integer -decreasing -index 1 $detours] 0 9] {
    lassign $detour name length span
    puts [format "eco:   %-40s %8.1f um of wire, cells %6.1f um apart" $name \
      [expr {double($length) / $::dbu}] [expr {double($span) / $::dbu}]]
  }
}
set detours [detoured_nets]
puts "eco: [llength $detours] nets routed over twice their cells' span plus 100 um"
report_detours $detours


# Rerouted long nets can break the antenna rules again. Each round puts a
# diode beside every pin over the ratio, clears those nets' wires and routes
# them again, incrementally, with the rest of the wiring kept. The rounds
# are capped by ROUTE_ANTENNA_ROUNDS, and what is left goes to the checks.
# A round that meets the same pins as the round before stops the rounds,
# since more diodes will not clear them and each round takes minutes.
set round 0
set previous_pins {}
while {[llength [set pins [antenna_pins]]] > 0 && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  if {[lsort $pins] eq $previous_pins} {
    puts "eco: the same [llength $pins] pins as in round $round, rounds stopped"
    break
  }
  set previous_pins [lsort $pins]
  incr round
  global_route -start_incremental
  lassign [insert_diodes $pins] diodes diode_nets
  puts "eco: antenna round $round, [dict size $diodes] diodes on [llength $diode_nets] nets"
  legalize $diodes
  global_connect
  foreach name $diode_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" && ![dict exists $trunk_rules $name]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental \
    -congestion_iterations  3 \
    -allow_congestion
  detailed_route_pass
  step_done "antenna round $round"
}
set violations [llength [lsort -unique [lmap pin [antenna_pins] {lindex $pin 0}]]]
puts "eco: $violations nets with antenna violations, $round repair rounds"

global_connect
check_supplies

# ==============================================================================
# Result
# ==============================================================================

dict for {name rule} $trunk_rules {
  [$block findNet $name] setNonDefaultRule $rule
}
puts "eco: the trunk rule put back on [dict size $trunk_rules] clock nets"

# Written ahead of extraction, which drops the router's patches
write_db $stage_dir/$target.odb
step_done "write"

extract_corners $stage_dir/$target
dict for {corner lib} $libraries {
  read_spef -name $corner $stage_dir/$target.$corner.spef
}
step_done "extraction"

report_figures "after the ECO, extracted"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/${target}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/${target}_hold.rpt
report_design_area
step_done "figures after"
