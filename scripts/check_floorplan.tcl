source $::env(FLOORPLAN_TARGETS)
source $::env(HOOK_DIR)/sram_query.tcl
source $::env(HOOK_DIR)/sram_cells.tcl

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# SRAM LOOKUP
# A set of macros that differs from the targets' roles is a finding of the
# orientation check. The other checks go on with the SRAMs whose role is
# known.
set lookup_problem ""
if {[catch {find_srams $block} srams]} {
  set lookup_problem $srams
  set srams [dict create]
  foreach inst [$block getInsts] {
    if {[is_sram $inst] && [sram_role [$inst getName]] ne ""} {
      dict set srams [sram_role [$inst getName]] $inst
    }
  }
}

proc report {name problems {summary ""}} {
  if {[llength $problems] == 0} {
    puts "PASS $name$summary"
    return
  }
  incr ::failures
  puts "FAIL $name: [llength $problems] problems"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# MACRO ORIENTATION AND PIN SIDES
# Turned at the column ends and unturned in the middle, with port 0's write
# data (din0) and control (csb0) on the sides that the columns list.
set problems {}
if {$lookup_problem ne ""} {
  lappend problems $lookup_problem
}
set listed {}
foreach column $::sram_columns {
  if {[lindex $column 0] ni {W E}} {
    lappend problems "column {$column} aligns to [lindex $column 0], W or E wanted"
  }
  foreach entry [lrange $column 1 end] {
    lassign $entry role place data control
    if {![dict exists $srams $role]} {
      lappend problems "the columns list $role, which has no SRAM"
      continue
    }
    if {$role in $listed} {
      lappend problems "$role stands in the columns twice"
    }
    lappend listed $role
    if {$place ni {N M S}} {
      lappend problems "$role has place $place, N, M or S wanted"
      continue
    }
    set inst [dict get $srams $role]
    set turned [expr {$place ne "M"}]
    if {[is_turned $inst] != $turned} {
      lappend problems "$role is [$inst getOrient], [expr {$turned ? {turned} : {unturned}}] wanted"
    }
    if {[pin_side $inst din0\[0\]] ne $data || [pin_side $inst csb0] ne $control} {
      lappend problems "$role has din0 on [pin_side $inst din0\[0\]] and csb0 on [pin_side $inst csb0], $data and $control wanted"
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      lappend problems "$role is not fixed"
    }
  }
}
dict for {role inst} $srams {
  if {$role ni $listed} {
    lappend problems "$role stands in no column"
  }
}
report "macro orientation" $problems

# SRAM POSITIONS
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set pitch $::sram_track_pitch
set problems {}
set channels {}
set extents {}
set middles {}
if {[llength $::column_gaps] != [llength $::sram_columns] - 1} {
  lappend problems "[llength $::column_gaps] column gaps given for [llength $::sram_columns] columns"
}

# Column extents come from the turned macros only. The unturned middle
# macros reach into the gaps beside them.
set index 0
foreach column $::sram_columns {
  set align [lindex $column 0]
  set west ""
  set east ""
  set placed {}
  foreach entry [lrange $column 1 end] {
    lassign $entry role place
    if {![dict exists $srams $role] || $place ni {N M S}} {
      continue
    }
    lappend placed $entry
    if {$place ne "M"} {
      lassign [box_um [dict get $srams $role]] x0 y0 x1 y1
      set west [expr {$west eq "" ? $x0 : min($west, $x0)}]
      set east [expr {$east eq "" ? $x1 : max($east, $x1)}]
    }
  }
  if {$west eq ""} {
    lappend problems "column $index has no turned SRAM"
    incr index
    continue
  }
  dict set extents $index [list $west $east]

  # Gap to the column west of this one
  if {$index > 0 && [dict exists $extents [expr {$index - 1}]]} {
    set previous_east [lindex [dict get $extents [expr {$index - 1}]] 1]
    set gap [expr {$west - $previous_east}]
    set wanted [lindex $::column_gaps [expr {$index - 1}]]
    if {$gap <= 0} {
      lappend problems [format "column %d is not east of column %d (gap %.2f um)" $index [expr {$index - 1}] $gap]
    } elseif {$wanted eq "" || abs($gap - $wanted) > 0.01} {
      lappend problems [format "gap west of column %d is %.2f um, %s wanted" $index $gap $wanted]
    }
  }

  foreach entry $placed {
    lassign $entry role place
    lassign [box_um [dict get $srams $role]] x0 y0 x1 y1
    if {$place eq "M"} {
      lappend middles $entry $index $align
      continue
    }

    # Turned macros on the 6.9 um lines, aligned and near their end strip
    set offset [expr {fmod($y1 - $::sram_top_offset, $pitch)}]
    if {$offset > 0.05 && $offset < $pitch - 0.05} {
      lappend problems "$role top edge $y1 is [format %.2f $offset] um off a 6.9 um line plus 0.8"
    }
    if {($align eq "W" && abs($x0 - $west) > 0.01) || ($align eq "E" && abs($x1 - $east) > 0.01)} {
      lappend problems "$role is not aligned to the $align side of column $index"
    }
    set strip [expr {$role in $::single_port_roles ? $::edge_strip : $::driver_strip}]
    if {$place eq "N"} {
      set first [expr {floor(($core_y1 - $strip - $::sram_top_offset) / $pitch) * $pitch + $::sram_top_offset}]
      set steps [expr {($first - $y1) / $pitch}]
    } else {
      set first [expr {ceil(($core_y0 + $strip + $y1 - $y0 - $::sram_top_offset) / $pitch) * $pitch + $::sram_top_offset}]
      set steps [expr {($y1 - $first) / $pitch}]
    }
    if {$steps < -0.01 / $pitch || $steps > 6 + 0.01 / $pitch} {
      lappend problems [format "%s top %.2f is %.1f pitches from its first place %.2f by the %s core edge, 0 to 6 wanted" \
        $role $y1 $steps $first $place]
    }
  }

  # North to south, with channels between three macros
  set order {}
  foreach place {N M S} {
    foreach entry $placed {
      if {[lindex $entry 1] eq $place} {
        lappend order [lindex $entry 0]
      }
    }
  }
  foreach upper [lrange $order 0 end-1] lower [lrange $order 1 end] {
    set height [expr {[lindex [box_um [dict get $srams $upper]] 1] - [lindex [box_um [dict get $srams $lower]] 3]}]
    if {[llength $order] >= 3} {
      lappend channels [format "%s/%s %.2f" $upper $lower $height]
      if {$height < $::min_channel} {
        lappend problems [format "channel between %s and %s is %.2f um, %.2f wanted" $upper $lower $height $::min_channel]
      }
    } elseif {$height < 0} {
      lappend problems "$upper and $lower overlap or stand in the wrong order"
    }
  }
  incr index
}

# Middle macros are inset from their column's aligned side, as placed. At
# the east end that side falls short of the core edge by the rounding of
# the outline to sites.
set insets {}
foreach {entry index align} $middles {
  set role [lindex $entry 0]
  lassign [box_um [dict get $srams $role]] x0 y0 x1 y1
  if {![dict exists $extents $index]} {
    continue
  }
  lassign [dict get $extents $index] west east
  set inset [expr {$align eq "W" ? $x0 - $west : $east - $x1}]
  set from_core [expr {$align eq "W" ? $x0 - $core_x0 : $core_x1 - $x1}]
  lappend insets [format "%s %.2f" $role $from_core]
  if {abs($inset - $::middle_inset) > 0.01} {
    lappend problems [format "%s stands %.2f um in from the %s side of column %d, %.2f wanted" $role $inset $align $index $::middle_inset]
  }
}

dict for {role inst} $srams {
  lassign [box_um $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 - 0.005 || $y0 < $core_y0 - 0.005 || $x1 > $core_x1 + 0.005 || $y1 > $core_y1 + 0.005} {
    lappend problems "$role ($x0, $y0, $x1, $y1) is outside the core"
  }
}
set east_room 0.0
if {[dict size $extents] > 0} {
  set east_room [expr {$core_x1 - [lindex [dict get $extents [lindex [dict keys $extents] end]] 1]}]
}
set summary {}
if {[llength $channels] > 0} {
  lappend summary "channels [join $channels {, }] um"
}
if {[llength $insets] > 0} {
  lappend summary "middles from the core edge [join $insets {, }] um"
}
lappend summary [format "east room %.2f um" $east_room]
report "SRAM positions" $problems " ([join $summary {; }])"

# KEEP-OUTS
# No row and no standard cell within the halo of an SRAM.
set haloed {}
dict for {role inst} $srams {
  set box [$inst getBBox]
  set halo [expr {round($::macro_halo * $dbu) - 5}]
  lappend haloed [list $role [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc in_keepout {box} {
  foreach keepout $::haloed {
    lassign $keepout role x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return $role
    }
  }
  return ""
}
set problems {}
foreach row [$block getRows] {
  set role [in_keepout [$row getBBox]]
  if {$role ne ""} {
    lappend problems "row [$row getName] reaches into the keep-out of $role"
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {[is_sram $inst] || ![$inst isPlaced]} {
    continue
  }
  incr cells
  set role [in_keepout [$inst getBBox]]
  if {$role ne ""} {
    lappend problems "[$inst getName] lies in the keep-out of $role"
  }
}
report "keep-outs" $problems " ($::macro_halo um around each SRAM, $cells cells)"

# PIN SIDES
# The regions that the pin placement was given, from the targets: a channel
# region reaches 12 um past the channel's ends, a gap region spans the gap
# between its two macros. Reset and scan control stand in the gap of the
# south row nearest the middle of the reset gap, and the scan ports in any
# gap of that row.
proc channel_span {upper lower} {
  set top [lindex [box_um [dict get $::srams $upper]] 1]
  set bottom [lindex [box_um [dict get $::srams $lower]] 3]
  return [list [expr {$bottom - 12}] [expr {$top + 12}]]
}
proc gap_span {west east} {
  return [list [lindex [box_um [dict get $::srams $west]] 2] [lindex [box_um [dict get $::srams $east]] 0]]
}
proc within {value span} {
  return [expr {$value >= [lindex $span 0] - 0.005 && $value <= [lindex $span 1] + 0.005}]
}
set ::srams $srams
set problems {}
set regions {}
set edges {left W right E top N bottom S}
foreach region $::pin_regions {
  lassign $region side patterns kind first second
  if {![dict exists $edges $side]} {
    lappend problems "pin region {$region} is on side $side, left, right, top or bottom wanted"
    continue
  }
  if {![dict exists $srams $first] || ![dict exists $srams $second]} {
    lappend problems "pin region {$region} names an SRAM that is not placed"
    continue
  }
  switch $kind {
    channel {
      lappend regions $patterns [dict get $edges $side] [channel_span $first $second] "$first/$second channel"
    }
    gap {
      lappend regions $patterns [dict get $edges $side] [gap_span $first $second] "gap between $first and $second"
    }
    default {
      lappend problems "pin region {$region} is a $kind, channel or gap wanted"
    }
  }
}

# Gaps of the south row, the strips at both ends included
set south_boxes {}
foreach column $::sram_columns {
  foreach entry [lrange $column 1 end] {
    lassign $entry role place
    if {$place eq "S" && [dict exists $srams $role]} {
      lappend south_boxes [box_um [dict get $srams $role]]
    }
  }
}
set south_gaps {}
set west $core_x0
foreach box [lsort -real -index 0 $south_boxes] {
  if {[lindex $box 0] - $west >= 20.0} {
    lappend south_gaps [list $west [lindex $box 0]]
  }
  set west [lindex $box 2]
}
if {$core_x1 - $west >= 20.0} {
  lappend south_gaps [list $west $core_x1]
}
set reset_span {}
if {[llength $::reset_gap] != 2 || ![dict exists $srams [lindex $::reset_gap 0]] || ![dict exists $srams [lindex $::reset_gap 1]]} {
  lappend problems "reset gap {$::reset_gap} does not name two placed SRAMs"
} else {
  lassign [gap_span {*}$::reset_gap] gap_west gap_east
  set middle [expr {($gap_west + $gap_east) / 2.0}]
  foreach gap $south_gaps {
    set distance [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2.0 - $middle)}]
    if {$reset_span eq "" || $distance < $reset_distance} {
      set reset_span $gap
      set reset_distance $distance
    }
  }
}
lappend regions {rst_n aresetn scan_en scan_mode} S $reset_span "south gap nearest the gap between [join $::reset_gap { and }]"
lappend regions {scan_in* scan_out*} S {} "gaps of the south row"

set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend problems "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [expr {[$box xMin] <= [$die xMin] ? "W" : [$box xMax] >= [$die xMax] ? "E" : [$box yMax] >= [$die yMax] ? "N" : [$box yMin] <= [$die yMin] ? "S" : "inside"}]
  set matches {}
  foreach {patterns side span label} $regions {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend matches $side $span $label
        break
      }
    }
  }
  if {[llength $matches] == 0} {
    lappend problems "$name has no side in the plan"
    continue
  }
  if {[llength $matches] > 3} {
    lappend problems "$name falls in more than one region: [join [lmap {side span label} $matches {set label}] {, }]"
    continue
  }
  lassign $matches side span label
  if {$side eq "S" && $span eq ""} {
    set inside 0
    foreach gap $south_gaps {
      if {[within $x $gap]} {
        set inside 1
      }
    }
  } else {
    set inside [within [expr {$side in {W E} ? $y : $x}] $span]
  }
  if {$edge ne $side || !$inside} {
    lappend problems [format "%s at %s (%s, %s), %s in the %s wanted" $name $edge $x $y $side $label]
  }
}
report "pin sides" $problems " ([llength [$block getBTerms]] ports)"

