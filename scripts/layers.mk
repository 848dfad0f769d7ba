# ============================================================================
# layers.mk
# GDS layers of the ECO against the base
# ============================================================================

# A metal-only ECO may change the routing metals M1 to M9 and the vias V1 to
# V8. Every other layer, and the placement of every cell at every level of
# hierarchy, must equal the base.

.PHONY: eco-layers eco-layers-bad eco-xor eco-xor-bad

LAYERS_OUT        ?= $(BUILD)/checks_eco
LAYERS_SLICE_BASE ?= $(BUILD)/mrr_slice/final.gds
LAYERS_SLICE_ECO  ?= $(BUILD)/mrr_slice_eco/final.gds
LAYERS_TOP_BASE   ?= $(BUILD)/mrr_top/final.gds
LAYERS_TOP_ECO    ?= $(BUILD)/mrr_top_eco/final.gds
LAYERS_CHECK      := python3 scripts/gds_layers.py

# Placement lines printed from a report; the report keeps all of them
LAYERS_SHOWN ?= 20

# $(1) base GDS, $(2) ECO GDS, $(3) top cell, $(4) report, $(5) more
# options; one command
layers_compare = mkdir -p $(dir $(4)) && \
	$(LAYERS_CHECK) $(1) $(2) --top $(3) $(5) > $(4) 2>&1; \
	result=$$?; \
	awk '!/^FAIL +base_layers/ || ++shown <= $(LAYERS_SHOWN); \
	  END { if (shown > $(LAYERS_SHOWN)) print "info   base_layers    " shown - $(LAYERS_SHOWN) " more in $(4)" }' $(4); \
	test $$result -eq 0

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

# The top runs even when the slice fails
eco-layers:
	status=0; \
	$(call layers_compare,$(LAYERS_SLICE_BASE),$(LAYERS_SLICE_ECO),mrr_slice,$(LAYERS_OUT)/layers_slice.rpt,--expect-change) || status=1; \
	echo; \
	$(call layers_compare,$(LAYERS_TOP_BASE),$(LAYERS_TOP_ECO),mrr_top,$(LAYERS_OUT)/layers_top.rpt,--expect-change) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# A moved cell
# ----------------------------------------------------------------------------

# One inverter of the base slice moved by three sites of 0.054 um must fail
# the comparison against the base as a moved cell, and the base against
# itself must fail where the revisions must differ
LAYERS_BAD_MASTER := INVx1_ASAP7_75t_R
LAYERS_BAD_SHIFT  := 0.162
LAYERS_BAD_GDS    := $(LAYERS_OUT)/layers_bad/mrr_slice_moved.gds

# $(1) GDS to write; one command
layers_move = mkdir -p $(dir $(1)) && \
	python3 scripts/gds_move_instance.py $(LAYERS_SLICE_BASE) $(1) --top mrr_slice \
	  --master $(LAYERS_BAD_MASTER) --shift $(LAYERS_BAD_SHIFT)

eco-layers-bad:
	$(call layers_move,$(LAYERS_BAD_GDS))
	! ( $(call layers_compare,$(LAYERS_SLICE_BASE),$(LAYERS_BAD_GDS),mrr_slice,$(LAYERS_OUT)/layers_bad.rpt) )
	grep -qE '^FAIL +base_layers +moved mrr_slice/' $(LAYERS_OUT)/layers_bad.rpt \
	  || (echo "moved cell not caught: $(LAYERS_OUT)/layers_bad.rpt"; exit 1)
	grep -E '^LAYERS FAIL' $(LAYERS_OUT)/layers_bad.rpt
	! ( $(call layers_compare,$(LAYERS_SLICE_BASE),$(LAYERS_SLICE_BASE),mrr_slice,$(LAYERS_OUT)/layers_same.rpt,--expect-change) )
	grep -qE '^FAIL +routing_layers +no routing layer differs' $(LAYERS_OUT)/layers_same.rpt \
	  || (echo "equal files not caught: $(LAYERS_OUT)/layers_same.rpt"; exit 1)

# ----------------------------------------------------------------------------
# Whole-chip XOR
# ----------------------------------------------------------------------------

# Both top files flat, every layer and label, with no cell skipped as equal
XOR_CHECK   := python3 scripts/gds_xor.py
XOR_THREADS ?= 4

# $(1) base GDS, $(2) ECO GDS, $(3) top cell, $(4) report; one command
xor_compare = mkdir -p $(dir $(4)) && \
	$(XOR_CHECK) $(1) $(2) --top $(3) --threads $(XOR_THREADS) --report $(4) > /dev/null; \
	result=$$?; \
	grep -E '^(FAIL|info|XOR) ' $(4); \
	test $$result -eq 0

eco-xor:
	$(call xor_compare,$(LAYERS_TOP_BASE),$(LAYERS_TOP_ECO),mrr_top,$(LAYERS_OUT)/xor_top.rpt)

# The moved inverter must fail on a layer that the ECO may not change, and
# the base against itself must fail where the revisions must differ. The
# moved copy is written apart from the one of eco-layers-bad so that the two
# targets can run at once.
XOR_BAD_GDS := $(LAYERS_OUT)/xor_bad/mrr_slice_moved.gds

eco-xor-bad:
	$(call layers_move,$(XOR_BAD_GDS))
	! ( $(call xor_compare,$(LAYERS_SLICE_BASE),$(XOR_BAD_GDS),mrr_slice,$(LAYERS_OUT)/xor_bad.rpt) )
	grep -qE '^FAIL +.+ [0-9]+/[0-9]+ +[0-9]+ ' $(LAYERS_OUT)/xor_bad.rpt \
	  || (echo "moved cell not caught: $(LAYERS_OUT)/xor_bad.rpt"; exit 1)
	! ( $(call xor_compare,$(LAYERS_SLICE_BASE),$(LAYERS_SLICE_BASE),mrr_slice,$(LAYERS_OUT)/xor_same.rpt) )
	grep -qE '^FAIL +no routing layer differs' $(LAYERS_OUT)/xor_same.rpt \
	  || (echo "equal files not caught: $(LAYERS_OUT)/xor_same.rpt"; exit 1)
