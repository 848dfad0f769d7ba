# ============================================================================
# scan.tcl
# Scan flop swap, chain stitching and order by clock leaf
# ============================================================================

# First stages of the synchronisers stay off the chains, since a chain that
# ends on one breaks the crossing checks. Both synchroniser modules name
# that register meta_q.
set scan_skip_pattern {*meta_q*}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQNxN and SDFHxN share D, CLK and QN with the same sense
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

proc scan_net_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan port $port not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

proc scan_swap {report} {
  set block   [ord::get_db_block]
  set enable  [scan_net_of_port scan_en]
  set swapped 0
  set skipped {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[string match $::scan_skip_pattern $name]} {
      lappend skipped $name
      continue
    }

    # Keep the name, the nets, the place and the region; only the master
    # changes
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]
    set region   [$inst getRegion]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    if {$region ne "NULL"} {
      $region addInst $scan
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }

  set out [open $report w]
  puts $out "swapped $swapped"
  puts $out "kept off the chains [llength $skipped]"
  foreach name [lsort $skipped] {
    puts $out "  $name"
  }
  close $out
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Serpentine order over horizontal bands, so that each link is short
proc scan_order {insts band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    dict lappend rows $row [list $x $inst]
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    foreach pair $sorted {
      lappend order [lindex $pair 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# Clock port behind a net, through clock gates and buffers
proc scan_clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

# Removes a tie cell left driving nothing, and the buffers between it and
# the dropped port, so that no dead driver stays beside the chain's end
proc scan_drop_tie {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $cells] != 1} {
      return
    }
    set cell [lindex $cells 0]
    set master [[$cell getMaster] getName]
    set upper "NULL"
    if {[string match BUF* $master]} {
      set upper [[$cell findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      return
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $upper
  }
}

# Flops of a chain by clock domain, so that each domain is one run
proc scan_domains {pattern} {
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match SDFH* $name]} {
      continue
    }
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    dict lappend domains [scan_clock_root [[$inst findITerm CLK] getNet]] $inst
  }
  return $domains
}

proc scan_stitch {chain_file band} {
  set block [ord::get_db_block]
  set out [open $chain_file w]

  foreach chain $::scan_chains {
    lassign $chain chain_name in_port out_port pattern
    set domains [scan_domains $pattern]

    set previous [scan_net_of_port $in_port]
    set length 0
    puts $out "chain $chain_name $in_port $out_port"
    # The chain starts in the core domain, whose tree is delayed into the
    # insertion window, and ends in the register-port domain, so that its
    # one crossing runs from the later clock to the earlier and holds in
    # shift
    foreach domain [lsort -increasing [dict keys $domains]] {
      foreach inst [scan_order [dict get $domains $domain] $band] {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $out "  [$inst getName]"
        incr length
      }
    }
    puts $out "end $chain_name $length"

    # The RTL ties the scan output low: drop the tie and drive the port
    # from the last flop
    set port [$block findBTerm $out_port]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      scan_drop_tie $tied
    }
    $port connect $previous
  }
  close $out
}

# ----------------------------------------------------------------------------
# Order by clock leaf
# ----------------------------------------------------------------------------

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Cells between a net and the flop that drives it, nearest first, then
# that flop, or "" for a port
proc scan_path {net} {
  set cells {}
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return [list $cells ""]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [list $cells $inst]
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
}

# Present order of a chain, traced back from each scan input
proc scan_trace {name flops} {
  set next {}
  foreach inst $flops {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      error "chain $name: [$inst getName] has no scan input"
    }
    set from [lindex [scan_path $net] 1]
    if {[dict exists $next $from]} {
      error "chain $name: two scan inputs hang on [expr {$from eq {} ? {the port} : [$from getName]}]"
    }
    dict set next $from $inst
  }
  set order {}
  set inst ""
  while {[dict exists $next $inst]} {
    set inst [dict get $next $inst]
    lappend order $inst
  }
  if {[llength $order] != [llength $flops]} {
    error "chain $name: [llength $order] of [llength $flops] flops traced from the input"
  }
  return $order
}