# ROUTING LAYERS
# A derivative's settings include the four-lane ones from the same folder,
# and the last setting of a variable wins, as in make.
set problems {}
set config_path $::env(LAYOUT_CONFIG)
set config ""
foreach line [split [read [open $config_path]] \n] {
  if {![regexp {^include\s+(.+)$} $line -> path]} {
    append config $line \n
    continue
  }
  set path [string map [list {$(abspath $(dir $(DESIGN_CONFIG)))} [file dirname $config_path]] [string trim $path]]
  if {![file readable $path]} {
    lappend problems "cannot read $path, which [file tail $config_path] includes"
    continue
  }
  append config [read [open $path]]
}
foreach name {min_layer max_layer} setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set found [regexp -all -inline -line "^export $setting = (\\S+)" $config]
  set $name [expr {[llength $found] > 0 ? [lindex $found end] : "nothing"}]
}
if {$min_layer ne [lindex $::signal_layers 0] || $max_layer ne [lindex $::signal_layers end]} {
  lappend problems "[file tail $config_path] routes signals on $min_layer to $max_layer, [lindex $::signal_layers 0] to [lindex $::signal_layers end] wanted"
}
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend problems "no $name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set length [expr {max([$wire xMax] - [$wire xMin], [$wire yMax] - [$wire yMin])}]
      if {$layer ni $::grid_layers && $length > 5 * $dbu} {
        lappend problems "$name has a strap on $layer at ([um [$wire xMin]], [um [$wire yMin]])"
      }
      dict lappend straps $name:$layer [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    lappend problems "signal net [$net getName] has special wiring"
  }
}

