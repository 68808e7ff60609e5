source $::env(FLOORPLAN_TARGETS)
source $::env(HOOK_DIR)/sram_query.tcl

if {![file readable $::env(LAYOUT_DB)]} {
  error "no layout database: $::env(LAYOUT_DB)"
}
read_db $::env(LAYOUT_DB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set srams [find_srams $block]
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1

proc box {role} {
  set box [[dict get $::srams $role] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc add_piece {name x0 y0 x1 y1} {
  if {$x1 > $x0 && $y1 > $y0} {
    dict lappend ::regions $name [list $x0 $y0 $x1 $y1]
  }
}

# COLUMNS
# Each column spans its end macros.
set north_edge $core_y1
set south_edge $core_y0
foreach column $::sram_columns {
  set places {}
  foreach entry [lrange $column 1 end] {
    dict set places [lindex $entry 1] [lindex $entry 0]
  }
  lassign [box [dict get $places N]] north_x0 north_y0 north_x1
  lassign [box [dict get $places S]] south_x0 south_y0 south_x1 south_y1
  set north_edge [expr {min($north_edge, $north_y0)}]
  set south_edge [expr {max($south_edge, $south_y1)}]
  lappend columns [list [expr {min($north_x0, $south_x0)}] [expr {max($north_x1, $south_x1)}] $places]
}
set last [expr {[llength $columns] - 1}]

# BAND, GAPS AND CHANNELS
# Disjoint rectangles in database units. The band lies between the highest
# south macro and the lowest north one, from the west middle macro to the
# east one. Each gap runs from the band to the core edge, and each channel
# from its middle macro to the end macro.
# Without a middle macro the band reaches the core edge, and the end
# column has no channels.
proc band_end {places side} {
  if {[dict exists $places M]} {
    return [lindex [box [dict get $places M]] [expr {$side eq "west" ? 2 : 0}]]
  }
  return [expr {$side eq "west" ? $::core_x0 : $::core_x1}]
}
set regions {}
set expected [expr {2 * $last + 1}]
add_piece band [band_end [lindex $columns 0 2] west] $south_edge \
  [band_end [lindex $columns $last 2] east] $north_edge
for {set index 0} {$index < $last} {incr index} {
  set x0 [lindex $columns $index 1]
  set x1 [lindex $columns $index+1 0]
  add_piece "gap $index/[expr {$index + 1}] north" $x0 $north_edge $x1 $core_y1
  add_piece "gap $index/[expr {$index + 1}] south" $x0 $core_y0 $x1 $south_edge
}
foreach index [list 0 $last] side {west east} {
  lassign [lindex $columns $index] x0 x1 places
  if {![dict exists $places M]} {
    continue
  }
  incr expected 3
  lassign [box [dict get $places M]] left bottom right top
  lassign [expr {$side eq "west" ? [list $core_x0 $right $core_x0 $left] : [list $left $core_x1 $right $core_x1]}] \
    from to strip_x0 strip_x1
  add_piece "$side channel north" $from $top $to $north_edge
  add_piece "$side channel north" $x0 $north_edge $x1 [lindex [box [dict get $places N]] 1]
  add_piece "$side channel south" $from $south_edge $to $bottom
  add_piece "$side channel south" $x0 [lindex [box [dict get $places S]] 3] $x1 $south_edge
  add_piece "beside [dict get $places M]" $strip_x0 $bottom $strip_x1 $top
}
if {[dict size $regions] != $expected} {
  error "[dict size $regions] regions found, $expected expected"
}

# STRIPS
# Free pieces round each end macro within its column: toward the core edge,
# beside a narrower macro and, between the end columns, toward the band.
# Pieces without rows are left out.
for {set index 0} {$index <= $last} {incr index} {
  lassign [lindex $columns $index] x0 x1 places
  set inner [expr {$index > 0 && $index < $last}]
  foreach place {N S} {
    lassign [box [dict get $places $place]] left bottom right top
    set pieces [list [list $x0 $bottom $left $top] [list $right $bottom $x1 $top]]
    if {$place eq "N"} {
      lappend pieces [list $x0 $top $x1 $core_y1] [list $x0 $north_edge $x1 [expr {$inner ? $bottom : $north_edge}]]
    } else {
      lappend pieces [list $x0 $core_y0 $x1 $bottom] [list $x0 [expr {$inner ? $top : $south_edge}] $x1 $south_edge]
    }
    foreach piece $pieces {
      lassign $piece piece_x0 piece_y0 piece_x1 piece_y1
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $piece_x1 && [$row_box xMax] > $piece_x0 && [$row_box yMin] < $piece_y1 && [$row_box yMax] > $piece_y0} {
          add_piece "beside [dict get $places $place]" {*}$piece
          break
        }
      }
    }
  }
}

# SIGNAL LAYERS
foreach name $::signal_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [set tracks [$block findTrackGrid $layer]] eq "NULL"} {
    error "no routing tracks on $name"
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  lassign [expr {$vertical ? [$tracks getGridPatternX 0] : [$tracks getGridPatternY 0]}] origin count step
  dict set layers $name [list $layer $vertical $origin $count $step \
    [expr {[$layer getSpacing] + [$layer getWidth] / 2}] [$layer getSpacing]]
}

