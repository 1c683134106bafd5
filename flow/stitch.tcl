# ------------------------------------------------------------------------------
# stitch.tcl
# Scan chain stitching by placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] checks.tcl]

set_thread_count $::env(THREADS)
read_db $::env(STAGE_DIR)/global_place.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains 8

# ==============================================================================
# Clock domains
# ==============================================================================

# A clock pin is followed back through buffers, inverters and clock gates to
# the functional side of its root mux, and from there to the clock port. The
# number of inversions on the way is kept, so that an inverted clock counts as
# a falling edge. Clock nets are large, so each net's answer is kept.
set clock_sources [dict create]

proc clock_source {net} {
  global clock_sources
  set key [$net getId]
  if {![dict exists $clock_sources $key]} {
    dict set clock_sources $key [trace_clock $net]
  }
  return [dict get $clock_sources $key]
}

proc trace_clock {net} {
  set start    [$net getName]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net $start is undriven at [$net getName]"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv_} $master]} {
      set inverted [expr {!$inverted}]
      set pin A
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf} $master]} {
      set pin A
    } elseif {[regexp {__mux2_} $master]} {
      set pin A0
    } elseif {[regexp {__s?dlclkp_} $master]} {
      set pin CLK
    } else {
      error "clock net $start passes $master ([$inst getName])"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "clock net $start is open at [$inst getName]/$pin"
    }
  }
  error "clock net $start is more than 64 cells deep"
}

# ==============================================================================
# Scan flops
# ==============================================================================

set flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__sdf[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "$name is not placed"
  }
  foreach pin {SCD SCE Q} {
    if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "$name has no net on $pin"
    }
  }

  set clock_pin [expr {[$inst findITerm CLK_N] ne "NULL" ? "CLK_N" : "CLK"}]
  set clock_net [[$inst findITerm $clock_pin] getNet]
  if {$clock_net eq "NULL"} {
    error "$name has no clock"
  }
  lassign [clock_source $clock_net] domain inverted
  set falling [expr {($clock_pin eq "CLK_N") != $inverted}]

  set box [$inst getBBox]
  dict set flops $name [dict create \
    inst $inst domain $domain falling $falling \
    x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set total [dict size $flops]
if {$total < $chains} {
  error "$total scan flops for $chains chains"
}
puts "stitch: $total scan flops"

# A synchronizer's first stage must drive its second stage and nothing else.
# At the tail of a chain it would also drive the scan output, and on the last
# flop of a domain ahead of a lockup latch it would drive the latch. The scan
# input of a next flop in the same domain does not count, because scan_en
# holds it off in the functional mode. A flop counts as a first stage if its
# name says so or its D comes straight from a reset pin or from a flop of an
# asynchronous domain. clk_core and clk_cfg are timed together.
set related {clk_core clk_cfg}

proc clock_group {domain} {
  global related
  return [expr {$domain in $related ? "related" : $domain}]
}

proc first_stage {name} {
  global flops
  if {[regexp {\.stage1(\\?\[[0-9]+\\?\])?_reg$} $name]} {
    return 1
  }
  set net [[[dict get $flops $name inst] findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match rst_* [$bterm getName]]} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [[$driver getInst] getName]
    if {[dict exists $flops $source]} {
      return [expr {[clock_group [dict get $flops $source domain]] ne [clock_group [dict get $flops $name domain]]}]
    }
    if {![regexp {__(buf|clkbuf|inv|clkinv)_} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# ==============================================================================
# Regions
# ==============================================================================

# The die is cut into four columns of equal flop count, and each column into
# a north and a south region of one chain each. Chains 0 to 3 take the north
# regions from west to east, chains 4 to 7 the south regions.
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend sizes [expr {$total / $chains + ($chain < $total % $chains)}]
}

set by_x {}
dict for {name flop} $flops {
  lappend by_x [list $name [dict get $flop x] [dict get $flop y]]
}
set by_x [lsort -integer -index 1 $by_x]

set columns [expr {$chains / 2}]
set start   0
for {set column 0} {$column < $columns} {incr column} {
  set north [lindex $sizes $column]
  set south [lindex $sizes [expr {$column + $columns}]]
  set slice [lrange $by_x $start [expr {$start + $north + $south - 1}]]
  set slice [lsort -integer -decreasing -index 2 $slice]
  set region($column)                  [lrange $slice 0 [expr {$north - 1}]]
  set region([expr {$column + $columns}]) [lrange $slice $north end]
  incr start [expr {$north + $south}]
}

# ==============================================================================
# Order within a chain
# ==============================================================================

# Flops of one domain and edge are walked as one group, each step to the
# nearest flop not yet taken, from where the walk stands.
proc nearest_walk {members x y} {
  global flops
  set xs    [lmap name $members {dict get $flops $name x}]
  set ys    [lmap name $members {dict get $flops $name y}]
  set free  [lrepeat [llength $members] 1]
  set order {}
  for {set left [llength $members]} {$left > 0} {incr left -1} {
    set best     -1
    set distance 1e18
    set index    0
    foreach px $xs py $ys open $free {
      if {$open && abs($px - $x) + abs($py - $y) < $distance} {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        set best     $index
      }
      incr index
    }
    lset free $best 0
    set x [lindex $xs $best]
    set y [lindex $ys $best]
    lappend order [lindex $members $best]
  }
  return $order
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no port or net $port"
    }
  }

  # Domain and edge groups
  set groups [dict create]
  foreach item $region($chain) {
    set name [lindex $item 0]
    set key  [list [dict get $flops $name domain] [dict get $flops $name falling]]
    dict lappend groups $key $name
  }

  # Falling-edge groups lead, each followed by the rising flops of its own
  # domain, since a lockup latch after a falling-edge flop would be open
  # while that flop changes. The other groups follow from north to south.
  set falling_domains {}
  set rest {}
  dict for {key members} $groups {
    lassign $key domain falling
    if {$falling} {
      lappend falling_domains $domain
    } elseif {![dict exists $groups [list $domain 1]]} {
      set centre [expr {[tcl::mathop::+ {*}[lmap name $members {dict get $flops $name y}]] / [llength $members]}]
      lappend rest [list $key $centre]
    }
  }
  if {[llength $falling_domains] > 1} {
    error "chain $chain holds falling-edge flops of [join $falling_domains {, }]"
  }
  set order {}
  foreach domain $falling_domains {
    if {![dict exists $groups [list $domain 0]]} {
      error "chain $chain has falling-edge flops of $domain but no rising flop of $domain behind them"
    }
    lappend order [list $domain 1] [list $domain 0]
  }
  foreach item [lsort -integer -decreasing -index 1 $rest] {
    lappend order [lindex $item 0]
  }

  lassign [pin_centre [$block findBTerm scan_in\[$chain\]]] x y
  set walk {}
  foreach key $order {
    set part [nearest_walk [dict get $groups $key] $x $y]
    set x    [dict get $flops [lindex $part end] x]
    set y    [dict get $flops [lindex $part end] y]
    lappend walk {*}$part
  }

  # Tail and domain ends. A first stage found there gives its place to the
  # nearest earlier flop of the same domain and edge that is not one.
  for {set end 0} {$end < [llength $walk]} {incr end} {
    set stage   [lindex $walk $end]
    set next    [lindex $walk [expr {$end + 1}]]
    set domain  [dict get $flops $stage domain]
    set falling [dict get $flops $stage falling]
    if {$next ne "" && [dict get $flops $next domain] eq $domain} {
      continue
    }
    if {![first_stage $stage]} {
      continue
    }
    set found -1
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      set name [lindex $walk $index]
      if {[dict get $flops $name domain] ne $domain || [dict get $flops $name falling] != $falling} {
        break
      }
      if {![first_stage $name]} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      error "chain $chain has $stage, a synchronizer's first stage, at the end of its $domain flops, with no other $domain flop of that edge to take its place"
    }
    set moved [lindex $walk $found]
    set walk  [linsert [lreplace $walk $found $found] $end $moved]
    if {$next eq ""} {
      puts "stitch: chain $chain ends on $moved in place of $stage"
    } else {
      puts "stitch: chain $chain ends its $domain flops on $moved in place of $stage, ahead of a lockup latch"
    }
  }
  set walks($chain) $walk
}

# ==============================================================================
# Stitch
# ==============================================================================

set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
if {$lockup_master eq "NULL"} {
  error "no sky130_fd_sc_hd__dlxtn_1"
}
set gate_master [$db findMaster sky130_fd_sc_hd__and2_1]
if {$gate_master eq "NULL"} {
  error "no sky130_fd_sc_hd__and2_1"
}
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set core [$block getCoreArea]

