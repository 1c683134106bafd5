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
# Placement
# ==============================================================================

# Timing-driven mode takes two to three times as long; PLACE_TIMING=0 leaves
# it out where only the checks and the floorplan targets are wanted.
if {$::env(PLACE_TIMING)} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

foreach register $moved {
  $register setPlacementStatus PLACED
}

global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_DIR)/global_place.odb
