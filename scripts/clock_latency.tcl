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

# PARASITICS
# Extracted on a routed layout, estimated from placement before that. The
# timer sees the extracted wires only once they are read back as SPEF.
source $::env(LAYOUT_SET_RC)
if {[info exists ::env(LAYOUT_RCX_RULES)] && $::env(LAYOUT_RCX_RULES) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(LAYOUT_RCX_RULES)
  write_spef $::env(LAYOUT_SPEF)
  read_spef $::env(LAYOUT_SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# LATENCY AT THE REGISTERS
# Midway between the early and late arrival of the active edge, as for the
# port budgets. Macros are listed apart from the registers.
proc latency {pin edge origin} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq "" || abs($late) > 1e10} {
    return ""
  }
  return [expr {($early + $late) / 2.0 - $origin}]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return [list 0 - - - -]
  }
  set sorted [lsort -real $values]
  set sum [tcl::mathop::+ {*}$values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [llength $values] [format %.3f $low] [format %.3f [expr {$sum / [llength $values]}]] \
    [format %.3f $high] [format %.3f [expr {$high - $low}]]]
}

proc report_row {mode corner clock edge kind values parasitics} {
  if {[llength $values] > 0} {
    puts [format "LATENCY %-6s %-6s %-5s %-4s %-9s %6s %8s %8s %8s %8s  %s" \
      $mode $corner $clock $edge $kind {*}[spread $values] $parasitics]
  }
}

# The SRAM clock pins show up under both edges, since their read data
# leaves after the falling one. They are listed once, by the rising edge.
set ::pins {}
set mode $::env(SIGNOFF_MODE)
set corner $::env(LAYOUT_CORNER)
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise_time fall_time
  set macro_pins {}
  foreach edge {rise fall} {
    set origin [expr {$edge eq "rise" ? $rise_time : $fall_time}]
    set registers {}
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        if {[lsearch -exact $macro_pins $pin] < 0} {
          lappend macro_pins $pin
        }
        continue
      }
      set value [latency $pin $edge $origin]
      if {$value ne ""} {
        lappend registers $value
        lappend ::pins [list $value $mode $corner $name $edge [get_full_name $pin]]
      }
    }
    report_row $mode $corner $name $edge registers $registers $parasitics
  }

  set macros {}
  foreach pin $macro_pins {
    set value [latency $pin rise $rise_time]
    if {$value ne ""} {
      lappend macros $value
      lappend ::pins [list $value $mode $corner $name macro [get_full_name $pin]]
    }
  }
  report_row $mode $corner $name rise macros $macros $parasitics
}

# EXTREMES
# The earliest and latest pins over all groups, when asked for.
if {[info exists ::env(LAYOUT_CLOCK_PINS)] && $::env(LAYOUT_CLOCK_PINS) > 0} {
  set count $::env(LAYOUT_CLOCK_PINS)
  set sorted [lsort -real -index 0 $::pins]
  foreach entry [concat [lrange $sorted 0 [expr {$count - 1}]] [lrange $sorted end-[expr {$count - 1}] end]] {
    lassign $entry value mode corner name edge pin
    puts [format "PIN %-6s %-6s %-5s %-5s %8.3f  %s" $mode $corner $name $edge $value $pin]
  }
}
