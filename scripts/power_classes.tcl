# ============================================================================
# power_classes.tcl
# Sign-off power of a level split by cell class
# ============================================================================

# openroad -exit scripts/power_classes.tcl with POWER_LEVEL, POWER_DEF,
# POWER_RUN (the level's sign-off run folder) and POWER_MACRO_MW (SRAM
# master and mW pairs). The top also needs POWER_SLICE_LEF and takes
# POWER_BLOCK_MW, the power of one slice. Exits 1 after any FAIL line.

package require json

set root  [file normalize [file dirname [info script]]/..]
set level $::env(POWER_LEVEL)
set def   $::env(POWER_DEF)
set run   $::env(POWER_RUN)
set macro_mw $::env(POWER_MACRO_MW)
set block_mw [expr {[info exists ::env(POWER_BLOCK_MW)] ? $::env(POWER_BLOCK_MW) : ""}]

set failures {}
proc fail {text} {
  lappend ::failures $text
}
proc stop_on_failures {} {
  foreach text $::failures {
    puts "POWER_CLASSES FAIL $text"
  }
  if {[llength $::failures]} {
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------------

set table_file  $run/power/instances.tsv
set unannotated $run/power/unannotated.txt
set activity    $run/activity/activity.tcl
set report_file $run/report.json

foreach file [list $table_file $unannotated $activity $report_file] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
if {[file isfile $unannotated] && [file size $unannotated] > 0} {
  set pins [llength [split [string trim [read [open $unannotated]]] \n]]
  fail "$pins pins without activity in $unannotated"
}
stop_on_failures

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

source $root/flow/lib/kit.tcl
source $root/scripts/cell_class_rules.tcl
class_read_layout $level $def [expr {$level eq "mrr_top" ? $::env(POWER_SLICE_LEF) : ""}]


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set group_of {
  clock_tree   clock      clock_trunk  clock      clock_delay  clock
  clock_gate   clock      scan_flop    registers  plain_flop   registers
  logic        logic      restructured logic      tie          logic
  hold         hold       repair       repair     port_buffer  port
  reset_chain  reset      tap          fill       fill         fill
  spare        spare
}

set labels {
  clock      "Clock tree, trunk, delay chains and gates"
  registers  "Registers (scan and plain flops)"
  sram       "SRAMs (table and macro_mw)"
  logic      "Synthesised and restructured logic, ties"
  hold       "Hold cells"
  repair     "Repair buffers"
  port       "Port buffers"
  reset      "Reset port chain"
  spare      "Spare gates, flops and ties"
  block      "Hardened blocks"
  fill       "Taps and fill"
}

# Table names carry no escapes, DEF names do
set cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set cells [string map {\\ {}} [$inst getName]] $inst
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set sums [dict create]
foreach group [dict keys $labels] {
  dict set sums $group {0 0.0 0.0 0.0 0.0}
}
set seen [dict create]
set unknown {}

set table [open $table_file]
set header [gets $table]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "header of $table_file not understood: $header"
}
set line_number 1
while {[gets $table line] >= 0} {
  incr line_number
  set fields [split $line \t]
  lassign $fields name cell internal switching leakage total
  if {[llength $fields] != 6 || ![string is double -strict $internal]
      || ![string is double -strict $switching] || ![string is double -strict $leakage]
      || ![string is double -strict $total]} {
    fail "line $line_number of $table_file not understood: $line"
    continue
  }
  if {![dict exists $cells $name]} {
    fail "$name of the table is not in $def"
    continue
  }
  if {[dict exists $seen $name]} {
    fail "$name twice in the table"
    continue
  }
  dict set seen $name 1
  set inst [dict get $cells $name]
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    fail "$name is $cell in the table and $master in $def"
  }

  set class [classify $inst]
  if {$class eq "macro"} {
    set group [expr {[string match fakeram* $master] ? "sram" : "block"}]
  } elseif {[dict exists $group_of $class]} {
    set group [dict get $group_of $class]
  } else {
    lappend unknown $name
    continue
  }

  # Fixed power on top of the table, as the sign-off adds it
  set fixed 0.0
  if {$group eq "sram"} {
    if {![dict exists $macro_mw $master]} {
      fail "no macro_mw for SRAM master $master ($name)"
    } else {
      set fixed [dict get $macro_mw $master]
    }
  } elseif {$group eq "block" && $block_mw ne ""} {
    set fixed $block_mw
  }

  lassign [dict get $sums $group] count sum_internal sum_switching sum_leakage sum_fixed
  dict set sums $group [list [incr count] \
    [expr {$sum_internal + 1e3 * $internal}] [expr {$sum_switching + 1e3 * $switching}] \
    [expr {$sum_leakage + 1e3 * $leakage}] [expr {$sum_fixed + $fixed}]]
}
close $table

if {[llength $unknown]} {
  fail "[llength $unknown] cells of no class: [lrange $unknown 0 9]"
}

set missing {}
dict for {name inst} $cells {
  if {![dict exists $seen $name] && [classify $inst] ni {tap fill}} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] cells of $def not in the table: [lrange $missing 0 9]"
}
stop_on_failures

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set totals {0 0.0 0.0 0.0 0.0}
dict for {group values} $sums {
  set totals [lmap total $totals value $values {expr {$total + $value}}]
}
lassign $totals cell_count power_internal power_switching power_leakage power_fixed
set power_total [expr {$power_internal + $power_switching + $power_leakage + $power_fixed}]

puts [format "%-44s %7s %9s %9s %9s %9s %9s %6s" "class ($level, mW)" cells \
  internal switching leakage fixed total share]
foreach {group label} $labels {
  if {$group eq "block" && $level ne "mrr_top"} {
    continue
  }
  lassign [dict get $sums $group] count internal switching leakage fixed
  set total [expr {$internal + $switching + $leakage + $fixed}]
  puts [format "%-44s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %5.1f%%" $label $count \
    $internal $switching $leakage $fixed $total [expr {100.0 * $total / $power_total}]]
}
puts [format "%-44s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %5.1f%%" Total $cell_count \
  $power_internal $power_switching $power_leakage $power_fixed $power_total 100.0]
if {$level eq "mrr_top" && $block_mw eq ""} {
  puts "Hardened blocks count 0 from the table, since POWER_BLOCK_MW was not given"
}

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

set report [json::json2dict [read [open $report_file]]]
foreach {figure value} [list power_mw $power_total internal_power_mw $power_internal \
    switching_power_mw $power_switching leakage_power_mw $power_leakage] {
  if {![dict exists $report figures $figure]} {
    fail "no $figure in $report_file"
    continue
  }
  set signoff [dict get $report figures $figure]
  puts [format "%-44s %9.3f sign-off, %9.3f here" $figure $signoff $value]
  if {abs($signoff - $value) > 0.01} {
    fail [format "%s %.3f here against %.3f at sign-off" $figure $value $signoff]
  }
}
stop_on_failures

puts [format "POWER_CLASSES PASS %s %.3f" $level $power_total]
exit 0
