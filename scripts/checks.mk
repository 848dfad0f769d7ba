# ============================================================================
# checks.mk
# The project's own checks beside the sign-off command
# ============================================================================

include tools/sim.mk

CHECKS := $(BUILD)/checks
LEVELS := mrr_slice mrr_top

.PHONY: check-own check-own-bad
.PHONY: check-scan check-xprop check-flat-timing check-clock-tree check-figures
.PHONY: check-scan-bad check-xprop-bad check-flat-timing-bad check-clock-tree-bad check-figures-bad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The folders of the revision under check, the base unless set
SLICE_DIR ?= $(BUILD)/mrr_slice
TOP_DIR   ?= $(BUILD)/mrr_top
LEVEL_DIR  = $(if $(filter mrr_slice,$(1)),$(SLICE_DIR),$(TOP_DIR))

# The final database of a level once it exists, else the placed one
check_stage = $(or $(CHECK_STAGE),$(if $(wildcard $(call LEVEL_DIR,$(1))/final.v),final,3_place))

# Length of each chain in the order of its stitching record
chain_length = $(shell awk '/^end/ { print $$3 }' $(1) 2>/dev/null)

SLICE_NETLIST := $(SLICE_DIR)/$(call check_stage,mrr_slice).v
TOP_NETLIST   := $(TOP_DIR)/$(call check_stage,mrr_top).v
SLICE_CHAIN   := $(call chain_length,$(SLICE_DIR)/scan_chains.txt)
TOP_CHAIN     := $(call chain_length,$(TOP_DIR)/scan_chains.txt)
SRAM_MODELS   := sim/fakeram_256x64.v sim/fakeram7_64x256.v
CELL_MODELS   := $(CHECKS)/models/asap7_cells.v

$(CELL_MODELS): scripts/cell_models.sh
	scripts/cell_models.sh $@

# Verdict lines of a log, and the tool's status
define show
	status=$$?; grep -E '^(pass|FAIL|info|[A-Z_]+ (PASS|FAIL))' $(1); exit $$status
endef

# A run that must fail, and the line that must say why
define expect_fail
	grep -qE '$(2)' $(1) || (echo "bad input not caught: $(1)"; exit 1)
	grep -E '^[A-Z_]+ FAIL' $(1)
endef

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# Chains 0 to 3 are shifted at the top through the slice's own netlist, so
# the top's links to each slice are part of every chain
SCAN_TB := tests/scan/scan_shift_tb.sv

check-scan: $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan
	$(call run_sim,scan_shift_tb,$(CHECKS)/scan/slice.log,$(SIM_GATE) +define+LEVEL_SLICE \
	  $(SCAN_TB) $(SLICE_NETLIST) $(SRAM_MODELS) $(SIM_LIBRARY) $(CELL_MODELS) +length0=$(SLICE_CHAIN)); \
	  $(call show,$(CHECKS)/scan/slice.log)
	$(call run_sim,scan_shift_tb,$(CHECKS)/scan/top.log,$(SIM_GATE) +define+LEVEL_TOP \
	  $(SCAN_TB) $(TOP_NETLIST) $(SLICE_NETLIST) $(SRAM_MODELS) $(SIM_LIBRARY) $(CELL_MODELS) \
	  $(foreach chain,0 1 2 3,+length$(chain)=$(SLICE_CHAIN)) +length4=$(TOP_CHAIN)); \
	  $(call show,$(CHECKS)/scan/top.log)

check-scan-bad: $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan
	! $(call run_sim,scan_shift_tb,$(CHECKS)/scan/bad.log,$(SIM_GATE) +define+LEVEL_SLICE \
	  $(SCAN_TB) tests/cases/scan_stuck_slice.v $(SIM_LIBRARY) $(CELL_MODELS) +length0=8)
	$(call expect_fail,$(CHECKS)/scan/bad.log,^FAIL +chain0)

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------

XPROP_TB := tests/xprop/xprop_tb.sv

check-xprop: $(CELL_MODELS)
	mkdir -p $(CHECKS)/xprop
	$(call run_sim,xprop_tb,$(CHECKS)/xprop/rtl.log,$(XPROP_TB) $(RTL_FILES) $(SRAM_MODELS) \
	  $(SIM_LIBRARY) $(CELL_MODELS)); \
	  $(call show,$(CHECKS)/xprop/rtl.log)
	$(call run_sim,xprop_tb,$(CHECKS)/xprop/netlist.log,$(SIM_GATE) $(XPROP_TB) $(TOP_NETLIST) \
	  $(SLICE_NETLIST) $(SRAM_MODELS) $(SIM_LIBRARY) $(CELL_MODELS)); \
	  $(call show,$(CHECKS)/xprop/netlist.log)

