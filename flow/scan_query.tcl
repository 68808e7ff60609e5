proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc clock_pin {inst} {
  foreach name {CLK CLK_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock pin"
}

# CLOCK DOMAINS
# The port that a flop's clock comes from, through buffers, inverters and
# clock gates, and the edge: clk, aclk, clk/inverted and so on.
proc clock_source {inst} {
  set net [[clock_pin $inst] getNet]
  set inverted [string equal [[[clock_pin $inst] getMTerm] getName] CLK_N]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "[$bterm getName]/inverted" : [$bterm getName]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[$cell findITerm GCLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(bufinv|buf|inv|dlygate|dlymetal)} $master -> clock kind]} {
      if {$kind in {inv bufinv}} {
        set inverted [expr {!$inverted}]
      }
      set net [[$cell findITerm A] getNet]
    } else {
      return "logic:[$cell getName]"
    }
  }
  return "deep"
}

# A flop whose D comes from an input port, through buffers at most.
proc loaded_from_port {inst} {
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match *__buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# CHAIN TRACE
# From scan_in[chain] to scan_out[chain] through scan flops, lockup latches,
# and the buffers and inverters that repair put in. Returns the flops in
# order and the first fault found. Repair can hang a scan input ten or more
# inverters deep in the tree of a busy flop output, so the search goes 16
# levels down.
proc chain_successor {net} {
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry current inverted
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD"} {
          return [list flop $inst $inverted]
        }
        if {$pin eq "D" && [string match *dlxtn* [[$inst getMaster] getName]]} {
          return [list lockup $inst $inverted]
        }
        if {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
          lappend next [list [[$inst findITerm X] getNet] $inverted]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port $bterm $inverted]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(clk)?(bufinv|buf|inv)_} [[$inst getMaster] getName] -> clock kind]} {
          set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverted ^ ($kind ne "buf")}]]
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

proc trace_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set sources {}
  set lockup 0
  while {1} {
    if {$net eq "NULL"} {
      return [list $flops "open after [llength $flops] flops"]
    }
    set step [chain_successor $net]
    if {$step eq ""} {
      return [list $flops "lost after [llength $flops] flops"]
    }
    lassign $step kind object inverted
    if {$inverted} {
      return [list $flops "inverted after [llength $flops] flops"]
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        return [list $flops "ends on [$object getName]"]
      }
      break
    }
    if {$kind eq "lockup"} {
      set lockup 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    set source [clock_source $object]
    if {[llength $sources] > 0 && $source ne [lindex $sources end] && !$lockup} {
      return [list $flops "[$object getName] on $source follows [lindex $sources end] without a lockup latch"]
    }
    set lockup 0
    if {[lsearch -exact $flops $object] >= 0} {
      return [list $flops "loops at [$object getName]"]
    }
    lappend flops $object
    lappend sources $source
    set net [[$object findITerm Q] getNet]
  }
  if {[llength $flops] == 0} {
    return [list $flops "has no flops"]
  }
  if {[lindex $sources 0] ne [lindex $sources end]} {
    return [list $flops "starts on [lindex $sources 0] and ends on [lindex $sources end]"]
  }
  if {[loaded_from_port [lindex $flops end]]} {
    return [list $flops "ends on [[lindex $flops end] getName], which is loaded from a port"]
  }
  return [list $flops ""]
}
