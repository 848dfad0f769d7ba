# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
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

proc scan_stitch {chain_file band} {
  set block [ord::get_db_block]
  set out [open $chain_file w]

  foreach chain $::scan_chains {
    lassign $chain chain_name in_port out_port pattern

    # Flops of this chain by clock domain, so that each domain is one run
    set domains {}
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match SDFH* $name]} {
        continue
      }
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      dict lappend domains [scan_clock_root [[$inst findITerm CLK] getNet]] $inst
    }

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
