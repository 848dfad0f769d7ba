# ============================================================================
# eco.mk
# Layout of the atomic quiesce ECO on both levels
# ============================================================================

# Each level starts from its signed-off database and builds into a folder of
# its own. The slice takes the patched RTL's synthesis; the top, whose RTL
# is unchanged, takes the patched slice's views and GDS.

SLICE_ECO := $(BUILD)/mrr_slice_eco
TOP_ECO   := $(BUILD)/mrr_top_eco
ECO_FLOW   = flow/lib/eco_patch.tcl flow/lib/scan.tcl flow/lib/checks.tcl flow/lib/reports.tcl \
             flow/lib/clocks.tcl $(FLOW_COMMON)

.PHONY: slice-eco-synth slice-eco-cones slice-eco-final slice-eco-views slice-eco-equiv
.PHONY: top-eco-final top-eco-views top-eco-frozen top-eco-frozen-bad eco-handoff slice-eco-bad
.PHONY: check-eco-frozen-list check-eco-frozen-list-bad

# ----------------------------------------------------------------------------
# Slice: synthesis of the patched RTL and the cones to copy
# ----------------------------------------------------------------------------

$(SLICE_ECO)/synth.sum: $(ECO_BUILD)/src.done FORCE
	$(call stamp,$(ECO_RTL_FILES) constraints/mrr_slice.sdc tools/synth.tcl flow/lib/kit.tcl flow/mrr_slice/setup.tcl)

$(SLICE_ECO)/synth.v: RTL_FILES = $(ECO_RTL_FILES)
$(SLICE_ECO)/synth.v: export FLOW_CELL_SET := spare
$(SLICE_ECO)/synth.v: $(SLICE_ECO)/synth.sum
	$(call run_synth_in,mrr_slice,mrr_slice_eco)

# The patch is the smallest cut of the new synthesis that, moved onto one
# net of the signed-off netlist, gives every changed register its new next
# state
$(SLICE_ECO)/cones.tcl: $(SLICE_ECO)/synth.v $(BUILD)/mrr_slice/final.def scripts/eco_rectify.py \
                        scripts/eco_cones.py flow/mrr_slice/eco_patch.tcl
	python3 scripts/eco_rectify.py --base $(BUILD)/mrr_slice/final.v --netlist $< --top mrr_slice \
	  --libraries $(BUILD)/mrr_slice/libraries.txt $(SLICE_ECO)/libraries.txt \
	  --settings flow/mrr_slice/eco_patch.tcl --out $@ > $(SLICE_ECO)/logs/eco_cones.log 2>&1 \
	  || (cat $(SLICE_ECO)/logs/eco_cones.log; exit 1)
	cat $(SLICE_ECO)/logs/eco_cones.log

# ----------------------------------------------------------------------------
# Slice: patch of the routed database
# ----------------------------------------------------------------------------

SLICE_ECO_START := $(addprefix $(BUILD)/mrr_slice/,final.odb final.spef scan_chains.txt)

$(SLICE_ECO)/patch.sum: $(SLICE_ECO)/cones.tcl $(BUILD)/mrr_slice/final.def FORCE
	$(call stamp,$< $(SLICE_ECO_START) constraints/mrr_slice.sdc $(ECO_FLOW) \
	  flow/mrr_slice/setup.tcl flow/mrr_slice/eco_patch.tcl scripts/eco_wire_layers.py)

# The stage's report is followed by the nets and layers whose wires changed
$(SLICE_ECO)/final.def: $(SLICE_ECO)/patch.sum
	mkdir -p $(SLICE_ECO)/logs
	FLOW_ECO_BASE=$(CURDIR)/$(BUILD)/mrr_slice FLOW_ECO_CONES=$(CURDIR)/$(SLICE_ECO)/cones.tcl \
	  $(call run_layout_in,mrr_slice,mrr_slice_eco,eco_patch,eco_patch)
	python3 scripts/eco_wire_layers.py $(BUILD)/mrr_slice/final.def $@ > $(SLICE_ECO)/reports/eco_wire_layers.rpt
	tail -1 $(SLICE_ECO)/reports/eco_wire_layers.rpt

# ----------------------------------------------------------------------------
# Top: the patched slice under the frozen top
# ----------------------------------------------------------------------------

TOP_ECO_START  := $(addprefix $(BUILD)/mrr_top/,final.odb final.spef scan_chains.txt)
TOP_ECO_BLOCKS := $(SLICE_ECO)/views/mrr_slice.lef \
                  $(foreach corner,slow fast typical,$(SLICE_ECO)/views/mrr_slice_$(corner).lib) \
                  $(SLICE_ECO)/final.gds

