# ============================================================================
# kit.tcl
# ASAP7 library, LEF and layer settings
# ============================================================================

set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir  $kit_dir/lib/NLDM
set kit_lef_dir  $kit_dir/lef

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# The first flavour gives the flops and the clock buffers. SLVT stays out
# unless timing needs it, since at most 35% of the cells may be SLVT.
if {[info exists ::env(FLOW_VT)]} {
  set kit_vt_list $::env(FLOW_VT)
} else {
  set kit_vt_list {R L}
}

proc kit_cell_libs {corner} {
  set files {}
  foreach vt $::kit_vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $::kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    lappend files $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# Slow corner SS 0.63 V 100 C, fast FF 0.77 V 0 C, typical TT 0.7 V 25 C
set kit_libs_slow    [kit_cell_libs SS]
set kit_libs_fast    [kit_cell_libs FF]
set kit_libs_typical [kit_cell_libs TT]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Typical-only views, used at every corner behind a 10% derate
set kit_macros     {fakeram_256x64 fakeram7_64x256}
set kit_macro_libs [lmap name $kit_macros { string cat $kit_lib_dir/$name.lib }]
set kit_macro_lefs [lmap name $kit_macros { string cat $kit_lef_dir/$name.lef }]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set kit_tech_lef  $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs [lmap vt $kit_vt_list { string cat $kit_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set kit_site      asap7sc7p5t
set kit_rc_tcl    $kit_dir/setRC.tcl
set kit_rcx_rules $kit_dir/rcx_patterns.rules
set kit_tracks    $kit_dir/openRoad/make_tracks.tcl

set kit_primary   [lindex $kit_vt_list 0]
set kit_tap_cell  TAPCELL_ASAP7_75t_$kit_primary
set kit_tie_high  [list TIEHIx1_ASAP7_75t_$kit_primary H]
set kit_tie_low   [list TIELOx1_ASAP7_75t_$kit_primary L]

# ----------------------------------------------------------------------------
# Cells kept out of synthesis and repair
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so plain flops map to DFFHQN and are later
# swapped for SDFH. Scan flops enter only by that swap.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Delay cells, barred above with the other xp cells, are freed for hold
# repair alone. One takes the place of a stack of BUFx2. Each has Liberty
# at SS, TT and FF.
set kit_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A later change is mapped onto these alone, so that it needs no new base
# layers. Gates are LVT, since a patch's cones lie on loops that were closed
# with the faster flavour. The flop is the scan twin of the register that
# synthesis maps, so that a spare can join a leaf and a chain. It is an LVT
# x3, since at 800 ps the atomic quiesce bit leaves a spare flop into the
# admit loop, where an RVT x1 took 120 ps to drive its three loads.
set kit_spare_gates {INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L
                     NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L}
set kit_spare_flop  SDFHx3_ASAP7_75t_L
set kit_spare_tie   TIELOx1_ASAP7_75t_R

# Cells that a synthesis onto the spares may use: the gates, the flop's
# plain twin and the tie cells
set kit_spare_map_cells [concat $kit_spare_gates DFFHQNx3_ASAP7_75t_L \
                           TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Fill and layout
# ----------------------------------------------------------------------------

set kit_fill_cells {}
foreach vt $kit_vt_list {
  lappend kit_fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
set kit_cell_gds   [lmap vt $kit_vt_list { string cat $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set kit_lyt        $kit_dir/KLayout/asap7.lyt
