# ============================================================================
# eco_patch.tcl
# Functional ECO on a signed-off routed level
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $flow_root/flow/lib/scan.tcl
source $flow_root/flow/lib/checks.tcl
source $flow_root/flow/lib/reports.tcl
source $flow_root/flow/lib/clocks.tcl

set eco_step  [expr {[info exists ::env(FLOW_ECO_STEP)] ? $::env(FLOW_ECO_STEP) : "patch"}]
set eco_base  $::env(FLOW_ECO_BASE)
set eco_cones [expr {[info exists ::env(FLOW_ECO_CONES)] ? $::env(FLOW_ECO_CONES) : ""}]

# Build folder of each hardened block, as "name folder" pairs
set eco_block_builds {}
if {[info exists ::env(FLOW_ECO_BLOCKS)]} {
  set eco_block_builds $::env(FLOW_ECO_BLOCKS)
}

# Level settings, which may override the defaults below
set eco_registers      {}
set eco_repair_rounds  2
set eco_setup_margin   5
set eco_hold_margin    3
set eco_cell_budget    200
set eco_place_rows     20
set eco_inverter       INVx1_ASAP7_75t_R
set eco_max_wire       25
set eco_setup_moves    {size buffer vt_swap}
set eco_clock          clk
set eco_metal_only     0
set eco_buffer_length  40
set eco_slew_buffer_reach 45
source $flow_root/flow/$flow_level/eco_patch.tcl

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

proc eco_block_build {block} {
  foreach {name folder} $::eco_block_builds {
    if {$name eq $block} {
      return $folder
    }
  }
  return $::flow_build/../$block
}

# As flow_read_libraries, with each block's views from its own build folder
proc eco_read_libraries {} {
  read_lef $::kit_tech_lef
  foreach lef $::kit_cell_lefs {
    read_lef $lef
  }
  foreach lef $::kit_macro_lefs {
    read_lef $lef
  }

  set corners {slow fast}
  if {[info exists ::env(FLOW_CORNER)]} {
    set corners $::env(FLOW_CORNER)
  }
  define_corners {*}$corners
  set ::flow_corners $corners
  foreach corner $corners {
    foreach lib [concat [set ::kit_libs_$corner] $::kit_macro_libs] {
      read_liberty -corner $corner $lib
    }
    foreach block $::flow_blocks {
      read_liberty -corner $corner [eco_block_build $block]/views/${block}_$corner.lib
    }
  }
}

# The database holds the blocks' abstracts of the start. A block's new
# abstract must be the same but for comments, since the pins are frozen.
proc eco_check_block_abstracts {} {
  foreach block $::flow_blocks {
    set texts {}
    foreach lef [list $::eco_base/../$block/views/$block.lef [eco_block_build $block]/views/$block.lef] {
      set in [open $lef]
      set lines [lsearch -all -inline -not -regexp [split [read $in] "\n"] {^\s*#}]
      close $in
      lappend texts [join $lines "\n"]
    }
    if {[lindex $texts 0] ne [lindex $texts 1]} {
      error "the abstract of $block differs from the start's; its pins or outline changed"
    }
  }
}

proc eco_load_db {db} {
  eco_read_libraries
  read_db $db
  flow_read_constraints
}

proc eco_read_spef {spef} {
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}

proc eco_extract {name} {
  extract_parasitics -ext_model_file $::kit_rcx_rules
  write_spef $::flow_build/$name.spef
  eco_read_spef $::flow_build/$name.spef
}

# ----------------------------------------------------------------------------
# Cell snapshots
# ----------------------------------------------------------------------------

proc eco_is_fill {master} {
  string match FILLER* [$master getName]
}

# Name, master and place of every cell but fill
proc eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[eco_is_fill $master]} {
      continue
    }
    dict set snapshot [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Cells added, removed, resized and moved against a snapshot
proc eco_changes {before} {
  set changes [dict create added {} removed {} resized {} moved {}]
  set now [eco_snapshot]
  dict for {name state} $now {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] master x y orient
    if {[lindex $state 0] ne $master} {
      dict lappend changes resized $name
    }
    if {[lrange $state 1 end] ne [list $x $y $orient]} {
      dict lappend changes moved $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $now $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# ----------------------------------------------------------------------------
# Nets and names
# ----------------------------------------------------------------------------

set eco_touched [dict create]

proc eco_touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# The database escapes brackets in names that are not bus bits, so each
# name is looked up as given and escaped
proc eco_find {method name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block $method $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return "NULL"
}

proc eco_find_inst {name} {
  eco_find findInst $name
}

proc eco_find_bterm {name} {
  eco_find findBTerm $name
}

proc eco_find_net {name} {
  eco_find findNet $name
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    error "net $name already exists"
  }
  set net [odb::dbNet_create $block $name]
  eco_touch $net
  return $net
}

proc eco_new_inst {master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "cell $master_name not in the libraries"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name already exists"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend ::eco_new_insts $inst
  return $inst
}

proc eco_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Loads of a net that read it: inputs of cells that drive something
proc eco_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[eco_output_iterm [$iterm getInst]] eq "NULL"} {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

# A port's net, past the chain of single buffers that follows an input
proc eco_port_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set sinks [eco_sinks $net]
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set next [[eco_output_iterm $inst] getNet]
    if {$next eq "NULL" || [$next getBTermCount] > 0} {
      break
    }
    set net $next
  }
  return $net
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

set eco_new_insts {}
set eco_old_nets  {}
set eco_new_flops {}
set eco_rewired   {}

proc eco_flat_name {name} {
  regsub -all {[^A-Za-z0-9]+} $name _ flat
  string trim $flat _
}

# Net of the routed database that carries a cone input. Register outputs
# pair by name and pin; where only the other polarity exists, an inverter
# makes it.
proc eco_input_net {input} {
  set kind [dict get $input kind]
  switch $kind {
    register {
      set name [dict get $input cell]
      set pin  [dict get $input pin]
      set inst [eco_find_inst $name]
      if {$inst eq "NULL"} {
        error "cone input $name/$pin: no such register in the routed database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [eco_new_net eco_[eco_flat_name $name]_$pin]
          eco_connect $iterm $net
        }
        return $net
      }
      set other [dict get {Q QN QN Q} $pin]
      set iterm [$inst findITerm $other]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cone input $name/$pin: the register has neither $pin nor a driven $other"
      }
      set inverter [eco_new_inst $::eco_inverter eco_[eco_flat_name $name]_$pin]
      set net [eco_new_net eco_[eco_flat_name $name]_$pin]
      eco_connect [$inverter findITerm A] [$iterm getNet]
      eco_connect [$inverter findITerm Y] $net
      return $net
    }
    net {
      set net [eco_find_net [dict get $input base]]
      if {$net eq "NULL"} {
        error "cone input net [dict get $input base] not in the routed database"
      }
      return $net
    }
    port {
      set bterm [eco_find_bterm [dict get $input port]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "cone input port [dict get $input port] not in the routed database"
      }
      return [eco_port_net $bterm]
    }
    constant {
      set value [dict get $input value]
      if {$value eq "1"} {
        lassign $::kit_tie_high master pin
      } elseif {$value eq "0"} {
        lassign $::kit_tie_low master pin
      } else {
        error "cone input is the constant $value"
      }
      set tie [eco_new_inst $master eco_tie_[llength $::eco_new_insts]]
      set net [eco_new_net eco_tie_net_[llength $::eco_new_insts]]
      eco_connect [$tie findITerm $pin] $net
      return $net
    }
  }
  error "cone input of unknown kind $kind"
}