proc scan_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_point {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Links between different clock nets, those of them between different
# tree branches, and the wire from port to port in um
proc scan_measure {order in_port out_port} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set crossings 0
  set branches 0
  set length 0
  set here [scan_port_point $in_port]
  set leaf ""
  foreach inst $order {
    set point [scan_point $inst]
    incr length [scan_distance $here $point]
    set here $point
    set net [[$inst findITerm CLK] getNet]
    if {$leaf ne "" && $net ne $leaf} {
      incr crossings
      if {[scan_branch $net] ne [scan_branch $leaf]} {
        incr branches
      }
    }
    set leaf $net
  }
  incr length [scan_distance $here [scan_port_point $out_port]]
  list $crossings $branches [expr {double($length) / $dbu}]
}

# Nearest neighbour walk through flops from a point, as {inst point} pairs
proc scan_walk {members here} {
  set order {}
  while {[llength $members] > 0} {
    set best ""
    set index 0
    foreach member $members {
      set distance [scan_distance $here [lindex $member 1]]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    set member [lindex $members $nearest]
    lappend order $member
    set here [lindex $member 1]
    set members [lreplace $members $nearest $nearest]
  }
  return $order
}

# Clock net one stage above a flop's own clock net, through the tree
# buffer or clock gate that drives it
proc scan_branch {leaf} {
  set driver [scan_driver $leaf]
  if {$driver eq ""} {
    return $leaf
  }
  set cell [$driver getInst]
  set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return $leaf
  }
  return [$input getNet]
}

# Orders {inst point key...} members by groups of the first key, then of
# the next within each group, then nearest neighbour first. The group with
# the member nearest the chain so far comes next and is entered at that
# member. Given a finish point, the group nearest it is held back for the
# end and ordered back from that point, so that the last link to the port
# stays short.
proc scan_tour {members here finish {level 2}} {
  if {$level >= [llength [lindex $members 0]]} {
    return [scan_walk $members $here]
  }
  set groups {}
  foreach member $members {
    dict lappend groups [lindex $member $level] $member
  }

  set last {}
  if {$finish ne ""} {
    set final [scan_nearest_group $groups $finish]
    set last [lreverse [scan_tour [dict get $groups $final] $finish "" [expr {$level + 1}]]]
    dict unset groups $final
  }

  set order {}
  while {[dict size $groups] > 0} {
    set next [scan_nearest_group $groups $here]
    set run [scan_tour [dict get $groups $next] $here "" [expr {$level + 1}]]
    dict unset groups $next
    lappend order {*}$run
    set here [lindex $run end 1]
  }
  return [concat $order $last]
}

proc scan_nearest_group {groups here} {
  set best ""
  dict for {key members} $groups {
    foreach member $members {
      set distance [scan_distance $here [lindex $member 1]]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $key
      }
    }
  }
  return $nearest
}

# Flops by tree branch, then by clock leaf within the branch, so that most
# links between leaves join two leaves of one branch
proc scan_leaf_order {insts start finish} {
  set members {}
  foreach inst $insts {
    set leaf [[$inst findITerm CLK] getNet]
    lappend members [list $inst [scan_point $inst] [scan_branch $leaf] $leaf]
  }
  lmap member [scan_tour $members $start $finish] { lindex $member 0 }
}

# Buffers and nets left driving nothing once the chain has moved
proc scan_drop_dead {nets} {
  foreach net $nets {
    while {[$net getBTermCount] == 0} {
      set driver [scan_driver $net]
      set loads [expr {[llength [$net getITerms]] - ($driver ne "")}]
      if {$loads > 0} {
        break
      }
      if {$driver eq ""} {
        odb::dbNet_destroy $net
        break
      }
      set cell [$driver getInst]
      if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        break
      }
      set upper [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      set net $upper
    }
  }
}

