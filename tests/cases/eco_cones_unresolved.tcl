# ============================================================================
# eco_cones_unresolved.tcl
# ECO cones with an input the slice lacks
# ============================================================================

# The one input names a register that the routed slice does not hold, so
# the stage must stop before it edits anything

set eco_cone_registers {
  {name {u_admit.adm_valid$_DFF_P_} type {DFFHQNx1_ASAP7_75t_R} rtl {u_admit.adm_valid} D {n1}}
}

set eco_cone_cells {
  {name {_1_} type {INVx1_ASAP7_75t_R} pins {A {n2} Y {n1}} outputs {{Y}}}
}

set eco_cone_inputs {
  {net {n2} label {_2_} kind {register} cell {u_admit.hold_slot_q$_DFF_P_} pin {QN}}
}