proc eco_patch_cones {file} {
  source $file
  set cones [dict create registers $eco_cone_registers cells $eco_cone_cells \
    inputs $eco_cone_inputs]

  set block [ord::get_db_block]
  set nets [dict create]

  # Changed registers that the start lacks enter as scan flops
  foreach register [dict get $cones registers] {
    set name [dict get $register name]
    if {[lsearch -exact $::eco_registers [dict get $register rtl]] < 0} {
      error "register $name is not among the level's changed registers"
    }
    if {[eco_find_inst $name] ne "NULL"} {
      continue
    }
    set plain [[ord::get_db] findMaster [dict get $register type]]
    set twin [scan_twin $plain]
    if {$twin eq ""} {
      error "new register $name is a [dict get $register type], which has no scan twin"
    }
    set flop [eco_new_inst [$twin getName] [string map {[ \\[ ] \\]} $name]]
    lappend ::eco_new_flops $flop
    puts "eco: new scan flop $name ([$twin getName])"
  }

  # Inputs first, so that every cone net has its source
  set unresolved {}
  foreach input [dict get $cones inputs] {
    if {[catch {eco_input_net $input} net]} {
      lappend unresolved $net
      continue
    }
    dict set nets [dict get $input net] $net
  }
  if {[llength $unresolved]} {
    foreach message $unresolved {
      puts "ERROR: $message"
    }
    error "[llength $unresolved] cone inputs do not resolve to nets of the routed database"
  }

  # Gates of the cones, with nets of their own
  foreach cell [dict get $cones cells] {
    set inst [eco_new_inst [dict get $cell type] eco_[eco_flat_name [dict get $cell name]]]
    dict for {pin id} [dict get $cell pins] {
      if {![dict exists $nets $id]} {
        dict set nets $id [eco_new_net eco_net_$id]
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "cell [dict get $cell type] has no pin $pin"
      }
      eco_connect $iterm [dict get $nets $id]
    }
  }

  # Data pins of the changed registers
  foreach register [dict get $cones registers] {
    set inst [eco_find_inst [dict get $register name]]
    set id [dict get $register D]
    if {![dict exists $nets $id]} {
      error "data input of [dict get $register name] has no source in the cones"
    }
    set data [$inst findITerm D]
    set old [$data getNet]
    if {$old ne "NULL"} {
      lappend ::eco_old_nets $old
    }
    eco_connect $data [dict get $nets $id]
  }

  # A base net whose loads take a new net instead; its driver is then
  # left with no load
  if {[info exists eco_cone_rewire]} {
    foreach rewire $eco_cone_rewire {
      set old [eco_find_net [dict get $rewire base]]
      set id [dict get $rewire net]
      if {$old eq "NULL" || ![dict exists $nets $id]} {
        error "rewire of [dict get $rewire base] to $id: no such net"
      }
      set target [dict get $nets $id]
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          eco_connect $iterm $target
        }
      }
      if {[$old getBTermCount] > 0} {
        error "rewired net [$old getName] drives a port"
      }
      lappend ::eco_old_nets $old
      lappend ::eco_rewired [list [$old getName] [$target getName]]
    }
  }

  # Outputs that the cones do not read stay open
  foreach net [$block getNets] {
    if {[string match eco_net_* [$net getName]] && [llength [eco_sinks $net]] == 0} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  return [llength [dict get $cones cells]]
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Removes the cells that drove only the old data pins, back through their
# inputs, and returns their names
proc eco_sweep {nets} {
  set block [ord::get_db_block]
  set removed {}
  set pending [lmap net $nets { $net getName }]
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net getBTermCount] > 0 || [llength [eco_sinks $net]] > 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }
    if {[$driver findITerm CLK] ne "NULL" || [$driver findITerm GCLK] ne "NULL"} {
      continue
    }

    # Every output of the driver must be dead
    set live 0
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
        if {[$other getBTermCount] > 0 || [llength [eco_sinks $other]] > 0} {
          set live 1
        }
      }
    }
    if {$live} {
      continue
    }

    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$pin_net getName]
        eco_touch $pin_net
      } elseif {$pin_net ne $net} {
        lappend outputs $pin_net
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      if {[$output getITermCount] == 0} {
        odb::dbNet_destroy $output
      }
    }

    # The dead net goes too, with any load that drives nothing (a diode)
    foreach iterm [$net getITerms] {
      lappend removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Places each new cell at the mean of the placed cells beside it, over a
# few passes so that chains of new cells settle between their ends, each
# link counted with its weight. Nets of over 30 pins (clock, scan enable,
# resets) are left out. A new register counts only the cells that it
# drives, since its input has a whole cycle and its output may feed a loop
# (the admit decision).
proc eco_initial_places {insts} {
  set placed [dict create]
  for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      set register [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 30} {
          continue
        }
        if {$register && [$iterm isInputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set weight [eco_link_weight $net $iterm $other]
          if {[lsearch -exact $insts $neighbour] >= 0 && ![dict exists $placed $neighbour]} {
            continue
          }
          if {[$neighbour getPlacementStatus] in {NONE UNPLACED} && ![dict exists $placed $neighbour]} {
            continue
          }
          lassign [eco_centre $neighbour] x y
          set sum_x [expr {$sum_x + $weight * $x}]
          set sum_y [expr {$sum_y + $weight * $y}]
          set count [expr {$count + $weight}]
        }
        set weight [eco_weight $net]
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + $weight * ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + $weight * ([$box yMin] + [$box yMax]) / 2}]
          set count [expr {$count + $weight}]
        }
      }
      if {$count == 0} {
        continue
      }
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
  foreach inst $insts {
    if {![dict exists $placed $inst]} {
      error "new cell [$inst getName] has no placed neighbour"
    }
  }
}

