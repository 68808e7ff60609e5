source $::env(FLOORPLAN_TARGETS)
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

# END STRIPS
# A macro at a column end whose second port is used has that port's
# control pins on the short edge facing the core edge, so it stands far
# enough in for a row of pin drivers. Single-port macros only need ties
# there and stand flush with the edge.
proc end_strip {role} {
  if {$role in $::single_port_roles} {
    return $::edge_strip
  }
  return $::driver_strip
}

proc placed_width {inst place} {
  return [expr {$place eq "M" ? [sram_width $inst] : [sram_height $inst]}]
}

proc placed_height {inst place} {
  return [expr {$place eq "M" ? [sram_height $inst] : [sram_width $inst]}]
}

proc place_in_column {inst x top place data control} {
  if {$place eq "M"} {
    place_sram $inst $x [expr {$top - [sram_height $inst]}] 0 $data $control
  } else {
    place_sram $inst $x [expr {$top - [sram_width $inst]}] 1 $data $control
  }
}

set srams [find_srams $block]
set ::srams $srams
set met5_lines {}

# COLUMN POSITIONS
# The turned macros set each column's width. The die edges face only
# single-port macros, flush with the core edge, and the unused sides of
# their ports, so no strip behind an end column holds logic that must come
# back through a channel. The unturned middle macro of an end column turns
# both data buses to the channels above and below it, stands in from the
# core edge for rows beside its second port's control pins, and reaches
# into the gap beside its column.
set column_x $core_x0
if {[info exists ::west_strip]} {
  set column_x [expr {$column_x + $::west_strip}]
}
set column_index 0
set entries {}
foreach column $::sram_columns {
  set align [lindex $column 0]
  set column_width 0.0
  foreach entry [lrange $column 1 end] {
    lassign $entry role place
    if {$place ne "M"} {
      set column_width [expr {max($column_width, [placed_width [dict get $srams $role] $place])}]
    }
  }
  foreach entry [lrange $column 1 end] {
    lassign $entry role place
    set inst [dict get $srams $role]
    set inset [expr {$place eq "M" ? $::middle_inset : 0.0}]
    if {$align eq "W"} {
      set x [expr {$column_x + $inset}]
    } else {
      set x [expr {$column_x + $column_width - [placed_width $inst $place] - $inset}]
    }
    set rank [expr {$place eq "M" ? 2 : [placed_height $inst $place] > 600.0 ? 0 : 1}]
    lappend entries [list $rank $column_index $x {*}$entry]
  }
  set column_x [expr {$column_x + $column_width}]
  if {$column_index < [llength $::column_gaps]} {
    set column_x [expr {$column_x + [lindex $::column_gaps $column_index]}]
  }
  incr column_index
}
set east_room [expr {$core_x1 - $column_x}]
if {$east_room < -0.001} {
  error [format "the columns overrun the core by %.2f um: widen it" [expr {-$east_room}]]
}

# HEIGHTS
# The tall macros at the column ends are placed first, then the short ones
# at the ends, then the middle ones centred between them. The middle ones
# leave the 6.9 um lines, because their channels need every micron. A
# turned macro whose met5 straps would meet an earlier one's steps away
# from the core edge, or either way in the middle of a column.
set ends {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
  lassign $entry rank index x role place data control
  set inst [dict get $srams $role]
  set height [placed_height $inst $place]
  switch $place {
    N {
      set top [top_below [expr {$core_y1 - [end_strip $role]}]]
      set step [expr {-$::sram_track_pitch}]
    }
    S {
      set top [top_above [expr {$core_y0 + [end_strip $role] + $height}]]
      set step $::sram_track_pitch
    }
    M {
      set centre [expr {([dict get $ends $index N] + [dict get $ends $index S]) / 2.0}]
      set top [expr {round(($centre + $height / 2.0) / 0.01) * 0.01}]
      set step $::sram_track_pitch
    }
  }
  set tries [expr {$place eq "M" ? {0 -1 1 -2 2 -3 3} : {0 1 2 3 4 5 6}}]
  set start $top
  foreach try $tries {
    set top [expr {$start + $try * $step}]
    place_in_column $inst $x $top $place $data $control
    if {![is_turned $inst] || [straps_clear $inst $met5_lines]} {
      break
    }
  }
  if {[is_turned $inst]} {
    if {![straps_clear $inst $met5_lines]} {
      error "no place in its column clears the met5 straps of $role"
    }
    lappend met5_lines {*}[turned_straps $inst]
  }
  set box [$inst getBBox]
  dict set ends $index $place [expr {$place eq "N" ? [$box yMin] / double($dbu) : [$box yMax] / double($dbu)}]
  if {$top != $start} {
    puts [format "%s moved %.2f um to clear the met5 straps" $role [expr {$top - $start}]]
  }
}

# CHANNELS OF THE END COLUMNS
set channels {}
foreach column $::sram_columns {
  set roles [lmap entry [lrange $column 1 end] {lindex $entry 0}]
  if {[llength $roles] < 3} {
    continue
  }
  set sorted [lsort -command {apply {{a b} {
    expr {[[[dict get $::srams $b] getBBox] yMin] - [[[dict get $::srams $a] getBBox] yMin]}}}} $roles]
  foreach upper [lrange $sorted 0 end-1] lower [lrange $sorted 1 end] {
    set height [expr {([[[dict get $srams $upper] getBBox] yMin] - [[[dict get $srams $lower] getBBox] yMax]) / double($dbu)}]
    if {$height < $::min_channel} {
      error [format "channel between %s and %s is %.2f um, %.2f um wanted" $upper $lower $height $::min_channel]
    }
    lappend channels [format "%s/%s %.2f um" $upper $lower $height]
  }
}

# KEEP-OUTS
# Every SRAM face towards a gap, a channel or the core edge keeps global
# placement out of a strip as wide as a data bus needs at the gap mouths,
# because every SRAM bus and every wire between the columns passes there.
# Faces towards the band keep only the rows' halo, which is room enough for
# their control pins. The keep-outs are soft, so that legalization and
# repair may still use them; the flow's macro step adds none of its own.
set band_faces {N S S N M none}
set depth [expr {round($::routing_reserve * $dbu)}]
set keepouts 0
foreach entry $entries {
  lassign $entry rank index x role place
  set box [[dict get $srams $role] getBBox]
  foreach side {N S E W} {
    if {$side eq [dict get $band_faces $place]} {
      continue
    }
    switch $side {
      N {set rect [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]}
      S {set rect [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]}
      E {set rect [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]}
      W {set rect [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]}
    }
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
      [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
      incr keepouts
    }
  }
}

# REPORT
foreach role [lsort [dict keys $srams]] {
  set inst [dict get $srams $role]
  set box [$inst getBBox]
  puts [format "SRAM %-7s %-6s x %8.3f y %8.3f top %8.3f  %s" $role [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box yMax] / double($dbu)}] [$inst getName]]
}
puts "Floorplan: channels [join $channels {, }]; $keepouts keep-outs of $::routing_reserve um"