proc connect_scan_input {inst net} {
  set pin [$inst findITerm SCD]
  $pin disconnect
  $pin connect $net
}

set lockups_total 0
set lengths       {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set walk $walks($chain)

  # Head
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set head    [dict get $flops [lindex $walk 0] inst]
  connect_scan_input $head [$scan_in getNet]
  lassign [pin_centre $scan_in] last_x last_y
  set wire [expr {abs($last_x - [dict get $flops [lindex $walk 0] x]) + abs($last_y - [dict get $flops [lindex $walk 0] y])}]

  # Links, with a lockup latch on each change of domain. The latch is clocked
  # by the flop before it and opens on its low phase, so it holds that flop's
  # old bit while a later clock in the next domain may still capture it.
  set domains [list [dict get $flops [lindex $walk 0] domain]]
  set lockups 0
  set falling 0
  foreach previous [lrange $walk 0 end-1] name [lrange $walk 1 end] {
    set before [dict get $flops $previous]
    set after  [dict get $flops $name]
    set source [[[dict get $before inst] findITerm Q] getNet]
    set wire   [expr {$wire + abs([dict get $before x] - [dict get $after x]) + abs([dict get $before y] - [dict get $after y])}]

    if {[dict get $before domain] ne [dict get $after domain]} {
      if {[dict get $before falling]} {
        error "chain $chain changes domain after falling-edge flop $previous"
      }
      set flop    [dict get $before inst]
      set lockup_name "scan_lockup_${chain}_${lockups}"
      set lockup  [odb::dbInst_create $block $lockup_master $lockup_name]
      set latched [odb::dbNet_create $block "${lockup_name}_q"]
      [$lockup findITerm D] connect $source
      [$lockup findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
      [$lockup findITerm Q] connect $latched

      lassign [$flop getLocation] x y
      set x [expr {min($x + [[$flop getMaster] getWidth], [$core xMax] - [$lockup_master getWidth])}]
      $lockup setOrient [$flop getOrient]
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED

      # A fenced unit's region is exclusive, so the latch joins the group of
      # the flop that it sits beside, or legalization would move it out.
      set group [$flop getGroup]
      if {$group ne "NULL"} {
        $group addInst $lockup
      }

      set source $latched
      incr lockups
      lappend domains [dict get $after domain]
    }
    connect_scan_input [dict get $after inst] $source
  }
  foreach name $walk {
    incr falling [dict get $flops $name falling]
  }

  # Tail to the port buffer, in place of its tie cell
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set buffer   [[$scan_out getNet] getFirstOutput]
  if {$buffer eq "NULL" || ![regexp {__buf_} [[[$buffer getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  set buffer [$buffer getInst]
  set input  [$buffer findITerm A]
  set tie    [[$input getNet] getFirstOutput]
  if {$tie eq "NULL" || ![regexp {__conb_} [[[$tie getInst] getMaster] getName]]} {
    error "the buffer on scan_out\[$chain\] is not tied"
  }
  set tie_net [$input getNet]
  $input disconnect

  # Outside scan mode the port is held low, so that it shows no register state
  # and is known after reset.
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect [[[dict get $flops [lindex $walk end] inst] findITerm Q] getNet]
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm X] connect $gated
  $input connect $gated
  lassign [$buffer getLocation] x y
  $gate setLocation [expr {max($x - [$gate_master getWidth], [$core xMin])}] $y
  $gate setPlacementStatus PLACED
  set tie_loads 0
  foreach iterm [[$tie getInst] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne $tie_net} {
      incr tie_loads
    }
  }
  if {$tie_loads == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
  lassign [$buffer getLocation] x y
  set tail [dict get $flops [lindex $walk end]]
  set wire [expr {$wire + abs($x - [dict get $tail x]) + abs($y - [dict get $tail y])}]

  set length [llength $walk]
  lappend lengths $length
  incr lockups_total $lockups
  puts [format "stitch: chain %d  %5d flops  %-28s  %d lockup  %3d falling  %6.1f mm" \
    $chain $length [join $domains " > "] $lockups $falling [expr {$wire / 1000.0 / $dbu}]]
}

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {[tcl::mathop::+ {*}$lengths] != $total} {
  error "chains hold [tcl::mathop::+ {*}$lengths] of $total scan flops"
}
puts "stitch: $total flops in $chains chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] (spread $spread), $lockups_total lockup latches"

global_connect
check_supplies

write_db $::env(STAGE_DIR)/stitch.odb
