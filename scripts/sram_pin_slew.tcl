# Measured slew at every SRAM address and mask pin of the routed design, at
# the slow corner with the flow's extracted parasitics, against the limit
# that the layout repairs to.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(LAYOUT_SPEF)
set ::SIGNOFF_MODE func
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set limit $::env(SLEW_LIMIT_NS)
set count 0
set over {}
set worst 0.0
set worst_pin ""
foreach inst [get_cells -hierarchical *] {
  if {![string match sky130_sram_* [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {![regexp {^(addr0|addr1|wmask0)\[} $name]} {
      continue
    }
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over [format "%s %.3f ns" [get_full_name $pin] $slew]
    }
  }
}

if {$count == 0} {
  puts "FAIL SRAM pin slew: no address or mask pin found"
  exit 1
}
puts [format "SRAM pin slew: %d address and mask pins, worst %.3f ns at %s, limit %.3f ns" $count $worst $worst_pin $limit]
if {[llength $over] > 0} {
  puts "FAIL SRAM pin slew: [llength $over] pins over the limit"
  foreach line [lrange $over 0 19] {
    puts "  $line"
  }
  exit 1
}
puts "PASS SRAM pin slew"
