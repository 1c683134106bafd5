# ------------------------------------------------------------------------------
# checks.tcl
# Checks shared by the OpenROAD stages
# ------------------------------------------------------------------------------

# Every supply pin of every cell and macro must be on a net.
proc check_supplies {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected] > 0} {
    error "[llength $unconnected] supply pins unconnected, first: [lrange $unconnected 0 9]"
  }
  puts "check: every supply pin connected"
}

# Macros must be fixed, on the manufacturing grid, inside the core and clear
# of each other.
proc check_macros {} {
  set block  [ord::get_db_block]
  set grid   [[[ord::get_db] getTech] getManufacturingGrid]
  set core   [$block getCoreArea]
  set boxes  {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    set x1   [$box xMin]
    set y1   [$box yMin]
    set x2   [$box xMax]
    set y2   [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {$x1 % $grid != 0 || $y1 % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach {other ox1 oy1 ox2 oy2} $boxes {
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x1 $y1 $x2 $y2
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macros found"
  }
  if {[llength $faults] > 0} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "check: [expr {[llength $boxes] / 5}] macros fixed, on grid, inside the core, apart"
}

# STA warnings while the constraints are read mean a name matched nothing or
# a command was dropped, so the read fails on any of them.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\]} $log]
  if {$warnings > 0} {
    error "$warnings STA warnings while reading $sdc"
  }
  puts "check: $sdc read without warnings"
}

# Timing views and settings common to the placement stages. The SDC carries
# the 5% OCV and the SRAMs' extra derate.
proc load_timing {} {
  read_liberty $::env(LIB_SLOW)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_constraints $::env(SDC)

  # Probe and low-power cells are not for general logic, and and2_0 breaks
  # npc.2 beside some neighbours
  set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

  set_layer_parasitics
  set_wire_rc -signal -layer met2
  set_wire_rc -clock  -layer met4
}

# Wire resistance and capacitance per layer, fitted by least squares to the
# extracted signal nets of a routed build of this design with the maximum RC
# rules (each net's total capacitance and resistance against its routed
# length per layer). The technology LEF's figures leave out coupling and give
# about half of the extracted capacitance (0.087 against 0.186 fF/um on met1),
# so repair before routing would meet the slew limit on wires that routing
# then takes past it. The fitted resistance includes the vias of each route.
# Units: kohm/um and pF/um.
proc set_layer_parasitics {} {
  foreach {layer resistance capacitance} {
    met1 2.137e-3 1.859e-4
    met2 2.105e-3 1.679e-4
    met3 4.156e-4 2.203e-4
    met4 3.644e-4 1.922e-4
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

# Unconstrained endpoints, unclocked registers and loops fail the stage.
# check_setup also lists endpoints that only a set_max_delay bounds (the reset
# synchronizers' first stages), so each listed endpoint is looked up and
# passes if a constrained path reaches it.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    error "timing setup is incomplete"
  }

  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::redirectStringEnd]
  set listed  0
  regexp {There are ([0-9]+) unconstrained endpoints} $log -> listed
  set names   [regexp -all -inline -line {^\s+\S+$} $log]
  if {[llength $names] != $listed} {
    error "check_setup listed $listed unconstrained endpoints, [llength $names] read"
  }
  set bounded 0
  set open    {}
  foreach name $names {
    set name [string trim $name]
    if {[string first / $name] >= 0} {
      set endpoint [get_pins -quiet $name]
    } else {
      set endpoint [get_ports -quiet $name]
    }
    if {[llength $endpoint] > 0 && [llength [find_timing_paths -to $endpoint -path_delay max]] > 0} {
      incr bounded
    } else {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints, first: [lrange $open 0 9]"
  }
  puts "check: every endpoint constrained ($bounded by a path delay alone), every register clocked"
}
