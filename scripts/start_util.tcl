source $::env(FLOORPLAN_TARGETS)
source $::env(HOOK_DIR)/sram_query.tcl

# STARTING UTILIZATION
# Standard-cell area over the core less the SRAMs and their keep-outs.
# Given the synthesized netlist, the flops are counted as their scan twins
# and the 3:2 outline that gives the target is worked out, no narrower than
# the SRAM columns. Given a floorplan DEF, the cells are counted as placed.
# Either way the outline in config.mk is held to the target.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
if {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
  read_def $::env(LAYOUT_DEF)
  set source "floorplan [file tail $::env(LAYOUT_DEF)]"
} else {
  read_verilog $::env(LAYOUT_NETLIST)
  link_design longyan_ec
  set source "netlist [file tail $::env(LAYOUT_NETLIST)]"
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CELL AND MACRO AREA
set cell_area 0.0
set scan_area 0.0
set spare_area 0.0
set macro_sizes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_sram $inst]} {
    lappend macro_sizes [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [area_um2 $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[regexp {^(sky130_fd_sc_hd__)(e?)(df[a-z]+)_(\d+)$} [$master getName] -> prefix enable family drive]} {
    set twin_family [expr {$enable eq "e" ? "sedf[string range $family 2 end]" : "s$family"}]
    foreach size [list $drive 1 2 4] {
      set twin [$db findMaster $prefix${twin_family}_$size]
      if {$twin ne "NULL"} {
        set scan_area [expr {$scan_area + [area_um2 $twin] - [area_um2 $master]}]
        break
      }
    }
  }
}

# The roles come from the targets' columns, so a macro too many or too few
# stops the script here.
set srams [find_srams $block]

set total_cells [expr {$cell_area + $scan_area}]

set macro_area 0.0
set keepout_estimate 0.0
foreach size $macro_sizes {
  lassign $size width height
  set macro_area [expr {$macro_area + $width * $height}]
  set keepout_estimate [expr {$keepout_estimate + ($width + 2 * $::macro_halo) * ($height + 2 * $::macro_halo) - $width * $height}]
}

# OUTLINE FROM config.mk
set config [read [open $::env(LAYOUT_CONFIG)]]
regexp -line {^export DIE_AREA = (.*)$} $config -> die_area
regexp -line {^export CORE_AREA = (.*)$} $config -> core_area
lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_total [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Keep-outs as placed: the union of the haloed SRAMs within the core, less
# the SRAMs. Before placement the rings are taken whole.
set keepout $keepout_estimate
if {[string match floorplan* $source]} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[is_sram $inst]} {
      set box [$inst getBBox]
      lappend boxes [list \
        [expr {max($core_x0, [$box xMin] / double($dbu) - $::macro_halo)}] \
        [expr {max($core_y0, [$box yMin] / double($dbu) - $::macro_halo)}] \
        [expr {min($core_x1, [$box xMax] / double($dbu) + $::macro_halo)}] \
        [expr {min($core_y1, [$box yMax] / double($dbu) + $::macro_halo)}]]
    }
  }
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set union 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0.0
    set reach -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$high > $reach} {
        set covered [expr {$covered + $high - max($low, $reach)}]
        set reach $high
      }
    }
    set union [expr {$union + $covered * ($right - $left)}]
  }
  set keepout [expr {$union - $macro_area}]
}

set free [expr {$core_total - $macro_area - $keepout}]
set utilization [expr {$total_cells / $free}]

# OUTLINE FOR THE TARGET
# Each column is as wide as its widest turned macro's short side. A middle
# macro stands unturned and may reach into the gap beside its column.
if {[llength $::column_gaps] != [llength $::sram_columns] - 1} {
  error "[llength $::column_gaps] column gaps given for [llength $::sram_columns] columns"
}
set column_width [tcl::mathop::+ {*}$::column_gaps]
foreach column $::sram_columns {
  set widest 0.0
  foreach entry [lrange $column 1 end] {
    lassign $entry role place
    if {$place ne "M"} {
      set widest [expr {max($widest, [sram_height [dict get $srams $role]])}]
    }
  }
  set column_width [expr {$column_width + $widest}]
}
set needed_core [expr {$total_cells / $::target_utilization + $macro_area + $keepout_estimate}]
set width [expr {max(sqrt($needed_core * $::aspect_ratio), $column_width)}]
set site 0.46
set row 2.72
set width [expr {ceil($width / $site) * $site}]
set height [expr {round($width / $::aspect_ratio / $row) * $row}]
set margin_x 5.52
set margin_y 5.44

puts [format "Cells (%s): %.0f um2, of which %.0f um2 from the scan swap" $source $total_cells $scan_area]
puts [format "SRAMs: %.0f um2, keep-outs %.0f um2" $macro_area $keepout]
puts [format "Core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um (%.3f mm2, %.3f:1)" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {$core_total / 1e6}] \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0) / 1e6}] [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]]
puts [format "Starting utilization: %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $::target_utilization}]]
# Spare cells serve no function of this revision, so the target's figure
# leaves them out. They exist from the first placement on.
if {$spare_area > 0} {
  puts [format "Spare cells: %.0f um2, starting utilization with them %.1f%%" \
    $spare_area [expr {100 * ($total_cells + $spare_area) / $free}]]
}
puts [format "Outline for the target: core %.2f x %.2f um (columns need %.2f um of width)" $width $height $column_width]
puts [format "  export DIE_AREA = 0 0 %.2f %.2f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
puts [format "  export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

set util_failures {}
if {abs($utilization - $::target_utilization) > $::utilization_tolerance} {
  lappend util_failures [format "starting utilization %.1f%% is off the %.0f%% target by more than %.0f points" \
    [expr {100 * $utilization}] [expr {100 * $::target_utilization}] [expr {100 * $::utilization_tolerance}]]
}
set outline_failures {}
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
if {$die_area > $::max_die_area_um2} {
  lappend outline_failures [format "die of %.3f mm2 is over %.2f mm2" [expr {$die_area / 1e6}] [expr {$::max_die_area_um2 / 1e6}]]
}
if {$core_x1 - $core_x0 < $column_width - 0.005} {
  lappend outline_failures [format "core is %.2f um wide, the columns need %.2f um" [expr {$core_x1 - $core_x0}] $column_width]
}
if {abs(($die_x1 - $die_x0) / ($die_y1 - $die_y0) - $::aspect_ratio) > 0.01 * $::aspect_ratio} {
  lappend outline_failures "die is not 3:2"
}

# Utilization and outline are reported apart, so that each can stand open alone
foreach {name failures} [list util $util_failures outline $outline_failures] {
  if {[llength $failures] == 0} {
    puts "PASS $name"
  }
  foreach failure $failures {
    puts "FAIL $name: $failure"
  }
}
if {[llength $util_failures] + [llength $outline_failures] > 0} {
  exit 1
}