# GRID ON THE TRACKS
# Every supply shape on a signal layer, grown by the spacing and half a
# wire, takes a stretch of each track that it reaches.
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend signal_nets [$net getName]
    continue
  }
  set supply [$net getName]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      foreach part [expr {[$shape isVia] ? [$shape getViaBoxes] : [list $shape]}] {
        if {![dict exists $layers [set name [[$part getTechLayer] getName]]]} {
          continue
        }
        lassign [dict get $layers $name] layer vertical origin count step side end
        set box [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
        lassign [expr {$vertical ? $box : [lmap index {1 0 3 2} {lindex $box $index}]}] x0 y0 x1 y1
        for {set track [expr {max(0, ($x0 - $side - $origin) / $step + 1)}]} \
            {$track <= min($count - 1, ($x1 + $side - $origin - 1) / $step)} {incr track} {
          lappend covered($name,$track) [expr {$y0 - $end}] [expr {$y1 + $end}]
        }
      }
    }
  }
}

# Track length, the length that the grid takes and the tracks that it cuts.
proc track_use {name pieces} {
  lassign [dict get $::layers $name] layer vertical origin count step
  lassign {0 0 0 0} tracks length taken cut
  foreach piece $pieces {
    lassign [expr {$vertical ? $piece : [lmap index {1 0 3 2} {lindex $piece $index}]}] x0 y0 x1 y1
    for {set track [expr {max(0, ($x0 - $origin + $step - 1) / $step)}]} {$track <= min($count - 1, ($x1 - $origin - 1) / $step)} {incr track} {
      incr tracks
      incr length [expr {$y1 - $y0}]
      set reach $y0
      if {[info exists ::covered($name,$track)]} {
        foreach {low high} [lsort -integer -stride 2 -index 0 $::covered($name,$track)] {
          set low [expr {max($low, $reach)}]
          set high [expr {min($high, $y1)}]
          if {$high > $low} {
            incr taken [expr {$high - $low}]
            set reach $high
          }
        }
      }
      incr cut [expr {$reach > $y0}]
    }
  }
  return [list $tracks $length $taken $cut]
}

# GLOBAL ROUTE
# The gcell grid gives each layer's raw tracks as capacity and counts the
# router's reductions (blockages, grid, layer adjustments) as usage. A route
# of a supply net alone writes the reductions without any demand. A later
# global_route in the session keeps the routes it finds, so the signal nets
# are added after it.
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(HOOK_DIR)/global_route.tcl
set_nets_to_route $supply
global_route -allow_congestion
if {[set grid [$block getGCellGrid]] eq "NULL"} {
  error "the router left no gcell grid"
}
set grid_x [concat [$grid getGridX] [[$block getDieArea] xMax]]
set grid_y [concat [$grid getGridY] [[$block getDieArea] yMax]]

proc centres {bounds low high} {
  set found {}
  for {set index 0} {$index < [llength $bounds] - 1} {incr index} {
    set centre [expr {([lindex $bounds $index] + [lindex $bounds $index+1]) / 2}]
    if {$centre >= $low && $centre < $high} {
      lappend found $index
    }
  }
  return $found
}