# Free stretches of each row, with every cell but fill and the given ones
# taken as occupied
proc eco_row_gaps {skip} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list $row [$box xMin] [$box xMax] {}]
  }
  set skipped [dict create]
  foreach inst $skip {
    dict set skipped $inst 1
  }
  set height [[lindex [$block getRows] 0] getBBox]
  set height [expr {[$height yMax] - [$height yMin]}]
  foreach inst [$block getInsts] {
    if {[dict exists $skipped $inst] || [eco_is_fill [$inst getMaster]]} {
      continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    for {set y [expr {[$box yMin] - ([$box yMin] % $height)}]} {$y < [$box yMax]} {incr y $height} {
      if {[dict exists $rows $y]} {
        set entry [dict get $rows $y]
        lset entry 3 [concat [lindex $entry 3] [list [list [$box xMin] [$box xMax]]]]
        dict set rows $y $entry
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    dict for {y entry} $rows {
      if {$y + $height > [$box yMin] && $y < [$box yMax]} {
        lset entry 3 [concat [lindex $entry 3] [list [list [$box xMin] [$box xMax]]]]
        dict set rows $y $entry
      }
    }
  }
  return $rows
}

# Nearest free sites for a cell of the given width around a point, within
# a number of rows either side; returns {x y orient}
proc eco_find_site {rows x y width reach} {
  set best ""
  set best_cost 0
  dict for {row_y entry} $rows {
    lassign $entry row row_min row_max taken
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start $row_min
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $row_max $row_max]]] {
      lassign $span low high
      set low [expr {min($low, $row_max)}]
      if {$low - $start >= $width} {
        # Inside the gap, as near x as the sites allow
        set want [expr {max($start, min($x - $width / 2, $low - $width))}]
        set want [expr {$row_min + (($want - $row_min) / $site) * $site}]
        if {$want < $start} {
          incr want $site
        }
        if {$want + $width <= $low} {
          set cost [expr {abs($want + $width / 2 - $x) + $dy}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $want $row_y [$row getOrient]]
            set best_cost $cost
          }
        }
      }
      set start [expr {max($start, $high)}]
    }
  }
  return $best
}

# Whether a cell already stands on free sites of a row
proc eco_site_free {rows inst} {
  lassign [$inst getLocation] x y
  if {![dict exists $rows $y]} {
    return 0
  }
  lassign [dict get $rows $y] row row_min row_max taken
  set width [[$inst getMaster] getWidth]
  set site [[$row getSite] getWidth]
  if {($x - $row_min) % $site != 0 || $x < $row_min || $x + $width > $row_max || [$inst getOrient] ne [$row getOrient]} {
    return 0
  }
  foreach span $taken {
    lassign $span low high
    if {$low < $x + $width && $x < $high} {
      return 0
    }
  }
  return 1
}

# Legal sites for the given cells near where they stand. Fill is removed
# beforehand, so only cells block them. Then the detailed placer confirms
# the result with every other cell locked.
proc eco_legalise {movable} {
  set block [ord::get_db_block]
  set height [[lindex [$block getRows] 0] getBBox]
  set reach [expr {$::eco_place_rows * ([$height yMax] - [$height yMin])}]
  set rows [eco_row_gaps $movable]
  foreach inst $movable {
    set width [[$inst getMaster] getWidth]
    if {[$inst getPlacementStatus] ni {NONE UNPLACED} && [eco_site_free $rows $inst]} {
      lassign [$inst getLocation] x y
      set entry [dict get $rows $y]
      lset entry 3 [concat [lindex $entry 3] [list [list $x [expr {$x + $width}]]]]
      dict set rows $y $entry
      continue
    }
    lassign [eco_centre $inst] x y
    set site [eco_find_site $rows $x $y $width $reach]
    if {$site eq ""} {
      error "no free sites within $::eco_place_rows rows of [$inst getName]"
    }
    lassign $site site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    set entry [dict get $rows $site_y]
    lset entry 3 [concat [lindex $entry 3] [list [list $site_x [expr {$site_x + $width}]]]]
    dict set rows $site_y $entry
  }

  set locked {}
  set keep [dict create]
  foreach inst $movable {
    dict set keep $inst 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $keep $inst]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $movable {
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
}

# ----------------------------------------------------------------------------
# New flops: clock leaf, scan enable and chain
# ----------------------------------------------------------------------------

proc eco_distance {a b} {
  lassign [eco_centre $a] ax ay
  lassign [eco_centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc eco_read_chains {file} {
  set chains {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^chain (\S+) (\S+) (\S+)} $line -> name in_port out_port]} {
      set flops {}
    } elseif {[regexp {^end (\S+) (\d+)} $line -> name length]} {
      if {$length != [llength $flops]} {
        error "chain $name: record gives $length flops and lists [llength $flops]"
      }
      lappend chains [list $name $in_port $out_port $flops]
    } elseif {[string trim $line] ne ""} {
      lappend flops [string trim $line]
    }
  }
  close $in
  return $chains
}

