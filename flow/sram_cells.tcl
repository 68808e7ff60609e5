# SRAM NEIGHBOUR CELLS
# Found by connectivity, so that names given by synthesis don't matter.

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A clock gate whose enable is tied low, as for an unused SRAM port.
proc gate_is_tied {inst} {
  set net [[$inst findITerm GATE] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [net_driver $net]
  return [expr {$driver eq "" || [string match *conb* [[[$driver getInst] getMaster] getName]]}]
}

proc is_flop_data {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![$iterm isClocked] && [[$iterm getMTerm] getName] in {D DE}}]
}

proc single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
}

# The flop that captures an SRAM data output, with the one cell ahead of it
# where synthesis built the load enable as a mux.
proc capture_cells {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks [net_sinks $net]
  foreach sink $sinks {
    if {[is_flop_data $sink]} {
      return [list [$sink getInst]]
    }
  }
  foreach sink $sinks {
    set cell [$sink getInst]
    if {[[$cell getMaster] isSequential] || [is_sram $cell]} {
      continue
    }
    set output [single_output $cell]
    if {$output eq ""} {
      continue
    }
    foreach next [net_sinks [$output getNet]] {
      if {[is_flop_data $next]} {
        return [list $cell [$next getInst]]
      }
    }
  }
  return {}
}
