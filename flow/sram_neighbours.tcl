source $::env(HOOK_DIR)/floorplan_targets.tcl
source $::env(HOOK_DIR)/sram_query.tcl
source $::env(HOOK_DIR)/sram_cells.tcl

# CAPTURE FLOPS AND ADDRESS DRIVERS
# The SRAM read data may carry only 27.6 fF and leaves after the falling
# edge, so each capture flop (with the enable mux ahead of it, if synthesis
# made one) is put in the rows right outside its data pin. The address and
# mask pins want a slew that only a driver close by gives, so a flop or
# buffer that drives nothing but this SRAM's pins is put beside them too.
# All of them stay fixed through global placement, which would otherwise
# pull them towards the logic in the band, and are released for legalization
# after it (release.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::sram_halo [expr {round($::macro_halo * $dbu)}]

# FREE SITES
# Row pieces by height, and the spans already taken in each, from the taps
# and anything else placed.
set ::free_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::free_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set ::taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [is_sram $inst]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Nearest free, site-aligned spot to (x, y) within reach, measured from the
# cell's centre. Rows are tried outwards from y until no nearer spot can be.
proc place_near {inst x y reach} {
  set width [[$inst getMaster] getWidth]
  set target [expr {$x - $width / 2}]
  set candidates {}
  dict for {row_y pieces} $::free_rows {
    lappend candidates [list [expr {abs($row_y + $::row_height / 2 - $y)}] $row_y]
  }
  set best ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate dy row_y
    if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
      break
    }
    set spans {}
    if {[dict exists $::taken $row_y]} {
      set spans [lsort -integer -index 0 [dict get $::taken $row_y]]
    }
    foreach piece [dict get $::free_rows $row_y] {
      lassign $piece row_x0 row_x1 site orient
      set start $row_x0
      foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
        set stop [expr {min([lindex $span 0], $row_x1)}]
        if {$stop - $start >= $width} {
          set first [expr {$row_x0 + int(ceil(double($start - $row_x0) / $site)) * $site}]
          set last [expr {$row_x0 + int(floor(double($stop - $width - $row_x0) / $site)) * $site}]
          set left [expr {$row_x0 + round(double($target - $row_x0) / $site) * $site}]
          set left [expr {max($first, min($last, $left))}]
          set cost [expr {abs($left - $target) + $dy}]
          if {$first <= $last && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $left $row_y $orient]
          }
        }
        set start [expr {max($start, [lindex $span 1])}]
        if {$start >= $row_x1} {
          break
        }
      }
    }
  }
  if {$best eq "" || [lindex $best 0] > $reach} {
    return 0
  }
  lassign $best cost left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  dict lappend ::taken $row_y [list $left [expr {$left + $width}]]
  return 1
}

# Target just outside the macro face that carries the pin.
proc outside_pin {sram iterm} {
  lassign [pin_center $iterm] x y
  set box [$sram getBBox]
  set margin [expr {$::sram_halo + $::row_height}]
  switch [pin_side $sram [[$iterm getMTerm] getName]] {
    N {set y [expr {[$box yMax] + $margin}]}
    S {set y [expr {[$box yMin] - $margin}]}
    E {set x [expr {[$box xMax] + $margin}]}
    W {set x [expr {[$box xMin] - $margin}]}
  }
  return [list $x $y]
}

# PLACE
set capture_reach [expr {round(($::capture_distance - $::macro_halo - 10.0) * $dbu)}]
set driver_reach [expr {round(($::driver_distance - $::macro_halo - 10.0) * $dbu)}]
set placed 0
set shared 0
set missed {}
dict for {role sram} [find_srams $block] {
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^dout[01]} $pin]} {
      set cells [capture_cells $iterm]
      set reach $capture_reach
    } elseif {[regexp {^(addr[01]|wmask0)} $pin]} {
      set cells [pin_driver $iterm]
      set reach $driver_reach
      if {$cells eq ""} {
        if {[$iterm getNet] ne "NULL"} {
          incr shared
        }
        continue
      }
    } else {
      continue
    }
    lassign [outside_pin $sram $iterm] x y
    foreach cell $cells {
      if {[$cell isPlaced]} {
        continue
      }
      if {[place_near $cell $x $y $reach]} {
        incr placed
      } else {
        lappend missed "[$cell getName] ($role $pin)"
      }
    }
  }
}

puts "SRAM neighbours: $placed cells placed beside their pins, $shared address or mask pins with a shared driver left to the placer"
if {[llength $missed] > 0} {
  error "SRAM neighbours: no room within reach for [llength $missed] cells, first [lindex $missed 0]"
}
