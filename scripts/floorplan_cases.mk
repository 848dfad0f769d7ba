# ============================================================================
# floorplan_cases.mk
# Cell classes, their power and hold cells, and bad inputs
# ============================================================================

.PHONY: cell-classes check-floorplan-util-bad cell-classes-bad
.PHONY: power-classes power-classes-bad hold-cells $(addprefix power-classes-,$(LEVELS))

CLASS_SLICE_LEF ?= $(BUILD)/mrr_slice/views/mrr_slice.lef

CELL_CLASSES = CELL_SLICE_LEF=$(CLASS_SLICE_LEF) \
  openroad -no_splash -exit scripts/cell_classes.tcl

# ----------------------------------------------------------------------------
# Cells by class
# ----------------------------------------------------------------------------

# Every stage's DEF of both levels, one table a stage
cell-classes:
	mkdir -p $(BUILD)/checks/cells
	status=0; for level in $(LEVELS); do for stage in 1_floorplan 2_gpl 3_place 4_cts 5_route 6_eco final; do \
	  CELL_LEVEL=$$level CELL_DEF=$(BUILD)/$$level/$$stage.def $(CELL_CLASSES) \
	    > $(BUILD)/checks/cells/$${level}_$$stage.log 2>&1 || status=1; \
	  grep -E '^(CELL_CLASSES|Placed cells)' $(BUILD)/checks/cells/$${level}_$$stage.log; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# Power by class
# ----------------------------------------------------------------------------

# Each level's sign-off run folder, and the layout that run read
POWER_RUN_mrr_slice ?= $(OUT)/mrr_slice
POWER_RUN_mrr_top   ?= $(OUT)/mrr_top
POWER_DEF_mrr_slice ?= $(POWER_RUN_mrr_slice)/layout/final.def
POWER_DEF_mrr_top   ?= $(POWER_RUN_mrr_top)/layout/final.def

# The top's sign-off counts each slice with the power of the slice's own run
POWER_BLOCK_MW ?= $(shell sed -n 's/^ *"power_mw": \([0-9.eE+-]*\),*$$/\1/p' $(POWER_RUN_mrr_slice)/report.json 2>/dev/null)

POWER_CLASSES = POWER_SLICE_LEF=$(CLASS_SLICE_LEF) POWER_BLOCK_MW=$(POWER_BLOCK_MW) \
  openroad -no_splash -exit scripts/power_classes.tcl

# SRAM master and mW pairs of a level's limits file, the 1.0625 GHz grade's
# unless POWER_LIMITS_<level> names the other (mrr_slice_fast, mrr_top_fast)
POWER_LIMITS_mrr_slice ?= mrr_slice
POWER_LIMITS_mrr_top   ?= mrr_top
macro_mw = $$(sed -n 's/^macro_mw\.\([^ =]*\) *= *\([0-9.]*\).*/\1 \2/p' signoff/$(POWER_LIMITS_$(1)).limits.toml)

power-classes: $(addprefix power-classes-,$(LEVELS))

$(addprefix power-classes-,$(LEVELS)): power-classes-%:
	mkdir -p $(BUILD)/checks/power
	POWER_LEVEL=$* POWER_DEF=$(POWER_DEF_$*) POWER_RUN=$(POWER_RUN_$*) POWER_MACRO_MW="$(call macro_mw,$*)" \
	  $(POWER_CLASSES) > $(BUILD)/checks/power/$*.log 2>&1 \
	  || (grep '^POWER_CLASSES' $(BUILD)/checks/power/$*.log; tail -3 $(BUILD)/checks/power/$*.log; exit 1)
	sed -n '/^class /,$$p' $(BUILD)/checks/power/$*.log

# ----------------------------------------------------------------------------
# Hold cells by what they serve
# ----------------------------------------------------------------------------

HOLD_DEF_mrr_slice ?= $(BUILD)/mrr_slice/final.def
HOLD_DEF_mrr_top   ?= $(BUILD)/mrr_top/final.def

hold-cells:
	mkdir -p $(BUILD)/checks/hold
	HOLD_LEVEL=mrr_slice HOLD_DEF=$(HOLD_DEF_mrr_slice) \
	  openroad -no_splash -exit scripts/hold_cells.tcl > $(BUILD)/checks/hold/mrr_slice.log 2>&1
	HOLD_LEVEL=mrr_top HOLD_DEF=$(HOLD_DEF_mrr_top) HOLD_SLICE_LEF=$(CLASS_SLICE_LEF) \
	  openroad -no_splash -exit scripts/hold_cells.tcl > $(BUILD)/checks/hold/mrr_top.log 2>&1
	grep -h '^HOLD_CELLS' $(BUILD)/checks/hold/mrr_slice.log $(BUILD)/checks/hold/mrr_top.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Slice rows filled to half the target, read as a placed slice
check-floorplan-util-bad:
	mkdir -p $(BUILD)/mrr_slice/logs
	! FLOOR_LEVEL=mrr_slice FLOOR_DEF=tests/cases/floorplan_slice_half.def FLOOR_SETUP=flow/mrr_slice/setup.tcl \
	  $(FLOOR_CHECK) > $(BUILD)/mrr_slice/logs/check_floorplan_util_bad.log 2>&1
	grep -E '^FAIL +utilisation' $(BUILD)/mrr_slice/logs/check_floorplan_util_bad.log

# A cell that no class takes
cell-classes-bad:
	mkdir -p $(BUILD)/checks/cells
	! CELL_LEVEL=mrr_slice CELL_DEF=tests/cases/cell_classes_unknown.def $(CELL_CLASSES) \
	  > $(BUILD)/checks/cells/bad.log 2>&1
	grep -E '^CELL_CLASSES FAIL 1 cells of no class: loose_buf0$$' $(BUILD)/checks/cells/bad.log

# A power table that names a cell of no class, then the same run folder
# without its activity file
POWER_BAD = $(BUILD)/checks/power/bad_run

power-classes-bad:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/power $(POWER_BAD)/activity
	grep -v '^#' tests/cases/power_classes_unknown.tsv > $(POWER_BAD)/power/instances.tsv
	touch $(POWER_BAD)/power/unannotated.txt $(POWER_BAD)/activity/activity.tcl
	echo '{"figures": {}}' > $(POWER_BAD)/report.json
	! POWER_LEVEL=mrr_slice POWER_DEF=tests/cases/cell_classes_unknown.def POWER_RUN=$(POWER_BAD) POWER_MACRO_MW= \
	  $(POWER_CLASSES) > $(BUILD)/checks/power/bad_class.log 2>&1
	grep -E '^POWER_CLASSES FAIL 1 cells of no class: loose_buf0$$' $(BUILD)/checks/power/bad_class.log
	rm $(POWER_BAD)/activity/activity.tcl
	! POWER_LEVEL=mrr_slice POWER_DEF=tests/cases/cell_classes_unknown.def POWER_RUN=$(POWER_BAD) POWER_MACRO_MW= \
	  $(POWER_CLASSES) > $(BUILD)/checks/power/bad_activity.log 2>&1
	grep -E '^POWER_CLASSES FAIL missing .*/activity/activity.tcl$$' $(BUILD)/checks/power/bad_activity.log
