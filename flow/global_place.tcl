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
# Macro-side registers
# ==============================================================================

# Each SRAM's read-data registers and the register bank on its inputs are
# set against the macro face that carries their pins, so that every
# read-data pin has its register within 50 um. They stay locked through
# global placement, which places the rest around them, and the place stage
# legalizes them onto the nearest free sites.
proc set_beside_pin {register iterm macro} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set gap    [expr {6 * $dbu}]
  set pin    [$iterm getBBox]
  set box    [$macro getBBox]
  set x      [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y      [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width  [[$register getMaster] getWidth]
  set height [[$register getMaster] getHeight]
  set faces  [dict create \
    N [expr {[$box yMax] - $y}] S [expr {$y - [$box yMin]}] \
    E [expr {[$box xMax] - $x}] W [expr {$x - [$box xMin]}]]
  set face [lindex [lsort -integer -stride 2 -index 1 $faces] 0]
  switch $face {
    N {set location [list [expr {$x - $width / 2}] [expr {[$box yMax] + $gap}]]}
    S {set location [list [expr {$x - $width / 2}] [expr {[$box yMin] - $gap - $height}]]}
    E {set location [list [expr {[$box xMax] + $gap}] [expr {$y - $height / 2}]]}
    W {set location [list [expr {[$box xMin] - $gap - $width}] [expr {$y - $height / 2}]]}
  }
  set core   [$block getCoreArea]
  set x      [expr {min(max([lindex $location 0], [$core xMin]), [$core xMax] - $width)}]
  set y      [expr {min(max([lindex $location 1], [$core yMin]), [$core yMax] - $height)}]
  $register setLocation $x $y
  $register setPlacementStatus LOCKED
}

# A register on the pins of several macros (a shared read address) is left
# to the placer.
set pins_of [dict create]
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set registers {}
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [regexp {__sdf} [[[$load getInst] getMaster] getName]]} {
          lappend registers [$load getInst]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [regexp {__sdf} [[[$driver getInst] getMaster] getName]]} {
        lappend registers [$driver getInst]
      }
    }
    foreach register $registers {
      dict lappend pins_of $register $iterm $macro
    }
  }
}

set moved {}
dict for {register pins} $pins_of {
  set macros [lsort -unique [dict values $pins]]
  if {[llength $macros] == 1} {
    set_beside_pin $register [lindex $pins 0] [lindex $macros 0]
    lappend moved $register
  }
}
puts "global_place: [llength $moved] registers set beside their SRAM pins"

# ==============================================================================
# Port registers
# ==============================================================================

# The flag registers drive their sq_ pins directly, so they are set on the
# south edge under their pins and their buses cross the block ahead of them.
proc register_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__sdf} $master]} {
      return $inst
    }
    if {![regexp {__buf_} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set flags 0
set core [[ord::get_db_block] getCoreArea]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match sq_flag_* [$bterm getName]]} {
    continue
  }
  set register [register_behind [$bterm getNet]]
  if {$register eq ""} {
    error "no register drives [$bterm getName]"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
  $register setLocation $x [expr {[$core yMin] + [[$register getMaster] getHeight]}]
  $register setPlacementStatus LOCKED
  lappend moved $register
  incr flags
}
puts "global_place: $flags flag registers set under their sq_ pins"

# The drain's registers that take dma_rec_ready in its own cycle (the output
# word and valid, the read pointers and the buffer's read pointer) are set
# at the east end of the middle channel, beside the dma_ pins. Left free,
# the placer draws the read pointers toward the lanes that read their
# copies, and dma_rec_ready, arriving 5.3 ns into the cycle, then misses
# setup on the long way to them. The copies for the lanes (lane_rd_ptr_q)
# stay free and carry the distance in a cycle of their own.
proc registers_after {net} {
  set registers [dict create]
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {__s?df|__dlx|__sdlclkp} [[$inst getMaster] getName]]} {
        dict set registers [$inst getName] $inst
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend pending [$term getNet]
        }
      }
    }
  }
  return [dict values $registers]
}

set ready [[ord::get_db_block] findBTerm dma_rec_ready]
if {$ready eq "NULL" || [$ready getNet] eq "NULL"} {
  error "no port or net dma_rec_ready"
}
set drain_registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [registers_after [$ready getNet]]]
set ready_box [lindex [[lindex [$ready getBPins] 0] getBoxes] 0]
set ready_y   [expr {([$ready_box yMin] + [$ready_box yMax]) / 2}]
set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
set index 0
foreach register $drain_registers {
  if {![string match u_drain.* [$register getName]]} {
    error "dma_rec_ready reaches [$register getName] outside the drain"
  }
  set column [expr {$index / 12}]
  set row    [expr {$index % 12}]
  set x [expr {[$core xMax] - round((10.0 + 22.0 * $column) * $dbu) - [[$register getMaster] getWidth]}]
  set y [expr {$ready_y + round((5.44 * ($row - 6) - 40.0) * $dbu)}]
  $register setLocation $x $y
  $register setPlacementStatus LOCKED
  lappend moved $register
  incr index
}
puts "global_place: [llength $drain_registers] drain registers after dma_rec_ready set beside the dma_ pins"

# ==============================================================================
# Regions
# ==============================================================================