proc eco_write_chains {file chains} {
  set out [open $file w]
  foreach chain $chains {
    lassign $chain name in_port out_port flops
    puts $out "chain $name $in_port $out_port"
    foreach flop $flops {
      puts $out "  $flop"
    }
    puts $out "end $name [llength $flops]"
  }
  close $out
}

# Each new flop takes the clock net of the nearest register on an ungated
# leaf of the level's clock, and goes into the chain just ahead of the nearest chain flop
# on that leaf, with its scan enable
proc eco_join_flops {chains} {
  set block [ord::get_db_block]
  foreach flop $::eco_new_flops {
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      if {$inst eq $flop || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || [clock_root_net $clock 0] ne $::eco_clock} {
        continue
      }
      set distance [eco_distance $flop $inst]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register on an ungated clock leaf for [$flop getName]"
    }
    set leaf [[$best findITerm CLK] getNet]
    eco_connect [$flop findITerm CLK] $leaf

    # Chain flop nearest the new one, on the same leaf where there is one
    set next ""
    set next_distance 0
    set next_chain -1
    set index 0
    foreach chain $chains {
      foreach name [lindex $chain 3] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "chain flop $name not in the database"
        }
        set distance [eco_distance $flop $inst]
        if {[[$inst findITerm CLK] getNet] ne $leaf} {
          set distance [expr {$distance + 1000000}]
        }
        if {$next eq "" || $distance < $next_distance} {
          set next $inst
          set next_distance $distance
          set next_chain $index
        }
      }
      incr index
    }
    set scan_in [[$next findITerm SI] getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [eco_new_net eco_[eco_flat_name [$flop getName]]_QN]
      eco_connect [$flop findITerm QN] $output
    }
    eco_connect [$flop findITerm SI] $scan_in
    eco_connect [$next findITerm SI] $output
    eco_connect [$flop findITerm SE] [[$next findITerm SE] getNet]

    set chain [lindex $chains $next_chain]
    set flops [lindex $chain 3]
    set position [lsearch -exact $flops [$next getName]]
    lset chain 3 [linsert $flops $position [$flop getName]]
    lset chains $next_chain $chain
    puts "eco: [$flop getName] on clock net [$leaf getName], scan ahead of [$next getName]"
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc eco_slacks {} {
  list [expr {[sta::worst_slack_cmd max]}] [expr {[sta::worst_slack_cmd min]}]
}

proc eco_slack_line {label} {
  lassign [eco_slacks] setup hold
  format "%-34s %9.1f ps setup %9.1f ps hold" $label [expr {$setup * 1e12}] [expr {$hold * 1e12}]
}

# Holds every cell and net of the start as it is, so that repair sizes and
# buffers only what the edit added; returns what it held
proc eco_hold_start {start} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $::eco_start_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc eco_release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Repair of the ends that the edit left short, within the cell budget. On
# placement the new nets are also buffered for length. The cells that
# change are legalised with the others locked, and all that the repair
# touched is routed again.
proc eco_repair {start stage} {
  lassign [eco_slacks] setup hold
  if {$stage eq "routed" && $setup >= 0 && $hold >= 0} {
    return 0
  }
  set held [eco_hold_start $start]
  set snapshot [eco_snapshot]

  if {$stage eq "routed"} {
    global_route -start_incremental
  } else {
    repair_design -max_wire_length $::eco_max_wire -slew_margin $::place_slew_margin \
      -cap_margin $::place_cap_margin
  }
  lassign [eco_slacks] setup hold
  if {$setup < $::eco_setup_margin * 1e-12} {
    repair_timing -setup -setup_margin $::eco_setup_margin -sequence $::eco_setup_moves
  }
  lassign [eco_slacks] setup hold
  if {$hold < 0} {
    repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent 1
  }
  eco_release $held

  set movable {}
  set changes [eco_changes $snapshot]
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    set inst [eco_find_inst $name]
    if {[lsearch -exact $movable $inst] < 0} {
      lappend movable $inst
    }
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
  puts "eco: repair added [llength [dict get $changes added]], resized [llength [dict get $changes resized]]"
  if {[llength $movable]} {
    eco_legalise $movable
  }
  if {$stage eq "routed"} {
    eco_destroy_wires
    global_route -end_incremental
  }
  return [llength $movable]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

proc eco_route_setup {} {
  set_routing_layers -signal $::route_signal -clock $::route_clock
  foreach {layers adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

# Wires of every net whose pins changed, so that the router draws them anew
proc eco_destroy_wires {} {
  set block [ord::get_db_block]
  set count 0
  dict for {name flag} $::eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  set ::eco_touched [dict create]
  return $count
}

proc eco_detailed_route {report} {
  detailed_route -output_drc $report -droute_time_limit $::route_time_limit -verbose 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc eco_write_report {file changes lines} {
  set out [open $file w]
  puts $out "$::flow_level ECO on $::eco_base/final.odb"
  puts $out ""
  foreach line $lines {
    puts $out $line
  }
  puts $out ""
  foreach kind {added removed resized moved} {
    puts $out [format "%-34s %9d" "cells $kind" [llength [dict get $changes $kind]]]
  }
  puts $out [format "%-34s %9d" "cells added and moved" \
    [expr {[llength [dict get $changes added]] + [llength [dict get $changes moved]]}]]
  foreach kind {added removed resized moved} {
    puts $out ""
    puts $out "$kind"
    foreach name [lsort [dict get $changes $kind]] {
      puts $out "  $name"
    }
  }
  close $out
}

# Cells that the frozen layout check must pass over, one a line: start
# cells removed, resized or moved, and added registers, since a new flop
# joins a leaf of the clock tree
proc eco_write_frozen_list {file changes} {
  set names [concat [dict get $changes removed] [dict get $changes resized] [dict get $changes moved]]
  foreach name [dict get $changes added] {
    set cell [sta::find_liberty_cell [[[eco_find_inst $name] getMaster] getName]]
    if {$cell ne "NULL" && [get_property $cell is_sequential]} {
      lappend names $name
    }
  }
  set out [open $file w]
  foreach name [lsort -unique $names] {
    puts $out $name
  }
  close $out
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A metal-only change builds each new cell from a spare of its type. A
# spare gate is free while its inputs sit on a spare tie and its output
# drives nothing, a spare flop while its D sits on a spare tie.
proc eco_on_tie {iterm} {
  set net [$iterm getNet]
  expr {$net ne "NULL" && [string match spare_tie_* [$net getName]]}
}

proc eco_free_spares {} {
  set free [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} $master]} {
      set free_now [eco_on_tie [$inst findITerm D]]
    } else {
      set free_now 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![eco_on_tie $iterm]} {
          set free_now 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set free_now 0
        }
      }
    }
    if {$free_now} {
      dict lappend free $master $inst
    }
  }
  return $free
}

