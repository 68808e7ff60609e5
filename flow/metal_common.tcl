proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# NAMES
# The patch writes names as the Verilog netlist does. In the database a
# bracket inside a hierarchical name carries a backslash, and a port's bit
# does not.
proc db_names {name} {
  return [list $name [string map {[ \\[ ] \\]} $name]]
}

proc find_net {name} {
  foreach form [db_names $name] {
    set net [[ord::get_db_block] findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return "NULL"
}

proc find_inst {name} {
  foreach form [db_names $name] {
    set inst [[ord::get_db_block] findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {pin} {
  if {[string match *dbBTerm* $pin]} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [center [$pin getInst]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc signal_pins {net} {
  return [concat [$net getITerms] [$net getBTerms]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return "NULL"
}

# BUFFER TREES
# A net's root is found back through buffers and inverters, with the count
# of inversions on the way, so that copies of one clock, reset or enable
# can be told apart from other signals.
proc single_input {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc net_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL" || [string match *dbBTerm* $source]} {
      break
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {![single_input $master] || ![regexp {__(clk)?(buf|inv|bufinv|dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
      break
    }
    if {[regexp {__(clk)?inv_} [$master getName]]} {
      incr inversions
    }
    set input [$inst getFirstInput]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list [$net getName] [expr {$inversions % 2}]]
}

# SPARES
# A spare is free while its inputs sit on its cluster's tie nets and its
# output drives nothing. A spare flop is free while its D is tied.
proc cluster_tie {inst level} {
  regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster
  return [[ord::get_db_block] findNet "spare_c${cluster}_$level"]
}

proc tied {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [regexp {^spare_c[0-9]+_(lo|hi)$} [$net getName]]}]
}

proc is_free {inst kind} {
  if {$kind eq "dff"} {
    return [tied [$inst findITerm D]]
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" && ![tied $iterm]} {
      return 0
    }
    if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [llength [signal_pins [$iterm getNet]]] > 1} {
      return 0
    }
  }
  return 1
}

# Free spares by kind, each kind's master checked against the patch's map.
proc free_spares {kinds} {
  set free [dict create]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_c[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
      continue
    }
    incr count
    if {[dict exists $kinds $kind] && [[$inst getMaster] getName] ne [dict get $kinds $kind]} {
      error "METAL spares: [$inst getName] is a [[$inst getMaster] getName], the patch maps $kind to [dict get $kinds $kind]"
    }
    if {[is_free $inst $kind]} {
      dict lappend free $kind $inst
    }
  }
  puts "METAL spares: $count spares, free by kind:\
    [lmap kind [lsort [dict keys $free]] {format %s=%d $kind [llength [dict get $free $kind]]}]"
  return $free
}

# The nearest free spare of a kind to a point, taken out of ::free.
proc take_spare {kind point} {
  if {![dict exists $::free $kind] || [llength [dict get $::free $kind]] == 0} {
    error "METAL spares: no free spare $kind left"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $kind] {
    set gap [distance [center $inst] $point]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  return $best
}

# EDITS
# Spares and tie nets are dont_touch, which also bars a change of their
# connections, so each is freed for its edit and set again after it. The
# nets on both sides are kept in ::touched for the route.
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set guarded {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend guarded $object
    }
  }
  touch $old
  touch $net
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $guarded {
    $object setDoNotTouch 1
  }
}

# CELLS
# Master, place, orientation and status of every instance, fill and taps
# included.
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}

proc write_table {table path} {
  set file [open $path w]
  dict for {key value} $table {
    puts $file [list $key $value]
  }
  close $file
}

proc read_table {path} {
  set table [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    dict set table {*}$line
  }
  close $file
  return $table
}

# Any difference from the start's cells fails the stage: a metal-only
# change adds, removes, moves and resizes nothing, fill included.
proc check_cells {start label} {
  set now [cell_table]
  set added {}
  set removed {}
  set moved {}
  set resized {}
  dict for {name cell} $now {
    if {![dict exists $start $name]} {
      lappend added $name
      continue
    }
    set was [dict get $start $name]
    if {[lindex $was 0] ne [lindex $cell 0]} {
      lappend resized $name
    }
    if {[lrange $was 1 4] ne [lrange $cell 1 4]} {
      lappend moved $name
    }
  }
  dict for {name cell} $start {
    if {![dict exists $now $name]} {
      lappend removed $name
    }
  }
  set count [expr {[llength $added] + [llength $removed] + [llength $moved] + [llength $resized]}]
  puts "METAL cells, $label: [dict size $start] at the start, [dict size $now] now;\
    [llength $added] added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized"
  foreach kind {added removed moved resized} {
    foreach name [lrange [set $kind] 0 9] {
      puts "METAL cells, $label: $kind $name"
    }
  }
  if {$count > 0} {
    error "METAL cells, $label: $count cells differ from the start"
  }
}

# WIRES
# Each routed net's shapes are reduced to a sum by layer that does not
# depend on how the router cut its paths: collinear pieces of one width are
# merged first, and vias count by their place. A net whose wires or vias
# changed on a layer then shows up without a copy of the start's wires.
proc cut_layer {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  return "via?"
}

proc merged_sum {lines} {
  set sum 0
  dict for {line spans} $lines {
    lassign $line layer direction across0 across1
    set low ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {$low ne "" && $from <= $high} {
        set high [expr {max($high, $to)}]
        continue
      }
      if {$low ne ""} {
        incr sum [expr {($low + 3 * $high + 7 * $across0 + 11 * $across1) % 1000003}]
      }
      set low $from
      set high $to
    }
    incr sum [expr {($low + 3 * $high + 7 * $across0 + 11 * $across1) % 1000003}]
  }
  return $sum
}

proc wire_table {} {
  set table [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    set layers [dict create]
    set lines [dict create]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {[$shape isVia]} {
          set layer [cut_layer $shape]
          dict incr layers "$layer vias"
          dict incr layers "$layer sum" [expr {($x0 + $x1 + 3 * ($y0 + $y1)) % 1000003}]
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$x1 - $x0 >= $y1 - $y0} {
          dict lappend lines [list $layer h $y0 $y1] [list $x0 $x1]
        } else {
          dict lappend lines [list $layer v $x0 $x1] [list $y0 $y1]
        }
      }
    }
    set by_layer [dict create]
    dict for {line spans} $lines {
      dict set by_layer [lindex $line 0] $line $spans
    }
    dict for {layer layer_lines} $by_layer {
      dict set layers "$layer sum" [merged_sum $layer_lines]
    }
    dict set table [$net getName] $layers
  }
  return $table
}