$(TOP_ECO)/patch.sum: $(SLICE_ECO)/views/mrr_slice.lef $(BUILD)/mrr_top/final.def FORCE
	$(call stamp,$(TOP_ECO_START) $(TOP_ECO_BLOCKS) $(BUILD)/mrr_slice/views/mrr_slice.lef \
	  constraints/mrr_top.sdc $(ECO_FLOW) flow/mrr_top/setup.tcl flow/mrr_top/eco_patch.tcl)

$(TOP_ECO)/final.def: $(TOP_ECO)/patch.sum
	mkdir -p $(TOP_ECO)/logs
	FLOW_ECO_BASE=$(CURDIR)/$(BUILD)/mrr_top FLOW_ECO_BLOCKS="mrr_slice $(CURDIR)/$(SLICE_ECO)" \
	  $(call run_layout_in,mrr_top,mrr_top_eco,eco_patch,eco_patch)

# ----------------------------------------------------------------------------
# Views, one session a corner
# ----------------------------------------------------------------------------

# The stamp covers the database, parasitics and constraints that the views
# read, and the blocks' timing views
# $(1) level, $(2) folder, $(3) start folder, $(4) blocks as "name folder",
# $(5) blocks' timing views
define eco_view_rules

$(BUILD)/$(2)/views.sum: $(BUILD)/$(2)/final.def FORCE
	$$(call stamp,$$< $(addprefix $(BUILD)/$(2)/,final.odb final.spef) constraints/$(1).sdc \
	  $(ECO_FLOW) flow/$(1)/setup.tcl flow/$(1)/eco_patch.tcl $(5))

$(BUILD)/$(2)/views/$(1).lef: $(BUILD)/$(2)/views.sum
	mkdir -p $(BUILD)/$(2)/views
	for corner in slow fast typical; do \
	  FLOW_ECO_STEP=views FLOW_CORNER=$$$$corner FLOW_ECO_BASE=$(CURDIR)/$(BUILD)/$(3) FLOW_ECO_BLOCKS="$(4)" \
	    $(call run_layout_in,$(1),$(2),eco_patch,eco_views_$$$$corner) || exit 1; \
	done

endef

$(eval $(call eco_view_rules,mrr_slice,mrr_slice_eco,mrr_slice,,))
$(eval $(call eco_view_rules,mrr_top,mrr_top_eco,mrr_top,mrr_slice $(CURDIR)/$(SLICE_ECO),$(filter %.lib,$(TOP_ECO_BLOCKS))))

# ----------------------------------------------------------------------------
# Equivalence of the patched slice against its RTL
# ----------------------------------------------------------------------------

# The stage writes the routed netlist without the stitched scan output,
# which the RTL ties low
slice-eco-equiv: RTL_FILES = $(ECO_RTL_FILES)
slice-eco-equiv: $(SLICE_ECO)/final.def
	$(call run_equiv_in,mrr_slice,mrr_slice_eco,$(SLICE_ECO)/final_equiv.v)

# ----------------------------------------------------------------------------
# Frozen top
# ----------------------------------------------------------------------------

# The sign-off command compares a layout with its start only where the two
# differ, and the patched top's DEF is byte for byte the signed-off one. This
# comparison stands in for its pins, pin order, outline and placement.
# $(1) start DEF, $(2) log; one command
eco_same_layout = mkdir -p $(dir $(2)) && \
	if cmp -s $(1) $(TOP_ECO)/final.def; then \
	  echo "FROZEN PASS $(TOP_ECO)/final.def equals $(1)"; \
	else \
	  echo "FROZEN FAIL $(TOP_ECO)/final.def differs from $(1): compare it by [frozen] with that start"; \
	fi > $(2) && cat $(2) && grep -q '^FROZEN PASS' $(2)

top-eco-frozen: $(TOP_ECO)/final.def
	$(call eco_same_layout,$(BUILD)/mrr_top/final.def,$(TOP_ECO)/logs/frozen.log)

top-eco-frozen-bad: $(TOP_ECO)/final.def
	! ( $(call eco_same_layout,tests/cases/figures_top_wide.def,$(TOP_ECO)/logs/frozen_bad.log) )
	grep -q '^FROZEN FAIL' $(TOP_ECO)/logs/frozen_bad.log

# ----------------------------------------------------------------------------
# Frozen exceptions of the slice
# ----------------------------------------------------------------------------