# Moves every signal pin of a new cell onto the spare, whose inputs leave
# their tie, and deletes the new cell. A flop keeps its clock, scan enable
# and chain, and its output net takes the new cell's loads.
proc eco_take_spare {temp spare} {
  set block [ord::get_db_block]
  $spare setDoNotTouch 0
  set flop [regexp {^(SDF|DFF)} [[$spare getMaster] getName]]
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [eco_on_tie $iterm]} {
      eco_touch $net
      $iterm disconnect
    }
  }
  foreach iterm [$temp getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    set target [$spare findITerm $pin]
    if {$flop && $pin eq "QN"} {
      set output [$target getNet]
      foreach load [$net getITerms] {
        $load disconnect
        $load connect $output
      }
      odb::dbNet_destroy $net
      eco_touch $output
      continue
    }
    if {[$target getNet] ne "NULL"} {
      error "spare [$spare getName] pin $pin is in use"
    }
    $target connect $net
    eco_touch $net
  }
  odb::dbInst_destroy $temp
}

# Each new cell, from its ideal place, takes the nearest free spare of its
# type. The cell whose nearest spare lies farthest goes first, so that no
# cell is left with only distant ones. Returns "new spare distance" rows.
proc eco_map_spares {temps} {
  set free [eco_free_spares]
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_tie_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }

  set chosen [dict create]
  set ideal [dict create]
  set pending {}
  foreach temp $temps {
    lappend pending [list $temp [$temp getName] [[$temp getMaster] getName] {*}[eco_centre $temp]]
  }
  set rows {}
  while {[llength $pending]} {
    set worst ""
    set index 0
    foreach entry $pending {
      lassign $entry temp name master x y
      if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "no free spare $master left for $name"
      }
      set best ""
      foreach spare [dict get $free $master] {
        lassign [eco_centre $spare] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $spare $distance]
        }
      }
      if {$worst eq "" || [lindex $best 1] > [lindex $worst 2]} {
        set worst [list $index {*}$best]
      }
      incr index
    }
    lassign $worst index spare distance
    lassign [lindex $pending $index] temp name master
    set pending [lreplace $pending $index $index]
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
    dict set chosen $temp $spare
    dict set ideal $temp $distance
  }

  # Each new cell then moves to the free spare, or swaps with the new cell
  # of its type, that most shortens the wires of its nets, until no move
  # gains
  dict for {temp spare} $chosen {
    $temp setLocation {*}[$spare getLocation]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set gained 0
    foreach temp [dict keys $chosen] {
      set spare [dict get $chosen $temp]
      set master [[$temp getMaster] getName]
      set here [eco_wire $temp]
      set home [$temp getLocation]
      set best [list 0 "" ""]
      foreach other [dict get $free $master] {
        $temp setLocation {*}[$other getLocation]
        set gain [expr {$here - [eco_wire $temp]}]
        if {$gain > [lindex $best 0]} {
          set best [list $gain free $other]
        }
      }
      dict for {peer peer_spare} $chosen {
        if {$peer eq $temp || [[$peer getMaster] getName] ne $master} {
          continue
        }
        set peer_home [$peer getLocation]
        $temp setLocation {*}[$peer_spare getLocation]
        set before [expr {$here + [eco_wire $peer]}]
        $peer setLocation {*}$home
        set gain [expr {$before - [eco_wire $temp] - [eco_wire $peer]}]
        $peer setLocation {*}$peer_home
        if {$gain > [lindex $best 0]} {
          set best [list $gain swap $peer]
        }
      }
      $temp setLocation {*}$home
      lassign $best gain kind other
      if {$kind eq "free"} {
        dict set free $master [concat [lsearch -all -inline -not -exact [dict get $free $master] $other] [list $spare]]
        dict set chosen $temp $other
        $temp setLocation {*}[$other getLocation]
        incr gained
      } elseif {$kind eq "swap"} {
        set peer_spare [dict get $chosen $other]
        dict set chosen $other $spare
        dict set chosen $temp $peer_spare
        $other setLocation {*}$home
        $temp setLocation {*}[$peer_spare getLocation]
        incr gained
      }
    }
    if {!$gained} {
      break
    }
  }

  foreach entry [lsort -index 1 [lmap {temp spare} $chosen { list $temp [$temp getName] }]] {
    lassign $entry temp name
    set spare [dict get $chosen $temp]
    lappend rows [list $name [$spare getName] [[$spare getMaster] getName] [dict get $ideal $temp]]
    eco_take_spare $temp $spare
  }
  return $rows
}

