# SPARE FLOP CLOCK AND CHAIN
# A spare flop stands with its clock and scan inputs tied off. Once used it
# takes the clock leaf of the nearest chain flop on its register's clock,
# and a spare mux2 in front of its D makes it a scan flop that is stitched
# into that flop's chain right behind it. In func scan_en holds the mux on
# the new logic, so the function is unchanged; in shift the chain runs
# through the spare.
source [file join [file dirname [info script]] scan_query.tcl]

# Each chain is traced back from its scan output to its scan input, through
# the scan output's AND, lockup latches and the buffers and delay cells
# that hold repair put on the chain.
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    if {[llength [$net getBTerms]] > 0 && [[$block findBTerm "scan_in\[$chain\]"] getNet] eq $net} {
      return [lreverse $flops]
    }
    set source [driver $net]
    if {$source eq "NULL" || [string match *dbBTerm* $source]} {
      error "METAL scan: chain $chain does not lead back to scan_in\[$chain\]"
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match *dlxtn* [$master getName]]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[single_input $master]} {
      set net [[$inst getFirstInput] getNet]
    } elseif {[regexp {^spare_c[0-9]+_dff_} [$inst getName]]} {
      # A spare flop that an earlier revision used shifts through the
      # spare mux2 ahead of its D, whose A1 carries the chain.
      set mux [driver [[$inst findITerm D] getNet]]
      if {$mux eq "NULL" || [string match *dbBTerm* $mux] || [[$mux getInst] findITerm A1] eq "NULL"} {
        error "METAL scan: chain $chain passes [$inst getName], which has no scan mux"
      }
      lappend flops $inst
      set net [[[$mux getInst] findITerm A1] getNet]
    } else {
      error "METAL scan: chain $chain passes [$inst getName]"
    }
  }
  error "METAL scan: chain $chain does not end"
}

proc chain_of_flops {} {
  set block [ord::get_db_block]
  set chains [dict create]
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    dict set chains $chain [chain_flops $chain]
  }
  return $chains
}

# A register that drives an output port, itself or through up to three
# buffers or inverters. It is never a spare flop's neighbour: the scan mux
# would load its port net and the spare would share its clock leaf, both
# against its port budget.
proc port_register {q {depth 3}} {
  if {[llength [$q getBTerms]] > 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$q getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![single_input [$load getMaster]]} {
      continue
    }
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [port_register [$output getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# The chain flop nearest the spare whose clock has the reference register's
# root, and whose Q feeds one scan input and no lockup latch or scan output,
# nor a port.
proc chain_neighbour {spare root} {
  set best ""
  set best_distance 0
  set roots [dict create]
  foreach inst [scan_flops [ord::get_db_block]] {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      continue
    }
    if {![dict exists $roots [$clock getName]]} {
      dict set roots [$clock getName] [net_root $clock]
    }
    if {[dict get $roots [$clock getName]] ne $root} {
      continue
    }
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL" || [port_register $q]} {
      continue
    }
    set next {}
    set blocked 0
    foreach iterm [$q getITerms] {
      set pin [[$iterm getMTerm] getName]
      set load [$iterm getInst]
      if {$pin eq "SCD"} {
        lappend next $load
      } elseif {[string match *dlxtn* [[$load getMaster] getName]] || [string match scan_out_gate_* [$load getName]]} {
        set blocked 1
      }
    }
    if {$blocked || [llength $next] != 1} {
      continue
    }
    set gap [distance [center $inst] [center $spare]]
    if {$best eq "" || $gap < $best_distance} {
      set best [list $inst [lindex $next 0]]
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "METAL scan: no chain flop on the clock of [$spare getName]'s register"
  }
  return $best
}

proc hook_spare_flop {spare reference} {
  set root [net_root [[$reference findITerm CLK] getNet]]
  lassign [chain_neighbour $spare $root] previous next

  # Clock: the neighbour's own leaf, so shift between the two sees no skew.
  # The change must therefore put the spare flop near a chain flop of its
  # clock: a stub of 200 um took a twelve-sink leaf over the clock slew
  # limit at tt (run 29).
  set leaf [[$previous findITerm CLK] getNet]
  move_pin [$spare findITerm CLK] $leaf

  # Scan mux: A0 the new logic, A1 the chain, S the neighbour's scan enable.
  set mux [take_spare mux2 [center $spare]]
  set data [[$spare findITerm D] getNet]
  set scan_data [odb::dbNet_create [ord::get_db_block] "metal_scan_d_[$spare getName]"]
  lappend ::created [$scan_data getName]
  move_pin [$mux findITerm A0] $data
  move_pin [$mux findITerm A1] [[$previous findITerm Q] getNet]
  move_pin [$mux findITerm S] [[$previous findITerm SCE] getNet]
  move_pin [$mux findITerm X] $scan_data
  move_pin [$spare findITerm D] $scan_data

  # Chain: the next flop's scan input moves to the spare's Q.
  move_pin [$next findITerm SCD] [[$spare findITerm Q] getNet]
  puts [format "METAL scan: %s behind %s and ahead of %s, scan mux %s, %.1f um from the neighbour, clock %s" \
    [$spare getName] [$previous getName] [$next getName] [$mux getName] \
    [um [distance [center $spare] [center $previous]]] [$leaf getName]]
  return $previous
}

# CHAIN LENGTHS
# Printed as the stitching prints them, for the scan shift simulation.
proc write_chain_lengths {chains grown file} {
  set handle [open $file w]
  dict for {chain flops} $chains {
    set length [llength $flops]
    foreach previous $grown {
      if {[lsearch -exact $flops $previous] >= 0} {
        incr length
      }
    }
    puts $handle "Scan: chain $chain has $length flops"
  }
  close $handle
}
