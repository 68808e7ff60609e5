source $::env(HOOK_DIR)/floorplan_targets.tcl
source $::env(HOOK_DIR)/sram_query.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# SRAM TOP EDGES
# Every SRAM's top edge sits 0.8 um above a multiple of 6.9 um, the global
# router's cell height, which keeps the pins along it routable.
proc top_below {y} {
  set pitch $::sram_track_pitch
  return [expr {floor(($y - $::sram_top_offset) / $pitch) * $pitch + $::sram_top_offset}]
}

proc top_above {y} {
  set pitch $::sram_track_pitch
  return [expr {ceil(($y - $::sram_top_offset) / $pitch) * $pitch + $::sram_top_offset}]
}

proc top_nearest {y} {
  set pitch $::sram_track_pitch
  return [expr {round(($y - $::sram_top_offset) / $pitch) * $pitch + $::sram_top_offset}]
}

# ORIENTATION FROM PIN SIDES
# The wanted side of port 0's write data (din0) and of its control (csb0)
# picks one of the four orientations of each family, as the LEF lays them.
proc place_sram {inst x y turned data_side control_side} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$turned} {
    set candidates {R90 R270 MXR90 MYR90}
  } else {
    set candidates {R0 R180 MX MY}
  }
  $inst setPlacementStatus PLACED
  foreach orient $candidates {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
    if {[pin_side $inst din0\[0\]] eq $data_side && [pin_side $inst csb0] eq $control_side} {
      $inst setPlacementStatus FIRM
      return $orient
    }
  }
  error "no orientation of [$inst getName] puts din0 on $data_side and csb0 on $control_side"
}

# MET5 LINES
# Each turned SRAM needs met5 straps right over its supply bars, and those
# straps cross the die. A macro whose straps would come too close to another
# macro's moves one 6.9 um step away from the core edge.
proc straps_clear {inst lines} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clearance [expr {round($::met5_strap_clearance * $dbu)}]
  foreach strap [turned_straps $inst] {
    foreach line $lines {
      set distance [expr {abs([lindex $strap 1] - [lindex $line 1])}]
      if {$distance < $clearance && !($distance == 0 && [lindex $strap 0] eq [lindex $line 0])} {
        return 0
      }
    }
  }
  return 1
}

set srams [find_srams $block]
set met5_lines {}

# ANALYSIS BLOCK
# Unturned, stacked along the west edge. Each port faces a channel: dl_rx and
# coef share the north channel, the read ports of coef and fft_a the middle
# one, where the stream inputs enter, and fft_a and dl_ref the south one.
# Port 0's control faces east, towards the logic.
set north_top [top_below [expr {$core_y1 - $::edge_strip}]]
set analysis_x [expr {$core_x0 + $::west_strip}]

set dl_rx [dict get $srams dl_rx]
set dl_rx_height [sram_height $dl_rx]
set dl_rx_y [expr {$north_top - $dl_rx_height}]
place_sram $dl_rx $analysis_x $dl_rx_y 0 S E

set turned_height [sram_width [dict get $srams hist0]]
set south_top [top_above [expr {$core_y0 + $::edge_strip + $turned_height}]]
set south_bottom [expr {$south_top - $turned_height}]

set dl_ref [dict get $srams dl_ref]
set dl_ref_height [sram_height $dl_ref]
set dl_ref_top [top_above [expr {$south_bottom + $dl_ref_height}]]
place_sram $dl_ref $analysis_x [expr {$dl_ref_top - $dl_ref_height}] 0 N E

set coef [dict get $srams coef]
set fft_a [dict get $srams fft_a]
set coef_height [sram_height $coef]
set fft_a_height [sram_height $fft_a]
set channel [expr {($dl_rx_y - $dl_ref_top - $coef_height - $fft_a_height) / 3.0}]
set coef_top [top_nearest [expr {$dl_rx_y - $channel}]]
set fft_a_top [top_nearest [expr {$dl_ref_top + $channel + $fft_a_height}]]
place_sram $coef $analysis_x [expr {$coef_top - $coef_height}] 0 N E
place_sram $fft_a $analysis_x [expr {$fft_a_top - $fft_a_height}] 0 S E

# LANE AND SYNTHESIS COLUMNS
# Turned, north macro against the north strip, south macro against the south
# strip. Port 0's control faces the band. Port 0 of the north macros and the
# read ports of taps and fft_s face east; the write data of the south macros
# faces west. ovl's write data faces the east strip, because hist3's data
# pins fill the gap west of it and the global router overflowed there with
# both buses in it.
set column_x [expr {$analysis_x + [sram_width $dl_rx] + $::column_gap}]
set columns {{hist0 taps0} {hist1 taps1} {hist2 taps2} {hist3 taps3} {ovl fft_s}}
set column_index 0
foreach column $columns {
  lassign $column north_role south_role
  set north [dict get $srams $north_role]
  set south [dict get $srams $south_role]

  set north_top_edge $north_top
  place_sram $north $column_x [expr {$north_top_edge - [sram_width $north]}] 1 E S
  while {![straps_clear $north $met5_lines]} {
    set north_top_edge [expr {$north_top_edge - $::sram_track_pitch}]
    place_sram $north $column_x [expr {$north_top_edge - [sram_width $north]}] 1 E S
  }
  lappend met5_lines {*}[turned_straps $north]

  set south_top_edge [top_above [expr {$core_y0 + $::edge_strip + [sram_width $south]}]]
  place_sram $south $column_x [expr {$south_top_edge - [sram_width $south]}] 1 W N
  while {![straps_clear $south $met5_lines]} {
    set south_top_edge [expr {$south_top_edge + $::sram_track_pitch}]
    place_sram $south $column_x [expr {$south_top_edge - [sram_width $south]}] 1 W N
  }
  lappend met5_lines {*}[turned_straps $south]

  set column_width [expr {max([sram_height $north], [sram_height $south])}]
  set gap [expr {$column_index == 1 ? $::register_gap : $column_index == 3 ? $::synthesis_gap : $::column_gap}]
  set column_x [expr {$column_x + $column_width + $gap}]
  incr column_index
}

set east_room [expr {$core_x1 - ($column_x - $::column_gap)}]
if {$east_room < $::east_strip - 0.001} {
  error [format "east strip is %.2f um, %.2f um wanted: widen the core" $east_room $::east_strip]
}

# REPORT
foreach role [lsort [dict keys $srams]] {
  set inst [dict get $srams $role]
  set box [$inst getBBox]
  puts [format "SRAM %-7s %-6s x %8.3f y %8.3f top %8.3f  %s" $role [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box yMax] / double($dbu)}] [$inst getName]]
}
puts [format "Floorplan: channels %.2f um, east strip %.2f um, band %.2f um" \
  $channel $east_room [expr {($north_top - $turned_height) - $south_top}]]
