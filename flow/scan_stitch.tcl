source $::env(FLOORPLAN_TARGETS)
source $::env(HOOK_DIR)/scan_query.tcl
source $::env(HOOK_DIR)/spares.tcl

# SCAN STITCHING
# After the first global placement every scan flop has a location. The flops
# of the main clock are ordered along a serpentine across the die and cut
# into equal chains. The flops of each other clock (aclk) form a block that
# goes into the middle of the chain nearest to them, behind a lockup latch at
# each end, so that every chain starts and ends on the main clock. No chain
# ends on a flop loaded straight from an input port, and a reset
# synchronizer's first stage is followed by its second stage.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::scan_chain_count
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

# SERPENTINE ORDER
# Bands of 100 um, west to east in even bands and back in odd ones.
proc serpentine {flops} {
  set band [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc centroid {flops} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# FIRST STAGES
# A reset synchronizer's first stage is loaded straight from an input port
# and loads nothing but its second stage. In a chain the second stage
# follows it, so that its output still feeds one flop alone.
proc loaded_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1 || [[[lindex $sinks 0] getMTerm] getName] ne "D"} {
    return ""
  }
  return [[lindex $sinks 0] getInst]
}

proc first_stage {inst} {
  return [expr {[loaded_from_port $inst] && [loaded_flop $inst] ne ""}]
}

proc pair_first_stages {flops} {
  foreach inst $flops {
    if {![first_stage $inst]} {
      continue
    }
    set next [loaded_flop $inst]
    set at [lsearch -exact $flops $next]
    if {$at >= 0} {
      set flops [lreplace $flops $at $at]
      set flops [linsert $flops [expr {[lsearch -exact $flops $inst] + 1}] $next]
    }
  }
  return $flops
}

# GROUP BY CLOCK
set domains [dict create]
foreach inst [scan_flops $block] {
  dict lappend domains [clock_source $inst] $inst
}
set main ""
dict for {source flops} $domains {
  puts "Scan: [llength $flops] flops on $source"
  if {$main eq "" || [llength $flops] > [llength [dict get $domains $main]]} {
    set main $source
  }
}
dict for {source flops} $domains {
  if {![regexp {^[A-Za-z_][A-Za-z0-9_]*(/inverted)?$} $source]} {
    error "scan flops on $source have no clock port: [[lindex $flops 0] getName]"
  }
}

# CHAIN LENGTHS
set order [serpentine [dict get $domains $main]]
set total 0
dict for {source flops} $domains {
  incr total [llength $flops]
}
set length [expr {int(ceil(double($total) / $chain_count))}]

# Each other clock's block goes to the chain whose stretch of the
# serpentine passes nearest to the block's centre.
set blocks [dict create]
dict for {source flops} $domains {
  if {$source eq $main} {
    continue
  }
  lassign [centroid $flops] cx cy
  set nearest 0
  set best ""
  set position 0
  foreach inst $order {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $position
    }
    incr position
  }
  dict lappend blocks [expr {min($chain_count - 1, $nearest / $length)}] $source
}

set sizes {}
set remaining $total
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {int(ceil(double($remaining) / ($chain_count - $chain)))}]
  lappend sizes $size
  incr remaining -$size
}

# Main-clock flops of each chain, split in two halves round its inserted
# blocks.
set owns {}
set part_ends {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set own [lindex $sizes $chain]
  if {[dict exists $blocks $chain]} {
    foreach source [dict get $blocks $chain] {
      incr own -[llength [dict get $domains $source]]
    }
  }
  if {$own < 2} {
    error "chain $chain is too short for the flops of [join [dict get $blocks $chain] {, }]"
  }
  lappend owns $own
  lappend part_ends [expr {$start + $own / 2 - 1}] [expr {$start + $own - 1}]
  incr start $own
}

# A pair of stages that a part's end would split moves one place earlier,
# since a lockup latch or scan_out comes after the part.
set order [pair_first_stages $order]
foreach end $part_ends {
  if {$end > 0 && $end + 1 < [llength $order] && [first_stage [lindex $order $end]] \
      && [lindex $order [expr {$end + 1}]] eq [loaded_flop [lindex $order $end]]} {
    set before [lindex $order [expr {$end - 1}]]
    set order [lreplace $order [expr {$end - 1}] [expr {$end + 1}] \
      [lindex $order $end] [lindex $order [expr {$end + 1}]] $before]
  }
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set inserted {}
  if {[dict exists $blocks $chain]} {
    foreach source [dict get $blocks $chain] {
      lappend inserted [list $source [pair_first_stages [serpentine [dict get $domains $source]]]]
    }
  }
  set own [lindex $owns $chain]
  set main_part [lrange $order $start [expr {$start + $own - 1}]]
  incr start $own

  # Main-clock flops on both sides of the inserted blocks.
  set half [expr {$own / 2}]
  set members [list [list $main [lrange $main_part 0 [expr {$half - 1}]]]]
  lappend members {*}$inserted
  lappend members [list $main [lrange $main_part $half end]]
  foreach member $members {
    if {[first_stage [lindex $member 1 end]]} {
      error "scan chain $chain: a part ends on the first stage [[lindex $member 1 end] getName]"
    }
  }

  # No chain ends on a flop loaded from a port: the last one trades places
  # with the nearest flop before it that is neither such a flop nor a
  # second stage.
  set tail [lindex $members end 1]
  if {[loaded_from_port [lindex $tail end]]} {
    for {set index [expr {[llength $tail] - 2}]} {$index > 0} {incr index -1} {
      set candidate [lindex $tail $index]
      set before [lindex $tail [expr {$index - 1}]]
      if {![loaded_from_port $candidate] && !([first_stage $before] && [loaded_flop $before] eq $candidate)} {
        set last [lindex $tail end]
        lset tail end $candidate
        lset tail $index $last
        break
      }
    }
    lset members end 1 $tail
  }
  lappend chains $members
}

# STITCH
proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

proc q_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [new_net $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Drivers left with nothing to drive once scan_out leaves its tie.
proc remove_dangling {block net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return
    }
    lappend inputs $other
  }
  odb::dbInst_destroy $driver
  foreach other $inputs {
    remove_dangling $block $other
  }
}

set scan_out_master [$db findMaster sky130_fd_sc_hd__and2_4]
set scan_mode_net [[$block findBTerm scan_mode] getNet]

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set previous_net $scan_in
  set flops 0
  foreach part [lindex $chains $chain] {
    lassign $part source members
    if {[llength $members] == 0} {
      continue
    }
    if {$previous ne "" && $source ne [lindex $previous 0]} {
      set launch [lindex $previous 1]
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      lassign [$launch getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[clock_pin $launch] getNet]
      set previous_net [new_net $block "${name}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setDoNotTouch 1
      incr lockups
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $previous_net
      set previous_net [q_net $block $inst]
      set previous [list $source $inst]
      incr flops
    }
  }

  # The chain's end leaves through an AND with scan_mode, so that scan_out
  # stays low in operation as the interface specifies.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  set gate [odb::dbInst_create $block $scan_out_master "scan_out_gate_$chain"]
  lassign [[lindex $previous 1] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_mode_net
  set gated_net [new_net $block "scan_out_gate_${chain}_x"]
  [$gate findITerm X] connect $gated_net
  $scan_out connect $gated_net
  if {$tied ne "NULL"} {
    remove_dangling $block $tied
  }
  puts "Scan: chain $chain has $flops flops"
}
global_connect
puts "Scan: $chain_count chains, $total flops, $lockups lockup latches"
