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
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# One session writes either the layout views (VIEW_CORNER none) or the timing
# views of one corner and mode. A session with several corners loaded gives
# the fast model the slow clock-to-output, which hides hold at the chip level.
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

  # Constraints by mode, as committed
  file copy -force [require_file $::env(SDC)]       $views_dir/${top}_func.sdc
  file copy -force [require_file $::env(SDC_SHIFT)] $views_dir/${top}_shift.sdc

  puts "views: abstract, netlists and constraints in $views_dir"
  exit 0
}

# ==============================================================================
# Timing views
# ==============================================================================

# A model session writes the Liberty model and the SPEF of its corner, and a
# func or shift session the constraints of that mode as resolved there.
set mode $::env(VIEW_MODE)
if {$mode ni {model func shift}} {
  error "views: VIEW_MODE is $mode, not model, func or shift"
}
set sdc [require_file [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC)}]]

read_liberty [require_file $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach lib $::env(MACRO_LIBS) {
  read_liberty [require_file $lib]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] && [get_lib_cells -quiet */$master] eq ""} {
    error "views: no Liberty view of $master"
  }
}

# Model constraints
# write_timing_model counts the driving cell of the clock ports into every
# arc, so the model is timed from the constraints without set_driving_cell.
# The chip level puts its own drivers on the block pins.
set source [open $sdc r]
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
  if {$mode eq "model" && [regexp {^\s*set_driving_cell\s} $command]} {
    incr dropped
  } else {
    append kept_text $command
  }
  set command ""
}
if {$command ne ""} {
  error "views: $sdc ends inside a command"
}

# A set_driving_cell nested in a block would pass the filter above
if {$mode eq "model" && [regexp -line {^[^#]*\mset_driving_cell\M} $kept_text]} {
  error "views: $sdc sets a driving cell inside a block, which the model copy cannot leave out"
}

set model_sdc $stage_dir/views_${mode}_$corner.sdc
set target [open $model_sdc w]
puts -nonewline $target $kept_text
close $target
if {$mode eq "model"} {
  puts "views: $dropped set_driving_cell commands left out of $model_sdc"
}

# Parasitics go in ahead of the constraints, since the port budgets take
# their reference register from the propagated clock arrivals, and again
# after them, since a load set later is timed wrongly until then.
set spef [require_file $::env(VIEW_SPEF)]
read_spef $spef
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $spef

# Resolved constraints
# The port budgets of the committed constraints name the register nearest the
# mean clock arrival at this corner, which write_sdc gives as a reference pin.
if {$mode ne "model"} {
  write_sdc -no_timestamp $views_dir/${top}_${mode}_$corner.sdc
  puts "views: $corner $mode constraints in $views_dir"
  exit 0
}

# SRAM arcs at the boundary
# The SRAM views are typical only. A model arc that passes an SRAM rests on
# them, so such ports are named in the model's header.
set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
set sram_inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {![string match clk* [get_property $pin lib_pin_name]]} {
    lappend sram_inputs $pin
  }
}
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
if {[llength $srams] != 6 || [llength $sram_inputs] == 0 || [llength $sram_outputs] == 0} {
  error "views: [llength $srams] SRAMs with [llength $sram_inputs] inputs and [llength $sram_outputs] outputs"
}
set estimated {}
foreach pin [get_fanin -to $sram_inputs -flat -startpoints_only] {
  if {[get_property $pin is_port]} {
    lappend estimated [get_full_name $pin]
  }
}
foreach pin [get_fanout -from $sram_outputs -flat -endpoints_only] {
  if {[get_property $pin is_port]} {
    lappend estimated [get_full_name $pin]
  }
}
set estimated [lsort -unique $estimated]

# Timing model
set raw_lib $views_dir/$top.$corner.raw.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $raw_lib

# Header and supply pins
# The supply ports come out as plain inputs, so they are rewritten as
# pg_pin groups on a voltage map of the corner's supply.
regexp {_([0-9])v([0-9]+)$} $corner -> volts hundredths
set supply "$volts.$hundredths"
if {[llength $estimated] == 0} {
  set note "SRAM views are typical only (TT, 1.8 V, 25 C) and served this corner with a 10% derate;\
    no arc of this model passes through an SRAM, whose clock pins enter only as loads of the clk_core tree"
} else {
  set note "SRAM views are typical only (TT, 1.8 V, 25 C) and served this corner with a 10% derate;\
    the arcs of [join $estimated {, }] pass through an SRAM and are estimates"
}
set source [open $raw_lib r]
set text [read $source]
close $source
set pattern {\n    pin\("(vccd1|vssd1)"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}}
set supplies [regexp -all $pattern $text]
regsub -all $pattern $text "\n    pg_pin(\"\\1\") {\n      voltage_name : \\1;\n      pg_type : @\\1@;\n    }" text
set text [string map {@vccd1@ primary_power @vssd1@ primary_ground} $text]
set header "  comment : \"$note\";\n  voltage_map (vccd1, $supply);\n  voltage_map (vssd1, 0.0);"
set replaced [regsub {\n  comment\s*: "[^"]*";} $text "\n$header" text]
if {$supplies != 2 || $replaced != 1} {
  error "views: model of $corner has $supplies supply pins and $replaced comment lines, expected 2 and 1"
}
set target [open $views_dir/${top}_$corner.lib w]
puts $target "/* Timing model of $top at $corner, functional mode, from the routed block and its"
puts $target "   extracted parasitics. write_timing_model applies no timing derate, so the arcs"
puts $target "   carry no OCV margin and the chip level derates them as its own cells."
puts $target "   $note. */"
puts -nonewline $target $text
close $target
file delete $raw_lib

file copy -force $spef $views_dir/${top}_$corner.spef

# Read back
# The model must read in a fresh OpenSTA without a message and hold a pin
# for every signal port. This session already holds the library by name.
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set check_file $stage_dir/views_readback_$corner.tcl
set target [open $check_file w]
puts $target [list read_liberty $views_dir/${top}_$corner.lib]
puts $target [list set names $names]
puts $target [list set cell ${top}_$corner/$top]
puts $target {
  set missing {}
  foreach name $names {
    if {[llength [get_lib_pins -quiet $cell/$name]] == 0} {
      lappend missing $name
    }
  }
  puts "READBACK [llength $names] [llength $missing] [lrange $missing 0 9]"
}
close $target
set log [exec sta -no_init -no_splash -exit $check_file 2>@1]
if {![regexp {^READBACK (\d+) 0$} [string trim $log] -> count] || $count == 0} {
  error "views: model of $corner does not read back cleanly: $log"
}
puts "views: $corner model and SPEF in $views_dir, with a pin for each of $count signal ports"
