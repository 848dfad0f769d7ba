# ============================================================================
# hold_cells.tcl
# Hold cells of a level counted by the pins they serve
# ============================================================================

# openroad -exit scripts/hold_cells.tcl with HOLD_LEVEL and HOLD_DEF. The
# top also needs HOLD_SLICE_LEF. Prints one HOLD_CELLS line a class.
#
# Each hold cell is traced forward over every fanout through combinational
# cells (all but flops, clock gates and macros) to the pins beyond, and takes
# the first class that one of those pins gives:
#   sram_input     an input pin of a fakeram macro
#   scan_shift     the SI pin of an SDF flop
#   block_input    an input pin of a hardened slice (top)
#   output_port    an output port
#   port_register  the D pin of a flop, where the hold cell's own input,
#                  traced backward through buffers, inverters and repair
#                  cells, is an input port
#   register       the D pin of a flop otherwise
#   other          any other pin
#
# The trace goes on through logic because, through buffers alone, a few
# hundred hold cells stop at a gate of an SRAM write multiplexer or of a
# flop's next-state logic.

set root  [file normalize [file dirname [info script]]/..]
set level $::env(HOLD_LEVEL)
set def   $::env(HOLD_DEF)

source $root/flow/lib/kit.tcl
source $root/scripts/cell_class_rules.tcl
class_read_layout $level $def [expr {$level eq "mrr_top" ? $::env(HOLD_SLICE_LEF) : ""}]


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

proc passes {inst} {
  expr {[classify $inst] ni {scan_flop plain_flop clock_gate macro}
        && ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]}
}

proc buffers {inst} {
  expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [classify $inst] eq "repair"}
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Pins and ports that a cell's output reaches through logic
proc sinks {inst} {
  set found {}
  set visited [dict create]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    foreach output [signal_pins $driver Output] {
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found port
        }
      }
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[passes $sink]} {
          if {![dict exists $visited [$sink getName]]} {
            dict set visited [$sink getName] 1
            lappend queue $sink
          }
        } else {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

# True if the cell's input comes from an input port through buffers
proc port_fed {inst} {
  for {set step 0} {$step < 100} {incr step} {
    set net [[lindex [signal_pins $inst Input] 0] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![buffers $inst]} {
      return 0
    }
  }
  return 0
}

proc pin_class {sink} {
  if {$sink eq "port"} {
    return output_port
  }
  set master [[$sink getInst] getMaster]
  set cell   [$master getName]
  set pin    [[$sink getMTerm] getName]
  if {[string match fakeram* $cell]} {
    return sram_input
  }
  if {[string match SDF* $cell] && $pin eq "SI"} {
    return scan_shift
  }
  if {[$master isBlock]} {
    return block_input
  }
  if {[regexp {^(SDF|DFF)} $cell] && $pin eq "D"} {
    return register
  }
  return other
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set order {sram_input scan_shift block_input output_port port_register register other}
set counts [dict create]
foreach class $order {
  dict set counts $class 0
}

set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[classify $inst] ne "hold"} {
    continue
  }
  incr total
  set best [llength $order]
  foreach sink [sinks $inst] {
    set best [expr {min($best, [lsearch $order [pin_class $sink]])}]
  }
  set class [lindex $order [expr {min($best, [llength $order] - 1)}]]
  if {$class eq "register" && [port_fed $inst]} {
    set class port_register
  }
  dict incr counts $class
}

foreach class $order {
  puts "HOLD_CELLS $level $class [dict get $counts $class]"
}
puts "HOLD_CELLS $level total $total"
exit 0
