source $::env(FLOORPLAN_TARGETS)
source $::env(HOOK_DIR)/sram_query.tcl

# UNIT GUIDES
# Each unit in ::unit_guides is held to its boxes through global placement
# as a region, which release.tcl removes again after it. The boxes follow
# the placed SRAMs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set guide_vars [dict create]
dict for {role inst} [find_srams $block] {
  set box [$inst getBBox]
  dict set guide_vars ${role}_x0 [expr {[$box xMin] / double($dbu)}]
  dict set guide_vars ${role}_y0 [expr {[$box yMin] / double($dbu)}]
  dict set guide_vars ${role}_x1 [expr {[$box xMax] / double($dbu)}]
  dict set guide_vars ${role}_y1 [expr {[$box yMax] / double($dbu)}]
}
set band_y0 0.0
set band_y1 1e9
foreach column $::sram_columns {
  foreach entry [lrange $column 1 end] {
    lassign $entry role place
    if {$place eq "S"} {
      set band_y0 [expr {max($band_y0, [dict get $guide_vars ${role}_y1])}]
    } elseif {$place eq "N"} {
      set band_y1 [expr {min($band_y1, [dict get $guide_vars ${role}_y0])}]
    }
  }
}
set core [$block getCoreArea]
dict set guide_vars band_y0 $band_y0
dict set guide_vars band_y1 $band_y1
dict set guide_vars band_mid [expr {($band_y0 + $band_y1) / 2.0}]
dict set guide_vars core_x0 [expr {[$core xMin] / double($dbu)}]
dict set guide_vars core_y0 [expr {[$core yMin] / double($dbu)}]
dict set guide_vars core_x1 [expr {[$core xMax] / double($dbu)}]
dict set guide_vars core_y1 [expr {[$core yMax] / double($dbu)}]

proc guide_value {vars expression} {
  set expression [regsub -all {\m([a-z][a-z0-9_]*)\M(?!\s*\()} $expression {$\1}]
  dict with vars {
    return [expr $expression]
  }
}

# Members by hierarchy, whatever escapes the netlist gave the flat names.
# Cells already placed beside the SRAM pins stay out.
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^gen_lane\[(\d+)\]\.} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

set groups [dict create]
foreach guide $::unit_guides {
  lassign $guide unit boxes
  set region [odb::dbRegion_create $block "guide_$unit"]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    set coords {}
    foreach expression $box {
      lappend coords [expr {round([guide_value $guide_vars $expression] * $dbu)}]
    }
    lassign $coords x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
      error "guide of $unit: empty box $box"
    }
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0) / double($dbu) / $dbu}]
  }
  dict set groups $unit [list [odb::dbGroup_create $region "guide_$unit"] 0 0.0 $area]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] || [is_sram $inst]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  if {[dict exists $groups $unit]} {
    lassign [dict get $groups $unit] group count cells area
    $group addInst $inst
    set master [$inst getMaster]
    set cells [expr {$cells + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    dict set groups $unit [list $group [incr count] $cells $area]
  }
}
dict for {unit entry} $groups {
  lassign $entry group count cells area
  if {$count == 0} {
    error "guide of $unit: no cells"
  }
  puts [format "Guide %-12s %6d cells, %8.0f um2 of cells in %8.0f um2 of boxes (%.0f%%)" \
    $unit $count $cells $area [expr {100.0 * $cells / $area}]]
}
