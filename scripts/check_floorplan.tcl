# ============================================================================
# check_floorplan.tcl
# Placed layout and flow settings against the floorplan targets
# ============================================================================

# openroad -exit scripts/check_floorplan.tcl with FLOOR_LEVEL (mrr_slice or
# mrr_top), FLOOR_DEF (a placed or routed DEF) and FLOOR_SETUP (the level's
# settings file). Prints one line a check and exits 1 on any failure.

set level   $::env(FLOOR_LEVEL)
set def     $::env(FLOOR_DEF)
set setup   $::env(FLOOR_SETUP)
set root    [file normalize [file dirname [info script]]/..]

source $root/flow/lib/kit.tcl
source $setup

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_util          0.52
# Routed slice, and the placed slice, which lacks the clock tree, hold
# cells and routed repair (1.8 points in run 018, 7.5 in run 009)
set target_util_routed   {0.495 0.525}
set target_util_placed   {0.477 0.507}
set target_top_layer     [dict get {mrr_slice M6 mrr_top M7} $level]
set target_channel_um    10.0
set target_aspect        {1.8 2.2}
set target_pin_halo_um   5.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
if {$level eq "mrr_top"} {
  read_lef $::env(FLOOR_SLICE_LEF)
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok text} {
  puts [format "%-6s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# The rows stop short of the SRAMs, so the core is the box of the rows and
# the macros together
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign $core_box llx lly urx ury
    set core_box [list [expr {min($llx, [$box xMin])}] [expr {min($lly, [$box yMin])}] \
      [expr {max($urx, [$box xMax])}] [expr {max($ury, [$box yMax])}]]
  }
}
set core [odb::Rect]
$core init {*}$core_box

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_top [lindex [split $route_signal -] end]
result routing_layers [expr {$signal_top eq $target_top_layer}] \
  "signal layers $route_signal, top layer $target_top_layer"

# Signal wires tell a routed DEF from a placed one, for the utilisation band
set highest 0
set highest_name none
set wired 0
set decoder [odb::dbWireDecoder]
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode ni $segments} {
      continue
    }
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > $highest} {
      set highest [$layer getRoutingLevel]
      set highest_name [$layer getName]
    }
  }
}
set routed [expr {$wired > 0}]
set limit_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
result routed_layers [expr {$highest <= $limit_level}] "highest signal wire $highest_name, $wired nets routed"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc flush {value edge} {
  return [expr {abs($value - $edge) <= 2 * $::dbu}]
}

if {$level eq "mrr_slice"} {
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {$master eq "fakeram7_64x256"} {
      set ok [expr {$orient eq "R0" && [flush [$box xMax] [$core xMax]]}]
      result macro_orientation $ok "[$inst getName] $orient, pins west, against the east edge"
    } else {
      set west [expr {$orient eq "MY" && [flush [$box xMin] [$core xMin]]}]
      set east [expr {$orient eq "R0" && [flush [$box xMax] [$core xMax]]}]
      result macro_orientation [expr {$west || $east}] "[$inst getName] $orient, pins facing the logic"
    }
  }
} else {
  set slices {}
  set north_floor [expr {[$core yMin] + 0.5 * ([$core yMax] - [$core yMin])}]
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    if {$master eq "mrr_slice"} {
      lappend slices [list [$box xMin] $inst]
    } else {
      result macro_north_strip [expr {[$box yMin] >= $north_floor}] "[$inst getName] at y [format %.1f [um [$box yMin]]]"
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set index 0
  set previous ""
  foreach pair $slices {
    set inst [lindex $pair 1]
    result slice_order [expr {[$inst getName] eq "u_slice$index"}] "[$inst getName] is slice $index from the west"
    set box [$inst getBBox]
    result slice_south [expr {[um [expr {[$box yMin] - [$core yMin]}]] <= 12.0}] \
      "[$inst getName] bottom [format %.1f [um [$box yMin]]] um"
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      result channel [expr {$gap <= $target_channel_um && $gap >= 0}] [format "%.1f um before [$inst getName]" $gap]
    }
    set previous $box
    incr index
  }
  result slice_count [expr {$index == 4}] "$index slices"
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result outline [expr {$aspect >= [lindex $target_aspect 0] && $aspect <= [lindex $target_aspect 1]}] \
    [format "%.1f x %.1f um, %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]
}

# ----------------------------------------------------------------------------
# Keep-outs beside SRAM pins
# ----------------------------------------------------------------------------

set strips {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "mrr_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [$box xMax]
  } else {
    set edge [$box xMin]
  }
  set covered 0
  foreach strip $strips {
    lassign $strip llx lly urx ury
    set width [um [expr {$urx - $llx}]]
    if {($llx == $edge || $urx == $edge) && $width >= $target_pin_halo_um && $lly <= [$box yMin] && $ury >= [$box yMax]} {
      set covered 1
    }
  }
  result keep_out $covered "[$inst getName] pin edge"
}

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------

