source [file join [file dirname [info script]] metal_common.tcl]
source [file join [file dirname [info script]] metal_scan.tcl]
lappend auto_path {*}$::env(METAL_TCL_PATH)
package require json

set_thread_count $::env(NUM_CORES)
set out $::env(METAL_RESULTS)
file mkdir $out

# START
read_db $::env(METAL_START_DB)
set block [ord::get_db_block]
set start_cells [cell_table]
write_table $start_cells $out/start_cells.tsv
write_table [wire_table] $out/start_wires.tsv

set file [open $::env(METAL_PATCH)]
set patch [json::json2dict [read $file]]
close $file
set kinds [dict get $patch kinds]

# SPARES
set free [free_spares $kinds]

# A spare flop stands with its clock tied off and takes its clock when it
# is used (metal_scan.tcl), so every free one serves any register of the
# clock of the register that the patch names as its reference.
set gates [dict get $patch gates]
set flops [dict get $patch flops]
foreach flop $flops {
  set reference [find_inst [dict get $flop reset_like]]
  if {$reference eq "NULL"} {
    error "METAL edit: no register [dict get $flop reset_like]"
  }
  set usable {}
  foreach inst [expr {[dict exists $free dff] ? [dict get $free dff] : {}}] {
    if {[tied [$inst findITerm CLK]]} {
      lappend usable $inst
    }
  }
  puts "METAL edit: [llength $usable] free spare flops with their clock tied off"
  dict set free dff $usable
  dict set flop reset_root [net_root [[$reference findITerm RESET_B] getNet]]
  dict set flop reference $reference
  lappend gates $flop
}

# PATCH NETS
set created {}
foreach name [dict get $patch nets] {
  if {[find_net $name] ne "NULL"} {
    error "METAL edit: patch net $name exists already"
  }
}

# PLACEMENT MODEL
# Each net gets a point: the centroid of its fixed pins and of the spares
# chosen so far. A net of more than eight pins (a select or a reset) counts
# by its driver alone, because its tree passes near any gate that it
# joins. A gate's target is the mean of its nets' points.
set reconnects [dict get $patch reconnect]
set moving [dict create]
foreach entry $reconnects {
  dict set moving "[dict get $entry instance]/[dict get $entry pin]" 1
}

proc fixed_points {name} {
  global reconnects moving
  set points {}
  set net [find_net $name]
  if {$net ne "NULL"} {
    set pins [signal_pins $net]
    if {[llength $pins] > 8} {
      set source [driver $net]
      if {$source ne "NULL"} {
        return [list [pin_point $source]]
      }
    }
    foreach pin $pins {
      if {[string match *dbITerm* $pin]} {
        set key "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        if {[dict exists $moving [string map {\\ {}} $key]] || [regexp {^spare_c} [[$pin getInst] getName]]} {
          continue
        }
      }
      lappend points [pin_point $pin]
    }
  }
  foreach entry $reconnects {
    if {[dict get $entry net] eq $name} {
      set inst [find_inst [dict get $entry instance]]
      if {$inst eq "NULL"} {
        error "METAL edit: no instance [dict get $entry instance]"
      }
      lappend points [center $inst]
    }
  }
  return $points
}

proc control_pin {gate pin} {
  return [expr {[dict get $gate kind] eq "dff" && $pin in {CLK SCE RESET_B}}]
}

