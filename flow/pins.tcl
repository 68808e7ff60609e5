source $::env(HOOK_DIR)/sram_query.tcl

# PIN REGIONS
# Regions follow the placed SRAMs: the streams and clk enter the west edge
# through the channel between coef and fft_a, the output leaves the east
# edge level with the band, the register port comes down the north edge
# over the gap between lanes 1 and 2, and reset and scan pins come up the
# south edge through the gaps of the south row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams [find_srams $block]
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

# WEST
set channel_bottom [lindex [box_um [dict get $srams fft_a]] 3]
set channel_top [lindex [box_um [dict get $srams coef]] 1]
set_io_pin_constraint -pin_names [concat clk [ports rx_*] [ports ref_*]] \
  -region left:[expr {$channel_bottom + 5}]-[expr {$channel_top - 5}]

# EAST
set band_bottom [lindex [box_um [dict get $srams taps3]] 3]
set band_top [lindex [box_um [dict get $srams hist3]] 1]
set_io_pin_constraint -pin_names [ports tx_*] \
  -region right:[expr {$band_bottom + 5}]-[expr {$band_top - 5}]

# NORTH
set gap_west [lindex [box_um [dict get $srams hist1]] 2]
set gap_east [lindex [box_um [dict get $srams hist2]] 0]
set_io_pin_constraint -pin_names [concat aclk [ports s_axi_*]] -region top:$gap_west-$gap_east

# SOUTH
# Gaps of the south row, the strips at both ends included.
set south {}
foreach role {dl_ref taps0 taps1 taps2 taps3 fft_s} {
  lappend south [box_um [dict get $srams $role]]
}
set gaps {}
set west [expr {[$core xMin] / double($dbu)}]
foreach box [lsort -real -index 0 $south] {
  if {[lindex $box 0] - $west >= 20.0} {
    lappend gaps [list $west [lindex $box 0]]
  }
  set west [lindex $box 2]
}
lappend gaps [list $west [expr {[$core xMax] / double($dbu)}]]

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