# Weighted length of the links of a cell to every other pin of its nets,
# nets of over 30 pins left out. A link takes the weight of its less
# critical end, so that a register's slack feedback does not hold it away
# from the loads of the admit loop.
proc eco_wire {inst} {
  set total 0
  lassign [eco_centre $inst] x0 y0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 30} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lassign [eco_centre $cell] x y
      set total [expr {$total + [eco_link_weight $net $iterm $other] * (abs($x - $x0) + abs($y - $y0))}]
    }
    set weight [eco_weight $net]
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set total [expr {$total + $weight * (abs($x - $x0) + abs($y - $y0))}]
    }
  }
  return $total
}

# Weight of a net in placing the patch, from the setup slack on its pins
# before the patch is placed, when its own wires count for nothing: 1 with
# 200 ps or more, growing with the square of the shortfall in steps of
# 20 ps, so that the cells on the admit loop sit where its wires are short
# and the wires of early inputs take the length
set eco_net_weights [dict create]

set eco_pin_weights [dict create]

proc eco_weight {net} {
  set name [$net getName]
  expr {[dict exists $::eco_net_weights $name] ? [dict get $::eco_net_weights $name] : 1.0}
}

proc eco_pin_weight {net iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  expr {[dict exists $::eco_pin_weights $name] ? [dict get $::eco_pin_weights $name] : [eco_weight $net]}
}

proc eco_link_weight {net iterm other} {
  expr {min([eco_pin_weight $net $iterm], [eco_pin_weight $net $other])}
}

proc eco_slack_weight {slack} {
  expr {1.0 + pow(max(0.0, (200.0 - $slack) / 20.0), 2)}
}

proc eco_measure_weights {insts} {
  set weights [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {![string is double -strict $slack]} {
        continue
      }
      set weight [eco_slack_weight $slack]
      set name [$net getName]
      if {![dict exists $weights $name] || $weight > [dict get $weights $name]} {
        dict set weights $name $weight
      }
    }
  }

  # Each pin of those nets keeps its own weight as well
  set ::eco_pin_weights [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 30} {
        continue
      }
      foreach pin [$net getITerms] {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        if {[dict exists $::eco_pin_weights $name]} {
          continue
        }
        if {[catch {get_property [get_pins $name] slack_max} slack]} {
          continue
        }
        if {[string is double -strict $slack]} {
          dict set ::eco_pin_weights $name [eco_slack_weight $slack]
        }
      }
    }
  }
  return $weights
}

# Loads of the patch that lie farther than the limit from their driver
# move behind the free spare buffer nearest that driver, where one lies
# within a quarter of the limit, so that no x1 gate or flop drives a long
# wire. Returns the nets so split.
proc eco_spare_buffers {limit {radius ""} {nets ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$limit * $dbu}]
  set radius [expr {$radius eq "" ? $reach / 4 : $radius * $dbu}]
  if {$nets eq ""} {
    set nets [dict keys $::eco_touched]
  }
  set free [eco_free_spares]
  set buffers {}
  set inverters {}
  foreach master [dict keys $free] {
    if {[string match BUF* $master]} {
      lappend buffers {*}[dict get $free $master]
    } elseif {[string match INV* $master]} {
      lappend inverters {*}[dict get $free $master]
    }
  }
  set done {}
  foreach name [lsort $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[string match spare_tie_* $name] || [$net getITermCount] > 30} {
      continue
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    set far {}
    set nearest_far ""
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set distance [eco_distance $source $load]
      if {[$iterm isInputSignal] && [string match spare_* [$load getName]] && $distance > $reach} {
        lappend far $iterm
        if {$nearest_far eq "" || $distance < $nearest_far} {
          set nearest_far $distance
        }
      }
    }
    if {[llength $far] == 0} {
      puts "eco: $name has no patch load beyond [expr {$reach / $dbu}] um of its driver"
      continue
    }
    # The nearest free buffer, or else a pair of free inverters
    set stages [eco_nearest $source $buffers 1 $radius]
    if {$stages ne ""} {
      set buffers [lsearch -all -inline -not -exact $buffers [lindex $stages 0]]
    } else {
      set stages [eco_nearest $source $inverters 2 $radius]
      if {$stages eq ""} {
        puts "eco: $name has no free spare buffer or inverter pair within [expr {$radius / $dbu}] um of its driver"
        continue
      }
      foreach inverter $stages {
        set inverters [lsearch -all -inline -not -exact $inverters $inverter]
      }
    }
    set previous $net
    foreach stage $stages {
      $stage setDoNotTouch 0
      set input [$stage findITerm A]
      eco_touch [$input getNet]
      $input disconnect
      $input connect $previous
      set previous [eco_new_net eco_buffered_[incr ::eco_buffer_count]]
      [$stage findITerm Y] connect $previous
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $previous
    }
    eco_touch $net
    lappend done [list $name [join [lmap stage $stages { $stage getName }] " and "] [llength $far]]
  }
  return $done
}

# The given count of cells nearest a cell, all within the radius, or ""
proc eco_nearest {source cells count radius} {
  set ranked [lsort -integer -index 1 [lmap cell $cells { list $cell [eco_distance $source $cell] }]]
  set chosen [lrange $ranked 0 [expr {$count - 1}]]
  if {[llength $chosen] < $count || [lindex $chosen end 1] > $radius} {
    return ""
  }
  return [lmap entry $chosen { lindex $entry 0 }]
}

set eco_buffer_count 0

# Nets with a pin over its slew limit on the present parasitics
proc eco_slew_nets {} {
  set nets {}
  with_output_to_variable text {report_check_types -max_slew -violators}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $nets]
}

proc eco_net_length {net} {
  set x0 ""
  foreach other [$net getITerms] {
    lassign [eco_centre [$other getInst]] x y
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
  }
  expr {$x0 eq "" ? 0 : $x1 - $x0 + $y1 - $y0}
}