# Nets whose wiring differs from the start, with the layers it differs on.
proc wire_changes {start} {
  set now [wire_table]
  set changed [dict create]
  dict for {name layers} $now {
    set was {}
    if {[dict exists $start $name]} {
      set was [dict get $start $name]
    }
    if {$was eq $layers} {
      continue
    }
    set differ {}
    foreach key [lsort -unique [concat [dict keys $was] [dict keys $layers]]] {
      set before [expr {[dict exists $was $key] ? [dict get $was $key] : 0}]
      set after [expr {[dict exists $layers $key] ? [dict get $layers $key] : 0}]
      if {$before != $after} {
        lappend differ [lindex $key 0]
      }
    }
    dict set changed $name [lsort -unique $differ]
  }
  dict for {name layers} $start {
    if {![dict exists $now $name] && [dict size $layers] > 0} {
      dict set changed $name [lsort -unique [lmap key [dict keys $layers] {lindex $key 0}]]
    }
  }
  return $changed
}

proc report_wire_changes {changed touched label path} {
  set layers [dict create]
  set others 0
  set file [open $path w]
  dict for {name differ} $changed {
    foreach layer $differ {
      dict incr layers $layer
    }
    set edited [expr {$name in $touched}]
    if {!$edited} {
      incr others
    }
    puts $file [join [list $name [expr {$edited ? "edited" : "neighbour"}] [join $differ ,]] \t]
  }
  close $file
  puts "METAL wires, $label: [dict size $changed] nets rerouted, [llength $touched] of them edited and $others neighbours moved by the router"
  foreach layer [lsort [dict keys $layers]] {
    puts "METAL wires, $label: $layer changed on [dict get $layers $layer] nets"
  }
}

# ROUTING
# Nets that the edit created are routed globally, on the layers of
# METAL_NET_LAYERS, and then in detail. Nets that were there before keep
# their wires, and the detailed router adds the branch to a new pin and
# trims the one to a pin that left: taken out, such a net would be routed
# anew and change its upper layers too. Every other routed net is held
# throughout: its shapes are copied to special wires of the same net and
# its own wire is set aside, so the router takes them as fixed metal and
# cannot move them to make way. Nets with met1 or met2 over the cells of
# the change are left free, or they could shut in the pins that the
# router must reach.
set bin_size 10000                      ;# 10 um in database units

