# ============================================================================
# floorplan_cases.mk
# Cell classes of each level, and bad floorplan and class inputs
# ============================================================================

.PHONY: cell-classes check-floorplan-util-bad cell-classes-bad

CELL_CLASSES = CELL_SLICE_LEF=$(BUILD)/mrr_slice/views/mrr_slice.lef \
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
	grep -E '^CELL_CLASSES FAIL 1 cells of no class: spare_buf0$$' $(BUILD)/checks/cells/bad.log
