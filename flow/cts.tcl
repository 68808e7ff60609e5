source $::env(HOOK_DIR)/sram_query.tcl

# RELEASE SRAM NEIGHBOURS
# The capture flops and address drivers held in place by sram_neighbours.tcl
# stay fixed through placement, so that its legalization packs the band's
# edge round them, and are freed for the repair after the tree.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released cells held beside the SRAM pins"

# TIE CELL PADDING
# conb_1 beside some cells (o21ai_0, and3_1) breaks the kit's npc.2 rule, so
# it keeps one free site on each side through every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM CLOCK PINS
# The tree builder drives macros from a tree of their own near the root,
# which clocked the SRAMs over 2 ns ahead of the flops around them. Each
# macro clock pin has a port clock gate of its own: the gate's clock pin
# comes off before the tree is built, and post_cts.tcl hangs it on the
# register tree of the unit's clock.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_sram $inst]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set net [[$inst findITerm $pin] getNet]
    set gate ""
    if {$net ne "NULL" && [llength [$net getITerms]] == 2} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq ""} {
      error "SRAM clock: [$inst getName]/$pin is not driven by a port clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::sram_clock_pins [list [$gate getName] CLK [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  }
}
puts "SRAM clocks: [llength $::sram_clock_pins] port gates taken off the clock nets"
