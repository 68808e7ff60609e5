source $::env(FLOORPLAN_TARGETS)
source $::env(HOOK_DIR)/sram_query.tcl
source $::env(HOOK_DIR)/sram_cells.tcl

# CAPTURE FLOPS AND ADDRESS DRIVERS
# The SRAM read data may carry only 27.6 fF and leaves after the falling
# edge, so each capture flop (with the enable mux ahead of it, if synthesis
# made one) is put in the rows right outside its data pin. The address and
# mask pins want a slew that only a driver close by gives, so each net into
# them gets a strong buffer of its own for this SRAM, beside the pins. The
# buffer and its short net to the pins are kept from repair, which would
# otherwise remove the buffer or add others out in the band. The write data
# and select pins get a small buffer beside them too, so that the long wire
# from the logic ends on a cell's input: the router's antenna repair leaves
# the SRAM pins out, and sign-off found 12 nets into hist2 at up to 9,500
# times the met4 side-area ratio (run 16). Each used port's clock gate
# stands beside its clock pin, so that the gated clock's wire is short and
# the macro is clocked with its own cells. The gate of an unused port never
# opens in function and is placed with the logic. All of these cells stay fixed
# through placement, which would otherwise pull them towards the logic or
# push them out of the band's edge in legalization, and are released for
# the repair after the clock tree (cts.tcl).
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

# PIN BUFFERS
proc split_net {sram iterms master} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set first [lindex $iterms 0]
  set name "sram_drive_[regsub -all {[^A-Za-z0-9]+} "[$sram getName]_[[$first getMTerm] getName]" _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setDoNotTouch 1
  $branch setDoNotTouch 1
  return $buffer
}

# PLACE
set ::pin_buffer sky130_fd_sc_hd__buf_8
set ::input_buffer sky130_fd_sc_hd__buf_2
set ::cluster_span [expr {round(40.0 * $dbu)}]
set capture_reach [expr {round(($::capture_distance - $::macro_halo - 10.0) * $dbu)}]
set driver_reach [expr {round(($::driver_distance - $::macro_halo - 10.0) * $dbu)}]
set captures 0
set buffers 0
set input_buffers 0
set port_gates 0
set missed {}
dict for {role sram} [find_srams $block] {
  set groups [dict create]
  set inputs [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^dout[01]} $pin]} {
      lassign [outside_pin $sram $iterm] x y
      foreach cell [capture_cells $iterm] {
        if {[$cell isPlaced]} {
          continue
        }
        if {[place_near $cell $x $y $capture_reach]} {
          incr captures
        } else {
          lappend missed "[$cell getName] ($role $pin)"
        }
      }
    } elseif {[regexp {^(addr[01]|wmask0)} $pin]} {
      set driver [net_driver $net]
      if {$driver ne "" && ![string match *conb* [[[$driver getInst] getMaster] getName]]} {
        dict lappend groups "[$net getName] [pin_side $sram $pin]" $iterm
      }
    } elseif {[regexp {^clk[01]$} $pin]} {
      set driver [net_driver $net]
      if {$driver ne "" && [string match *__sdlclkp_* [[[$driver getInst] getMaster] getName]] \
          && ![gate_is_tied [$driver getInst]]} {
        lassign [outside_pin $sram $iterm] x y
        if {[place_near [$driver getInst] $x $y $driver_reach]} {
          incr port_gates
        } else {
          lappend missed "[[$driver getInst] getName] ($role $pin)"
        }
      }
    } elseif {[regexp {^(din0|csb[01]|web0)} $pin]} {
      set driver [net_driver $net]
      if {$driver ne "" && ![string match *conb* [[[$driver getInst] getMaster] getName]]} {
        dict lappend inputs [$net getName] $iterm
      }
    }
  }
  # One buffer for each run of pins of a net along one face, so that no
  # pin is farther than the cluster span from its buffer.
  dict for {key iterms} $groups {
    set along [expr {[lindex $key 1] in {N S} ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
      lappend keyed [list [lindex [pin_center $iterm] $along] $iterm]
    }
    set clusters {}
    set cluster {}
    foreach entry [lsort -integer -index 0 $keyed] {
      lassign $entry position iterm
      if {[llength $cluster] > 0 && $position - $cluster_start > $::cluster_span} {
        lappend clusters $cluster
        set cluster {}
      }
      if {[llength $cluster] == 0} {
        set cluster_start $position
      }
      lappend cluster $iterm
    }
    lappend clusters $cluster
    foreach cluster $clusters {
      set buffer [split_net $sram $cluster $::pin_buffer]
      lassign [outside_pin $sram [lindex $cluster [expr {[llength $cluster] / 2}]]] x y
      if {[place_near $buffer $x $y $driver_reach]} {
        incr buffers
      } else {
        lappend missed "[$buffer getName] ($role)"
      }
    }
  }

  # One small buffer beside each write data and select pin.
  dict for {net iterms} $inputs {
    set buffer [split_net $sram $iterms $::input_buffer]
    lassign [outside_pin $sram [lindex $iterms 0]] x y
    if {[place_near $buffer $x $y $driver_reach]} {
      incr input_buffers
    } else {
      lappend missed "[$buffer getName] ($role)"
    }
  }
}
global_connect

puts "SRAM neighbours: $captures capture cells, $buffers address buffers, $input_buffers input buffers and $port_gates port clock gates placed beside the SRAM pins"
if {[llength $missed] > 0} {
  error "SRAM neighbours: no room within reach for [llength $missed] cells, first [lindex $missed 0]"
}
