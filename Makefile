# ============================================================================
# Makefile
# Synthesis and layout of the registry, slice and top
# ============================================================================

BUILD     := build

# Speed grades in GHz, as the SDCs take them, each with its name in files
SPEED_GRADES := 1.0625:1062mhz 1.25:1250mhz

# The ASAP7 platform of OpenROAD-flow-scripts
export FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= rtl/mrr_pkg.sv $(filter-out rtl/mrr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk
include scripts/checks.mk
include scripts/floorplan_cases.mk
include scripts/bench_cases.mk
include eco/eco.mk
include flow/eco.mk
include scripts/layers.mk

.PHONY: all FORCE
.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-views slice-equiv
.PHONY: top-synth top-floorplan top-gpl top-place top-equiv
.PHONY: ci-gpl clean

all: top-place

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content, not on new dates
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/lib/kit.tcl flow/lib/common.tcl tools/layout_hooks.tcl

# $(1) level
define level_rules

$(BUILD)/$(1)/synth.sum: $(VIEWS_$(1)) FORCE
	$$(call stamp,$(RTL_FILES) constraints/$(1).sdc tools/synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl $(VIEWS_$(1)) $(VIEW_LIBS_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	$$(call run_synth,$(1))

$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth.v FORCE
	$$(call stamp,$$< constraints/$(1).sdc $(FLOW_COMMON) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl)

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	$$(call run_layout,$(1),floorplan)

$(BUILD)/$(1)/gpl.sum: $(BUILD)/$(1)/1_floorplan.odb FORCE
	$$(call stamp,$$< constraints/$(1).sdc $(FLOW_COMMON) flow/lib/gpl.tcl flow/lib/spares.tcl flow/lib/scan.tcl flow/lib/checks.tcl flow/$(1)/setup.tcl)

$(BUILD)/$(1)/2_gpl.odb: $(BUILD)/$(1)/gpl.sum
	$$(call run_layout,$(1),gpl)

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/2_gpl.odb FORCE
	$$(call stamp,$$< constraints/$(1).sdc $(FLOW_COMMON) flow/lib/place.tcl flow/lib/reports.tcl flow/$(1)/setup.tcl)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.sum
	$$(call run_layout,$(1),place)

$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call stamp,$$< constraints/$(1).sdc $(FLOW_COMMON) flow/lib/cts.tcl flow/lib/clocks.tcl flow/lib/scan.tcl flow/lib/checks.tcl flow/lib/reports.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/cts.sum
	$$(call run_layout,$(1),cts)

$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/4_cts.odb FORCE
	$$(call stamp,$$< constraints/$(1).sdc $(FLOW_COMMON) flow/lib/route.tcl flow/lib/clocks.tcl flow/lib/reports.tcl flow/$(1)/setup.tcl)

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/route.sum
	$$(call run_layout,$(1),route)

$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/5_route.odb FORCE
	$$(call stamp,$$< constraints/$(1).sdc $(FLOW_COMMON) flow/lib/eco.tcl flow/lib/clocks.tcl flow/lib/reports.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl)

$(BUILD)/$(1)/6_eco.odb: $(BUILD)/$(1)/eco.sum
	$$(call run_layout,$(1),eco)

$(BUILD)/$(1)/finish.sum: $(BUILD)/$(1)/6_eco.odb FORCE
	$$(call stamp,$$< constraints/$(1).sdc $(FLOW_COMMON) flow/lib/finish.tcl flow/lib/clocks.tcl flow/lib/reports.tcl flow/$(1)/setup.tcl $(GDS_INPUTS_$(1)))

$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/finish.sum
	$$(call run_layout,$(1),finish)

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/3_place.odb flow/lib/picture.tcl
	FLOW_LEVEL=$(1) FLOW_BUILD=$(CURDIR)/$(BUILD)/$(1) FLOW_ROOT=$(CURDIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -log $(BUILD)/$(1)/logs/picture.log flow/lib/picture.tcl > /dev/null 2>&1

endef

VIEWS_mrr_slice :=
VIEWS_mrr_top   := $(BUILD)/mrr_slice/views/mrr_slice.lef
# Synthesis of the top reads the slice's slow view, written with its LEF
VIEW_LIBS_mrr_top := $(BUILD)/mrr_slice/views/mrr_slice_slow.lib
BLOCKS_mrr_top  := mrr_slice
CLOCKS_mrr_slice := clk
CLOCKS_mrr_top   := clk reg_clk

# The top streams the slice's layout into its own
GDS_INPUTS_mrr_top := $(BUILD)/mrr_slice/final.def

$(eval $(call level_rules,mrr_slice))
$(eval $(call level_rules,mrr_top))

# ----------------------------------------------------------------------------
# Views of a routed level
# ----------------------------------------------------------------------------

# One session a corner, or the fast view takes the slow clock-to-output.
# The stamp covers the database, parasitics and constraints that the views
# read, and the blocks' own views for the top.
# $(1) level
define view_rules

$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/final.def $(VIEWS_$(1)) FORCE
	$$(call stamp,$$< $(addprefix $(BUILD)/$(1)/,final.odb final.spef) constraints/$(1).sdc \
	  $(FLOW_COMMON) flow/lib/views.tcl flow/$(1)/setup.tcl $(VIEWS_$(1)) \
	  $(foreach block,$(BLOCKS_$(1)),$(foreach corner,slow fast typical,$(BUILD)/$(block)/views/$(block)_$(corner).lib)))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.sum
	mkdir -p $(BUILD)/$(1)/views
	FLOW_CORNER=slow $(call run_layout_step,$(1),views,views_slow)
	FLOW_CORNER=fast $(call run_layout_step,$(1),views,views_fast)
	FLOW_CORNER=typical $(call run_layout_step,$(1),views,views_typical)

endef

$(eval $(call view_rules,mrr_slice))
$(eval $(call view_rules,mrr_top))


# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

.PHONY: slice-cts slice-route slice-eco slice-final top-cts top-route top-eco top-final top-views

slice-synth:     $(BUILD)/mrr_slice/synth.v
slice-floorplan: $(BUILD)/mrr_slice/1_floorplan.odb
slice-gpl:       $(BUILD)/mrr_slice/2_gpl.odb
slice-place:     $(BUILD)/mrr_slice/3_place.odb $(BUILD)/mrr_slice/placed.png
slice-cts:       $(BUILD)/mrr_slice/4_cts.odb
slice-route:     $(BUILD)/mrr_slice/5_route.odb
slice-eco:       $(BUILD)/mrr_slice/6_eco.odb
slice-final:     $(BUILD)/mrr_slice/final.def
slice-views:     $(BUILD)/mrr_slice/views/mrr_slice.lef

top-synth:       $(BUILD)/mrr_top/synth.v
top-floorplan:   $(BUILD)/mrr_top/1_floorplan.odb
top-gpl:         $(BUILD)/mrr_top/2_gpl.odb
top-place:       $(BUILD)/mrr_top/3_place.odb $(BUILD)/mrr_top/placed.png
top-cts:         $(BUILD)/mrr_top/4_cts.odb
top-route:       $(BUILD)/mrr_top/5_route.odb
top-eco:         $(BUILD)/mrr_top/6_eco.odb
top-final:       $(BUILD)/mrr_top/final.def
top-views:       $(BUILD)/mrr_top/views/mrr_top.lef

# The last netlist of the slice flow against the RTL
slice-equiv: $(BUILD)/mrr_slice/2_gpl.odb
	$(call run_equiv,mrr_slice,$(BUILD)/mrr_slice/2_gpl_equiv.v)

top-equiv: $(BUILD)/mrr_top/2_gpl.odb
	$(call run_equiv,mrr_top,$(BUILD)/mrr_top/2_gpl_equiv.v)

# Continuous integration: the slice through global placement, then the
# equivalence of its netlist
ci-gpl: slice-gpl slice-equiv

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

SIGNOFF := signoff
OUT     := $(BUILD)/signoff

.PHONY: ci ci-function ci-early ci-floorplan check-floorplan admit-equiv admit-compare

ci: ci-function admit-equiv admit-compare update-port-equiv update-port-equiv-bad ci-gpl ci-early ci-floorplan

# Sources alone: lock, design rules, the testbench, its mutants and its
# coverage. The slice is tested where it stands in the top, so its own
# configuration adds only the lock and the design rules here.
ci-function:
	$(SIGNOFF) run signoff/mrr_top.toml --only lock,design,bench,mutants,coverage --out $(OUT)/ci_top_function
	$(SIGNOFF) run signoff/mrr_slice.toml --only lock,design --out $(OUT)/ci_slice_function
	$(MAKE) eco-sources
	$(SIGNOFF) run signoff/mrr_top_eco.toml --only lock,design,bench,coverage --out $(OUT)/ci_top_eco_function

# The restructured admit queue against the plain one: a proof from reset,
# and the testbench's response traces compared cycle for cycle
admit-equiv:
	tests/admit_equiv/run.sh $(BUILD)/admit_equiv

admit-compare:
	SIM_TOOL=$(SIM_TOOL) tests/admit_compare/run.sh

# The admit loop's paths on each revision's slice as its sign-off timed them,
# at both grades
.PHONY: admit-loop
admit-loop:
	mkdir -p $(BUILD)/admit_loop
	for run in mrr_slice mrr_slice_eco mrr_slice_fast mrr_slice_fast_eco; do \
	  ADMIT_RUN=$(OUT)/$$run ADMIT_REPORT=$(BUILD)/admit_loop/$$run.rpt \
	    openroad -no_splash -exit scripts/admit_loop_signoff.tcl > $(BUILD)/admit_loop/$$run.log 2>&1 || exit 1; \
	  grep '^ADMIT_LOOP' $(BUILD)/admit_loop/$$run.log || exit 1; \
	done

# Constraints and taps of each level before routing, on its placed layout
ci-early: slice-place top-place
	$(SIGNOFF) run signoff/mrr_slice.toml --early $(BUILD)/mrr_slice/3_place.def --out $(OUT)/ci_slice_early
	$(SIGNOFF) run signoff/mrr_top.toml --early $(BUILD)/mrr_top/3_place.def --out $(OUT)/ci_top_early

# Floorplan and scan targets on each placed level, and once on a bad input
FLOOR_CHECK = FLOOR_SLICE_LEF=$(BUILD)/mrr_slice/views/mrr_slice.lef \
  openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: slice-place top-place
	FLOOR_LEVEL=mrr_slice FLOOR_DEF=$(BUILD)/mrr_slice/3_place.def FLOOR_SETUP=flow/mrr_slice/setup.tcl \
	  $(FLOOR_CHECK) > $(BUILD)/mrr_slice/logs/check_floorplan.log 2>&1 \
	  || (grep -E '^(FAIL|FLOOR)' $(BUILD)/mrr_slice/logs/check_floorplan.log; exit 1)
	FLOOR_LEVEL=mrr_top FLOOR_DEF=$(BUILD)/mrr_top/3_place.def FLOOR_SETUP=flow/mrr_top/setup.tcl \
	  $(FLOOR_CHECK) > $(BUILD)/mrr_top/logs/check_floorplan.log 2>&1 \
	  || (grep -E '^(FAIL|FLOOR)' $(BUILD)/mrr_top/logs/check_floorplan.log; exit 1)
	grep -h '^FLOORPLAN' $(BUILD)/mrr_slice/logs/check_floorplan.log $(BUILD)/mrr_top/logs/check_floorplan.log

ci-floorplan: check-floorplan check-floorplan-util-bad cell-classes-bad power-classes-bad \
              check-config-grades check-config-grades-bad
	! FLOOR_LEVEL=mrr_slice FLOOR_DEF=$(BUILD)/mrr_slice/3_place.def FLOOR_SETUP=tests/cases/slice_setup_wrong_layer.tcl \
	  $(FLOOR_CHECK) > $(BUILD)/mrr_slice/logs/check_floorplan_bad.log 2>&1
	grep -q '^FAIL *routing_layers' $(BUILD)/mrr_slice/logs/check_floorplan_bad.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff

.PHONY: handoff

# $(1) level
define handoff_rules

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/views/$(1).lef
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final.gds          $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/views/$(1).lef     $(HANDOFF)/$(1)/$(1).lef
	for corner in slow fast typical; do \
	  cp $(BUILD)/$(1)/views/$(1)_$$$$corner.lib $(HANDOFF)/$(1)/$(1)_$$$$corner.lib; \
	done
	cp $(BUILD)/$(1)/final.spef         $(HANDOFF)/$(1)/$(1).spef
	cp $(BUILD)/$(1)/final.v            $(HANDOFF)/$(1)/$(1).v
	for mode in func shift; do for grade in $(SPEED_GRADES); do \
	  name=$$$${mode}_$$$${grade#*:}; \
	  SIGNOFF_MODE=$$$$mode SPEED_GRADE=$$$${grade%:*} FLOW_SDC_OUT=$(CURDIR)/$(HANDOFF)/$(1)/$(1)_$$$$name.sdc \
	    $(call run_layout_step,$(1),handoff_sdc,handoff_sdc_$$$$name) || exit 1; \
	done; done

endef

$(eval $(call handoff_rules,mrr_slice))
$(eval $(call handoff_rules,mrr_top))

handoff: $(HANDOFF)/mrr_slice/mrr_slice.gds $(HANDOFF)/mrr_top/mrr_top.gds eco-handoff

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level of both revisions from a clean checkout to GDS, then the
# sign-off of each at both speed grades, each slice before its top since
# the top reads the slice's verdict at its grade, then the project's own
# checks. The layouts are built first, two at a time. The eight sign-off
# runs then follow one another with nothing beside them, since each times
# the testbench's runs side by side and their summed time grows with the
# load. Each run takes 14 jobs. The eight take about two and a half hours
# (release 1.3's four took 77 minutes at 14 jobs), and the whole target
# about three and a half hours with the layouts and own checks. OWN_CHECKS
# names make targets run after the sign-off, and SIGNOFF_FLAGS may add
# --record or --release.
SIGNOFF_JOBS  ?= 14
SIGNOFF_FLAGS ?=
OWN_CHECKS    ?= check-floorplan check-own check-own-bad admit-equiv admit-compare \
                 check-bench-bad update-port-equiv update-port-equiv-bad \
                 check-eco-own eco-admit-equiv eco-admit-compare top-eco-frozen \
                 top-eco-frozen-bad slice-eco-bad check-eco-frozen-list check-eco-frozen-list-bad \
                 slice-eco-equiv eco-layers eco-layers-bad eco-xor eco-xor-bad \
                 check-config-grades check-config-grades-bad

.PHONY: signoff signoff-layouts signoff-levels signoff-slice signoff-top signoff-slice-eco signoff-top-eco
.PHONY: signoff-slice-fast signoff-top-fast signoff-slice-fast-eco signoff-top-fast-eco
.PHONY: own-checks

# A failed level stops only what depends on it, and the own checks run in
# any case
signoff:
	status=0; \
	$(MAKE) -j 2 signoff-layouts || status=1; \
	$(MAKE) -k signoff-levels || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-layouts: slice-final slice-views top-final top-views \
                 eco-sources slice-eco-final slice-eco-views top-eco-final top-eco-views

signoff-levels: signoff-slice signoff-top signoff-slice-eco signoff-top-eco \
                signoff-slice-fast signoff-top-fast signoff-slice-fast-eco signoff-top-fast-eco

# $(1) configuration
signoff_level = mkdir -p $(OUT) && \
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(OUT)/$(1)

signoff-slice: slice-final slice-views
	$(call signoff_level,mrr_slice)

signoff-top: signoff-slice top-final top-views
	$(call signoff_level,mrr_top)

signoff-slice-eco: eco-sources slice-eco-final slice-eco-views
	$(call signoff_level,mrr_slice_eco)

signoff-top-eco: signoff-slice-eco top-eco-final top-eco-views
	$(call signoff_level,mrr_top_eco)

signoff-slice-fast: slice-final slice-views
	$(call signoff_level,mrr_slice_fast)

signoff-top-fast: signoff-slice-fast top-final top-views
	$(call signoff_level,mrr_top_fast)

signoff-slice-fast-eco: eco-sources slice-eco-final slice-eco-views
	$(call signoff_level,mrr_slice_fast_eco)

signoff-top-fast-eco: signoff-slice-fast-eco top-eco-final top-eco-views
	$(call signoff_level,mrr_top_fast_eco)

own-checks:
	status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "OWN CHECK FAIL $$check"; status=1; }; \
	done; exit $$status

# Feed points of both levels' IR runs, from the top's floorplan, written to
# build/mrr_top/reports/feeds_*.toml for the sign-off configurations
.PHONY: feeds
feeds: $(BUILD)/mrr_top/1_floorplan.odb
	$(call run_layout_step,mrr_top,feeds,feeds)

# The README's picture of the routed top, written by flow/lib/picture.tcl
doc/img/mrr_top.png: $(BUILD)/mrr_top/final.def flow/lib/picture.tcl
	mkdir -p doc/img
	FLOW_LEVEL=mrr_top FLOW_BUILD=$(CURDIR)/$(BUILD)/mrr_top FLOW_ROOT=$(CURDIR) FLOW_STAGE=final \
	  FLOW_PICTURE=$(CURDIR)/$@ FLOW_RESOLUTION=0.45 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -log $(BUILD)/mrr_top/logs/readme_picture.log flow/lib/picture.tcl > /dev/null 2>&1

# The specification's picture of the routed slice with its hold cells
doc/img/mrr_slice.png: $(BUILD)/mrr_slice/final.def flow/lib/picture.tcl
	mkdir -p doc/img
	FLOW_LEVEL=mrr_slice FLOW_BUILD=$(CURDIR)/$(BUILD)/mrr_slice FLOW_ROOT=$(CURDIR) FLOW_STAGE=final \
	  FLOW_PICTURE=$(CURDIR)/$@ FLOW_RESOLUTION=0.15 FLOW_HOLD_CELLS=1 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_settings -no_splash -exit flow/lib/picture.tcl \
	  > $(BUILD)/mrr_slice/logs/spec_picture.log 2>&1 \
	  || (tail -5 $(BUILD)/mrr_slice/logs/spec_picture.log; exit 1)
	grep '^picture:' $(BUILD)/mrr_slice/logs/spec_picture.log

clean:
	rm -rf $(BUILD)/mrr_slice $(BUILD)/mrr_top $(HANDOFF)

FORCE:
