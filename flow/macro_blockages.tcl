# ------------------------------------------------------------------------------
# macro_blockages.tcl
# Routing blockages over the SRAM footprints
# ------------------------------------------------------------------------------

# The SRAM LEFs obstruct met1 and met2 only up to 0.62 um inside the outline,
# and met3 and met4 up to their pins. Each layer that a macro's LEF obstructs
# is blocked over the whole outline, so that no signal wire runs in that rim.
# Every pin shape stays open, with the clearance that the LEF itself keeps
# around its pins, because the router reaches these pins from outside the
# outline on their own layer.

set pin_clearance 0.60

proc subtract_box {pieces hole} {
  lassign $hole hx1 hy1 hx2 hy2
  set result {}
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
      lappend result $piece
      continue
    }
    if {$hx1 > $x1} {
      lappend result [list $x1 $y1 $hx1 $y2]
    }
    if {$hx2 < $x2} {
      lappend result [list $hx2 $y1 $x2 $y2]
    }
    set cx1 [expr {max($x1, $hx1)}]
    set cx2 [expr {min($x2, $hx2)}]
    if {$hy1 > $y1} {
      lappend result [list $cx1 $y1 $cx2 $hy1]
    }
    if {$hy2 < $y2} {
      lappend result [list $cx1 $hy2 $cx2 $y2]
    }
  }
  return $result
}

set clearance [expr {round($pin_clearance * [$block getDbUnitsPerMicron])}]
set macro_blockages 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set outline   [$inst getBBox]

  # Layers that the LEF obstructs
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {[$layer getType] eq "ROUTING" && $layer ni $layers} {
      lappend layers $layer
    }
  }

  foreach layer $layers {
    set pieces [list [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]]

    # Pin shapes on this layer, supply pins too
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $layer} {
            continue
          }
          set lower [odb::new_Point [$shape xMin] [$shape yMin]]
          set upper [odb::new_Point [$shape xMax] [$shape yMax]]
          $transform apply $lower
          $transform apply $upper
          set pieces [subtract_box $pieces [list \
            [expr {min([$lower x], [$upper x]) - $clearance}] [expr {min([$lower y], [$upper y]) - $clearance}] \
            [expr {max([$lower x], [$upper x]) + $clearance}] [expr {max([$lower y], [$upper y]) + $clearance}]]]
        }
      }
    }

    # Slivers between close pins hold no wire and are left out
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {min($x2 - $x1, $y2 - $y1) < [$layer getWidth]} {
        continue
      }
      odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
      incr macro_blockages
    }
  }
}

puts "macro_blockages: $macro_blockages routing blockages over the macros"