# Restitches every chain once the clock tree stands, so that neighbours on
# a chain share a clock leaf wherever placement allows. A link between
# leaves is left to the hold repair.
proc scan_restitch {chain_file report} {
  set block [ord::get_db_block]
  set out [open $chain_file w]
  set summary [open $report w]

  foreach chain $::scan_chains {
    lassign $chain chain_name in_port out_port pattern
    set domains [scan_domains $pattern]
    set before [scan_trace $chain_name [concat {*}[dict values $domains]]]

    # Core domain first, as in the first stitching
    set order {}
    set here [scan_port_point $in_port]
    set names [lsort -increasing [dict keys $domains]]
    foreach domain $names {
      set finish ""
      if {$domain eq [lindex $names end]} {
        set finish [scan_port_point $out_port]
      }
      set run [scan_leaf_order [dict get $domains $domain] $here $finish]
      lappend order {*}$run
      set here [scan_point [lindex $run end]]
    }

    # The port end moves with the buffers that serve the port alone. An
    # odd count of inverters left behind them would flip the chain's sense.
    set port [$block findBTerm $out_port]
    set old_last [lindex $before end]
    lassign [scan_path [$port getNet]] cells source
    if {$source ne $old_last} {
      error "chain $chain_name: $out_port is not driven by the last flop"
    }
    set tail $port
    set left $cells
    foreach cell $cells {
      set net [[$cell findITerm Y] getNet]
      if {[llength [$net getITerms]] - 1 + [$net getBTermCount] != 1} {
        break
      }
      set tail [$cell findITerm A]
      set left [lrange $left 1 end]
    }
    set inverters [llength [lsearch -all -regexp [lmap cell $left { [$cell getMaster] getName }] {^INV}]]
    if {$inverters % 2} {
      error "chain $chain_name: $out_port shares an inverting buffer with other loads"
    }

    # Links that change, then the port end
    set previous ""
    set old_nets {}
    foreach inst $order {
      set si [$inst findITerm SI]
      set from [lindex [scan_path [$si getNet]] 1]
      if {$from ne $previous} {
        if {$previous eq ""} {
          set net [[[lindex $before 0] findITerm SI] getNet]
        } else {
          set net [[$previous findITerm QN] getNet]
        }
        lappend old_nets [$si getNet]
        $si disconnect
        $si connect $net
      }
      set previous $inst
    }
    if {$previous ne $old_last} {
      lappend old_nets [$tail getNet]
      $tail disconnect
      $tail connect [[$previous findITerm QN] getNet]
    }
    scan_drop_dead $old_nets

    if {[scan_trace $chain_name $order] ne $order
        || [lindex [scan_path [$port getNet]] 1] ne $previous} {
      error "chain $chain_name: restitched order does not trace back"
    }

    puts $out "chain $chain_name $in_port $out_port"
    foreach inst $order {
      puts $out "  [$inst getName]"
    }
    puts $out "end $chain_name [llength $order]"

    set leaves [llength [lsort -unique [lmap inst $order { [$inst findITerm CLK] getNet }]]]
    set branches [llength [lsort -unique [lmap inst $order { scan_branch [[$inst findITerm CLK] getNet] }]]]
    lassign [scan_measure $before $in_port $out_port] crossings_before branch_before length_before
    lassign [scan_measure $order $in_port $out_port] crossings_after branch_after length_after
    puts $summary "chain $chain_name, $in_port to $out_port"
    puts $summary [format "  %-34s %10d" "flops" [llength $order]]
    puts $summary [format "  %-34s %10d" "clock domains" [dict size $domains]]
    puts $summary [format "  %-34s %10d" "clock leaf groups" $leaves]
    puts $summary [format "  %-34s %10d" "tree branches above them" $branches]
    puts $summary [format "  %-34s %10d" "cross-leaf links, before" $crossings_before]
    puts $summary [format "  %-34s %10d" "cross-leaf links, after" $crossings_after]
    puts $summary [format "  %-34s %10d" "of them across branches, before" $branch_before]
    puts $summary [format "  %-34s %10d" "of them across branches, after" $branch_after]
    puts $summary [format "  %-34s %10.1f um" "chain wire, before" $length_before]
    puts $summary [format "  %-34s %10.1f um" "chain wire, after" $length_after]
  }
  puts $summary "wire as Manhattan distance between cell centres and port pins"
  close $summary
  close $out
}
