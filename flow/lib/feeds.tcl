# ============================================================================
# feeds.tcl
# Supply feed points of the top and the slice
# ============================================================================

# The top is fed where its M7 straps cross the chip's M8 straps, and the
# slice where the top's M7 straps cross its own M6 supply pins. Both lists
# are written in the form of the sign-off configuration.

source $::env(FLOW_ROOT)/flow/lib/common.tcl

flow_load_db $flow_build/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------------
# M7 straps of the top
# ----------------------------------------------------------------------------

set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      dict lappend straps $net_name [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
}

# ----------------------------------------------------------------------------
# Top: crossings with the chip's M8 straps
# ----------------------------------------------------------------------------

# VDD on the M8 lines at 10 + 40k um and VSS at 30 + 40k um
set die [$block getDieArea]
set out [open $flow_report/feeds_top.toml w]
foreach {net_name first} {VDD 10.0 VSS 30.0} {
  set points {}
  foreach strap [lsort -real -index 0 [dict get $straps $net_name]] {
    lassign $strap x y_low y_high
    for {set y $first} {$y < [um [$die yMax]]} {set y [expr {$y + $feed_m8_pitch}]} {
      if {$y >= $y_low && $y <= $y_high} {
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
close $out

# ----------------------------------------------------------------------------
# Slice: crossings of the top's M7 with the slice's M6 pins
# ----------------------------------------------------------------------------

set out [open $flow_report/feeds_slice.toml w]
set offsets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mrr_slice"} {
    continue
  }
  set box [$inst getBBox]
  set origin_x [um [$box xMin]]
  set origin_y [um [$box yMin]]
  foreach net_name {VDD VSS} {
    set pins {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M6"} {
          lappend pins [list [um [$geometry yMin]] [um [$geometry yMax]] [um [$geometry xMin]] [um [$geometry xMax]]]
        }
      }
    }
    set points {}
    foreach strap [lsort -real -index 0 [dict get $straps $net_name]] {
      set x [expr {[lindex $strap 0] - $origin_x}]
      foreach pin [lsort -real -index 0 $pins] {
        lassign $pin y_low y_high x_low x_high
        if {$x > $x_low && $x < $x_high} {
          lappend points [format {["M6", %.3f, %.3f]} $x [expr {($y_low + $y_high) / 2}]]
        }
      }
    }
    dict set offsets [$inst getName] $net_name $points
  }
}

# Every slice must see the same points, within a site
set reference [dict get $offsets u_slice0]
dict for {name nets} $offsets {
  foreach net_name {VDD VSS} {
    set mine [dict get $nets $net_name]
    set theirs [dict get $reference $net_name]
    if {[llength $mine] != [llength $theirs]} {
      puts "ERROR: $name sees [llength $mine] $net_name feeds, u_slice0 [llength $theirs]"
      exit 1
    }
    foreach a $mine b $theirs {
      set dx [expr {abs([lindex [string map {, ""} $a] 1] - [lindex [string map {, ""} $b] 1])}]
      if {$dx > 0.06} {
        puts "ERROR: $name feed $a differs from u_slice0 $b"
        exit 1
      }
    }
  }
}
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \[\n  [join [dict get $reference $net_name] ",\n  "]\n\]"
}
close $out