# Each lane is fenced into its column of the lane band, under its fe_ pins.
# Left free, the placer draws the lanes toward the sequencer in the west, and
# the buses to the south and west pins then cross the tables. The
# sequencer, table scheduler, summary counters and AXI registers stay free,
# so they settle below the band between the lanes and their pins. The
# registers set beside SRAM pins stay free as well.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set column  [expr {($core_x1 - $core_x0) / 4.0}]
set band_y  [expr {$core_y0 + 1093.0 * ($core_y1 - $core_y0) / 1636.0}]

set regions [dict create]
foreach lane {0 1 2 3} {
  dict set regions u_lane$lane [list [expr {$core_x0 + $lane * $column}] $band_y \
    [expr {$core_x0 + ($lane + 1) * $column}] $core_y1]
}
set units [dict create u_lane0 u_lane0 u_lane1 u_lane1 u_lane2 u_lane2 u_lane3 u_lane3]

dict for {name box} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  odb::dbGroup_create $region $name
  puts [format "global_place: region %-8s %7.1f %7.1f %7.1f %7.1f" $name $x0 $y0 $x1 $y1]
}

set members [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  # Each lane's copy of the clk_core reset and each channel's burst queue
  # join their lane. Left free, the queues of lanes 2 and 3 settle on the
  # line from the command pins to their lanes, in the middle channel of the
  # record block, and their nets cross record buffer 2.
  # The queue's control registers (token_q, credit_q, occupancy_q) stay
  # free, because inside the lane fence their paths to the sequencer's logic
  # in the control region cross the die up to three times.
  if {[regexp {^u_rst_core_sync\.g_copy\\?\[([0-3])\\?\]\.} [$inst getName] -> lane]
      || ([regexp {^u_burst_seq\.g_channel\\?\[([0-3])\\?\]\.} [$inst getName] -> lane]
          && ![regexp {\.(token_q|credit_q|occupancy_q)} [$inst getName]])} {
    set unit u_lane$lane
  }
  if {[dict exists $units $unit]} {
    set region_name [dict get $units $unit]
    [$block findGroup $region_name] addInst $inst
    dict incr members $region_name
  }
}
# Cells that synthesis left without a unit's name follow the registers they
# connect to: a cell takes the region, or the freedom, of most of its
# neighbours, a step at a time out from the registers and macros. Fences are
# exclusive, so a lane's compare and popcount logic must join its lane.
set region_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {__sdf} [[$inst getMaster] getName]]} {
    dict set region_of [$inst getId] free
  }
}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set region_of [$inst getId] [$group getName]
  }
}
for {set step 0} {$step < 8} {incr step} {
  set joined {}
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[dict exists $region_of $id] || [$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[[$inst getMaster] isBlock] || [regexp {__sdf} [[$inst getMaster] getName]]} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_id [[$other getInst] getId]
        if {$other_id != $id && [dict exists $region_of $other_id]} {
          dict incr votes [dict get $region_of $other_id]
        }
      }
    }
    if {[dict size $votes] > 0} {
      set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
      lappend joined $id $inst $best
    }
  }
  if {[llength $joined] == 0} {
    break
  }
  set count 0
  foreach {id inst best} $joined {
    dict set region_of $id $best
    if {$best ne "free"} {
      [$block findGroup $best] addInst $inst
      dict incr members $best
      incr count
    }
  }
  puts "global_place: step $step, $count cells joined a region"
}

# The clk_fe reset synchronizers stand beside the clk_fe pin in lane 1's
# fence, so that clk_fe's tree is rooted at the north edge.
set fe_box [lindex [[lindex [[$block findBTerm clk_fe] getBPins] 0] getBoxes] 0]
set fe_x   [expr {([$fe_box xMin] + [$fe_box xMax]) / 2}]
set offset 0
foreach inst [$block getInsts] {
  if {![regexp {^u_rst_(fe_sync|core_on_fe)\.} [$inst getName]] || ![regexp {__sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set offset [expr {$offset + 15 * $dbu}]
  [$block findGroup u_lane1] addInst $inst
  dict incr members u_lane1
  $inst setLocation [expr {$fe_x - $offset}] [expr {[$core yMax] - 3 * [[$inst getMaster] getHeight]}]
  $inst setPlacementStatus LOCKED
  lappend moved $inst
}

dict for {name count} $members {
  puts "global_place: $count instances in region $name"
}

# ==============================================================================
# Placement
# ==============================================================================

# Timing-driven mode takes two to three times as long; PLACE_TIMING=0 leaves
# it out where only the checks and the floorplan targets are wanted.
# PLACE_ROUTABILITY = 1 adds the placer's routability mode, which inflates
# cells where its congestion estimate overflows.
set place_modes {}
if {$::env(PLACE_TIMING)} {
  lappend place_modes -timing_driven
}
if {$::env(PLACE_ROUTABILITY)} {
  lappend place_modes -routability_driven
}
global_placement {*}$place_modes -density $::env(PLACE_DENSITY)

foreach register $moved {
  $register setPlacementStatus PLACED
}

# The placer leaves a few free cells inside the fences, pulled there by the
# lanes, and legalization will not carry them out of a fence that is deeper
# than its search. Each is set just below the band at its own x.
set pulled 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y + [[$inst getMaster] getHeight] > $band_y * $dbu} {
    $inst setLocation $x [expr {round(($band_y - 3.0) * $dbu) - [[$inst getMaster] getHeight]}]
    incr pulled
  }
}
puts "global_place: $pulled free cells set below the lane band"

global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_DIR)/global_place.odb