# met4 straps of both nets in every gap between columns, and beside each
# unturned SRAM in the rows between its keep-out and the core edge. A strap
# there must run the macro's full height.
set areas {}
set previous ""
dict for {index extent} $extents {
  if {$previous ne ""} {
    lappend areas [list "gap west of column $index" [lindex $previous 1] [lindex $extent 0] {}]
  }
  set previous $extent
}
foreach column $::sram_columns {
  set align [lindex $column 0]
  foreach entry [lrange $column 1 end] {
    lassign $entry role place
    if {$place ne "M" || ![dict exists $srams $role]} {
      continue
    }
    lassign [box_um [dict get $srams $role]] x0 y0 x1 y1
    if {$align eq "W"} {
      lappend areas [list "strip west of $role" $core_x0 [expr {$x0 - $::macro_halo}] [list $y0 $y1]]
    } else {
      lappend areas [list "strip east of $role" [expr {$x1 + $::macro_halo}] $core_x1 [list $y0 $y1]]
    }
  }
}
foreach area $areas {
  lassign $area label x0 x1 span
  set x0 [expr {round($x0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  foreach name {VDD VSS} {
    set found 0
    if {[dict exists $straps $name:met4]} {
      foreach strap [dict get $straps $name:met4] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 < $x0 || $sx1 > $x1 || $sy1 - $sy0 <= 100 * $dbu} {
          continue
        }
        if {$span ne "" && ($sy0 > round([lindex $span 0] * $dbu) || $sy1 < round([lindex $span 1] * $dbu))} {
          continue
        }
        set found 1
      }
    }
    if {!$found} {
      lappend problems [format "no %s met4 strap in the %s (x %.2f to %.2f)" $name $label \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
    }
  }
}

# A met5 strap of each net right over a supply bar of every turned SRAM.
dict for {role inst} $srams {
  if {![is_turned $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach line [turned_straps $inst] {
    lassign $line name centre
    set found 0
    foreach strap [dict get $straps $name:met5] {
      lassign $strap sx0 sy0 sx1 sy1
      if {abs(($sy0 + $sy1) / 2 - $centre) <= 0.1 * $dbu && $sx0 <= [$box xMin] && $sx1 >= [$box xMax]} {
        set found 1
      }
    }
    if {!$found} {
      lappend problems "no $name met5 strap over the bar of $role at [um $centre]"
    }
  }
}
report "routing layers" $problems " (signals $min_layer to $max_layer, grid on [join $::grid_layers {, }])"

# CAPTURE FLOPS AND DRIVERS
proc distance_um {iterm inst} {
  lassign [pin_center $iterm] px py
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {(abs($px - $cx) + abs($py - $cy)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set problems {}
set captured 0
set driven 0
set worst_capture 0.0
set worst_driver 0.0
set gated 0
set worst_gate 0.0
dict for {role sram} $srams {
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [net_sinks $net]] + [llength [$net getITerms]] == 0} {
      continue
    }
    if {[regexp {^dout[01]} $pin]} {
      if {[llength [net_sinks $net]] == 0} {
        continue
      }
      set cells [capture_cells $iterm]
      if {[llength $cells] == 0} {
        lappend problems "$role $pin has no capture flop"
        continue
      }
      set distance [distance_um $iterm [lindex $cells end]]
      set worst_capture [expr {max($worst_capture, $distance)}]
      incr captured
      if {$distance > $::capture_distance} {
        lappend problems "$role $pin is captured [format %.1f $distance] um away by [[lindex $cells end] getName]"
      }
    } elseif {[regexp {^clk[01]$} $pin]} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match *__sdlclkp_* [[[$driver getInst] getMaster] getName]]} {
        lappend problems "$role $pin has no port clock gate"
        continue
      }
      if {[gate_is_tied [$driver getInst]]} {
        continue
      }
      set distance [distance_um $iterm [$driver getInst]]
      set worst_gate [expr {max($worst_gate, $distance)}]
      incr gated
      if {$distance > $::driver_distance} {
        lappend problems "$role $pin is clocked [format %.1f $distance] um away by [[$driver getInst] getName]"
      }
    } elseif {[regexp {^(addr[01]|wmask0)} $pin]} {
      set driver [net_driver $net]
      if {$driver eq "" || [string match *conb* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set distance [distance_um $iterm [$driver getInst]]
      set worst_driver [expr {max($worst_driver, $distance)}]
      incr driven
      if {$distance > $::driver_distance} {
        lappend problems "$role $pin is driven [format %.1f $distance] um away by [[$driver getInst] getName]"
      }
    }
  }
}
report "SRAM neighbours" $problems [format " (%d captures, worst %.1f um; %d address and mask drivers, worst %.1f um; %d port clock gates, worst %.1f um)" \
  $captured $worst_capture $driven $worst_driver $gated $worst_gate]

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out through scan flops, lockup
# latches and the buffers that repair put in.
source $::env(HOOK_DIR)/scan_query.tcl
set problems {}
set lengths {}
set chained [dict create]
set total_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr total_flops
  }
}
for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend problems "no port scan_in\[$chain\]"
    continue
  }
  lassign [trace_chain $block $chain] flops issue
  if {$issue ne ""} {
    lappend problems "chain $chain: $issue"
  }
  foreach inst $flops {
    if {[dict exists $chained [$inst getName]]} {
      lappend problems "[$inst getName] is in two chains"
    }
    dict set chained [$inst getName] $chain
  }
  lappend lengths [llength $flops]
}
if {[dict size $chained] != $total_flops} {
  lappend problems "[expr {$total_flops - [dict size $chained]}] of $total_flops scan flops are in no chain"
}
if {[$block findBTerm "scan_in\[$::scan_chain_count\]"] ne "NULL"} {
  lappend problems "more than $::scan_chain_count scan inputs"
}
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > $::scan_chain_spread} {
    lappend problems "chain lengths $lengths differ by $spread"
  }
}
report "scan chains" $problems " ([llength $lengths] chains of [join $lengths {, }] flops)"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks pass"
