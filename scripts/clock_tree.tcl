foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYOUT_SET_RC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clock_port [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc net_span {net} {
  set box [$net getTermBBox]
  if {$box eq "NULL"} {
    return 0.0
  }
  return [um [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Arrival of the edge that follows clk's rising edge.
proc arrival {inst {inverted 0}} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set value [get_property $pin arrival_max_$edge]
        if {$value ne "" && abs($value) < 1e10} {
          return $value
        }
      }
    }
  }
  return ""
}

# WALK
# Breadth first from the port through buffers, inverters and clock gates.
# A node is a driving cell; its level counts the cells from the port. Each
# register sink is kept with the number of gates on its way.
set frontier [list [list [[$block findBTerm $clock_port] getNet] 0 "" 0 0]]
set drivers {}
set sink_count 0
set macro_pins 0
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry net level parent gates inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sky130_sram_* $master]} {
        incr macro_pins
        incr sink_count
        lappend sinks_by_gates(macro) [list $inst [[$iterm getMTerm] getName]]
        continue
      }
      if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s|sdlclkp|dlclkp)_} $master -> kind]} {
        set out [output_net $inst]
        if {$out eq ""} {
          continue
        }
        set behind [expr {$gates + ($kind in {sdlclkp dlclkp})}]
        set flipped [expr {$inverted ^ ($kind in {inv clkinv})}]
        lappend drivers [list $inst [expr {$level + 1}] $kind $out $parent $flipped]
        lappend next [list $out [expr {$level + 1}] $inst $behind $flipped]
      } elseif {[$iterm isClocked]} {
        incr sink_count
        lappend sinks_by_gates($gates) [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  set frontier $next
}
puts [format "TREE %s: %d cells, %d sinks (%d SRAM clock pins)" $clock_port [llength $drivers] $sink_count $macro_pins]

# ARRIVAL BY GATES ON THE WAY
# Late rising arrival at ss, placement estimates.
puts [format "SINKS %-8s %6s %8s %8s %8s" gates count min mean max]
foreach key [lsort [array names sinks_by_gates]] {
  set values {}
  foreach entry $sinks_by_gates($key) {
    lassign $entry inst pin
    set sta_pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin"]
    if {$sta_pin eq ""} {
      continue
    }
    set value [get_property $sta_pin arrival_max_rise]
    if {$value ne "" && abs($value) < 1e10} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    continue
  }
  set sorted [lsort -real $values]
  puts [format "SINKS %-8s %6d %8.3f %8.3f %8.3f" $key [llength $values] [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# LEVELS
set deepest 0
foreach driver $drivers {
  lassign $driver inst level kind net
  set deepest [expr {max($deepest, $level)}]
  lappend by_level($level) $driver
}
puts [format "LEVEL %5s %6s %8s %9s %9s %9s  %s" level cells fanout span_um wire_um arrival cells_by_kind]
set total_span 0.0
for {set level 1} {$level <= $deepest} {incr level} {
  set fanout 0
  set span 0.0
  set arrivals {}
  array unset kinds
  foreach driver $by_level($level) {
    lassign $driver inst lv kind net parent inverted
    incr fanout [expr {[llength [$net getITerms]] - 1}]
    set span [expr {$span + [net_span $net]}]
    set value [arrival $inst $inverted]
    if {$value ne ""} {
      lappend arrivals $value
    }
    incr kinds([[$inst getMaster] getName])
  }
  set count [llength $by_level($level)]
  set total_span [expr {$total_span + $span}]
  set mix {}
  foreach name [lsort [array names kinds]] {
    lappend mix "[string map {sky130_fd_sc_hd__ {}} $name]:$kinds($name)"
  }
  set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0}]
  puts [format "LEVEL %5d %6d %8.1f %9.1f %9.0f %9.3f  %s" $level $count \
    [expr {double($fanout) / $count}] [expr {$span / $count}] $span $mean [join $mix " "]]
}
puts [format "TREE wire by net spans: %.0f um" $total_span]

# GATES
# Where each clock gate stands against the sinks behind it.
proc sink_arrival {inst pin} {
  set sta_pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin"]
  if {$sta_pin eq ""} {
    return ""
  }
  set value [get_property $sta_pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e10} {
    return ""
  }
  return $value
}

proc leaves_of {net} {
  set points {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|clkinv|buf|inv)_} $master] && [output_net $inst] ne ""} {
          lappend next [output_net $inst]
        } elseif {[$iterm isClocked] || [string match sky130_sram_* $master]} {
          lassign [$iterm getAvgXY] found x y
          lappend points [list $x $y [sink_arrival $inst [[$iterm getMTerm] getName]]]
        }
      }
    }
    set frontier $next
  }
  return $points
}

