# SCAN FLOP SWAP
# Every flop becomes its kit scan twin in place (dfxtp to sdfxtp, dfrtp to
# sdfrtp, edfxtp to sedfxtp and so on), with SCE on scan_en. SCD stays open
# until the chains are stitched by location after the first placement. The
# instance is rebuilt because the twin has two more pins than swapMaster
# allows.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_twin {db master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?)(df[a-z]+)_(\d+)$} $master_name -> prefix enable family drive]} {
    return ""
  }
  set twin_family [expr {$enable eq "e" ? "sedf[string range $family 2 end]" : "s$family"}]
  foreach size [list $drive 1 2 4] {
    set master [$db findMaster $prefix${twin_family}_$size]
    if {$master ne "NULL" && $master ne ""} {
      return $master
    }
  }
  error "no scan twin for $master_name"
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set twin [scan_twin $db $master_name]
  if {$twin eq ""} {
    dict incr kept $master_name
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops"
dict for {master count} $kept {
  puts "Scan swap: $count $master kept"
}