set chosen [dict create]
proc target {index} {
  global gates chosen fixed
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set gate [lindex $gates $index]
  dict for {pin name} [dict get $gate pins] {
    if {$name in {0 1} || [control_pin $gate $pin]} {
      continue
    }
    set points [dict get $fixed $name]
    foreach peer [dict keys $chosen] {
      if {$peer == $index} {
        continue
      }
      set peer_gate [lindex $gates $peer]
      foreach {peer_pin peer_name} [dict get $peer_gate pins] {
        if {$peer_name eq $name && ![control_pin $peer_gate $peer_pin]} {
          lappend points [center [dict get $chosen $peer]]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set net_x 0.0
    set net_y 0.0
    foreach point $points {
      set net_x [expr {$net_x + [lindex $point 0]}]
      set net_y [expr {$net_y + [lindex $point 1]}]
    }
    set sum_x [expr {$sum_x + $net_x / [llength $points]}]
    set sum_y [expr {$sum_y + $net_y / [llength $points]}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set fixed [dict create]
foreach gate $gates {
  dict for {pin name} [dict get $gate pins] {
    if {$name ni {0 1} && ![dict exists $fixed $name]} {
      dict set fixed $name [fixed_points $name]
    }
  }
}

proc take_nearest {index point} {
  global gates chosen
  dict set chosen $index [take_spare [dict get [lindex $gates $index] kind] $point]
}

# CLUSTER GROUPS
# Gates that the patch groups (a hand-mapped form) are placed together in
# one cluster, so that their nets stay inside it and only the group's
# inputs and outputs cross between clusters. Groups are taken in the order
# of what is known of their nets, each into the cluster with enough free
# spares of every kind that it needs and the least squared wire.
set groups [dict create]
set index 0
foreach gate $gates {
  if {[dict exists $gate group]} {
    dict lappend groups [dict get $gate group] $index
  }
  incr index
}

proc cluster_of {inst} {
  regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster
  return $cluster
}

proc net_users {name} {
  global gates
  set found {}
  set index 0
  foreach gate $gates {
    dict for {pin peer} [dict get $gate pins] {
      if {$peer eq $name && ![control_pin $gate $pin]} {
        lappend found $index
      }
    }
    incr index
  }
  return $found
}

set net_gates [dict create]
foreach name [dict keys $fixed] {
  dict set net_gates $name [net_users $name]
}

proc placed_length {name} {
  global fixed chosen net_gates
  set points [dict get $fixed $name]
  foreach index [dict get $net_gates $name] {
    if {[dict exists $chosen $index]} {
      lappend points [center [dict get $chosen $index]]
    }
  }
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc group_nets {group} {
  set names {}
  foreach index [dict get $::groups $group] {
    set gate [lindex $::gates $index]
    dict for {pin name} [dict get $gate pins] {
      if {$name ni {0 1} && ![control_pin $gate $pin]} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

# A net that a cell of the design drives counts four times: such drivers
# are weak flops and gates sized for their old load, and no spare buffer
# stands beside them, where a spare gate's net can still take one.
set fixed_driver [dict create]
foreach name [dict keys $fixed] {
  set net [find_net $name]
  if {$net eq "NULL"} {
    continue
  }
  set source [driver $net]
  if {[string match *dbITerm* $source] && ![regexp {^spare_c} [[$source getInst] getName]]} {
    dict set fixed_driver $name 1
  }
}

# Beyond its reach such a net also pays for every micron over, steeply:
# about 330 um of wire fill the 0.11 pF that a weak flop may drive at ss.
# A spare gate's long net is left to the repair, which has a spare buffer
# in each cluster.
set reach_fixed 330.0

proc group_cost {group} {
  set total 0.0
  foreach name [group_nets $group] {
    set fixed [dict exists $::fixed_driver $name]
    if {$::fixed_only && !$fixed} {
      continue
    }
    set length [expr {[placed_length $name] / 1000.0}]
    if {$fixed} {
      set over [expr {max(0.0, $length - $::reach_fixed)}]
      set total [expr {$total + 4.0 * $length * $length + 50.0 * $over * $over}]
    } else {
      set total [expr {$total + $length * $length}]
    }
  }
  return $total
}
set fixed_only 0

proc free_by_cluster {} {
  set table [dict create]
  dict for {kind insts} $::free {
    foreach inst $insts {
      dict lappend table [cluster_of $inst] $kind $inst
    }
  }
  return $table
}

proc group_fits {group spares} {
  set need [dict create]
  foreach index [dict get $::groups $group] {
    dict incr need [dict get [lindex $::gates $index] kind]
  }
  dict for {kind count} $need {
    set have 0
    foreach {peer inst} $spares {
      if {$peer eq $kind} {
        incr have
      }
    }
    if {$have < $count} {
      return 0
    }
  }
  return 1
}

proc place_group {group spares} {
  foreach index [dict get $::groups $group] {
    set kind [dict get [lindex $::gates $index] kind]
    set at -1
    foreach {peer inst} $spares {
      incr at 2
      if {$peer eq $kind} {
        break
      }
    }
    set spares [lreplace $spares [expr {$at - 1}] $at]
    dict set ::chosen $index $inst
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
  }
}

proc release_group {group} {
  foreach index [dict get $::groups $group] {
    if {[dict exists $::chosen $index]} {
      dict lappend ::free [dict get [lindex $::gates $index] kind] [dict get $::chosen $index]
      dict unset ::chosen $index
    }
  }
}

# The best cluster for a group, with the group released first.
proc best_cluster {group} {
  release_group $group
  set best ""
  set best_cost 0
  dict for {cluster spares} [free_by_cluster] {
    if {![group_fits $group $spares]} {
      continue
    }
    place_group $group $spares
    set cost [group_cost $group]
    release_group $group
    if {$best eq "" || $cost < $best_cost} {
      set best $cluster
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "METAL edit: no cluster has the free spares of group $group"
  }
  place_group $group [dict get [free_by_cluster] $best]
  return $best
}

# Groups that weak drivers of the design feed go first, since they have
# the fewest clusters within reach.
proc group_known {group} {
  set known 0
  foreach name [group_nets $group] {
    if {[dict exists $::fixed_driver $name]} {
      incr known 4
      continue
    }
    if {[llength [dict get $::fixed $name]] > 0} {
      incr known
      continue
    }
    foreach index [dict get $::net_gates $name] {
      if {[dict exists $::chosen $index]} {
        incr known
        break
      }
    }
  }
  return $known
}

# First the groups that drivers of the design feed, on those nets alone,
# with pairs trading clusters; then the rest by what is known of their nets.
proc fixed_nets_of {group} {
  set count 0
  foreach name [group_nets $group] {
    if {[dict exists $::fixed_driver $name]} {
      incr count
    }
  }
  return $count
}

proc trade_pairs {names} {
  global chosen groups
  set traded 0
  foreach first $names {
    foreach second $names {
      if {[string compare $first $second] >= 0} {
        continue
      }
      set before [expr {[group_cost $first] + [group_cost $second]}]
      set first_cluster [cluster_of [dict get $chosen [lindex [dict get $groups $first] 0]]]
      set second_cluster [cluster_of [dict get $chosen [lindex [dict get $groups $second] 0]]]
      release_group $first
      release_group $second
      if {[group_fits $first [cluster_spares $second_cluster]] && [group_fits $second [cluster_spares $first_cluster]]} {
        place_group $first [cluster_spares $second_cluster]
        place_group $second [cluster_spares $first_cluster]
        if {[group_cost $first] + [group_cost $second] < $before} {
          incr traded
          continue
        }
        release_group $first
        release_group $second
      }
      place_group $first [cluster_spares $first_cluster]
      place_group $second [cluster_spares $second_cluster]
    }
  }
  return $traded
}

proc cluster_spares {cluster} {
  set table [free_by_cluster]
  return [expr {[dict exists $table $cluster] ? [dict get $table $cluster] : {}}]
}

# Groups that the patch pins to a cluster go there first and stay.
set pinned [expr {[dict exists $patch clusters] ? [dict get $patch clusters] : {}}]
dict for {group cluster} $pinned {
  if {![dict exists $groups $group]} {
    error "METAL edit: the patch pins group $group, which it does not have"
  }
  set spares [cluster_spares $cluster]
  if {![group_fits $group $spares]} {
    error "METAL edit: cluster $cluster has not the free spares of group $group"
  }
  place_group $group $spares
}
set movable [lmap group [dict keys $groups] {expr {[dict exists $pinned $group] ? [continue] : $group}}]

set fed {}
foreach group $movable {
  lappend fed [list [fixed_nets_of $group] $group]
}
set fed [lmap entry [lsort -integer -decreasing -index 0 [lsearch -all -inline -not -regexp $fed {^0 }]] {lindex $entry 1}]
set fixed_only 1
foreach group $fed {
  best_cluster $group
}
for {set pass 0} {$pass < 10 && [trade_pairs $fed] > 0} {incr pass} {}
set fixed_only 0

set waiting [lmap group $movable {expr {$group in $fed ? [continue] : $group}}]
while {[llength $waiting] > 0} {
  set best ""
  set best_known -1
  foreach group $waiting {
    set known [group_known $group]
    if {$known > $best_known} {
      set best $group
      set best_known $known
    }
  }
  best_cluster $best
  set waiting [lsearch -all -inline -not -exact $waiting $best]
}
for {set pass 0} {$pass < 6} {incr pass} {
  set moved 0
  foreach group $movable {
    set before [cluster_of [dict get $chosen [lindex [dict get $groups $group] 0]]]
    if {[best_cluster $group] ne $before} {
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}

# Pairs of groups then trade clusters while that lowers their squared wire.
for {set pass 0} {$pass < 10} {incr pass} {
  set traded [trade_pairs $movable]
  foreach group $movable {
    best_cluster $group
  }
  if {$traded == 0} {
    break
  }
}

dict for {group indices} $groups {
  puts [format "METAL edit: group %s (%d spares) in cluster %s" $group [llength $indices] \
    [cluster_of [dict get $chosen [lindex $indices 0]]]]
}

# Gates are taken in the order of what is known of their nets, so that a
# gate between two new nets waits for a neighbour.
set pending {}
set index 0
foreach gate $gates {
  if {![dict exists $gate group]} {
    lappend pending $index
  }
  incr index
}
while {[llength $pending] > 0} {
  set best ""
  set best_known -1
  foreach index $pending {
    if {[target $index] eq ""} {
      continue
    }
    set known 0
    dict for {pin name} [dict get [lindex $gates $index] pins] {
      if {$name ni {0 1} && [llength [dict get $fixed $name]] > 0} {
        incr known
      }
    }
    if {$known > $best_known} {
      set best $index
      set best_known $known
    }
  }
  if {$best eq ""} {
    error "METAL edit: gates [lmap index $pending {dict get [lindex $gates $index] name}] reach no fixed pin"
  }
  take_nearest $best [target $best]
  set pending [lsearch -all -inline -not -exact $pending $best]
}

# IMPROVEMENT
# The choice is then improved on the change's nets: each gate may move to
# one of the free spares nearest its target or swap with a gate of its
# kind, while that lowers the sum of the squared half perimeters. Squares,
# because a net's delay grows with the square of its length, so that two
# half-length nets with a gate between them beat one long and one short.
proc gate_nets {index} {
  set gate [lindex $::gates $index]
  set names {}
  dict for {pin name} [dict get $gate pins] {
    if {$name ni {0 1} && ![control_pin $gate $pin]} {
      lappend names $name
    }
  }
  return $names
}

set users [dict create]
foreach index [dict keys $chosen] {
  foreach name [gate_nets $index] {
    dict lappend users $name $index
  }
}

proc half_perimeter {name} {
  set points [dict get $::fixed $name]
  foreach index [dict get $::users $name] {
    lappend points [center [dict get $::chosen $index]]
  }
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc wire_cost {names} {
  set total 0
  foreach name [lsort -unique $names] {
    set length [expr {[half_perimeter $name] / 1000}]
    incr total [expr {$length * $length}]
  }
  return $total
}

proc total_length {} {
  set total 0
  foreach name [dict keys $::users] {
    incr total [half_perimeter $name]
  }
  return $total
}

proc nearest_free {kind point count} {
  set ranked {}
  foreach inst [expr {[dict exists $::free $kind] ? [dict get $::free $kind] : {}}] {
    lappend ranked [list [distance [center $inst] $point] $inst]
  }
  return [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

set start_length [total_length]
for {set pass 0} {$pass < 6} {incr pass} {
  set gain 0
  foreach index [lsort -integer [dict keys $chosen]] {
    if {[dict exists [lindex $gates $index] group]} {
      continue
    }
    set kind [dict get [lindex $gates $index] kind]
    set own [dict get $chosen $index]
    set names [gate_nets $index]
    set base [wire_cost $names]
    set best_delta 0
    set best_move ""
    foreach inst [nearest_free $kind [target $index] 8] {
      dict set chosen $index $inst
      set delta [expr {[wire_cost $names] - $base}]
      if {$delta < $best_delta} {
        set best_delta $delta
        set best_move [list free $inst]
      }
    }
    dict set chosen $index $own
    foreach other [dict keys $chosen] {
      if {$other == $index || [dict get [lindex $gates $other] kind] ne $kind
          || [dict exists [lindex $gates $other] group]} {
        continue
      }
      set both [concat $names [gate_nets $other]]
      set before [wire_cost $both]
      set theirs [dict get $chosen $other]
      dict set chosen $index $theirs
      dict set chosen $other $own
      set delta [expr {[wire_cost $both] - $before}]
      dict set chosen $index $own
      dict set chosen $other $theirs
      if {$delta < $best_delta} {
        set best_delta $delta
        set best_move [list swap $other]
      }
    }
    if {$best_move eq ""} {
      continue
    }
    lassign $best_move how what
    if {$how eq "free"} {
      dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $what]
      dict lappend free $kind $own
      dict set chosen $index $what
    } else {
      dict set chosen $index [dict get $chosen $what]
      dict set chosen $what $own
    }
    incr gain
  }
  if {$gain == 0} {
    break
  }
}
puts [format "METAL edit: half perimeter of the change's nets %.0f um after the first choice, %.0f um after improvement" \
  [um $start_length] [um [total_length]]]

set chains [chain_of_flops]

# EDITS
set touched [dict create]

proc patch_net {name} {
  global aliases created
  if {[dict exists $aliases $name]} {
    return [dict get $aliases $name]
  }
  set net [find_net $name]
  if {$net eq "NULL"} {
    if {$name ni [dict get $::patch nets]} {
      error "METAL edit: net $name is neither in the database nor in the patch"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend created $name
  }
  return $net
}

# Reset copies of the reference register's reset, nearest first.
proc nearest_reset {inst root} {
  set best "NULL"
  set best_distance 0
  foreach iterm [[ord::get_db_block] getITerms] {
    if {[[$iterm getMTerm] getName] ne "RESET_B" || [regexp {^spare_c} [[$iterm getInst] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gap [distance [center [$iterm getInst]] [center $inst]]
    if {$best eq "NULL" || $gap < $best_distance} {
      if {[net_root $net] eq $root} {
        set best $net
        set best_distance $gap
      }
    }
  }
  return $best
}

# A spare flop's Q net already drives its chain, so the patch net that the
# flop drives becomes another name for that net.
set aliases [dict create]
foreach index [dict keys $chosen] {
  set gate [lindex $gates $index]
  if {[dict get $gate kind] eq "dff"} {
    set inst [dict get $chosen $index]
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL"} {
      dict set aliases [dict get $gate pins Q] $q
      touch $q
    }
  }
}

set table [open $out/spares.tsv w]
puts $table "gate\tkind\tspare\tdistance_um"
foreach index [lsort -integer [dict keys $chosen]] {
  set gate [lindex $gates $index]
  set inst [dict get $chosen $index]
  set kind [dict get $gate kind]
  set point [target $index]
  puts $table [format "%s\t%s\t%s\t%.1f" [dict get $gate name] $kind [$inst getName] [um [distance [center $inst] $point]]]
  dict for {pin name} [dict get $gate pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "METAL edit: [$inst getName] has no pin $pin"
    }
    if {$kind eq "dff" && $pin in {CLK SCE}} {
      continue
    }
    if {$kind eq "dff" && $pin eq "Q"} {
      if {[$iterm getNet] eq "NULL"} {
        move_pin $iterm [patch_net $name]
      }
      continue
    }
    if {$kind eq "dff" && $pin eq "RESET_B"} {
      set net [nearest_reset $inst [dict get $gate reset_root]]
      if {$net eq "NULL"} {
        error "METAL edit: no copy of [dict get $gate reset_like]'s reset"
      }
      move_pin $iterm $net
      continue
    }
    if {$name eq "0"} {
      set net [cluster_tie $inst lo]
    } elseif {$name eq "1"} {
      set net [cluster_tie $inst hi]
    } else {
      set net [patch_net $name]
    }
    if {[$iterm getNet] ne $net} {
      move_pin $iterm $net
    }
  }
}
close $table

# A pin tied off takes the tie cell of the nearest cluster.
proc nearest_tie {inst level} {
  set best "NULL"
  set best_distance 0
  foreach tie [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_c([0-9]+)_tie$} [$tie getName] -> cluster]} {
      continue
    }
    set gap [distance [center $tie] [center $inst]]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best [[ord::get_db_block] findNet "spare_c${cluster}_$level"]
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "METAL edit: no tie cell for [$inst getName]"
  }
  puts [format "METAL edit: [$inst getName] takes [$best getName], %.0f um away" [um $best_distance]]
  return $best
}

foreach entry $reconnects {
  set inst [find_inst [dict get $entry instance]]
  set iterm [$inst findITerm [dict get $entry pin]]
  set old [$iterm getNet]
  if {$old eq "NULL" || $old ne [find_net [dict get $entry old_net]]} {
    error "METAL edit: [dict get $entry instance]/[dict get $entry pin] is not on [dict get $entry old_net]"
  }
  switch -- [dict get $entry net] {
    0 { move_pin $iterm [nearest_tie $inst lo] }
    1 { move_pin $iterm [nearest_tie $inst hi] }
    default { move_pin $iterm [patch_net [dict get $entry net]] }
  }
}

# SPARE FLOPS' CLOCK AND CHAIN
# The chains are traced before the first spare flop joins one, and their
# lengths written for the scan shift simulation.
set grown {}
foreach index [lsort -integer [dict keys $chosen]] {
  set gate [lindex $gates $index]
  if {[dict get $gate kind] eq "dff"} {
    lappend grown [hook_spare_flop [dict get $chosen $index] [dict get $gate reference]]
  }
}
file mkdir $out/scan
write_chain_lengths $chains $grown $out/scan/chains.log

# CHECKS
# Every net of the patch has one driver and a load, and no edited
# instance keeps an input without a net.
foreach name [dict get $patch nets] {
  set net [patch_net $name]
  set drivers 0
  set loads 0
  foreach pin [signal_pins $net] {
    if {[string match *dbBTerm* $pin]} {
      incr [expr {[$pin getIoType] eq "INPUT" ? "drivers" : "loads"}]
    } elseif {[$pin isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "METAL edit: net $name has $drivers drivers and $loads loads"
  }
}
foreach index [dict keys $chosen] {
  foreach iterm [[dict get $chosen $index] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "METAL edit: [[dict get $chosen $index] getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
check_cells $start_cells edit

set file [open $out/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# The register pins that the change drives, for the hold check.
set file [open $out/endpoints.txt w]
foreach entry $reconnects {
  puts $file "[[find_inst [dict get $entry instance]] getName]/[dict get $entry pin]"
}
foreach index [dict keys $chosen] {
  if {[dict get [lindex $gates $index] kind] eq "dff"} {
    puts $file "[[dict get $chosen $index] getName]/D"
  }
}
close $file

set counts [dict create]
foreach index [dict keys $chosen] {
  dict incr counts [dict get [lindex $gates $index] kind]
}
puts "METAL edit: spares used [lsort -stride 2 -index 0 $counts], [llength $reconnects] register pins reconnected,\
  [llength $created] nets created, [dict size $touched] nets touched"

write_db $out/1_edit.odb