proc pin_bins {cells} {
  set bins [dict create]
  set margin 3000
  foreach inst $cells {
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $margin) / $::bin_size}]} {$x <= ([$box xMax] + $margin) / $::bin_size} {incr x} {
      for {set y [expr {([$box yMin] - $margin) / $::bin_size}]} {$y <= ([$box yMax] + $margin) / $::bin_size} {incr y} {
        dict set bins "$x $y" 1
      }
    }
  }
  return $bins
}

proc over_bins {shape bins} {
  for {set x [expr {[$shape xMin] / $::bin_size}]} {$x <= [$shape xMax] / $::bin_size} {incr x} {
    for {set y [expr {[$shape yMin] / $::bin_size}]} {$y <= [$shape yMax] / $::bin_size} {incr y} {
      if {[dict exists $bins "$x $y"]} {
        return 1
      }
    }
  }
  return 0
}

proc hold_nets {skip bins} {
  set held {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set low_layers {li1 met1 met2}
  set ::left_free 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    set boxes {}
    set near 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend boxes [list $via {*}[$shape getViaXY]]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      if {$layer in $low_layers && [over_bins $shape $bins]} {
        set near 1
        break
      }
    }
    if {$near} {
      incr ::left_free
      continue
    }
    set guarded [$net isDoNotTouch]
    $net setDoNotTouch 0
    set special [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      odb::dbSBox_create $special {*}$box NONE
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special $guarded]
  }
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net wire special guarded
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
    $net setDoNotTouch $guarded
  }
}

proc route_markers {out} {
  drt::check_drc -output_file $out/check_drc.rpt
  set file [open $out/check_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
  return $markers
}

# The neighbours that the router moves when it gets every net free are
# counted against the start's wires.
proc reroute {nets endpoints out label} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set edited [dict create]
  set created [dict create]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    dict set edited $name 1
    if {[$net getWire] eq "NULL"} {
      dict set created $name 1
    }
  }
  set cells [dict create]
  foreach name [dict keys $edited] {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^spare_c} [$inst getName]] || [dict exists $endpoints [$inst getName]]} {
        dict set cells $inst 1
      }
    }
  }
  set held [hold_nets $created [pin_bins [dict keys $cells]]]
  set kept {}
  set others {}
  foreach entry $held {
    if {[dict exists $edited [[lindex $entry 0] getName]]} {
      lappend kept $entry
    } else {
      lappend others $entry
    }
  }
  puts "METAL route, $label: [dict size $created] new nets, [llength $kept] edited nets kept,\
    [llength $others] other nets held, $::left_free left free beside the cells of the change"
  set ranges $::env(METAL_NET_LAYERS)
  foreach range $ranges {
    set_routing_layers -signal $range
    if {![catch {global_route -end_incremental} message]} {
      puts "METAL route, $label: new nets routed globally on $range"
      break
    }
    if {$range eq [lindex $ranges end]} {
      error "METAL route, $label: no global route on $range: $message"
    }
    puts "METAL route, $label: no global route on $range ($message), trying the next range"
    global_route -start_incremental
  }
  release_nets $kept

  # A pin that the held metal shuts in stops the router. Either that or a
  # violation left sends the design to the router again with every net
  # free.
  if {[catch {detailed_route {*}$::env(METAL_ROUTE_OPTIONS) -output_drc $out/route_drc.rpt -verbose 1} message]} {
    puts "METAL route, $label: the router stopped with the other nets held ($message)"
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  release_nets $others

  set markers [route_markers $out]
  set unrouted [unrouted_nets]
  if {$markers + [llength $unrouted] > 0} {
    puts "METAL route, $label: $markers violations and [llength $unrouted] unrouted nets with the other nets held, routed again with them free"
    for {set pass 1} {$pass <= 4 && $markers + [llength $unrouted] > 0} {incr pass} {
      detailed_route {*}$::env(METAL_ROUTE_OPTIONS) -output_drc $out/route_drc.rpt -verbose 1
      set markers [route_markers $out]
      set unrouted [unrouted_nets]
    }
  }
}

proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [signal_pins $net]] > 1 && [$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return $found
}

proc check_routing {out label} {
  set unrouted [unrouted_nets]
  set faults [{*}$::env(METAL_WIRING_CHECK)]
  set markers [route_markers $out]
  puts "METAL route, $label: [llength $unrouted] unrouted nets, $faults wiring faults, $markers router violations"
  if {[llength $unrouted] + $faults + $markers > 0} {
    error "METAL route, $label: the route is not clean (unrouted: [lrange $unrouted 0 9])"
  }
}
