source $::env(FLOORPLAN_TARGETS)
source $::env(HOOK_DIR)/sram_query.tcl

# PIN REGIONS
# Regions follow the placed SRAMs, as the targets name them: the streams
# and clk enter the west edge, the output leaves the east edge, the register
# port comes down the north edge, and reset and scan pins come up the south
# edge through the gaps of the south row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::srams [find_srams $block]
set srams $::srams
set core [$block getCoreArea]

proc box_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# CHANNELS AND GAPS
# A channel region reaches 12 um past the channel's ends, so that the pins
# can stand two tracks apart and jog into the channel in the edge strip. A
# gap region spans the gap between the two macros.
proc channel {upper lower} {
  set top [lindex [box_um [dict get $::srams $upper]] 1]
  set bottom [lindex [box_um [dict get $::srams $lower]] 3]
  return [list [expr {$bottom - 12}] [expr {$top + 12}]]
}

proc gap {west east} {
  return [list [lindex [box_um [dict get $::srams $west]] 2] [lindex [box_um [dict get $::srams $east]] 0]]
}

foreach region $::pin_regions {
  lassign $region side patterns kind first second
  set names {}
  foreach pattern $patterns {
    lappend names {*}[ports $pattern]
  }
  lassign [$kind $first $second] low high
  set_io_pin_constraint -pin_names $names -region $side:$low-$high
}

# SOUTH
# Gaps of the south row, the strips at both ends included.
set south {}
foreach column $::sram_columns {
  foreach entry [lrange $column 1 end] {
    if {[lindex $entry 1] eq "S"} {
      lappend south [box_um [dict get $srams [lindex $entry 0]]]
    }
  }
}
set gaps {}
set west [expr {[$core xMin] / double($dbu)}]
foreach box [lsort -real -index 0 $south] {
  if {[lindex $box 0] - $west >= 20.0} {
    lappend gaps [list $west [lindex $box 0]]
  }
  set west [lindex $box 2]
}
if {[$core xMax] / double($dbu) - $west >= 20.0} {
  lappend gaps [list $west [expr {[$core xMax] / double($dbu)}]]
}

proc nearest_gap {gaps x} {
  set best ""
  foreach gap $gaps {
    set distance [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2.0 - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $gap
      set best_distance $distance
    }
  }
  return $best
}

lassign [gap {*}$::reset_gap] gap_west gap_east
set register_gap [nearest_gap $gaps [expr {($gap_west + $gap_east) / 2.0}]]
set_io_pin_constraint -pin_names {rst_n aresetn scan_en scan_mode} \
  -region bottom:[lindex $register_gap 0]-[lindex $register_gap 1]

# Each scan port goes to the gap nearest the end of its chain.
foreach name [concat [ports scan_in*] [ports scan_out*]] {
  set net [[$block findBTerm $name] getNet]
  set x ""
  foreach iterm [$net getITerms] {
    set x [expr {[lindex [[$iterm getInst] getLocation] 0] / double($dbu)}]
    break
  }
  if {$x eq ""} {
    set gap $register_gap
  } else {
    set gap [nearest_gap $gaps $x]
  }
  set_io_pin_constraint -pin_names $name -region bottom:[lindex $gap 0]-[lindex $gap 1]
}