# The stage lists the cells it removed, resized or moved and the registers
# it added. The except list of the sign-off configuration must name exactly
# those, and a stale copy of it must be caught.
FROZEN_LIST       := $(SLICE_ECO)/reports/frozen_except.txt
FROZEN_LIST_CHECK := python3 scripts/eco_frozen_list.py

check-eco-frozen-list: $(SLICE_ECO)/final.def
	$(FROZEN_LIST_CHECK) signoff/mrr_slice.eco.toml $(FROZEN_LIST)

check-eco-frozen-list-bad: $(SLICE_ECO)/final.def
	mkdir -p $(SLICE_ECO)/logs
	$(FROZEN_LIST_CHECK) tests/cases/frozen_except_stale.toml $(FROZEN_LIST) \
	  > $(SLICE_ECO)/logs/frozen_list_bad.log 2>&1; \
	  status=$$?; cat $(SLICE_ECO)/logs/frozen_list_bad.log; test $$status -eq 1
	grep -q '^FROZEN LIST FAIL' $(SLICE_ECO)/logs/frozen_list_bad.log

# ----------------------------------------------------------------------------
# The stage on a bad input
# ----------------------------------------------------------------------------

# A cone input that no net of the routed slice carries must stop the stage
ECO_BAD := $(SLICE_ECO)/bad

slice-eco-bad: $(BUILD)/mrr_slice/final.def
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)/logs
	! FLOW_ECO_BASE=$(CURDIR)/$(BUILD)/mrr_slice FLOW_ECO_CONES=$(CURDIR)/tests/cases/eco_cones_unresolved.tcl \
	  $(call run_layout_in,mrr_slice,mrr_slice_eco/bad,eco_patch,eco_patch)
	grep -q 'cone inputs do not resolve' $(ECO_BAD)/logs/eco_patch.log \
	  || (echo "bad input not caught: $(ECO_BAD)/logs/eco_patch.log"; exit 1)
	grep -E '^ERROR' $(ECO_BAD)/logs/eco_patch.log

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

slice-eco-synth: $(SLICE_ECO)/synth.v
slice-eco-cones: $(SLICE_ECO)/cones.tcl
slice-eco-final: $(SLICE_ECO)/final.def
slice-eco-views: $(SLICE_ECO)/views/mrr_slice.lef
top-eco-final:   $(TOP_ECO)/final.def
top-eco-views:   $(TOP_ECO)/views/mrr_top.lef

# ----------------------------------------------------------------------------
# Hand-off views, as for the base
# ----------------------------------------------------------------------------

ECO_HANDOFF := $(BUILD)/handoff

# $(1) level, $(2) folder
define eco_handoff_rules

$(ECO_HANDOFF)/$(2)/$(1).gds: $(BUILD)/$(2)/views/$(1).lef
	rm -rf $(ECO_HANDOFF)/$(2) && mkdir -p $(ECO_HANDOFF)/$(2)
	cp $(BUILD)/$(2)/final.gds      $(ECO_HANDOFF)/$(2)/$(1).gds
	cp $(BUILD)/$(2)/views/$(1).lef $(ECO_HANDOFF)/$(2)/$(1).lef
	for corner in slow fast typical; do \
	  cp $(BUILD)/$(2)/views/$(1)_$$$$corner.lib $(ECO_HANDOFF)/$(2)/$(1)_$$$$corner.lib; \
	done
	cp $(BUILD)/$(2)/final.spef     $(ECO_HANDOFF)/$(2)/$(1).spef
	cp $(BUILD)/$(2)/final.v        $(ECO_HANDOFF)/$(2)/$(1).v
	for mode in func shift; do for grade in $(SPEED_GRADES); do \
	  name=$$$${mode}_$$$${grade#*:}; \
	  SIGNOFF_MODE=$$$$mode SPEED_GRADE=$$$${grade%:*} FLOW_SDC_OUT=$(CURDIR)/$(ECO_HANDOFF)/$(2)/$(1)_$$$$name.sdc \
	    $(call run_layout_in,$(1),$(2),handoff_sdc,handoff_sdc_$$$$name) || exit 1; \
	done; done
	cp $(BUILD)/$(2)/scan_chains.txt $(ECO_HANDOFF)/$(2)/scan_chains.txt

endef

$(eval $(call eco_handoff_rules,mrr_slice,mrr_slice_eco))
$(eval $(call eco_handoff_rules,mrr_top,mrr_top_eco))

eco-handoff: $(ECO_HANDOFF)/mrr_slice_eco/mrr_slice.gds $(ECO_HANDOFF)/mrr_top_eco/mrr_top.gds
