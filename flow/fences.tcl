# ------------------------------------------------------------------------------
# fences.tcl
# Release of the lane fences after global placement
# ------------------------------------------------------------------------------

# The fences have done their work once global placement has set each lane
# in its column. Legalization runs without them: with groups the legalizer
# crashed, after repair and after the clock tree had added their buffers
# (signal 11 in placeGroups2), or spent minutes carrying them out of the
# fences.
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
