# ------------------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block
# ------------------------------------------------------------------------------

proc require_file {path} {
  if {![file isfile $path]} {
    error "views: missing input $path"
  }
  return $path
}

set_thread_count $::env(THREADS)

set stage_dir $::env(STAGE_DIR)
set views_dir $stage_dir/views_out
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

# One session writes either the layout views (VIEW_CORNER none) or the timing
# views of one corner. A session with several corners loaded gives the fast
# model the slow clock-to-output, which hides hold at the chip level.
set corner $::env(VIEW_CORNER)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
if {$corner ne "none" && $corner ni $corners} {
  error "views: VIEW_CORNER is $corner, not none or one of $corners"
}

read_db [require_file $stage_dir/final.odb]
set block [ord::get_db_block]
set top   [$block getName]

# ==============================================================================
# Layout views
# ==============================================================================

if {$corner eq "none"} {

  # Abstract
  # The met5 obstruction is left out below so that the chip grid can cross
  # the block on met5, which is safe only while every met5 shape is a pin.
  set strap_boxes 0
  set pin_boxes   0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
          incr strap_boxes
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "met5"} {
            incr pin_boxes
          }
        }
      }
    }
  }
  if {$strap_boxes != $pin_boxes} {
    error "views: $strap_boxes met5 strap shapes but $pin_boxes met5 supply pin shapes"
  }

  set raw_lef $views_dir/$top.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef

  # Keep the obstructions on the signal layers (met1 to met4) only
  set kept_layers {met1 met2 met3 met4}
  set source [open $raw_lef r]
  set target [open $views_dir/$top.lef w]
  set in_obs 0
  set keep 1
  set kept {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set keep 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set keep [expr {$layer in $kept_layers}]
      if {$keep} {
        lappend kept $layer
      }
    }
    if {!$in_obs || $keep} {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $raw_lef
  if {[lsort $kept] ne $kept_layers} {
    error "views: abstract obstructs [lsort $kept], expected $kept_layers"
  }

  # Netlists
  set clashes 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      incr clashes
    }
  }
  if {$clashes > 0} {
    error "views: $clashes nets are named like an instance, which Verilog does not allow"
  }
  write_verilog $views_dir/$top.v
  write_verilog -include_pwr_gnd $views_dir/${top}_pg.v

  # Constraints by mode
  file copy -force [require_file $::env(SDC)]       $views_dir/${top}_func.sdc
  file copy -force [require_file $::env(SDC_SHIFT)] $views_dir/${top}_shift.sdc

  puts "views: abstract, netlists and constraints in $views_dir"
  exit 0
}

# ==============================================================================
# Timing views
# ==============================================================================

set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty [require_file $kit_lib_dir/sky130_fd_sc_hd__$corner.lib]
foreach lib $::env(MACRO_LIBS) {
  read_liberty [require_file $lib]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] && [get_lib_cells -quiet */$master] eq ""} {
    error "views: no Liberty view of $master"
  }
}

# Parasitics go in ahead of the constraints, since the port budgets take
# their reference register from the propagated clock arrivals. An empty
# VIEW_SPEF uses placement estimates, which serves only to try the script on
# an unrouted database, and no SPEF is copied then.
set spef $::env(VIEW_SPEF)
if {$spef eq ""} {
  puts "views: WARNING no SPEF given, the $corner model rests on placement estimates"
  set_wire_rc -signal -layer met2
  set_wire_rc -clock  -layer met4
  estimate_parasitics -placement
} else {
  read_spef [require_file $spef]
}

# Model constraints
# write_timing_model counts the driving cell of the clock ports into every
# arc, so the model is written from a copy of the functional SDC without
# set_driving_cell. The chip level puts its own drivers on the block pins.
set source [open [require_file $::env(SDC)] r]
set text [read $source]
close $source

set command ""
set kept_text ""
set dropped 0
foreach line [split [string trimright $text "\n"] "\n"] {
  if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
    append kept_text $line "\n"
    continue
  }
  append command $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr dropped
  } else {
    append kept_text $command
  }
  set command ""
}
if {$command ne ""} {
  error "views: $::env(SDC) ends inside a command"
}

# A set_driving_cell nested in a block would pass the filter above
if {[regexp -line {^[^#]*\mset_driving_cell\M} $kept_text]} {
  error "views: $::env(SDC) sets a driving cell inside a block, which the model copy cannot leave out"
}

set model_sdc $stage_dir/views_model_$corner.sdc
set target [open $model_sdc w]
puts -nonewline $target $kept_text
close $target
puts "views: $dropped set_driving_cell commands left out of $model_sdc"

set ::clock_tree_built 1
read_sdc $model_sdc

# Timing model and parasitics
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
if {$spef ne ""} {
  file copy -force $spef $views_dir/${top}_$corner.spef
}

puts "views: $corner timing model in $views_dir"
