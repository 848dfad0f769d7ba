# ============================================================================
# spares.tcl
# Spare gates, ties and flops for metal-only changes
# ============================================================================

# Spares are placed after the first global placement, in clusters of a few
# gates that share one tie cell. Part of them sit on a regular grid over the
# logic area, the rest in a denser group around the cells of the modules
# that a later change is most likely to touch. Every spare is fixed, so that
# no later stage moves it and the base layers stay where a change expects
# them. Gates and ties are dont_touch. Flops stay free of it, since the tree
# builder refuses a dont_touch sink; each joins the level's clock and, being
# a scan flop, the chains.

# ----------------------------------------------------------------------------
# Rows and obstacles
# ----------------------------------------------------------------------------

# Fixed stretches of each row: macros and blocks with their halo, taps,
# placement blockages and spares already placed; "row index" -> {x0 x1}...
proc spare_rows {halo} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set pad   [expr {round($halo * $dbu)}]
  set rows  {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
  }
  set rows [lsort -integer -index 2 $rows]

  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend boxes [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
                          [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set result {}
  foreach row $rows {
    lassign $row handle x0 y0 x1 y1
    set taken {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y1 && $by1 > $y0 && $bx0 < $x1 && $bx1 > $x0} {
        lappend taken [list $bx0 $bx1]
      }
    }
    lappend result [list $handle $x0 $y0 $x1 $y1 $taken]
  }
  return $result
}

# Left edge of the free stretch of the given width nearest to x in a row,
# on the row's sites, or "" if none
proc spare_stretch {row x width} {
  lassign $row handle x0 y0 x1 y1 taken
  set site [[$handle getSite] getWidth]
  set free [list [list $x0 $x1]]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span t0 t1
    set next {}
    foreach piece $free {
      lassign $piece f0 f1
      if {$t1 <= $f0 || $t0 >= $f1} {
        lappend next $piece
        continue
      }
      if {$t0 > $f0} {
        lappend next [list $f0 $t0]
      }
      if {$t1 < $f1} {
        lappend next [list $t1 $f1]
      }
    }
    set free $next
  }

  set best ""
  set best_cost ""
  foreach piece $free {
    lassign $piece f0 f1
    set start [expr {$x0 + int(ceil(double($f0 - $x0) / $site)) * $site}]
    set last  [expr {$x0 + int(floor(double($f1 - $width - $x0) / $site)) * $site}]
    if {$last < $start} {
      continue
    }
    set want [expr {$x0 + round(double($x - $x0) / $site) * $site}]
    set here [expr {min(max($want, $start), $last)}]
    set cost [expr {abs($here - $x)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $here
      set best_cost $cost
    }
  }
  return $best
}

# Places the masters side by side, fixed, at the free stretch nearest to
# (x, y) within a reach of rows; returns the index of the row used
proc spare_place {rows_var names masters x y reach} {
  upvar $rows_var rows
  set block [ord::get_db_block]
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }

  set best ""
  set widen 0
  for {set index 0} {$best eq "" || $index < [llength $rows]} {incr index} {
    # Farther rows only where none near the point has room
    if {$index == [llength $rows]} {
      if {[incr widen] > 6} {
        break
      }
      set reach [expr {$reach * 2}]
      set index 0
    }
    set row [lindex $rows $index]
    lassign $row handle x0 y0 x1 y1
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    set left [spare_stretch $row $x $width]
    if {$left eq ""} {
      continue
    }
    set cost [expr {abs($left + $width / 2 - $x) + $dy}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $left]
    }
  }
  if {$best eq ""} {
    error "spares: no free stretch of [expr {$width / 1000.0}] um near ($x, $y)"
  }

  lassign $best cost index left
  set row [lindex $rows $index]
  lassign $row handle x0 y0 x1 y1 taken
  set orient [$handle getOrient]
  set x $left
  set insts {}
  foreach name $names master $masters {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    lappend insts $inst
    incr x [$master getWidth]
  }
  lappend taken [list $left $x]
  lset rows $index [list $handle $x0 $y0 $x1 $y1 $taken]
  return $insts
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# Mean place of the cells whose names match any of the patterns
proc spare_centre {patterns} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
        break
      }
    }
    if {$match && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no placed cell matches $patterns"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Grid of points over the core, as near square as the count allows, that
# fall outside every macro and its halo
proc spare_grid {count halo} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set pad   [expr {round($halo * $dbu)}]
  set width  [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
                           [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
    }
  }

  # Finer lattices until enough points fall on logic
  for {set columns 2} {$columns < 200} {incr columns} {
    set pitch [expr {double($width) / $columns}]
    set lines [expr {max(1, int(round($height / $pitch)))}]
    set points {}
    for {set j 0} {$j < $lines} {incr j} {
      set y [expr {[$core yMin] + ($j + 0.5) * $height / $lines}]
      for {set i 0} {$i < $columns} {incr i} {
        set x [expr {[$core xMin] + ($i + 0.5) * $pitch}]
        set inside 0
        foreach box $macros {
          lassign $box x0 y0 x1 y1
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend points [list [expr {round($x)}] [expr {round($y)}]]
        }
      }
    }
    if {[llength $points] >= $count} {
      # Spread the count evenly over the points found
      set chosen {}
      set step [expr {double([llength $points]) / $count}]
      for {set k 0} {$k < $count} {incr k} {
        lappend chosen [lindex $points [expr {int($k * $step)}]]
      }
      return [list $chosen [expr {$pitch / $dbu}]]
    }
  }
  error "spares: no grid of $count points on logic"
}