# The old data nets of the changed registers lose their last load. Their
# drivers stay placed with their inputs on their nets; each output is left
# open and its wires removed. Returns the drivers, and the count of old
# gates upstream that now drive only open logic.
proc eco_open_old {nets} {
  set block [ord::get_db_block]
  set opened {}
  foreach name [lsort -unique [lmap net $nets { $net getName }]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getBTermCount] > 0 || [llength [eco_sinks $net]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend opened [[$iterm getInst] getName]
      $iterm disconnect
    }
    eco_touch $net
    odb::dbNet_destroy $net
  }

  # Gates whose every load is dead logic
  set dead [dict create]
  foreach name $opened {
    dict set dead $name 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $dead $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      set output [eco_output_iterm $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[$net getBTermCount] > 0} {
        continue
      }
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]} }]
      if {[llength $loads] == 0} {
        continue
      }
      set all_dead 1
      foreach load $loads {
        if {![dict exists $dead $load]} {
          set all_dead 0
          break
        }
      }
      if {$all_dead} {
        dict set dead $name 1
        set changed 1
      }
    }
  }
  # Inputs of the dead gates that sit on live nets move to the nearest
  # spare tie, so that the old cones neither load the new logic nor float
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match spare_tie_* [$inst getName]]} {
      set net [[eco_output_iterm $inst] getNet]
      $net setDoNotTouch 0
      lappend ties [list $net {*}[eco_centre $inst]]
    }
  }
  set tied 0
  dict for {name flag} $dead {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set driver [scan_driver $net]
      if {$driver ne "" && [dict exists $dead [[$driver getInst] getName]]} {
        continue
      }
      lassign [eco_centre $inst] x y
      set nearest ""
      foreach tie $ties {
        lassign $tie tie_net tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $tie_net]
        }
      }
      eco_connect $iterm [lindex $nearest 1]
      incr tied
    }
  }
  return [list $opened [expr {[dict size $dead] - [llength $opened]}] $tied]
}

# Distance from each used spare to the cells on its nets, in um
proc eco_spare_reach {rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  foreach row $rows {
    lassign $row name spare_name master moved
    set spare [$block findInst $spare_name]
    set far 0
    foreach iterm [$spare getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 30} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $spare} {
          set far [expr {max($far, [eco_distance $spare [$other getInst]])}]
        }
      }
    }
    lappend lines [format "  %-24s %-22s %-40s %7.1f %7.1f" $spare_name $master $name \
      [expr {$moved / double($dbu)}] [expr {$far / double($dbu)}]]
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Views of the patched level
# ----------------------------------------------------------------------------

if {$eco_step eq "views"} {
  set corner $::env(FLOW_CORNER)
  set views  $flow_build/views
  file mkdir $views
  set ::flow_timing_view 1
  set ::clock_tree_built 1
  eco_load_db $flow_build/final.odb
  eco_read_spef $flow_build/final.spef
  write_timing_model -corner $corner -library_name ${flow_level}_$corner $views/${flow_level}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$flow_level.lef
  }
  exit
}

# ----------------------------------------------------------------------------
# Start: the signed-off database and its parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
eco_check_block_abstracts
eco_load_db $eco_base/final.odb
eco_read_spef $eco_base/final.spef

set block [ord::get_db_block]
set start [eco_snapshot]
set eco_start_nets [dict create]
foreach net [$block getNets] {
  dict set eco_start_nets [$net getName] 1
}
set chains [eco_read_chains $eco_base/scan_chains.txt]
set lines [list [eco_slack_line "start, extracted"]]
puts "eco: [lindex $lines end]"

# A level with no cones to copy changes only if its blocks' new views
# leave it short
lassign [eco_slacks] setup hold
set edit [expr {$eco_cones ne "" || $setup < 0 || $hold < 0}]