check-xprop-bad:
	mkdir -p $(CHECKS)/xprop
	! $(call run_sim,xprop_tb,$(CHECKS)/xprop/bad.log,$(XPROP_TB) tests/cases/xprop_unreset_top.sv)
	$(call expect_fail,$(CHECKS)/xprop/bad.log,^FAIL +req0_ready)

# ----------------------------------------------------------------------------
# Flat timing and clock tree
# ----------------------------------------------------------------------------

# Placement estimates of a level's wires stand in until it is extracted
define estimate_rule
$(CHECKS)/estimate/$(1)_%.spef: $(BUILD)/$(1)/%.def scripts/estimate_parasitics.tcl
	mkdir -p $$(@D)
	CHECK_LEVEL=$(1) CHECK_FOLDER=$(BUILD)/$(1) CHECK_STAGE=$$* CHECK_SPEF=$$@ \
	  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/estimate_parasitics.tcl \
	  > $(CHECKS)/estimate/$(1)_$$*.log 2>&1 || (tail -5 $(CHECKS)/estimate/$(1)_$$*.log; exit 1)
endef
$(foreach level,$(LEVELS),$(eval $(call estimate_rule,$(level))))

ESTIMATES := $(foreach level,$(LEVELS),$(if $(filter final,$(call check_stage,$(level))),,\
  $(CHECKS)/estimate/$(level)_$(call check_stage,$(level)).spef))

# OpenROAD's hierarchical link leaves the nets at the slice boundaries
# without parasitics, so the layout tool runs the flat sessions. One
# session a corner.
FLAT = CHECK_TOP=$(TOP_DIR) CHECK_SLICE=$(SLICE_DIR) CHECK_ESTIMATE=$(CHECKS)/estimate \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit

# Each corner at both grades, logged by grade and corner (1250mhz_slow.log)
check-flat-timing: $(ESTIMATES)
	mkdir -p $(CHECKS)/timing
	status=0; for grade in $(SPEED_GRADES); do for corner in slow fast; do \
	  log=$(CHECKS)/timing/$${grade#*:}_$$corner.log; \
	  CHECK_GRADE=$${grade%:*} CHECK_CORNER=$$corner $(FLAT) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|info|FLAT_TIMING)' $$log; \
	done; done; exit $$status

check-clock-tree: $(ESTIMATES)
	mkdir -p $(CHECKS)/clock
	status=0; for grade in $(SPEED_GRADES); do for corner in slow fast typical; do \
	  log=$(CHECKS)/clock/$${grade#*:}_$$corner.log; \
	  CHECK_GRADE=$${grade%:*} CHECK_CORNER=$$corner $(FLAT) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|info|CLOCK_TREE)' $$log; \
	done; done; exit $$status

check-flat-timing-bad: $(ESTIMATES)
	mkdir -p $(CHECKS)/timing
	! CHECK_GRADE=1.25 CHECK_CORNER=slow CHECK_SDC=tests/cases/flat_timing_tight.sdc $(FLAT) scripts/flat_timing.tcl \
	  > $(CHECKS)/timing/bad.log 2>&1
	$(call expect_fail,$(CHECKS)/timing/bad.log,^FAIL +setup )

check-clock-tree-bad: $(ESTIMATES)
	mkdir -p $(CHECKS)/clock
	! CHECK_GRADE=1.25 CHECK_CORNER=slow CHECK_SDC=tests/cases/clock_tree_late.sdc $(FLAT) scripts/clock_tree.tcl \
	  > $(CHECKS)/clock/bad.log 2>&1
	$(call expect_fail,$(CHECKS)/clock/bad.log,^FAIL +insertion_window)

# ----------------------------------------------------------------------------
# Speed grade of each sign-off configuration
# ----------------------------------------------------------------------------

.PHONY: check-config-grades check-config-grades-bad

CONFIG_GRADES := python3 scripts/check_config_grades.py

check-config-grades:
	$(CONFIG_GRADES)

check-config-grades-bad:
	mkdir -p $(CHECKS)/config
	! $(CONFIG_GRADES) --files tests/cases/mrr_slice_fast_eco_slow_limits.toml > $(CHECKS)/config/bad.log 2>&1
	grep '^FAIL' $(CHECKS)/config/bad.log
	$(call expect_fail,$(CHECKS)/config/bad.log,^FAIL +mrr_slice_fast_eco .*includes signoff/mrr_slice.limits.toml)

