# ============================================================================
# mutants.tsv
# Text mutants of the atomic quiesce logic
# ============================================================================
#
# The sign-off draw seldom lands on the few lines that the change adds, and
# it keeps no mutant in the update port, so these stand in for it. Each
# entry is a name, a file of the patched RTL, a text that must occur there
# exactly once, and its replacement, separated by tabs.

Q01	mrr_admit_queue.sv	(atomic_quiesce & op == OP_ATOMIC)	(atomic_quiesce & op == OP_WRITE)
Q02	mrr_admit_queue.sv	(atomic_quiesce & op == OP_ATOMIC)	(atomic_quiesce)
Q03	mrr_admit_queue.sv	(atomic_quiesce & op == OP_ATOMIC)	(op == OP_ATOMIC)
Q04	mrr_admit_queue.sv	range_flag[slot] | (atomic_quiesce	range_flag[slot] & (atomic_quiesce
Q05	mrr_admit_queue.sv	entry[slot][TENANT_W+TAG_W +: 2]	entry[slot][TAG_W +: 2]
Q06	mrr_admit_queue.sv	range_pending & hold_slot[read_ptr]	hold_slot[read_ptr]
Q07	mrr_update_port.sv	atomic_quiesce <= data[CTRL_ATOMIC_QUIESCE_BIT]	atomic_quiesce <= data[CTRL_LOOKUP_EN_BIT]
Q08	mrr_update_port.sv	atomic_quiesce <= 1'b0;	atomic_quiesce <= 1'b1;
Q09	mrr_update_port.sv	      atomic_quiesce <= 1'b0;\n	
Q10	mrr_update_port.sv	atomic_quiesce <= data[CTRL_ATOMIC_QUIESCE_BIT];	atomic_quiesce <= 1'b1;