if {$level eq "mrr_slice"} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set util [expr {$cell_area / ($core_area - $macro_area)}]
  set stage [expr {$routed ? "routed" : "placed"}]
  lassign [set target_util_$stage] low high
  result utilisation [expr {$util >= $low && $util <= $high && $fp_target_util <= $target_util}] \
    [format "%.1f%% of the core less macros, %s band %.1f%% to %.1f%% (setting %.2f)" \
      [expr {100 * $util}] $stage [expr {100 * $low}] [expr {100 * $high}] $fp_target_util]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc centre_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set slice_span {}
if {$level eq "mrr_top"} {
  foreach pair $slices {
    set box [[lindex $pair 1] getBBox]
    lappend slice_span [list [$box xMin] [$box xMax]]
  }
}

set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set where [side $bterm]
  incr counted
  if {$level eq "mrr_slice"} {
    if {[string match req_* $name] || [string match rsp_* $name] || $name in {clk rst_n}} {
      set want south
    } else {
      set want north
    }
  } else {
    if {[regexp {^(req|rsp)([0-3])_} $name -> kind group]} {
      set want south
      lassign [lindex $slice_span $group] low high
      set x [centre_x $bterm]
      if {$x < $low || $x > $high} {
        lappend misplaced "$name not in front of u_slice$group"
      }
    } elseif {[string match reg_* $name]} {
      set want west
    } elseif {$name in {clk rst_n}} {
      set want south
    } else {
      set want north
    }
  }
  if {$where ne $want} {
    lappend misplaced "$name on $where, wanted $want"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "$counted pins, [llength $misplaced] misplaced [lrange $misplaced 0 3]"

set clock_x [um [centre_x [$block findBTerm clk]]]
if {$level eq "mrr_slice"} {
  set middle [expr {[um [$die xMin]] + [um [$die dx]] / 2}]
  result clock_pin [expr {abs($clock_x - $middle) <= 2.0}] [format "clk at x %.1f, middle %.1f" $clock_x $middle]
} else {
  set low  [um [lindex [lindex $slice_span 1] 1]]
  set high [um [lindex [lindex $slice_span 2] 0]]
  result clock_pin [expr {$clock_x >= $low - 2.0 && $clock_x <= $high + 2.0}] \
    [format "clk at x %.1f, channel %.1f to %.1f" $clock_x $low $high]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain runs from its scan_in port through scan flops to its scan_out
# port, and every flop but the synchronisers' first stages is on one
set flops 0
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[string match DFF* $master] && ![string match *meta_q* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
result scan_swapped [expr {[llength $plain] == 0}] "[dict size $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 2]"

# The chain's next flop is the scan flop whose SI the previous output net
# reaches, directly or through buffers and inverters
proc next_on_chain {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in"} {
        lappend nets [[$inst findITerm scan_out] getNet]
        lappend ::through_blocks [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set on_chain {}
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  set ::through_blocks {}
  while {$net ne "NULL" && $length <= [dict size $scan_flops] + 1} {
    set next [next_on_chain $net]
    set flop ""
    foreach item $next {
      if {[catch {$item getMaster}]} {
        set ended [$item getName]
      } else {
        set flop $item
      }
    }
    if {$flop eq "" || [dict exists $on_chain [$flop getName]]} {
      break
    }
    set ended ""
    dict set on_chain [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$length > 0} {
    incr chains
  }
  result scan_chain [expr {$ended ne "" && [string match scan_out* $ended]}] \
    "[$bterm getName] -> $ended, $length flops [join $::through_blocks]"
}
set off [expr {[dict size $scan_flops] - [dict size $on_chain]}]
result scan_coverage [expr {$off == 0 && [dict size $scan_flops] > 0}] "$off scan flops on no chain"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN FAIL $failures"
  exit 1
}
puts "FLOORPLAN PASS"
exit 0
