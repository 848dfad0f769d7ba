# ============================================================================
# cell_class_rules.tcl
# Class of a cell by its name or master
# ============================================================================

# A level's layout from its DEF, with the slice's LEF at the top
proc class_read_layout {level def slice_lef} {
  read_lef $::kit_tech_lef
  foreach lef [concat $::kit_cell_lefs $::kit_macro_lefs] {
    read_lef $lef
  }
  if {$level eq "mrr_top"} {
    read_lef $slice_lef
  }
  read_def $def
}

# Instance name prefixes that the flow's own steps and the repairs give
# their cells, tried in order before the master's name
set by_name {
  spare        {^spare_}
  clock_tree   {^clkbuf_}
  clock_trunk  {^clk_(trunk|branch|slices|sram)}
  clock_delay  {^clk_delay}
  hold         {^(hold[0-9]|eco_hold)}
  reset_chain  {^eco_reset}
  port_buffer  {^(input|output)[0-9]+$}
  repair       {^(rebuffer|load_slew|max_length|wire|split)[0-9]+$}
  restructured {^remap[0-9]+$}
}

# Cells that keep their synthesised names, by master
set by_master {
  scan_flop    {^SDF}
  plain_flop   {^DFF}
  clock_gate   {^ICG}
  tie          {^TIE}
}

set order {
  logic        "Logic from synthesis"
  restructured "Logic rebuilt by setup repair"
  scan_flop    "Scan flops"
  plain_flop   "Plain flops (synchroniser first stages)"
  clock_gate   "Clock gates"
  clock_tree   "Clock tree buffers"
  clock_trunk  "Clock trunk and SRAM clock buffers"
  clock_delay  "Clock delay chains"
  hold         "Hold cells"
  reset_chain  "Reset port chain"
  repair       "Repair buffers (setup, slew, capacitance, length)"
  port_buffer  "Port buffers"
  tie          "Tie cells"
  spare        "Spare gates, flops and their ties"
  tap          "Taps and end caps"
  fill         "Fill and decaps"
  macro        "Macros and hardened blocks"
}

# Synthesis names its cells _N_ or after a register
set synthesised {^(_[0-9]+_|.*\$.*|u_.*)$}

proc classify {inst} {
  set name   [$inst getName]
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $cell]} {
    return fill
  }
  if {[string match TAPCELL* $cell]} {
    return tap
  }
  foreach {class pattern} $::by_name {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  foreach {class pattern} $::by_master {
    if {[regexp $pattern $cell]} {
      return $class
    }
  }
  if {[regexp $::synthesised $name]} {
    return logic
  }
  return other
}
