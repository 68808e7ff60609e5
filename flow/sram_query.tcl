# SRAM LOOKUP
# The macros are found by master and by the wrapper's place in the hierarchy,
# whatever separator and escapes the netlist gave the flat names.
proc sram_role {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {u_(dl_rx|dl_ref|coef|fft_a|ovl|fft_s)[./]u_macro$} $name -> unit]} {
    return $unit
  }
  if {[regexp {gen_lane\W*(\d+)\W.*u_(hist|taps)[./]u_macro$} $name -> lane unit]} {
    return $unit$lane
  }
  return ""
}

proc is_sram {inst} {
  return [string match sky130_sram_* [[$inst getMaster] getName]]
}

# The roles that the floorplan targets place, column by column.
proc sram_roles {} {
  if {![info exists ::sram_columns]} {
    source $::env(FLOORPLAN_TARGETS)
  }
  set roles {}
  foreach column $::sram_columns {
    foreach entry [lrange $column 1 end] {
      lappend roles [lindex $entry 0]
    }
  }
  return $roles
}

proc find_srams {block} {
  set srams [dict create]
  foreach inst [$block getInsts] {
    if {![is_sram $inst]} {
      continue
    }
    set role [sram_role [$inst getName]]
    if {$role eq ""} {
      error "SRAM [$inst getName] has no place in the floorplan"
    }
    if {[dict exists $srams $role]} {
      error "two SRAMs for $role: [$inst getName] and [[dict get $srams $role] getName]"
    }
    dict set srams $role $inst
  }
  set wanted [sram_roles]
  foreach role $wanted {
    if {![dict exists $srams $role]} {
      error "no SRAM found for $role"
    }
  }
  if {[dict size $srams] != [llength $wanted]} {
    error "[dict size $srams] SRAMs found, [llength $wanted] expected"
  }
  return $srams
}

# SIZES IN MICRONS
proc sram_width {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

proc sram_height {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

proc is_turned {inst} {
  return [expr {[lsearch {R90 R270 MXR90 MYR90} [$inst getOrient]] >= 0}]
}

# PIN SIDES
# The edge of the placed macro nearest to the pin's shapes: N, S, E or W.
proc pin_side {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  set pin_box [$iterm getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set distances [list \
    N [expr {[$box yMax] - $y}] \
    S [expr {$y - [$box yMin]}] \
    E [expr {[$box xMax] - $x}] \
    W [expr {$x - [$box xMin]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SUPPLY BARS
# The met4 supply bars of a turned SRAM run east-west, a VSS and a VDD bar
# 1.8 um apart along each short edge. The grid builder keeps met5 straps
# 5 um apart, centre to centre, so one strap per net is laid: VDD over the
# inner bar of the bottom edge and VSS over the outer bar of the top edge.
# The macro's own ring joins the bars of each net. Returns net and centre
# line in database units, from the LEF's shapes.
proc turned_straps {inst} {
  set box [$inst getBBox]
  set straps {}
  foreach pin {vccd1 vssd1} {
    set best ""
    foreach geometry [[$inst findITerm $pin] getGeometries] {
      lassign $geometry layer bar
      if {[$layer getName] ne "met4" || [$bar dx] <= [$bar dy]} {
        continue
      }
      set centre [expr {([$bar yMin] + [$bar yMax]) / 2}]
      set distance [expr {$pin eq "vccd1" ? $centre - [$box yMin] : [$box yMax] - $centre}]
      if {$best eq "" || $distance < $best_distance} {
        set best $centre
        set best_distance $distance
      }
    }
    lappend straps [list [expr {$pin eq "vccd1" ? "VDD" : "VSS"}] $best]
  }
  return $straps
}
