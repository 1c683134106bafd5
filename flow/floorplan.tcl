# ------------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, blockages and taps
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef     $::env(TECH_LEF)
read_lef     $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(STAGE_DIR)/synth.v
link_design  $::env(TOP)

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ==============================================================================
# Outline
# ==============================================================================

# Scan flops are counted at their own size, since the swap comes after the grid.
set cell_area  0.0
set scan_extra 0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regsub {__df} $name {__sdf} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no scan twin $twin_name for $name"
    }
    set twin_area  [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    set scan_extra [expr {$scan_extra + $twin_area - $area}]
    incr flops
  }
}

# Die edge to core rows: whole sites and rows, room for the pins.
foreach lib [$db getLibs] {
  set site [$lib findSite unithd]
  if {$site ne "NULL"} {
    break
  }
}
set site_width   [um [$site getWidth]]
set row_height   [um [$site getHeight]]
set margin_x     [expr {22 * $site_width}]
set margin_y     [expr {4 * $row_height}]

# Outline of the RTL freeze, held fixed so that a later netlist cannot move
# it: 46% of the core at 1.6:1 for the netlist of that freeze.
set core_width  [expr {5971 * $site_width}]
set core_height [expr {628 * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -site      unithd \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks

# Kept in the database for the floorplan check
set start_utilization [expr {($cell_area + $scan_extra + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block start_utilization $start_utilization

puts [format "floorplan: cells %.0f um2, scan swap %+.0f um2 (%d flops), macros %.0f um2" \
  $cell_area $scan_extra $flops $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.4f, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}] \
  [expr {100.0 * $start_utilization}]]

# ==============================================================================
# Macros
# ==============================================================================

# The region map is drawn for a 2,620 x 1,636 um core and scales with it.
# Gaps inside the table and record blocks stay at their drawn widths.
set scale_x [expr {$core_width / 2620.0}]
set scale_y [expr {$core_height / 1636.0}]

proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# SRAM top edges sit on the 6.9 um grid of global-route cells. An edge just
# above a grid line leaves the row of cells across it almost no vertical
# tracks, and the tables' north faces overflow there.
proc place_sram {inst x y orient} {
  set height [um [[$inst getMaster] getHeight]]
  set top    [expr {round(($y + $height) / 6.9) * 6.9}]
  set x      [expr {round($x / 0.46) * 0.46}]
  set y      [expr {$top - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return [list $x $y [expr {$x + [um [[$inst getMaster] getWidth]]}] $top]
}

set table_master  sky130_sram_1kbyte_1rw1r_32x256_8
set record_master sky130_sram_2kbyte_1rw1r_32x512_8

set seed_table     [find_macros $table_master *seed*]
set scramble_table [find_macros $table_master *scramble*]
if {[llength $seed_table] != 1 || [llength $scramble_table] != 1} {
  error "expected one seed and one scramble table, found [llength $seed_table] and [llength $scramble_table]"
}

set record_buffers {}
foreach inst [find_macros $record_master *record*] {
  if {![regexp {record_buf[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    error "no lane number in [$inst getName]"
  }
  dict set record_buffers $lane $inst
}
if {[lsort [dict keys $record_buffers]] ne {0 1 2 3}} {
  error "expected record buffers 0 to 3, found [dict keys $record_buffers]"
}
if {[llength [find_macros $table_master *]] + [llength [find_macros $record_master *]] != 6} {
  error "unexpected SRAM instances"
}

set record_width  [um [[$db findMaster $record_master] getWidth]]
set record_height [um [[$db findMaster $record_master] getHeight]]

# The macros are set as far east as the record block's east faces allow,
# which carry six pins each and so need 20 um. The west margin takes the
# rest of the width, since it carries the AXI and table-write buses and the
# sequencer's pins north past the tables to the control region. The spine
# channel between the tables and the record block carries the clock spine,
# the record writes of lanes 0 and 1 and the flags, which would fill nearly
# every vertical track at the south end of a 78 um channel.
set table_width    [um [[$db findMaster $table_master] getWidth]]
set table_gap      60.44
set record_gap     60.0
set middle_channel 80.0
set spine_channel  118.0
set east_channel   24.0
set record_x       [expr {$margin_x + $core_width - $east_channel - 2 * $record_width - $record_gap}]
set table_x        [expr {$record_x - $spine_channel - 2 * $table_width - $table_gap}]

# Table block: seed west of scramble, read ports (dout1) north, its south
# channel 80 um (scaled) for the sq_ buses. Its top is about 20 um above the
# record block's lower row, so the control region opens onto the spine
# channel from the mouth of the middle channel upward. Higher tables would
# leave the spine channel as the only way north between them and record
# buffer 2, which overflows in global routing.
set table_height [um [[$db findMaster $table_master] getHeight]]
set table_y      [expr {$margin_y + 80.0 * $scale_y + $record_height - $table_height}]
set seed_box     [place_sram $seed_table     $table_x $table_y R0]
set scramble_box [place_sram $scramble_table [expr {[lindex $seed_box 2] + $table_gap}] $table_y R0]

# Record block, 2 x 2: lanes 2 and 3 above (MX, write ports north toward
# the lanes), lanes 0 and 1 below (R0, write ports on the south channel).
# Both rows turn their read ports into the middle channel, where the drain
# sits at the east end.
#
# The south and middle channels are the narrowest that their bus faces
# allow, 64 and 80 um (the faces need 60 um, and place_sram may move an
# edge by up to 3.45 um), so that the strip between the upper row and the
# lane band is as tall as the record block leaves it, about 167 um. The
# buses from the control region to lanes 2 and 3 (threshold, mask, record
# addresses, sequencer and table scheduler) run east through that strip
# and turn north along the band's lower edge, and a shorter strip overflows
# in global routing. The tables keep their height above the core edge,
# since the 188 sq_ ports under them route along their south channel.
set lower_y        [expr {$margin_y + 64.0}]
set upper_y        [expr {$lower_y + $record_height + $middle_channel}]

set record_boxes {}
foreach lane {0 1 2 3} {
  set column [expr {$lane % 2}]
  set x      [expr {$record_x + $column * ($record_width + $record_gap)}]
  if {$lane < 2} {
    set box [place_sram [dict get $record_buffers $lane] $x $lower_y R0]
  } else {
    set box [place_sram [dict get $record_buffers $lane] $x $upper_y MX]
  }
  dict set record_boxes $lane $box
}

# ==============================================================================
# Routing blockages over the macros
# ==============================================================================

source [file join [file dirname [info script]] macro_blockages.tcl]

# ==============================================================================
# Channel blockages
# ==============================================================================

# Soft blockages keep the global placer out of the channels between SRAMs,
# whose mouths otherwise overflow in global routing. Repair and clock
# buffers may still be legalized there.
proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
  return $blockage
}

set lower_west [dict get $record_boxes 0]
set lower_east [dict get $record_boxes 1]
set upper_west [dict get $record_boxes 2]
set upper_east [dict get $record_boxes 3]

# Between the tables
soft_blockage [lindex $seed_box 2] [lindex $seed_box 1] [lindex $scramble_box 0] [lindex $scramble_box 3]

# Between the table block and the record block, leaving 20 um beside each
# face to cells. The global placer counts the area of every blockage, at its
# density, against each lane fence as well, and the lane fences hold no more
# than about 290,000 um2 of it.
soft_blockage [expr {[lindex $scramble_box 2] + 20.0}] [lindex $lower_west 1] \
  [expr {[lindex $lower_west 0] - 20.0}] [lindex $upper_west 3]

# Between the record columns, both rows and the middle channel
soft_blockage [lindex $lower_west 2] [lindex $lower_west 1] [lindex $lower_east 0] [lindex $upper_east 3]

# The strip between the record block's top and the lane band is where the
# buses bound for lanes 2 and 3 pass the top of the spine channel, and
# global routing congests there and under the band for 500 um west of the
# channel. Cells are kept sparse in the strip's upper 107 um only, since a
# blockage over all of it would raise the lanes' target density too far.
set band_y  [expr {$margin_y + 1093.0 * $scale_y}]
set mouth_y [expr {max([lindex $upper_west 3], $band_y - 107.0)}]
set mouth   [soft_blockage [expr {[lindex $scramble_box 2] - 490.0}] $mouth_y \
  [expr {[lindex $upper_west 0] + 250.0}] $band_y]
$mouth setMaxDensity 30

# The middle channel holds the read-data registers, which must stay within
# 50 um of the dout1 pins, and the drain. It takes no blockage, which would
# count against the lane fences as well, and a 40% limit here differs
# little from the placer's own 50%.

# ==============================================================================
# Pins
# ==============================================================================

proc port_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [format "%s %05d" $base $bit]
  }
  return "$name 00000"
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [port_key $a] [port_key $b]}}} $names]
}

# Spread ports evenly along one edge between two core coordinates, on the
# layer's tracks. North and south pins use met2, east and west met3.
proc place_edge_pins {names edge from to} {
  global die_width die_height margin_x margin_y
  set count [llength $names]
  if {$count == 0} {
    error "no ports for the $edge edge between $from and $to"
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north -
      south {
        set layer met2
        set x     [expr {0.23 + round(($margin_x + $along - 0.23) / 0.46) * 0.46}]
        set y     [expr {$edge eq "north" ? $die_height - 1.0 : 1.0}]
        set size  {0.28 2.0}
      }
      east -
      west {
        set layer met3
        set x     [expr {$edge eq "east" ? $die_width - 1.0 : 1.0}]
        set y     [expr {0.34 + round(($margin_y + $along - 0.34) / 0.68) * 0.68}]
        set size  {2.0 0.30}
      }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    incr index
  }
}

# North: fe_chN above lane N, west to east, clk_fe at the centre
set lane_width [expr {$core_width / 4.0}]
foreach lane {0 1 2 3} {
  set names [ports_matching [list fe_ch${lane}_data* fe_ch${lane}_valid fe_ch${lane}_last]]
  set from  [expr {$lane * $lane_width + 0.1 * $lane_width}]
  set to    [expr {($lane + 1) * $lane_width - 0.1 * $lane_width}]
  place_edge_pins $names north $from $to
}
place_edge_pins {clk_fe} north [expr {$core_width / 2.0 - 1.0}] [expr {$core_width / 2.0 + 1.0}]

# South-west corner: clocks first, then resets and scan
set corner_ports [concat \
  {clk_core clk_cfg scan_clk} \
  [ports_matching {rst_*_n}] \
  {scan_mode scan_en} \
  [ports_matching {scan_in* scan_out*}]]
place_edge_pins $corner_ports south 10.0 [expr {10.0 + 3.68 * [llength $corner_ports]}]

# South, west half: test sequencer
set south_start [expr {30.0 + 3.68 * [llength $corner_ports]}]
place_edge_pins [ports_matching {sq_*}] south $south_start [expr {$core_width / 2.0}]

# West, beside the clock corner: AXI4-Lite
place_edge_pins [ports_matching {axi_*}] west 20.0 [expr {0.45 * $core_height}]

# East: result DMA at the drain, level with the middle channel
set channel_centre [expr {([lindex $lower_east 3] + [lindex $upper_east 1]) / 2.0 - $margin_y}]
place_edge_pins [ports_matching {dma_*}] east [expr {$channel_centre - 60.0}] [expr {$channel_centre + 60.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

# ==============================================================================
# Rows and taps
# ==============================================================================

tapcell \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -distance       14 \
  -halo_width_x   4 \
  -halo_width_y   4

report_design_area
write_db $::env(STAGE_DIR)/floorplan.odb

