source [file join [file dirname [info script]] metal_common.tcl]

set_thread_count $::env(NUM_CORES)
set out $::env(METAL_RESULTS)

read_db $out/2_route.odb
set block [ord::get_db_block]
set start_cells [read_table $out/start_cells.tsv]
set start_wires [read_table $out/start_wires.tsv]

set hooks [file dirname [info script]]
source $hooks/fastroute.tcl
source $hooks/global_route.tcl

# UPDATED VIEWS
# The kit update's Liberty at ss and ff with the flow's SRAM views, its
# layer values, and its extraction rules, as for the kit update ECO.
define_corners slow fast
foreach lib $::env(METAL_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(METAL_FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(METAL_SET_RC)

proc read_constraints {mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(METAL_SDC)
  set_propagated_clock [all_clocks]
}

# THE CHANGE
# The nets that the edit touched, and the register pins that the patch
# drives. Only these, and nets that the router moved, are repaired: the
# rest of the design is as the kit update ECO left it.
proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

set change [dict create]
foreach name [read_lines $out/touched_nets.txt] {
  dict set change $name 1
}
set endpoints [dict create]
foreach name [read_lines $out/endpoints.txt] {
  dict set endpoints $name 1
}
set free [free_spares {}]

# PARASITICS
# Maximum rules at ss and minimum at ff, each corner's SPEF read back.
proc extract_corners {} {
  define_process_corner -ext_model_index 0 X
  foreach corner {slow fast} rules [list $::env(METAL_RULES_MAX) $::env(METAL_RULES_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::out/$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::out/$corner.spef
  }
}

# OUTPUTS
# Written after each route and before its extraction, which drops the
# router's patches.
proc physical_masters {} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  return $physical
}

proc write_outputs {label} {
  write_db $::env(METAL_DB)
  write_def $::env(METAL_DEF)
  write_verilog -remove_cells [physical_masters] $::env(METAL_NETLIST)
  set ::rerouted [wire_changes $::start_wires]
  report_wire_changes $::rerouted [dict keys $::change] $label $::out/rerouted_nets.tsv
}

# CHECKS
proc paths {side corner margin} {
  find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin
}

# Slew, load and fanout misses by net. The SRAM pins are left out, as in
# the kit update ECO: their views hold address and mask pins to 0.15 ns
# behind drivers that no repair may touch, and sign-off lists them.
proc electrical {} {
  set report $::out/electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set misses [dict create]
  foreach line [read_lines $report] {
    if {![string match *VIOLATED* $line] || [string match *.u_macro/* $line]} {
      continue
    }
    set pin [lindex $line 0]
    set net "NULL"
    if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
      set inst [find_inst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $term] ne "NULL"} {
        set net [[$inst findITerm $term] getNet]
      }
    } else {
      set net [find_net $pin]
    }
    set name [expr {$net eq "NULL" ? $pin : [$net getName]}]
    dict lappend misses $name $line
  }
  return $misses
}

# Every net whose wires changed is checked: a neighbour that the router
# moved is as open to an antenna fault as a net of the change.
proc antennas {} {
  set found {}
  foreach name [lsort -unique [concat [dict keys $::change] [dict keys $::rerouted]]] {
    if {[find_net $name] ne "NULL" && [check_antennas -net $name] > 0} {
      lappend found $name
    }
  }
  return $found
}

# Nets over a limit that the change touched or the router moved.
proc ours {} {
  lmap name [dict keys $::over] {
    expr {[dict exists $::change $name] || [dict exists $::rerouted $name] ? $name : [continue]}
  }
}

# Hold ends of the change under the margin, over both modes and corners,
# with the worst slack of each; setup misses anywhere are counted.
proc evaluate {label} {
  set ::hold_ends [dict create]
  set ::setup_misses 0
  set ::hold_misses 0
  foreach mode {func shift} {
    read_constraints $mode
    foreach corner {slow fast} {
      set setup [llength [paths max $corner 0.0]]
      set hold [llength [paths min $corner 0.0]]
      incr ::setup_misses $setup
      incr ::hold_misses $hold
      puts [format "METAL timing, %s: %-5s %s setup WNS %.3f ns (%d), hold WNS %.3f ns (%d)" $label $mode $corner \
        [sta::worst_slack -max -corner $corner] $setup [sta::worst_slack -min -corner $corner] $hold]
      foreach side {max min} {
        foreach path [lrange [paths $side $corner 0.0] 0 4] {
          puts [format "METAL timing, %s: %-5s %s %s miss %.3f ns at %s" $label $mode $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
        }
      }
      foreach path [paths min $corner $::env(HOLD_SLACK_MARGIN)] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term] || [find_inst $inst_name] eq "NULL"} {
          continue
        }
        set key "[[find_inst $inst_name] getName]/$term"
        if {[dict exists $::endpoints $key]} {
          if {![dict exists $::hold_ends $key] || $slack < [dict get $::hold_ends $key]} {
            dict set ::hold_ends $key $slack
          }
        }
      }
    }
  }
  read_constraints func
  set ::over [electrical]
  set ::antenna_nets [antennas]
  set ours [llength [ours]]
  puts "METAL checks, $label: [dict size $::over] nets over a slew, load or fanout limit ($ours of the change),\
    [llength $::antenna_nets] antenna nets, [dict size $::hold_ends] ends of the change under the hold margin of\
    $::env(HOLD_SLACK_MARGIN) ns"
  foreach name [dict keys $::over] {
    foreach line [dict get $::over $name] {
      puts "METAL checks, $label: $line"
    }
  }
}

# REPAIRS
# Every repair takes a free spare: a buf_8 ahead of the loads of a net
# over its limit or of a register pin short of hold, a diode beside the
# gates of an antenna net. New nets are named metal_repair_*.
set repair_count 0
proc new_net {} {
  while {[[ord::get_db_block] findNet "metal_repair_$::repair_count"] ne "NULL"} {
    incr ::repair_count
  }
  set net [odb::dbNet_create [ord::get_db_block] "metal_repair_$::repair_count"]
  dict set ::change [$net getName] 1
  return $net
}

proc buffer_loads {net loads point} {
  set buffer [take_spare buf $point]
  set output [new_net]
  move_pin [$buffer findITerm A] $net
  move_pin [$buffer findITerm X] $output
  foreach load $loads {
    move_pin $load $output
  }
  puts "METAL repair: [$buffer getName] drives [llength $loads] loads of [$net getName]"
}

# A buffer for a net over its limit must sit near the driver, so that the
# driver sees a short wire and the buffer takes the long one: the nearest
# free buf_8 is taken if it lies within half the net's half perimeter (or
# 25 um) of the driver, and the loads beyond it go behind it. A farther
# spare would make the net worse, and the net is left for the report.
proc repair_electrical {name} {
  set net [find_net $name]
  set source [driver $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$source eq "NULL" || [string match *dbBTerm* $source] || [llength $loads] == 0} {
    puts "METAL repair: $name has no driving cell or no loads, left as it is"
    return
  }
  set origin [pin_point $source]
  set xs {}
  set ys {}
  foreach pin [signal_pins $net] {
    lassign [pin_point $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set reach [expr {max(25 * [[ord::get_db_block] getDbUnitsPerMicron], $span / 2)}]
  set nearest ""
  foreach inst [expr {[dict exists $::free buf] ? [dict get $::free buf] : {}}] {
    if {$nearest eq "" || [distance [center $inst] $origin] < [distance [center $nearest] $origin]} {
      set nearest $inst
    }
  }
  if {$nearest eq "" || [distance [center $nearest] $origin] > $reach} {
    puts [format "METAL repair: no free spare buffer within %.0f um of the driver of %s, left as it is" [um $reach] $name]
    return
  }
  set gap [distance [center $nearest] $origin]
  set behind {}
  foreach load $loads {
    if {[distance [pin_point $load] $origin] > $gap / 2} {
      lappend behind $load
    }
  }
  if {[llength $behind] == 0} {
    set behind $loads
  }
  buffer_loads $net $behind $origin
}

# A diode guards a gate only from near it: farther than 50 um its own wire
# would add to the antenna that it is meant to cure.
set diode_reach [expr {50 * [$block getDbUnitsPerMicron]}]

proc repair_antenna {name} {
  set net [find_net $name]
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^spare_c[0-9]+_diode_} [[$iterm getInst] getName]]} {
      lappend gates [pin_point $iterm]
    }
  }
  set best ""
  set best_distance 0
  foreach diode [expr {[dict exists $::free diode] ? [dict get $::free diode] : {}}] {
    foreach point $gates {
      set gap [distance [center $diode] $point]
      if {$best eq "" || $gap < $best_distance} {
        set best $diode
        set best_distance $gap
      }
    }
  }
  if {$best eq "" || $best_distance > $::diode_reach} {
    puts "METAL repair: no free spare diode within [um $::diode_reach] um of a gate of $name, left as it is"
    return
  }
  dict set ::free diode [lsearch -all -inline -not -exact [dict get $::free diode] $best]
  move_pin [$best findITerm DIODE] $net
  puts [format "METAL repair: %s guards %s, %.1f um from its nearest gate" [$best getName] $name [um $best_distance]]
}

proc repair_hold {key} {
  regexp {^(.*)/([^/]+)$} $key -> inst_name term
  set inst [[ord::get_db_block] findInst $inst_name]
  set iterm [$inst findITerm $term]
  buffer_loads [$iterm getNet] [list $iterm] [center $inst]
}

# ROUNDS
# Each round repairs what it can, routes the nets that it touched and
# extracts again, until nothing of the change misses.
set max_rounds 4
set touched [dict create]
write_outputs "routed"
extract_corners
evaluate "routed"
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ours [ours]
  if {[llength $ours] + [llength $antenna_nets] + [dict size $hold_ends] == 0} {
    break
  }
  set touched [dict create]
  foreach name $ours {
    repair_electrical $name
  }
  foreach name $antenna_nets {
    repair_antenna $name
  }
  dict for {key slack} $hold_ends {
    repair_hold $key
  }
  if {[dict size $touched] == 0} {
    puts "METAL repair, round $round: no repair left to make"
    break
  }
  dict for {name value} $touched {
    dict set change $name 1
  }
  set cells [dict create]
  foreach key [dict keys $endpoints] {
    dict set cells [file dirname $key] 1
  }
  reroute [dict keys $touched] $cells $out "repair round $round"
  check_routing $out "repair round $round"
  check_cells $start_cells "repair round $round"
  write_outputs "repair round $round"
  extract_corners
  evaluate "repair round $round"
}

# SUMMARY
# The whole change against the start: cells, nets rerouted and the layers
# that they changed on, the spares used, and what still misses.
set used [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] && ![is_free $inst $kind]} {
    dict incr used $kind
  }
}
check_cells $start_cells final
puts "METAL summary: spares used [lsort -stride 2 -index 0 $used]"
puts "METAL summary: [check_antennas] antenna violations in the design"
set ours [ours]
if {$setup_misses + $hold_misses > 0} {
  puts "METAL summary: $setup_misses setup and $hold_misses hold ends miss over both modes and corners"
}
if {[llength $ours] + [llength $antenna_nets] + [dict size $hold_ends] > 0} {
  puts "METAL summary: left after the repairs: [llength $ours] nets of the change over a limit,\
    [llength $antenna_nets] antenna nets and [dict size $hold_ends] ends under the hold margin"
}
