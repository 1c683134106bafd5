# ------------------------------------------------------------------------------
# fences.tcl
# Lane fences for cells added after global placement
# ------------------------------------------------------------------------------

# Repair and clock-tree buffers join no group. Inside an exclusive fence the
# legalizer would carry each one out, far from the cells it serves, so every
# free cell standing in a fence joins that fence's group first.
proc join_fences {} {
  set block  [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fences: $joined free cells joined the fence they stand in"
}

# The fences have done their work once the placement is legal. Later stages
# legalize without them: the legalizer crashed on a group after the clock
# tree had added its buffers (signal 11 in placeGroups2).
proc release_fences {} {
  set block [ord::get_db_block]
  set count 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr count
  }
  puts "fences: $count fences released"
}