if {$edit} {
  if {!$eco_metal_only} {
    remove_fillers
  }
  eco_route_setup
  global_route -start_incremental

  # --------------------------------------------------------------------------
  # Cones of the changed registers
  # --------------------------------------------------------------------------

  if {$eco_cones ne "" && $eco_metal_only} {
    set copied [eco_patch_cones $eco_cones]
    lappend lines [format "%-34s %9d" "cone cells mapped" $copied]

    lassign [eco_open_old $eco_old_nets] opened dead tied
    lappend lines [format "%-34s %9d" "old cone outputs left open" [llength $opened]]
    lappend lines [format "%-34s %9d" "old gates left driving them" $dead]
    lappend lines [format "%-34s %9d" "old gate inputs tied" $tied]

    # A new register has no clock until it takes its spare, which would
    # leave its paths untimed. It borrows the clock net of a free spare flop
    # of its type while the weights are measured.
    set borrowed {}
    set free_spares [eco_free_spares]
    foreach flop $eco_new_flops {
      set master [[$flop getMaster] getName]
      if {![dict exists $free_spares $master] || [llength [dict get $free_spares $master]] == 0} {
        error "no free spare $master for [$flop getName]"
      }
      set clock [[[lindex [dict get $free_spares $master] 0] findITerm CLK] getNet]
      set pin [$flop findITerm CLK]
      $pin connect $clock
      lappend borrowed $pin
    }
    set eco_net_weights [eco_measure_weights $eco_new_insts]
    foreach pin $borrowed {
      $pin disconnect
    }
    foreach {name weight} [lrange [lsort -stride 2 -index 1 -real -decreasing $eco_net_weights] 0 19] {
      puts [format "eco: weight %-24s %7.1f" $name $weight]
    }
    puts "eco: [dict size $eco_pin_weights] pin weights"
    foreach inst $eco_new_insts {
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
          }
          foreach other [$net getITerms] {
            puts [format "eco: link %-40s %7.1f" "[[$other getInst] getName]/[[$other getMTerm] getName]" [eco_link_weight $net $iterm $other]]
          }
        }
      }
    }
    eco_initial_places $eco_new_insts
    set eco_spare_rows [eco_map_spares $eco_new_insts]
    set eco_new_insts {}
    set eco_new_flops {}
    lappend lines [format "%-34s %9d" "spares used" [llength $eco_spare_rows]]
    set eco_buffered [eco_spare_buffers $eco_buffer_length]
    lappend lines [format "%-34s %9d" "long nets given a spare buffer" [llength $eco_buffered]]
  } elseif {$eco_cones ne ""} {
    set copied [eco_patch_cones $eco_cones]
    lappend lines [format "%-34s %9d" "cone cells copied" $copied]

    set swept [eco_sweep $eco_old_nets]
    lappend lines [format "%-34s %9d" "old cone cells swept" [llength $swept]]

    eco_initial_places $eco_new_insts
    set chains [eco_join_flops $chains]
    eco_legalise $eco_new_insts
  }

  # The start's nets keep their extracted parasitics and the new ones are
  # estimated from placement, so the edit is repaired before it is routed
  lappend lines [eco_slack_line "edit, placed"]
  puts "eco: [lindex $lines end]"
  if {!$eco_metal_only} {
    eco_repair $start placed
    lappend lines [eco_slack_line "repair, placed"]
    puts "eco: [lindex $lines end]"
  }

  lappend lines [format "%-34s %9d" "routed nets redrawn" [eco_destroy_wires]]
  global_route -end_incremental

  # --------------------------------------------------------------------------
  # Route, then repair on extracted wires
  # --------------------------------------------------------------------------

  eco_detailed_route $flow_report/eco_patch_drc.rpt
  eco_extract eco_patch
  lappend lines [eco_slack_line "routed, extracted"]
  puts "eco: [lindex $lines end]"

  if {$eco_metal_only} {
    # Slew on the routed wires: the far patch loads of a net over its limit
    # go behind a free spare buffer farther from the driver than at first
    set slow_nets [eco_slew_nets]
    lappend lines [format "%-34s %9d" "nets over the slew limit, routed" [llength $slow_nets]]
    if {[llength $slow_nets]} {
      global_route -start_incremental
      set split [eco_spare_buffers $eco_buffer_length $eco_slew_buffer_reach $slow_nets]
      lappend eco_buffered {*}$split
      lappend lines [format "%-34s %9d" "of them given a spare buffer" [llength $split]]
      lappend lines [format "%-34s %9d" "routed nets redrawn" [eco_destroy_wires]]
      global_route -end_incremental
      eco_detailed_route $flow_report/eco_patch_drc_slew.rpt
      eco_extract eco_patch
      lappend lines [eco_slack_line "slew repair, extracted"]
      puts "eco: [lindex $lines end]"
      set slow_nets [eco_slew_nets]
      lappend lines [format "%-34s %9d" "nets over the slew limit left" [llength $slow_nets]]
    }
    foreach net [$block getNets] {
      if {[string match spare_tie_* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
    if {[llength $slow_nets]} {
      puts "ERROR: [llength $slow_nets] nets over their slew limit after the spare buffers: $slow_nets"
      exit 1
    }
  } else {
    for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
      if {![eco_repair $start routed]} {
        break
      }
      eco_detailed_route $flow_report/eco_patch_drc_$round.rpt
      eco_extract eco_patch
      lappend lines [eco_slack_line "repair round $round, extracted"]
      puts "eco: [lindex $lines end]"
    }
    filler_placement $kit_fill_cells
    global_connect
  }
}
eco_write_chains $flow_build/scan_chains.txt $chains
check_placement

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $flow_build/final.odb
write_def     $flow_build/final.def
write_verilog $flow_build/final.v
write_verilog -include_pwr_gnd $flow_build/final_pg.v
write_sdc     $flow_build/final.sdc

# GDS of the kit cells and of each block from its own run
set flow_gds_cells $kit_cell_gds
foreach block_name $flow_blocks {
  lappend flow_gds_cells [eco_block_build $block_name]/final.gds
}
flow_hook write_gds

# ----------------------------------------------------------------------------
# Checks, parasitics and reports
# ----------------------------------------------------------------------------

set changes [eco_changes $start]
set size [expr {[llength [dict get $changes added]] + [llength [dict get $changes moved]]}]

estimate_parasitics -placement
set failures [flow_checks $flow_report/final_checks.rpt 1]

eco_extract final
lappend lines [eco_slack_line "final, extracted"]
clock_report $flow_report/final_clock.rpt
flow_reports final
if {[info exists eco_spare_rows]} {
  set by_type [dict create]
  foreach row $eco_spare_rows {
    dict incr by_type [lindex $row 2]
  }
  foreach row $eco_buffered {
    foreach stage [split [string map {" and " " "} [lindex $row 1]]] {
      dict incr by_type [[[[ord::get_db_block] findInst $stage] getMaster] getName]
    }
  }
  lappend lines "" "spares used by type"
  foreach master [lsort [dict keys $by_type]] {
    lappend lines [format "  %-32s %9d" $master [dict get $by_type $master]]
  }
  lappend lines "" [format "  %-24s %-22s %-40s %7s %7s" spare type "new cell" "to site" "to load"]
  lappend lines {*}[eco_spare_reach $eco_spare_rows]
  lappend lines "" "spare buffers and inverter pairs on long nets"
  foreach row $eco_buffered {
    lassign $row net buffer loads
    lappend lines [format "  %-40s drives %d far loads of %s" $buffer $loads $net]
  }
}
eco_write_report $flow_report/eco_patch.rpt $changes $lines
eco_write_frozen_list $flow_report/frozen_except.txt $changes

# Netlist for the equivalence check, without the stitched scan outputs,
# which the RTL ties low. A spare flop that holds a new register takes the
# register's name there, as the layout keeps the spare's.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
if {[info exists eco_spare_rows]} {
  foreach row $eco_spare_rows {
    lassign $row name spare master
    if {[regexp {^(SDF|DFF)} $master]} {
      [$block findInst $spare] rename $name
      puts "eco: $spare holds register $name"
    }
  }
}
write_verilog $flow_build/final_equiv.v

if {$size > $eco_cell_budget} {
  puts "ERROR: the ECO adds or moves $size cells, over the budget of $eco_cell_budget"
  exit 1
}
if {$failures > 0} {
  puts "ERROR: $failures checks failed, see $flow_report/final_checks.rpt"
  exit 1
}