# ----------------------------------------------------------------------------
# Level figures
# ----------------------------------------------------------------------------

FIGURES = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/level_figures.tcl

check-figures:
	mkdir -p $(CHECKS)/figures
	status=0; for level in $(LEVELS); do \
	  folder=$$(if [ $$level = mrr_slice ]; then echo $(SLICE_DIR); else echo $(TOP_DIR); fi); \
	  CHECK_LEVEL=$$level CHECK_FOLDER=$$folder $(FIGURES) > $(CHECKS)/figures/$$level.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|info|LEVEL_FIGURES)' $(CHECKS)/figures/$$level.log; \
	done; exit $$status

check-figures-bad:
	mkdir -p $(CHECKS)/figures
	! CHECK_LEVEL=mrr_top CHECK_FOLDER=$(BUILD)/mrr_top CHECK_DEF=tests/cases/figures_top_wide.def \
	  $(FIGURES) > $(CHECKS)/figures/bad.log 2>&1
	$(call expect_fail,$(CHECKS)/figures/bad.log,^FAIL +channel)

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------

check-own: check-scan check-xprop check-flat-timing check-clock-tree check-figures

# The same checks on the atomic quiesce revision's layouts and RTL
.PHONY: check-eco-layout check-eco-own
check-eco-layout: eco-sources
	$(MAKE) check-own SLICE_DIR=$(BUILD)/mrr_slice_eco TOP_DIR=$(BUILD)/mrr_top_eco \
	  CHECKS=$(BUILD)/checks_eco RTL_FILES="$(ECO_RTL_FILES)"

check-eco-own: check-eco-layout

check-own-bad: check-scan-bad check-xprop-bad check-flat-timing-bad check-clock-tree-bad check-figures-bad

# ----------------------------------------------------------------------------
# Update port: release 1.0 against the constant-slice merge
# ----------------------------------------------------------------------------

.PHONY: update-port-equiv update-port-equiv-bad update-port-off-by-one

PORT_EQUIV := $(BUILD)/update_port_equiv
PORT_DEPS  := rtl/mrr_pkg.sv rtl/mrr_clock_gate.sv

# $(1) folder under $(PORT_EQUIV), $(2) patch of the current module
define port_copy
	rm -rf $(PORT_EQUIV)/$(1) && mkdir -p $(PORT_EQUIV)/$(1)/rtl
	cp rtl/mrr_update_port.sv $(PORT_EQUIV)/$(1)/rtl/
	patch -d $(PORT_EQUIV)/$(1) -p1 --batch --fuzz=0 --no-backup-if-mismatch \
	  -i $(CURDIR)/$(2) > $(PORT_EQUIV)/$(1).patch.log
endef

# Release 1.0 and the current module, each against one netlist of the
# current module, so that the two RTL versions are equal
update-port-equiv:
	$(call port_copy,release_1_0,tests/cases/update_port_release_1_0.patch)
	$(call run_rtl_pair_equiv,$(PORT_EQUIV)/released,mrr_update_port,$(PORT_DEPS) $(PORT_EQUIV)/release_1_0/rtl/mrr_update_port.sv,$(PORT_DEPS) rtl/mrr_update_port.sv)
	$(call run_rtl_pair_equiv,$(PORT_EQUIV)/current,mrr_update_port,$(PORT_DEPS) rtl/mrr_update_port.sv,$(PORT_DEPS) rtl/mrr_update_port.sv)

# A merge that writes the key one lane up must differ from release 1.0
update-port-off-by-one:
	$(call port_copy,release_1_0,tests/cases/update_port_release_1_0.patch)
	$(call port_copy,off_by_one,tests/cases/update_port_lane_off_by_one.patch)
	$(call run_rtl_pair_equiv,$(PORT_EQUIV)/bad,mrr_update_port,$(PORT_DEPS) $(PORT_EQUIV)/release_1_0/rtl/mrr_update_port.sv,$(PORT_DEPS) $(PORT_EQUIV)/off_by_one/rtl/mrr_update_port.sv)

update-port-equiv-bad:
	mkdir -p $(PORT_EQUIV)
	! $(MAKE) --no-print-directory update-port-off-by-one > $(PORT_EQUIV)/bad.log 2>&1
	grep -E 'NOT-EQUIVALENT \(exit 1\)' $(PORT_EQUIV)/bad.log
