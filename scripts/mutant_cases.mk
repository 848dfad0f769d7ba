# ============================================================================
# mutant_cases.mk
# Text mutants of the update port through the testbench
# ============================================================================

ifndef MUTANT_WORK

include tools/sim.mk

MUTANT_WORK := $(BUILD)/update_mutants

.PHONY: check-update-mutants check-update-mutants-bad

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

# The memories and the kit's clock gate cell, after the design's own files
MUTANT_MODELS := sim/fakeram_256x64.v sim/fakeram7_64x256.v $(SIM_LIBRARY) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# One bench run, with {sources} and {log} left for the runner
MUTANT_SIM := $(strip $(call run_sim,mrr_tb,{log},$(SIM_SERIAL_BUILD) {sources}))

# Four runs at a time
MUTANT_JOBS      := 4
MUTANT_TIMEOUT_S := 120

MUTANT_RUN = python3 tests/update_mutants/run.py --jobs $(MUTANT_JOBS) --timeout $(MUTANT_TIMEOUT_S) \
  --models "$(MUTANT_MODELS)" --simulate '$(MUTANT_SIM)'

# ----------------------------------------------------------------------------
# Census and its bad inputs
# ----------------------------------------------------------------------------

check-update-mutants:
	mkdir -p $(MUTANT_WORK)
	$(MUTANT_RUN) --work $(MUTANT_WORK)/census tests/update_mutants/mutants.tsv \
	  > $(MUTANT_WORK)/census.log 2>&1; status=$$?; cat $(MUTANT_WORK)/census.log; exit $$status

# Mutants that no output shows, and a list entry that is not in the source
check-update-mutants-bad:
	mkdir -p $(MUTANT_WORK)
	! $(MUTANT_RUN) --work $(MUTANT_WORK)/unseen tests/cases/update_mutants_unseen.tsv \
	  > $(MUTANT_WORK)/unseen.log 2>&1
	$(call expect_fail,$(MUTANT_WORK)/unseen.log,^UPDATE_MUTANTS FAIL caught 1 of 3)
	! $(MUTANT_RUN) --work $(MUTANT_WORK)/stale tests/cases/update_mutants_stale.tsv \
	  > $(MUTANT_WORK)/stale.log 2>&1
	$(call expect_fail,$(MUTANT_WORK)/stale.log,^UPDATE_MUTANTS FAIL list: S02 matches rtl/mrr_update_port.sv 0 times)

endif
