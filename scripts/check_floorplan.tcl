source $::env(HOOK_DIR)/floorplan_targets.tcl
source $::env(HOOK_DIR)/sram_query.tcl
source $::env(HOOK_DIR)/sram_cells.tcl

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams [find_srams $block]
set failures 0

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
# Side of port 0's write data (din0) and of port 0's control (csb0).
set sides {
  dl_rx {0 S E} coef {0 N E} fft_a {0 S E} dl_ref {0 N E}
  hist0 {1 E S} hist1 {1 E S} hist2 {1 E S} hist3 {1 E S} ovl {1 E S}
  taps0 {1 W N} taps1 {1 W N} taps2 {1 W N} taps3 {1 W N} fft_s {1 W N}
}
set problems {}
dict for {role wanted} $sides {
  lassign $wanted turned data control
  set inst [dict get $srams $role]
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
report "macro orientation" $problems

# SRAM POSITIONS
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set problems {}
dict for {role inst} $srams {
  set top [lindex [box_um $inst] 3]
  set offset [expr {fmod($top - $::sram_top_offset, $::sram_track_pitch)}]
  if {$offset > 0.05 && $offset < $::sram_track_pitch - 0.05} {
    lappend problems "$role top edge $top is [format %.2f $offset] um off a 6.9 um line plus 0.8"
  }
}
foreach role {dl_rx coef fft_a dl_ref} {
  if {abs([lindex [box_um [dict get $srams $role]] 0] - $core_x0 - $::west_strip) > 0.01} {
    lappend problems "$role is not $::west_strip um from the west core edge"
  }
}
set ys {}
foreach role {dl_rx coef fft_a dl_ref} {
  lappend ys [lindex [box_um [dict get $srams $role]] 1]
}
if {$ys ne [lsort -real -decreasing $ys]} {
  lappend problems "analysis SRAMs are not dl_rx, coef, fft_a, dl_ref from north to south"
}
set columns {{hist0 taps0} {hist1 taps1} {hist2 taps2} {hist3 taps3} {ovl fft_s}}
set previous_east [lindex [box_um [dict get $srams dl_rx]] 2]
set index 0
foreach column $columns {
  lassign $column north south
  lassign [box_um [dict get $srams $north]] nx0 ny0 nx1 ny1
  lassign [box_um [dict get $srams $south]] sx0 sy0 sx1 sy1
  set wanted [expr {$index == 2 ? $::register_gap : $index == 4 ? $::synthesis_gap : $::column_gap}]
  if {abs($nx0 - $previous_east - $wanted) > 0.01} {
    lappend problems "gap west of $north is [expr {$nx0 - $previous_east}] um, $wanted wanted"
  }
  if {abs($sx0 - $nx0) > 0.01} {
    lappend problems "$south is not under $north"
  }
  if {$ny0 < $sy1} {
    lappend problems "$north and $south overlap"
  }
  if {$core_y1 - $ny1 > $::edge_strip + $::sram_track_pitch || $sy0 - $core_y0 > $::edge_strip + 2 * $::sram_track_pitch} {
    lappend problems "$north or $south is away from the north or south strip"
  }
  set previous_east [expr {max($nx1, $sx1)}]
  incr index
}
set east_room [expr {$core_x1 - $previous_east}]
if {$east_room < $::east_strip - 0.01} {
  lappend problems "east strip is $east_room um, $::east_strip wanted"
}
report "SRAM positions" $problems " (east strip [format %.2f $east_room] um)"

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
set channel_bottom [lindex [box_um [dict get $srams fft_a]] 3]
set channel_top [lindex [box_um [dict get $srams coef]] 1]
set band_bottom [lindex [box_um [dict get $srams taps3]] 3]
set band_top [lindex [box_um [dict get $srams hist3]] 1]
set gap_west [lindex [box_um [dict get $srams hist1]] 2]
set gap_east [lindex [box_um [dict get $srams hist2]] 0]
set south_boxes {}
foreach role {dl_ref taps0 taps1 taps2 taps3 fft_s} {
  lappend south_boxes [box_um [dict get $srams $role]]
}
set die [$block getDieArea]
set problems {}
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
  if {[regexp {^(clk|rx_|ref_)} $name]} {
    if {$edge ne "W" || $y < $channel_bottom || $y > $channel_top} {
      lappend problems "$name at $edge ($x, $y), west between fft_a and coef wanted"
    }
  } elseif {[regexp {^tx_} $name]} {
    if {$edge ne "E" || $y < $band_bottom || $y > $band_top} {
      lappend problems "$name at $edge ($x, $y), east beside the band wanted"
    }
  } elseif {[regexp {^(aclk|s_axi_)} $name]} {
    if {$edge ne "N" || $x < $gap_west || $x > $gap_east} {
      lappend problems "$name at $edge ($x, $y), north over the gap between lanes 1 and 2 wanted"
    }
  } elseif {[regexp {^(rst_n|aresetn|scan_)} $name]} {
    set covered 0
    foreach south $south_boxes {
      if {$x > [lindex $south 0] && $x < [lindex $south 2]} {
        set covered 1
      }
    }
    if {$edge ne "S" || $covered} {
      lappend problems "$name at $edge ($x, $y), south in a gap wanted"
    }
  } else {
    lappend problems "$name has no side in the plan"
  }
}
report "pin sides" $problems " ([llength [$block getBTerms]] ports)"

# ROUTING LAYERS
set config [read [open $::env(LAYOUT_CONFIG)]]
set problems {}
regexp -line {^export MIN_ROUTING_LAYER = (\S+)} $config -> min_layer
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $config -> max_layer
if {$min_layer ne [lindex $::signal_layers 0] || $max_layer ne [lindex $::signal_layers end]} {
  lappend problems "config.mk routes signals on $min_layer to $max_layer, [lindex $::signal_layers 0] to [lindex $::signal_layers end] wanted"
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

# met4 straps of both nets in every gap and strip that holds rows.
set areas [list [list "west strip" [$core xMin] [expr {round(($core_x0 + $::west_strip) * $dbu)}]]]
set previous_east [expr {round([lindex [box_um [dict get $srams dl_rx]] 2] * $dbu)}]
set index 0
foreach column $columns {
  set west [expr {round([lindex [box_um [dict get $srams [lindex $column 0]]] 0] * $dbu)}]
  lappend areas [list "gap $index" $previous_east $west]
  set previous_east [expr {round(max([lindex [box_um [dict get $srams [lindex $column 0]]] 2], [lindex [box_um [dict get $srams [lindex $column 1]]] 2]) * $dbu)}]
  incr index
}
lappend areas [list "east strip" $previous_east [$core xMax]]
foreach area $areas {
  lassign $area label x0 x1
  foreach name {VDD VSS} {
    set found 0
    foreach strap [dict get $straps $name:met4] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 >= $x0 && $sx1 <= $x1 && $sy1 - $sy0 > 100 * $dbu} {
        set found 1
      }
    }
    if {!$found} {
      lappend problems "no $name met4 strap in the $label"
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
report "SRAM neighbours" $problems [format " (%d captures, worst %.1f um; %d address and mask drivers, worst %.1f um)" \
  $captured $worst_capture $driven $worst_driver]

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
