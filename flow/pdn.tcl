source $::env(FLOORPLAN_TARGETS)
source $::env(HOOK_DIR)/sram_query.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
set strap_width $::met5_strap_width
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# MET4 STRAPS
# One VDD and one VSS strap every 108.56 um. The met1 rails between them
# drop under 0.3 mV at the block's current, and each strap with its via
# stacks at every row takes met4 and met2 tracks from the logic below it.
set met4_pitch 108.56
set met4_offset 4.0
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch \
  -offset $met4_offset -starts_with POWER

# MET4 IN EVERY ROW PIECE
# Rows stop at the SRAM keep-outs, and a piece narrower than the pitch (the
# gaps, the channels, the strips beside the unturned macros) may hold one
# net's strap or none. Such a piece gets a strap of each missing net near
# its middle, 5 um clear of the others.
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set regular {}
set index 0
for {set x [expr {$core_x0 + $met4_offset + $strap_width / 2}]} {$x < $core_x1} {set x [expr {$x + $met4_pitch / 2}]} {
  lappend regular [list [lindex {VDD VSS} [expr {$index % 2}]] $x]
  incr index
}

proc strap_within {straps net low high width} {
  foreach strap $straps {
    lassign $strap strap_net x
    if {$strap_net eq $net && $x - $width / 2 >= $low && $x + $width / 2 <= $high} {
      return 1
    }
  }
  return 0
}

set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set piece [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  if {[lsearch -exact $pieces $piece] < 0} {
    lappend pieces $piece
  }
}

set added 0
foreach piece $pieces {
  lassign $piece low high
  foreach net {VDD VSS} {
    if {[strap_within $regular $net $low $high $strap_width]} {
      continue
    }
    set middle [expr {($low + $high) / 2}]
    set candidates {}
    for {set x [expr {$low + $strap_width}]} {$x <= $high - $strap_width} {set x [expr {$x + 0.46}]} {
      lappend candidates [list [expr {abs($x - $middle)}] $x]
    }
    set placed 0
    foreach candidate [lsort -real -index 0 $candidates] {
      set x [lindex $candidate 1]
      set clear 1
      foreach strap $regular {
        if {abs([lindex $strap 1] - $x) < $::met5_strap_clearance} {
          set clear 0
          break
        }
      }
      if {$clear} {
        add_pdn_stripe -grid core -layer met4 -width $strap_width -nets $net \
          -offset [expr {$x - $strap_width / 2 - $core_x0}] -pitch [expr {$core_x1 - $core_x0}] -number_of_straps 1
        lappend regular [list $net $x]
        incr added
        set placed 1
        break
      }
    }
    if {!$placed} {
      error [format "no room for a %s met4 strap in the rows from %.2f to %.2f um" $net $low $high]
    }
  }
}
puts "Grid: [expr {[llength $regular] - $added}] regular met4 straps, $added added in row pieces"

# MET5 OVER THE TURNED SRAMS
# Turned, the SRAMs' met4 supply bars run east-west under met5, so a met5
# strap must lie right over a bar to reach it. These straps cross the die,
# and regular straps fill the rest at 13.6 um, clear of them.
set special {}
dict for {role inst} [find_srams $block] {
  if {[is_turned $inst]} {
    foreach strap [turned_straps $inst] {
      if {[lsearch -exact $special $strap] < 0} {
        lappend special $strap
      }
    }
  }
}

set clearance [expr {round($::met5_strap_clearance * $dbu)}]
foreach first $special {
  foreach second $special {
    if {$first ne $second && abs([lindex $first 1] - [lindex $second 1]) < $clearance} {
      error "met5 straps over SRAM bars collide: $first and $second"
    }
  }
}
set met5_straps $special
set nets {VSS VDD}
set step [expr {round(13.6 * $dbu)}]
set index 0
for {set y [expr {round(($core_y0 + 6.8) * $dbu)}]} {$y < round(($core_y1 - $strap_width - 0.2) * $dbu)} {incr y $step} {
  set clear 1
  foreach line $special {
    if {abs([lindex $line 1] - $y) < $clearance} {
      set clear 0
    }
  }
  if {$clear} {
    lappend met5_straps [list [lindex $nets [expr {$index % 2}]] $y]
  }
  incr index
}

set span [expr {$core_y1 - $core_y0}]
foreach strap $met5_straps {
  lassign $strap net y
  set offset [expr {$y / double($dbu) - $core_y0}]
  add_pdn_stripe -grid core -layer met5 -width $strap_width -nets $net -offset $offset \
    -pitch $span -number_of_straps 1 -extend_to_boundary
}
puts "Grid: [llength $special] met5 straps over turned SRAM bars, [expr {[llength $met5_straps] - [llength $special]}] regular"

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRIDS
# Vias only: each macro's met4 bars meet the core's met5 straps where they
# cross (unturned) or overlap (turned).
set sram_cells {sky130_sram_.*}
define_pdn_grid -name sram_unturned -voltage_domains CORE -macro -cells $sram_cells \
  -orient {R0 R180 MX MY} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram_unturned -layers {met4 met5}
define_pdn_grid -name sram_turned -voltage_domains CORE -macro -cells $sram_cells \
  -orient {R90 R270 MXR90 MYR90} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {met4 met5}
