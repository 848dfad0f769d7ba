# ============================================================================
# bench_cases.mk
# The testbench run on deliberately wrong RTL
# ============================================================================

ifndef BENCH_CASES

include tools/sim.mk

BENCH_CASES := $(BUILD)/bench_cases

.PHONY: check-bench-bad check-bench-ready-early check-bench-load-stale check-bench-base-equal

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

BENCH_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_MODELS  := sim/fakeram_256x64.v sim/fakeram7_64x256.v
GATE_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(1) module replaced, $(2) its wrong copy
bench_rtl = $(patsubst rtl/$(1).sv,$(2),$(RTL_FILES))

# Verilator as the sign-off bench build runs it, with the kit's clock gate.
# The C++ is built without optimisation, since each case runs only briefly.
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module mrr_tb -j $(THREADS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(1) case, $(2) module replaced, $(3) the patch that breaks it, $(4)
# plusargs, $(5) pattern of the failure that the bench must report
define bench_case
	rm -rf $(BENCH_CASES)/$(1) && mkdir -p $(BENCH_CASES)/$(1)/rtl
	cp rtl/$(2).sv $(BENCH_CASES)/$(1)/rtl/
	patch -d $(BENCH_CASES)/$(1) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(3) \
	  > $(BENCH_CASES)/$(1)/patch.log 2>&1 || (cat $(BENCH_CASES)/$(1)/patch.log; exit 1)
	$(BENCH_VERILATOR) --Mdir $(BENCH_CASES)/$(1)/obj -o bench $(BENCH_MODELS) $(GATE_CELLS) \
	  $(call bench_rtl,$(2),$(BENCH_CASES)/$(1)/rtl/$(2).sv) $(BENCH_SOURCES) > $(BENCH_CASES)/$(1)/build.log 2>&1 \
	  || (tail -20 $(BENCH_CASES)/$(1)/build.log; exit 1)
	$(BENCH_CASES)/$(1)/obj/bench $(4) +period_ns=0.941 > $(BENCH_CASES)/$(1)/verilator.log 2>&1 || true
	$(call expect_fail,$(BENCH_CASES)/$(1)/verilator.log,$(5))
	$(call run_sim,mrr_tb,$(BENCH_CASES)/$(1)/sim.log,$(BENCH_MODELS) $(SIM_LIBRARY) $(GATE_CELLS) \
	  $(SIM_GATE) $(call bench_rtl,$(2),$(BENCH_CASES)/$(1)/rtl/$(2).sv) $(BENCH_SOURCES) $(4) +period_ns=0.941) || true
	$(call expect_fail,$(BENCH_CASES)/$(1)/sim.log,$(5))
endef

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

check-bench-bad: check-bench-ready-early check-bench-load-stale check-bench-base-equal

# req_ready one cycle early after rst_n
READY_EARLY_FAIL := ^BENCH FAIL resets: port [0-3] ready on edge 2 after rst_n was released

check-bench-ready-early:
	$(call bench_case,ready_early,mrr_admit_queue,tests/cases/admit_queue_ready_early.patch,+test=resets,$(READY_EARLY_FAIL))

# A lookup between two ranges, written as the second arrives, flagged from
# the first and held
LOAD_STALE_FAIL := ^BENCH FAIL admit: port 0 tag [0-9]+ page 0x[0-9a-f]+ outside the range .* answered [0-9]+ cycles after its handshake

check-bench-load-stale:
	$(call bench_case,load_stale,mrr_admit_queue,tests/cases/admit_queue_load_stale.patch,+test=admit,$(LOAD_STALE_FAIL))

# A lookup of the base page sent while the range is pending let past it
BASE_EQUAL_FAIL := ^BENCH FAIL admit: port 0 tag [0-9]+ page 0x4a35c6d9 transferred [0-9]+ cycles after the range arrived was let past the batch

check-bench-base-equal:
	$(call bench_case,base_equal,mrr_admit_queue,tests/cases/admit_queue_base_equal.patch,+test=admit,$(BASE_EQUAL_FAIL))

endif
