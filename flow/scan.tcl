# ------------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and enable connection
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] checks.tcl]

set_thread_count $::env(THREADS)
read_db $::env(STAGE_DIR)/pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

proc area_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Follow a clock pin back through buffers, gates and the functional side of
# the clock muxes to the port that drives it. Clock nets are large, so each
# net's answer is kept.
set clock_sources [dict create]

proc clock_source {iterm} {
  global clock_sources
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set key [$net getId]
  if {![dict exists $clock_sources $key]} {
    dict set clock_sources $key [trace_clock $net]
  }
  return [dict get $clock_sources $key]
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A0 A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return "logic:[[$inst getMaster] getName]"
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
  }
  return "too deep"
}

# ==============================================================================
# Scan enable
# ==============================================================================

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# ==============================================================================
# Swap
# ==============================================================================

# Each flop is replaced by the scan flop of the same family (dfxtp to sdfxtp,
# dfrtn to sdfrtn) under its own name. SCD takes the flop's own Q for now,
# so a shift holds every flop; the chains are stitched after placement.
set flops      {}
foreach inst [$block getInsts] {
  if {[regexp {__df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set added_area 0.0
set domains    [dict create]
set scan_flops [dict create]
foreach inst $flops {
  set name   [$inst getName]
  set master [$inst getMaster]
  regsub {__df} [$master getName] {__sdf} twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for $name"
  }

  set clock_pin [expr {[$inst findITerm CLK_N] ne "NULL" ? "CLK_N" : "CLK"}]
  set domain    [clock_source [$inst findITerm $clock_pin]]
  if {$clock_pin eq "CLK_N"} {
    append domain " falling"
  }
  dict incr domains $domain

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $connections Q]} {
    set q_net [odb::dbNet_create $block "${name}_q"]
    lappend connections Q $q_net
  }

  set replacement [odb::dbInst_create $block $twin "${name}_scan"]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  [$replacement findITerm SCE] connect $scan_en
  [$replacement findITerm SCD] connect [dict get $connections Q]

  set added_area [expr {$added_area + [area_of $twin] - [area_of $master]}]
  odb::dbInst_destroy $inst
  $replacement rename $name
  dict set scan_flops $name 1
}

# ==============================================================================
# Enable tree
# ==============================================================================

# A single scan_en net on every SCE pin is too large for the placer's
# repair, so it is split here into two buffer levels. Leaves take flops in
# name order, which keeps each leaf within one unit; repair sizes them later.
proc buffer_level {block driver_net loads group master prefix} {
  set library [[ord::get_db] findMaster $master]
  set nets {}
  for {set index 0} {$index < [llength $loads]} {incr index $group} {
    set name   "${prefix}_[expr {$index / $group}]"
    set buffer [odb::dbInst_create $block $library $name]
    set net    [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    foreach load [lrange $loads $index [expr {$index + $group - 1}]] {
      $load disconnect
      $load connect $net
    }
    lappend nets $net
  }
  return $nets
}

set enable_pins {}
foreach name [lsort [dict keys $scan_flops]] {
  lappend enable_pins [[$block findInst $name] findITerm SCE]
}
set leaf_nets [buffer_level $block $scan_en $enable_pins 32 sky130_fd_sc_hd__buf_4 scan_en_leaf]

set leaf_inputs {}
foreach net $leaf_nets {
  lappend leaf_inputs [[[$net getFirstOutput] getInst] findITerm A]
}
set trunk_nets [buffer_level $block $scan_en $leaf_inputs 24 sky130_fd_sc_hd__buf_8 scan_en_trunk]
puts "scan: scan_en drives [llength $trunk_nets] trunk buffers and [llength $leaf_nets] leaf buffers"

global_connect
check_supplies

# ==============================================================================
# Report
# ==============================================================================

set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {__df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining > 0} {
  error "$remaining flops without scan"
}

puts "scan: flops by clock"
dict for {domain count} $domains {
  puts [format "scan:   %-24s %6d" $domain $count]
}
puts [format "scan:   %-24s %6d" total [llength $flops]]
puts [format "scan: area added %.1f um2" $added_area]
if {[dict exists $domains unconnected] || [dict exists $domains undriven]} {
  error "flops without a clock"
}

write_db $::env(STAGE_DIR)/scan.odb