# Points around a centre, nearest first, on a lattice of the given pitch
proc spare_around {centre count pitch_x pitch_y} {
  lassign $centre cx cy
  set points {}
  for {set ring 0} {[llength $points] < $count} {incr ring} {
    set ring_points {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        lappend ring_points [list [expr {hypot($i * $pitch_x, $j * $pitch_y)}] \
                                  [expr {round($cx + $i * $pitch_x)}] [expr {round($cy + $j * $pitch_y)}]]
      }
    }
    foreach point [lsort -real -index 0 $ring_points] {
      lappend points [lrange $point 1 2]
    }
  }
  return [lrange $points 0 [expr {$count - 1}]]
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# Gate masters interleaved by type, so that each cluster holds a mix
proc spare_gate_list {counts} {
  set keyed {}
  dict for {name count} $counts {
    for {set i 0} {$i < $count} {incr i} {
      lappend keyed [list [expr {($i + 0.5) / $count}] $name]
    }
  }
  return [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
}

proc spare_short {name} {
  return [string tolower [lindex [split $name _] 0]]
}

proc spare_insert {report} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set rows  [spare_rows $::spare_halo]
  set reach [expr {round($::spare_reach * $dbu)}]
  set tie_master  [$db findMaster $::kit_spare_tie]
  set flop_master [$db findMaster $::kit_spare_flop]
  set clock  [[$block findBTerm $::spare_clock_port] getNet]
  set enable [[$block findBTerm scan_en] getNet]

  # Gates split into the dense share and the grid share
  set gates [spare_gate_list $::spare_gates]
  set dense_count [expr {int(round([llength $gates] * $::spare_dense_share))}]
  if {[llength $::spare_dense_modules] == 0} {
    set dense_count 0
  }
  set dense_gates [lrange $gates 0 [expr {$dense_count - 1}]]
  set grid_gates  [lrange $gates $dense_count end]

  # Clusters: each a run of gates behind its own tie cell
  set clusters {}
  foreach {share gate_list} [list dense $dense_gates grid $grid_gates] {
    for {set i 0} {$i < [llength $gate_list]} {incr i $::spare_cluster} {
      lappend clusters [list $share [lrange $gate_list $i [expr {$i + $::spare_cluster - 1}]]]
    }
  }
  set dense_clusters [llength [lsearch -all -index 0 $clusters dense]]
  set grid_clusters  [expr {[llength $clusters] - $dense_clusters}]
  set dense_flops [expr {$dense_count > 0 ? $::spare_flops / 2 : 0}]
  set grid_flops  [expr {$::spare_flops - $dense_flops}]

  # Sites: grid points for the grid clusters and flops, and points around
  # each dense module's centre for the rest
  lassign [spare_grid $grid_clusters $::spare_halo] grid_points grid_pitch

  # Grid flops stand beside clusters spread evenly over the grid, so that
  # each has a tie and spare buffers at hand
  set grid_flop_points {}
  for {set k 0} {$k < $grid_flops} {incr k} {
    lappend grid_flop_points [lindex $grid_points [expr {int(($k + 0.5) * [llength $grid_points] / $grid_flops)}]]
  }
  set grid_points [concat $grid_points $grid_flop_points]
  set pitch_x [expr {round($::spare_dense_pitch * $dbu)}]
  set pitch_y [expr {round($::spare_dense_pitch * $dbu / 2)}]
  set dense_points {}
  set modules [llength $::spare_dense_modules]
  set lines {}
  for {set m 0} {$m < $modules} {incr m} {
    lassign [lindex $::spare_dense_modules $m] group patterns
    set share [expr {($dense_clusters + $dense_flops + $modules - 1 - $m) / $modules}]
    set centre [spare_centre $patterns]
    lappend lines [format "%-34s (%.1f, %.1f) um, %d sites" "dense group at $group" \
      [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}] $share]
    lappend dense_points {*}[spare_around $centre $share $pitch_x $pitch_y]
  }

  # Flops take the first dense site of each group, clusters the rest
  set flop_points {}
  set cluster_points {}
  set per_group [expr {[llength $dense_points] / max(1, $modules)}]
  set taken_flops 0
  for {set m 0} {$m < $modules} {incr m} {
    set group_points [lrange $dense_points [expr {$m * $per_group}] [expr {($m + 1) * $per_group - 1}]]
    if {$m == $modules - 1} {
      set group_points [lrange $dense_points [expr {$m * $per_group}] end]
    }
    set want [expr {($dense_flops - $taken_flops + $modules - 1 - $m) / ($modules - $m)}]
    lappend flop_points {*}[lrange $group_points 0 [expr {$want - 1}]]
    lappend cluster_points {*}[lrange $group_points $want end]
    incr taken_flops $want
  }
  set dense_points [concat $cluster_points $flop_points]

  # Clusters
  set serial [dict create]
  set ties {}
  set placed {}
  set dense_index 0
  set grid_index 0
  set cluster_index 0
  foreach cluster $clusters {
    lassign $cluster share gate_list
    if {$share eq "dense"} {
      set point [lindex $dense_points $dense_index]
      incr dense_index
    } else {
      set point [lindex $grid_points $grid_index]
      incr grid_index
    }
    set names [list spare_tie_$cluster_index]
    set masters [list $tie_master]
    foreach name $gate_list {
      set short [spare_short $name]
      dict incr serial $short
      lappend names spare_${short}_[expr {[dict get $serial $short] - 1}]
      lappend masters [$db findMaster $name]
    }
    set insts [spare_place rows $names $masters {*}$point $reach]

    # Every input of the gates on the tie's output
    set tie [lindex $insts 0]
    set net [odb::dbNet_create $block spare_tie_net_$cluster_index]
    [$tie findITerm [lindex $::kit_tie_low 1]] connect $net
    foreach inst [lrange $insts 1 end] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }
    foreach inst $insts {
      $inst setDoNotTouch 1
    }
    lappend ties [list $net {*}[$tie getLocation]]
    lappend placed {*}$insts
    lappend lines [format "%-34s %s, %d gates" "cluster $cluster_index ($share)" \
      [format "(%.1f, %.1f) um" {*}[lmap v [$tie getLocation] { expr {$v / double($dbu)} }]] \
      [llength $gate_list]]
    incr cluster_index
  }

  # Flops: D on the nearest tie, clock on the level's clock, scan enable;
  # the stitch then takes them into the chains by place
  for {set k 0} {$k < $::spare_flops} {incr k} {
    if {$k < $dense_flops} {
      set point [lindex $dense_points $dense_index]
      incr dense_index
    } else {
      set point [lindex $grid_points $grid_index]
      incr grid_index
    }
    set inst [lindex [spare_place rows [list spare_flop_$k] [list $flop_master] {*}$point $reach] 0]
    lassign [$inst getLocation] x y
    set nearest ""
    foreach tie $ties {
      lassign $tie net tx ty
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net]
      }
    }
    [$inst findITerm D] connect [lindex $nearest 1]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $enable
    [$inst findITerm QN] connect [odb::dbNet_create $block spare_flop_${k}_q]
    lappend placed $inst
    lappend lines [format "%-34s (%.1f, %.1f) um" "flop $k" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  foreach tie $ties {
    [lindex $tie 0] setDoNotTouch 1
  }
  global_connect

  # Report
  set counts [dict create]
  set area 0
  foreach inst $placed {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set out [open $report w]
  puts $out [format "%-34s %9d" "spare cells" [llength $placed]]
  puts $out [format "%-34s %9.2f um2" "spare area" $area]
  puts $out [format "%-34s %9.1f um" "grid pitch" $grid_pitch]
  foreach name [lsort [dict keys $counts]] {
    puts $out [format "  %-32s %9d" $name [dict get $counts $name]]
  }
  puts $out ""
  foreach line $lines {
    puts $out $line
  }
  close $out
  return [llength $placed]
}
