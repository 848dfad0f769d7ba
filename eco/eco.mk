# ============================================================================
# eco.mk
# Sources and checks of the atomic quiesce revision
# ============================================================================

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

ECO_BUILD     := $(BUILD)/eco
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES   := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_INPUTS    := $(sort $(wildcard rtl/* tb/* model/* sim/*)) $(ECO_PATCHES)
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-sources

eco-sources: $(ECO_BUILD)/src.done

$(ECO_BUILD)/src.sum: FORCE
	$(call stamp,$(ECO_INPUTS))

# Fuzz 0 and no backups, so a patch that no longer fits its base fails here
# instead of landing a line away from where it was written
$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model sim $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i $(CURDIR)/$$patch_file > $(ECO_BUILD)/$$(basename $$patch_file .patch).log 2>&1 \
	    || { cat $(ECO_BUILD)/$$(basename $$patch_file .patch).log; echo "eco-sources: $$patch_file does not apply"; exit 1; }; \
	done
	if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "eco-sources: rejected hunks under $(ECO_SRC)"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Bad inputs: the quiesce input tied to 1, and the atomic term of the hold
# registered
# ----------------------------------------------------------------------------

ECO_TIED       := $(ECO_BUILD)/tied
ECO_HOLD_WRONG := $(ECO_BUILD)/hold_wrong

# $(1) folder, $(2) patch of the patched RTL
define eco_bad_copy

$(1)/src.done: $(ECO_BUILD)/src.done $(2)
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(ECO_SRC)/rtl $(1)/rtl
	patch -d $(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -i $(CURDIR)/$(2) > $(1)/patch.log 2>&1 \
	  || (cat $(1)/patch.log; exit 1)
	touch $$@

endef

$(eval $(call eco_bad_copy,$(ECO_TIED),tests/cases/eco_quiesce_tied.patch))
$(eval $(call eco_bad_copy,$(ECO_HOLD_WRONG),tests/cases/eco_hold_term_wrong.patch))

# ----------------------------------------------------------------------------
# Testbench of the patched sources in the simulator
# ----------------------------------------------------------------------------

# The runs of the ECO configuration, each checked for its last BENCH line
ECO_BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/mrr_top_eco.json'))['bench']['plusargs']))" 2>/dev/null)
ECO_CELLS      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO_BENCH      := $(ECO_SRC)/sim/fakeram_256x64.v $(ECO_SRC)/sim/fakeram7_64x256.v \
                  $(ECO_SRC)/model/mrr_model.sv $(ECO_SRC)/tb/mrr_tb.sv $(SIM_LIBRARY) $(ECO_CELLS) $(SIM_GATE)

# $(1) log, $(2) RTL files, $(3) run
eco_sim = $(call run_sim,mrr_tb,$(1),$(2) $(ECO_BENCH) +test=$(3) +period_ns=0.941)

eco_passed = test "$$(grep '^BENCH ' $(1) | tail -n 1)" = "BENCH PASS"

.PHONY: eco-bench eco-bench-bad

eco-bench: $(ECO_BUILD)/src.done
	mkdir -p $(ECO_BUILD)/bench
	status=0; for run in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_BUILD)/bench/$$run.log; \
	  $(call eco_sim,$$log,$(ECO_RTL_FILES),$$run); \
	  if $(call eco_passed,$$log); then echo "eco-bench: $$run PASS"; \
	  else echo "eco-bench: $$run FAIL (see $$log)"; status=1; fi; \
	done; exit $$status

# The quiesce runs must fail on the base RTL, which never holds an atomic
# outside the range, and on the tied copy, which holds it with the bit clear.
# The lookups run must fail on the base RTL and on the copy whose registered
# hold lets the atomic at the queue head pass as the range arrives.
eco-bench-bad: $(ECO_BUILD)/src.done $(ECO_TIED)/src.done $(ECO_HOLD_WRONG)/src.done
	mkdir -p $(ECO_BUILD)/bench_bad
	$(call eco_sim,$(ECO_BUILD)/bench_bad/base.log,$(RTL_FILES),quiesce) || true
	grep -E '^BENCH FAIL .*answered atomics outside the range' $(ECO_BUILD)/bench_bad/base.log
	$(call eco_sim,$(ECO_BUILD)/bench_bad/tied.log,$(patsubst rtl/%,$(ECO_TIED)/rtl/%,$(RTL_FILES)),quiesce) || true
	grep -E '^BENCH FAIL .*stalled' $(ECO_BUILD)/bench_bad/tied.log
	$(call eco_sim,$(ECO_BUILD)/bench_bad/base_lookups.log,$(RTL_FILES),quiesce_lookups) || true
	grep -E '^BENCH FAIL quiesce_lookups: .*answered atomics outside the range' $(ECO_BUILD)/bench_bad/base_lookups.log
	$(call eco_sim,$(ECO_BUILD)/bench_bad/hold_wrong.log,$(patsubst rtl/%,$(ECO_HOLD_WRONG)/rtl/%,$(RTL_FILES)),quiesce_lookups) || true
	grep -E '^BENCH FAIL quiesce_lookups: .*let an atomic outside the range pass after the range arrived' \
	  $(ECO_BUILD)/bench_bad/hold_wrong.log

# ----------------------------------------------------------------------------
# Equality with the bit clear
# ----------------------------------------------------------------------------

.PHONY: eco-admit-compare eco-admit-equiv

# Responses of both revisions cycle for cycle, then the tied copy, whose
# traces must differ
eco-admit-compare: $(ECO_BUILD)/src.done $(ECO_TIED)/src.done
	ADMIT_COMPARE=eco ECO_RTL=$(ECO_SRC)/rtl SIM_TOOL=$(SIM_TOOL) \
	  tests/admit_compare/run.sh $(ECO_BUILD)/admit_compare
	! ADMIT_COMPARE=eco ECO_RTL=$(ECO_TIED)/rtl SIM_TOOL=$(SIM_TOOL) \
	  tests/admit_compare/run.sh $(ECO_BUILD)/admit_compare_bad > $(ECO_BUILD)/admit_compare_bad.log 2>&1
	grep -E '^admit_compare: (workload|updates) FAIL, traces differ' $(ECO_BUILD)/admit_compare_bad.log

# The proof, its cover and the variant without the bit's assumption, which
# must fail
eco-admit-equiv: $(ECO_BUILD)/src.done
	ECO_RTL=$(ECO_SRC)/rtl tests/admit_equiv/eco_run.sh $(ECO_BUILD)/admit_equiv

# ----------------------------------------------------------------------------
# Mutants of the new logic
# ----------------------------------------------------------------------------

ECO_MUTANT_SIM := $(strip $(call run_sim,mrr_tb,{log},{sources} $(ECO_BENCH) +test={run} +period_ns=0.941))

ECO_MUTANTS = python3 eco/mutants.py --rtl $(ECO_SRC)/rtl --files "$(ECO_RTL_FILES)" \
  --simulate '$(ECO_MUTANT_SIM)' --runs "quiesce quiesce_resets quiesce_lookups" --jobs 4

.PHONY: eco-mutants eco-mutants-bad

eco-mutants: $(ECO_BUILD)/src.done
	$(ECO_MUTANTS) --work $(ECO_BUILD)/mutants eco/mutants.tsv

# A list with a mutant that no output shows must fail the census
eco-mutants-bad: $(ECO_BUILD)/src.done
	! $(ECO_MUTANTS) --work $(ECO_BUILD)/mutants_bad tests/cases/eco_mutants_unseen.tsv \
	  > $(ECO_BUILD)/mutants_bad.log 2>&1
	grep -E '^ECO_MUTANTS FAIL caught 1 of 2' $(ECO_BUILD)/mutants_bad.log

# ----------------------------------------------------------------------------
# Own checks of the revision
# ----------------------------------------------------------------------------

.PHONY: check-eco-own

check-eco-own: eco-bench eco-bench-bad eco-mutants eco-mutants-bad