puts [format "GATE %-44s %5s %9s %9s %6s %9s %9s %9s %9s %9s" name level x_um y_um sinks centre_um farthest arrival sink_mean sink_max]
foreach driver $drivers {
  lassign $driver inst level kind net
  if {$kind ni {sdlclkp dlclkp}} {
    continue
  }
  lassign [$inst getLocation] gx gy
  set points [leaves_of $net]
  if {[llength $points] == 0} {
    puts [format "GATE %-44s %5d %9.1f %9.1f %6d" [$inst getName] $level [um $gx] [um $gy] 0]
    continue
  }
  set sx 0.0
  set sy 0.0
  set far 0.0
  set arrivals {}
  foreach point $points {
    lassign $point x y value
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    set far [expr {max($far, abs($x - $gx) + abs($y - $gy))}]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  set sink_mean -
  set sink_max -
  if {[llength $arrivals] > 0} {
    set sink_mean [format %.3f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    set sink_max [format %.3f [lindex [lsort -real $arrivals] end]]
  }
  set cx [expr {$sx / [llength $points]}]
  set cy [expr {$sy / [llength $points]}]
  set value [arrival $inst]
  puts [format "GATE %-44s %5d %9.1f %9.1f %6d %9.1f %9.1f %9s %9s %9s" [$inst getName] $level [um $gx] [um $gy] \
    [llength $points] [um [expr {abs($cx - $gx) + abs($cy - $gy)}]] [um $far] \
    [expr {$value eq "" ? "-" : [format %.3f $value]}] $sink_mean $sink_max]
}

# TRUNK
# The chain of cells from the port to the register pin that the clock
# reaches last.
set latest ""
foreach pin [all_registers -clock_pins -rise_clock $clock_port] {
  set value [get_property $pin arrival_max_rise]
  if {$value ne "" && abs($value) < 1e10 && ($latest eq "" || $value > [lindex $latest 1])} {
    set latest [list $pin $value]
  }
}
if {$latest ne ""} {
  lassign $latest pin value
  puts [format "TRUNK to %s at %.3f ns" [get_full_name $pin] $value]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm ""
  foreach candidate [$inst getITerms] {
    if {[$candidate isClocked]} {
      set iterm $candidate
    }
  }
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne ""} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && \
          ([$candidate isClocked] || [[$candidate getMTerm] getName] in {A CLK})} {
        set net [$candidate getNet]
      }
    }
  }
  set previous ""
  set length 0.0
  set inverted 0
  foreach driver $chain {
    if {[regexp {__(clk)?inv_} [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    lassign [$driver getLocation] x y
    set step 0.0
    if {$previous ne ""} {
      lassign $previous px py
      set step [um [expr {abs($x - $px) + abs($y - $py)}]]
    }
    set length [expr {$length + $step}]
    set value [arrival $driver $inverted]
    puts [format "TRUNK %-40s %-28s %9.1f %9.1f %8.1f %9s" [$driver getName] \
      [string map {sky130_fd_sc_hd__ {}} [[$driver getMaster] getName]] [um $x] [um $y] $step \
      [expr {$value eq "" ? "-" : [format %.3f $value]}]]
    set previous [list $x $y]
  }
  puts [format "TRUNK %d cells, %.0f um between them" [llength $chain] $length]
}
