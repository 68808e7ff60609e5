set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# Each port gate taken off in cts.tcl gets a copy of the nearest leaf driver
# of its unit's tree, fed from the same net and standing beside it, so the
# SRAM is clocked one gate delay after the flops around it. The copy drives
# the gate alone: hung on a leaf itself, the pin's wire slowed the clock
# edge at that leaf's flops past the 150 ps limit.
proc clock_leaves {root} {
  set leaves {}
  set frontier [list [list $root 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inverted
      set register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isClocked] && [[$inst getMaster] isSequential]} {
          set register 1
        } elseif {[regexp {__(clk)?(inv|buf)_} $master -> clock kind]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
            }
          }
        }
      }
      if {$register && !$inverted} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

set copies {}
set longest 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    set driver [leaf_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $driver $distance]
    }
  }
  if {$best eq ""} {
    error "no leaf of $net_name's tree for $inst_name/$pin"
  }
  lassign $best driver distance
  set name "sram_clock_[regsub -all {[^A-Za-z0-9]+} "${inst_name}_$pin" _]"
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  $branch setSigType CLOCK
  [signal_iterm $copy 0] connect [[signal_iterm $driver 0] getNet]
  [signal_iterm $copy 1] connect $branch
  $iterm connect $branch
  $copy setOrient [$driver getOrient]
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  lappend copies [$copy getName]
  set longest [expr {max($longest, $distance)}]
}
global_connect
set_dont_touch [get_cells $copies]
puts [format "SRAM clocks: %d port gates on copies of their nearest leaf driver, farthest %.1f um away" \
  [llength $copies] [expr {$longest / double($dbu)}]]

# ACLK INSERTION DELAY
# aclk is clk divided by two outside the block, and the two meet at the
# pins. Its tree of 180 registers is over 2 ns shorter than that of clk, and
# every path between the clocks would carry the gap as hold padding. Buffers
# at the aclk port make up the difference by the late arrivals, which the
# slow corner sets.
proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [[$block findBTerm aclk] getFirstPinLocation] found port_x port_y
set location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) - 10.0}]]
set delay_cells {}
set gap [expr {[mean_latency clk] - [mean_latency aclk]}]
puts [format "aclk: %.3f ns behind clk before balancing" $gap]
while {$gap > 0.1} {
  if {[llength $delay_cells] >= 30} {
    error [format "aclk: still %.3f ns behind clk after 30 buffers" $gap]
  }
  lappend delay_cells [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
    -net [get_nets aclk] -location $location -buffer_name aclk_delay -net_name aclk_delay]
  estimate_parasitics -placement
  set gap [expr {[mean_latency clk] - [mean_latency aclk]}]
}
if {[llength $delay_cells] > 0} {
  set_dont_touch $delay_cells
}
puts [format "aclk: %d buffers at the port, %.3f ns behind clk" [llength $delay_cells] $gap]

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which the
# SDC finds only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# The scan straps are left free in the flow, so that one repair covers the
# shift paths (hold on the chains) as well as the functional ones.
unset_case_analysis [get_ports {scan_en scan_mode}]

# REPAIR
estimate_parasitics -placement
repair_timing_helper

# PORT BUFFERS
# Every switching port meets a buffer of its own. Repair can take the input
# buffers off ports that feed a single flop, and the scan outputs leave
# through their scan_mode gates, so both get one back here.
proc port_needs_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set others [expr {[llength [$net getBTerms]] - 1}]
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    return 0
  }
  if {$others > 0 || [llength $iterms] != 1} {
    return 1
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [expr {![regexp {__(clk)?buf_[0-9]+$} [$master getName]]}]
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk aclk} || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![port_needs_buffer $bterm]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set label [regsub -all {[^A-Za-z0-9]+} $name _]
  lappend port_buffers [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 \
    -net [get_nets -of_objects [get_ports $name]] \
    -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]] \
    -buffer_name port_buffer_$label -net_name port_buffer_${label}_net]
}
puts "Port buffers: [llength $port_buffers] added"

detailed_placement
check_placement -verbose
