# SPARE CELLS
# Clusters of spare gates, a spare flop, a diode and a tie cell, for a later
# change of function in metal alone. They are placed after the first global
# placement and stay locked, so the second global placement and
# legalization place the logic round them.
# The cells go in from a proc of their own, so that none of its variables
# reaches the stitching that follows in the same hook.
proc add_spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }

  # ROW POINTS
  # The floorplan cut the rows round the SRAMs, so the rows are where logic
  # stands: the band, the gaps and the strips. Each row is sampled every
  # 20 um at its middle line.
  set sample_step [expr {round(20 * $dbu)}]
  set row_points {}
  set ::spare_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend ::spare_rows [list $row [$box yMin] [$box yMax] $x0 $x1]
    for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} {
      lappend row_points [list $x $y_mid]
    }
  }
  puts "Spares: [llength $::spare_rows] rows, [llength $row_points] row points"

  # CLUSTER POINTS
  # The points within the reach of a cluster form a diamond, and diamonds of
  # that size tile the core on a lattice turned by 45 degrees. Each diamond
  # that holds row points gets a cluster at its row point nearest the
  # diamond's centre. Where that centre lies on an SRAM, parts of a gap or
  # strip can stay farther than the reach, so a cluster is added there, at
  # the row point nearest the middle of the uncovered points round the
  # farthest one, until every row point is within the reach.
  set core [$block getCoreArea]
  set reach [expr {round($::spare_reach * $dbu)}]
  set ::spare_reach_dbu $reach
  set side [expr {2 * $reach}]

  set tiles [dict create]
  foreach point $row_points {
    lassign $point x y
    set u [expr {($x - [$core xMin]) + ($y - [$core yMin])}]
    set v [expr {($x - [$core xMin]) - ($y - [$core yMin]) + 4 * $side * 1000}]
    dict lappend tiles [list [expr {$u / $side}] [expr {$v / $side}]] $point
  }

  set clusters {}
  foreach key [lsort -dictionary [dict keys $tiles]] {
    lassign $key i j
    set u [expr {$i * $side + $reach}]
    set v [expr {$j * $side + $reach - 4 * $side * 1000}]
    set centre_x [expr {[$core xMin] + ($u + $v) / 2}]
    set centre_y [expr {[$core yMin] + ($u - $v) / 2}]
    set best ""
    set best_distance 0
    foreach point [dict get $tiles $key] {
      lassign $point x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend clusters $best
  }
  set lattice_clusters [llength $clusters]

  proc nearest_distances {points clusters} {
    set distances {}
    foreach point $points {
      lassign $point x y
      set nearest -1
      foreach cluster $clusters {
        lassign $cluster cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      lappend distances $nearest
    }
    return $distances
  }

  set distances [nearest_distances $row_points $clusters]
  while {1} {
    set farthest -1
    set far_distance 0
    set index 0
    foreach distance $distances {
      if {$distance > $far_distance} {
        set far_distance $distance
        set farthest $index
      }
      incr index
    }
    if {$far_distance <= $reach} {
      break
    }
    lassign [lindex $row_points $farthest] far_x far_y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach point $row_points distance $distances {
      lassign $point x y
      if {$distance > $reach && abs($x - $far_x) + abs($y - $far_y) <= $reach} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    set middle_x [expr {$sum_x / $count}]
    set middle_y [expr {$sum_y / $count}]
    set best ""
    set best_distance 0
    foreach point $row_points {
      lassign $point x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend clusters $best
    set distances [lmap old $distances new [nearest_distances $row_points [list $best]] {
      expr {min($old, $new)}
    }]
  }

  # REDUNDANT CLUSTERS
  # A cluster goes again when every row point within its reach is within the
  # reach of another, taking first those that reach the fewest points.
  proc within_reach {point cluster} {
    lassign $point x y
    lassign $cluster cx cy
    return [expr {abs($x - $cx) + abs($y - $cy) <= $::spare_reach_dbu}]
  }

  set cover [lrepeat [llength $row_points] 0]
  set reached {}
  foreach cluster $clusters {
    set points {}
    set index 0
    foreach point $row_points {
      if {[within_reach $point $cluster]} {
        lappend points $index
        lset cover $index [expr {[lindex $cover $index] + 1}]
      }
      incr index
    }
    lappend reached [list $cluster $points]
  }
  set kept {}
  foreach entry [lsort -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
  }}} $reached] {
    lassign $entry cluster points
    set needed 0
    foreach index $points {
      if {[lindex $cover $index] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $cluster
    } else {
      foreach index $points {
        lset cover $index [expr {[lindex $cover $index] - 1}]
      }
    }
  }
  set pruned [expr {[llength $clusters] - [llength $kept]}]
  set clusters [lsort -integer -index 1 [lsort -integer -index 0 $kept]]
  set distances [nearest_distances $row_points $clusters]
  set max_distance [tcl::mathfunc::max {*}$distances]
  puts [format "Spares: %d clusters (%d on the lattice, %d redundant taken out), every row point within %.1f um" \
    [llength $clusters] $lattice_clusters $pruned [um $max_distance]]

  # FREE SITES
  # Taps, the SRAM neighbours and other fixed cells, and hard blockages, are
  # taken from each row. The logic that the first placement left in the rows
  # moves later and is ignored. Each spare keeps one free site on each side,
  # which also gives the tie cell the spacing that legalization gives it.
  set ::spare_occupied [dict create]
  proc occupy {x0 y0 x1 y1} {
    set index 0
    foreach entry $::spare_rows {
      lassign $entry row row_y0 row_y1 row_x0 row_x1
      if {$y0 < $row_y1 && $y1 > $row_y0 && $x0 < $row_x1 && $x1 > $row_x0} {
        dict lappend ::spare_occupied $index [list $x0 $x1]
      }
      incr index
    }
  }

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED} && [[$inst getMaster] getType] ne "BLOCK"} {
      set box [$inst getBBox]
      occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  # Nearest free x in a row for a cell of the given width, or "" if none.
  proc free_spot {index target width} {
    lassign [lindex $::spare_rows $index] row y0 y1 row_x0 row_x1
    set site [[$row getSite] getWidth]
    set taken {}
    if {[dict exists $::spare_occupied $index]} {
      set taken [lsort -integer -index 0 [dict get $::spare_occupied $index]]
    }
    set best ""
    set start $row_x0
    foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
      lassign $span span_x0 span_x1
      set low [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
      set high [expr {$row_x0 + (($span_x0 - $width - $row_x0) / $site) * $site}]
      if {$high >= $low} {
        set x [expr {$row_x0 + (($target - $row_x0) / $site) * $site}]
        set x [expr {min(max($x, $low), $high)}]
        if {$best eq "" || abs($x - $target) < abs($best - $target)} {
          set best $x
        }
      }
      set start [expr {max($start, $span_x1)}]
    }
    return $best
  }

  # CLUSTERS
  # Each cluster holds every kind. The cells go largest first onto the free
  # sites nearest the cluster's point, over the rows within 30 um of it.
  set kinds {}
  set total_per_cluster 0
  foreach {kind master count} $::spare_kinds {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
      error "Spares: no master $master"
    }
    lappend kinds [list $kind $found $count [$found getWidth]]
    incr total_per_cluster $count
  }
  set kinds [lsort -integer -decreasing -index 3 $kinds]
  set tie_master [$db findMaster $::spare_tie]
  set ::spare_rows_near [expr {round(30 * $dbu)}]

  proc place_spare {inst index x} {
    lassign [lindex $::spare_rows $index] row y0
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y0
    $inst setPlacementStatus LOCKED
    set site [[$row getSite] getWidth]
    set box [$inst getBBox]
    dict lappend ::spare_occupied $index [list [expr {[$box xMin] - $site}] [expr {[$box xMax] + $site}]]
  }

  proc nearest_free {point width} {
    lassign $point x y
    set best ""
    set best_cost 0
    set index 0
    foreach entry $::spare_rows {
      lassign $entry row y0 y1 row_x0 row_x1
      set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
      if {$dy <= $::spare_rows_near && $row_x1 - $row_x0 >= $width} {
        set site [[$row getSite] getWidth]
        set spot [free_spot $index [expr {$x - $width / 2}] [expr {$width + 2 * $site}]]
        if {$spot ne ""} {
          set cost [expr {abs($spot + $site + $width / 2 - $x) + $dy}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $index [expr {$spot + $site}]]
            set best_cost $cost
          }
        }
      }
      incr index
    }
    if {$best eq ""} {
      error "Spares: no free sites near [um $x] [um $y]"
    }
    return $best
  }

  set cluster_number 0
  set spare_count 0
  foreach point $clusters {
    set prefix "spare_c$cluster_number"
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
    place_spare $tie {*}[nearest_free $point [$tie_master getWidth]]
    set low [odb::dbNet_create $block "${prefix}_lo"]
    set high [odb::dbNet_create $block "${prefix}_hi"]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setDoNotTouch 1

    foreach entry $kinds {
      lassign $entry kind master count width
      for {set number 0} {$number < $count} {incr number} {
        set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$number"]
        place_spare $inst {*}[nearest_free $point $width]
        incr spare_count
        if {$kind eq "dff"} {
          # The spare flop's clock is tied low until a change uses it. As a
          # sink of the tree it deepened clk's tree by two levels (run 26).
          [$inst findITerm CLK] connect $low
          [$inst findITerm D] connect $low
          [$inst findITerm RESET_B] connect $high
          $inst setDoNotTouch 1
          continue
        }
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $low
          }
        }
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr cluster_number
  }
  global_connect
  puts "Spares: $cluster_number clusters of $total_per_cluster spares and a tie cell, $spare_count spares"
}
add_spare_cells