proc read_grid {name} {
  upvar #0 $name values
  set grid [[ord::get_db_block] getGCellGrid]
  foreach i [centres $::grid_x $::core_x0 $::core_x1] {
    foreach j [centres $::grid_y $::core_y0 $::core_y1] {
      foreach layer_name $::signal_layers {
        set layer [lindex [dict get $::layers $layer_name] 0]
        set values($layer_name,$i,$j) [list [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
      }
    }
  }
}

read_grid reduced
set_nets_to_route $signal_nets
global_route -allow_congestion -congestion_iterations 30
read_grid routed

# Capacity, demand, and the 95th percentile and worst of the gcells' use.
proc gcell_use {layer_names cells} {
  lassign {0 0} capacity demand
  set shares {}
  foreach layer_name $layer_names {
    foreach {i j} $cells {
      lassign $::routed($layer_name,$i,$j) tracks used
      set reduction [lindex $::reduced($layer_name,$i,$j) 1]
      if {$used < $reduction} {
        error "gcell $i $j on $layer_name reads less usage routed than unrouted"
      }
      set free [expr {max(0, int($tracks - $reduction))}]
      incr capacity $free
      incr demand [expr {int($used - $reduction)}]
      if {$free > 0} {
        lappend shares [expr {100.0 * ($used - $reduction) / $free}]
      }
    }
  }
  set shares [lsort -real $shares]
  return [list $capacity $demand [expr {100.0 * $demand / max(1, $capacity)}] \
    [lindex $shares [expr {int(0.95 * ([llength $shares] - 1))}]] [lindex $shares end]]
}

# GCELL MAP
# The fullest layer's use in every gcell of the core, for the congestion
# picture.
if {[info exists ::env(BUDGET_MAP)]} {
  set map [open $::env(BUDGET_MAP) w]
  puts $map "x0,y0,x1,y1,use"
  set dbu [$block getDbUnitsPerMicron]
  foreach i [centres $grid_x $core_x0 $core_x1] {
    foreach j [centres $grid_y $core_y0 $core_y1] {
      set worst 0.0
      foreach layer_name $::signal_layers {
        lassign $routed($layer_name,$i,$j) tracks used
        set reduction [lindex $reduced($layer_name,$i,$j) 1]
        set free [expr {$tracks - $reduction}]
        if {$free > 0} {
          set worst [expr {max($worst, 100.0 * ($used - $reduction) / $free)}]
        }
      }
      puts $map [format "%.2f,%.2f,%.2f,%.2f,%.1f" [expr {[lindex $grid_x $i] / double($dbu)}] \
        [expr {[lindex $grid_y $j] / double($dbu)}] [expr {[lindex $grid_x $i+1] / double($dbu)}] \
        [expr {[lindex $grid_y $j+1] / double($dbu)}] $worst]
    }
  }
  close $map
}

# TABLE
set lines [list [format "%-20s %-5s %9s %7s %6s %9s %9s %6s %6s %7s" \
  region layer track-mm "grid %" "cut %" capacity usage "use %" "p95 %" "worst %"]]
set total 0
dict for {name pieces} $regions {
  set cells [concat {*}[lmap piece $pieces {
    lassign $piece x0 y0 x1 y1
    concat {*}[lmap i [centres $grid_x $x0 $x1] {concat {*}[lmap j [centres $grid_y $y0 $y1] {list $i $j}]}]
  }]]
  puts "Region $name: [expr {[llength $cells] / 2}] gcells in $pieces"
  foreach layer_name $::signal_layers {
    lassign [track_use $layer_name $pieces] tracks length taken cut
    lassign [gcell_use $layer_name $cells] capacity demand use p95 worst
    if {$tracks == 0 || $capacity == 0 || $worst eq ""} {
      error "no figures for $layer_name in $name"
    }
    incr total $demand
    lappend lines [format "%-20s %-5s %9.1f %7.1f %6.1f %9d %9d %6.1f %6.1f %7.1f" $name $layer_name \
      [expr {$length / 1000.0 / [$block getDbUnitsPerMicron]}] [expr {100.0 * $taken / $length}] \
      [expr {100.0 * $cut / $tracks}] $capacity $demand $use $p95 $worst]
  }
}
if {$total == 0} {
  error "the router wrote no demand into the gcell grid"
}

# LOGIC BY REGION
# Cells by their centre, taps and fill left out, against the part of the
# rows that lies in each region.
proc inside {pieces x y} {
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set cell_area [dict create]
set row_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {tap|fill|decap} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {name pieces} $regions {
    if {[inside $pieces $x $y]} {
      dict incr cell_area $name [expr {[$master getWidth] * [$master getHeight]}]
      break
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {name pieces} $regions {
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      if {$y >= $y0 && $y < $y1 && $overlap > 0} {
        dict incr row_area $name [expr {$overlap * [$box dy]}]
      }
    }
  }
}
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
lappend lines "" [format "%-20s %12s %12s %6s" region "rows um2" "logic um2" "use %"]
dict for {name pieces} $regions {
  set rows [expr {[dict exists $row_area $name] ? [dict get $row_area $name] / $um2 : 0.0}]
  set logic [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] / $um2 : 0.0}]
  lappend lines [format "%-20s %12.0f %12.0f %6.1f" $name $rows $logic [expr {$rows > 0 ? 100.0 * $logic / $rows : 0.0}]]
}

# GAP MOUTHS
# The gcell row that holds the band's edge, across the gap. Vertical
# figures are those of the edges from that row to the one above.
lappend lines "" [format "%-20s %9s %9s %6s %9s %9s %6s" "gap mouth" "H cap" "H use" "H %" "V cap" "V use" "V %"]
dict for {name pieces} $regions {
  if {[string match gap* $name]} {
    lassign [lindex $pieces 0] x0 y0 x1 y1
    set row [lsearch -sorted -integer -bisect $grid_y [expr {[string match *north $name] ? $y0 : $y1}]]
    set cells [concat {*}[lmap i [centres $grid_x $x0 $x1] {list $i $row}]]
    lappend lines [format "%-20s %9d %9d %6.1f %9d %9d %6.1f" $name \
      {*}[lrange [gcell_use {met1 met3} $cells] 0 2] {*}[lrange [gcell_use {met2 met4} $cells] 0 2]]
  }
}

set report [open $::env(BUDGET_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
