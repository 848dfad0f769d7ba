# ============================================================================
# clocks.tcl
# Clock sinks, SRAM clock pins and insertion reports
# ============================================================================

# Clock pins of the level's macros, SRAMs and hardened blocks alike
proc clock_macro_pins {masters pin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc clock_pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Takes the pins off their clock net and returns {iterm net} pairs
proc clock_detach {iterms} {
  set detached {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend detached [list $iterm $net]
    $iterm disconnect
  }
  return $detached
}

# Buffers of the built tree under the root net, with no clock gate between,
# whose output drives register clock pins
proc clock_leaf_buffers {root} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [$master getName]]} {
        if {[clock_root_net $net 0] eq $root} {
          lappend leaves $inst
        }
        break
      }
    }
  }
  return $leaves
}

# Net at a level above a leaf buffer: 0 its output, 1 its input, and each
# further level the input of the buffer that drives the last
proc clock_net_above {leaf level} {
  set inst $leaf
  set net [[$inst findITerm A] getNet]
  if {$level == 0} {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  for {set step 1} {$step < $level} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc clock_nearest_leaf {leaves iterm} {
  lassign [clock_pin_point $iterm] px py
  set best ""
  set best_distance 0
  foreach inst $leaves {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Gives each macro clock pin a buffer of its own beside it, fed from the
# tree at the given level above the nearest leaf buffer. The pin's load
# then slows no leaf, and the level sets how far the macro runs ahead.
proc clock_attach_buffered {detached level cell root} {
  set block [ord::get_db_block]
  set leaves [clock_leaf_buffers $root]
  if {[llength $leaves] == 0} {
    error "no leaf buffers found for the macro clock pins"
  }
  set master [[ord::get_db] findMaster $cell]
  set attached {}
  foreach pair $detached {
    lassign $pair iterm old_net
    lassign [clock_pin_point $iterm] px py
    set feed [clock_net_above [clock_nearest_leaf $leaves $iterm] $level]
    set name [[$iterm getInst] getName]
    regsub -all {[^A-Za-z0-9]} $name _ suffix
    set buffer [odb::dbInst_create $block $master clk_sram_$suffix]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block clknet_sram_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend attached [list $name [$feed getName] [$buffer getName]]
  }
  return $attached
}

# Insertion delay and spread of every clock pin, late arrivals at the slow
# corner, with the timer's own latency and skew at each corner
proc clock_report {file} {
  set out [open $file w]
  set lines [lsort -real -index 1 [clock_arrivals]]
  if {[llength $lines] == 0} {
    puts $out "no clock pins"
    close $out
    return
  }
  set low  [lindex $lines 0]
  set high [lindex $lines end]
  set sum 0.0
  foreach line $lines {
    set sum [expr {$sum + [lindex $line 1]}]
  }
  set ::clock_mean [expr {$sum / [llength $lines]}]
  puts $out "late rising arrival at the slow corner"
  puts $out [format "  %-28s %8d" "clock pins" [llength $lines]]
  puts $out [format "  %-28s %8.1f ps  %s" "earliest" [lindex $low 1] [lindex $low 0]]
  puts $out [format "  %-28s %8.1f ps  %s" "latest" [lindex $high 1] [lindex $high 0]]
  puts $out [format "  %-28s %8.1f ps" "mean" $::clock_mean]
  puts $out [format "  %-28s %8.1f ps" "spread" [expr {[lindex $high 1] - [lindex $low 1]}]]
  puts $out ""
  puts $out "macro clock pins"
  foreach line $lines {
    if {[string match *macro* [lindex $line 0]] || [string match u_slice* [lindex $line 0]]} {
      puts $out [format "  %-48s %8.1f ps" {*}$line]
    }
  }
  foreach corner {slow fast} {
    puts $out ""
    puts $out "corner $corner"
    with_output_to_variable text {report_clock_latency -corner $corner -digits 1}
    puts $out $text
    with_output_to_variable text {report_clock_skew -corner $corner -digits 1}
    puts $out $text
  }
  close $out
}

# Rising late arrival at every register and macro clock pin, in ps
proc clock_arrivals {} {
  set lines {}
  set pins [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]]
  foreach pin $pins {
    set name [get_full_name $pin]
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    lappend lines [list $name $arrival]
  }
  return $lines
}

# Moves each clock gate to the middle of the registers that it drives, so
# that the gated branch starts beside its sinks; legalise afterwards
proc clock_gates_to_sinks {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    incr moved
  }
  return $moved
}

# Net at the root of a clock net, through tree buffers, and through clock
# gates too unless gates is 0; a gated net then has no root ("")
proc clock_root_net {net {gates 1}} {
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
      if {!$gates} {
        return ""
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# Mean late arrival, in ps, at the register and macro clock pins under the
# given root net
proc clock_mean_under {root {skip {}}} {
  set sum 0.0
  set count 0
  foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    if {[lsearch -glob $skip $name] >= 0} {
      continue
    }
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[clock_root_net [$iterm getNet]] ne $root} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    return 0.0
  }
  expr {$sum / $count}
}

proc clock_pin_arrival {name} {
  get_property [get_pins $name] arrival_max_rise
}

# Gives a driver the size from the list that brings the probe pin's
# arrival nearest the target
proc clock_trim {inst cells probe target} {
  set best ""
  set best_gap ""
  foreach cell $cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set gap [expr {abs([clock_pin_arrival $probe] - $target)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $cell
      set best_gap $gap
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  return $best
}

# Adds delay buffers in front of a load pin until the arrival at the probe
# pin reaches the target less half a buffer; returns the count. The chain
# grows in front of the load, so the load's own driver keeps its wire.
proc clock_delay_to {load probe target cell {limit 40}} {
  set added 0
  # About one buffer at the slow corner until the first one is measured
  set step 25.0
  set location [clock_pin_point [[ord::get_db_block] findITerm $load]]
  set location [lmap value $location { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }]
  while {$added < $limit} {
    estimate_parasitics -placement
    set arrival [clock_pin_arrival $probe]
    if {$arrival + $step / 2 >= $target} {
      break
    }
    set before $arrival
    insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -location $location \
      -buffer_name clk_delay -net_name clk_delay
    estimate_parasitics -placement
    set step [expr {max(5.0, [clock_pin_arrival $probe] - $before)}]
    incr added
  }
  return $added
}
