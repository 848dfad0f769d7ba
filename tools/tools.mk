# ============================================================================
# tools.mk
# Tool commands and options for synthesis, layout and checks
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

THREADS      ?= 4
EQUIV_WALL_S ?= 1800

export FLOW_HOOKS := $(CURDIR)/tools/layout_hooks.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1) level
define run_synth
	mkdir -p $(BUILD)/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=$(CURDIR)/$(BUILD)/$(1) FLOW_ROOT=$(CURDIR) \
	FLOW_RTL="$(addprefix $(CURDIR)/,$(RTL_FILES))" FLOW_THREADS=$(THREADS) \
	  $(SYNTH_TOOL) --run-record $(BUILD)/$(1)/logs/synth.record.json \
	  tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1)
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(1) level, $(2) stage script in flow/lib, $(3) log name; one command
# for a recipe line
run_layout_step = FLOW_LEVEL=$(1) FLOW_BUILD=$(CURDIR)/$(BUILD)/$(1) FLOW_ROOT=$(CURDIR) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit \
	  -log $(BUILD)/$(1)/logs/$(3).log flow/lib/$(2).tcl > /dev/null 2>&1

define run_layout
	mkdir -p $(BUILD)/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=$(CURDIR)/$(BUILD)/$(1) FLOW_ROOT=$(CURDIR) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit \
	  -log $(BUILD)/$(1)/logs/$(2).log flow/lib/$(2).tcl > /dev/null 2>&1 \
	  || (grep -E "ERROR|Error" $(BUILD)/$(1)/logs/$(2).log | tail -20; exit 1)
endef


# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(1) level, $(2) netlist; run in a real folder with the inputs one below
define run_equiv
	rm -rf $(BUILD)/$(1)/equiv && mkdir -p $(BUILD)/$(1)/equiv/in
	cp $(2) $(BUILD)/$(1)/equiv/in/net.v
	cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/equiv/in/stages
	$(SYNTH_TOOL) ref --top $(1) $$(sed 's/^/--lib /' $(BUILD)/$(1)/libraries.txt) \
	  $(foreach b,$(BLOCKS_$(1)),--blackbox $(b)) --remove-port scan_out \
	  -o $(BUILD)/$(1)/equiv/in/ref.v --findings $(BUILD)/$(1)/equiv/in/findings.txt \
	  $(RTL_FILES) > $(BUILD)/$(1)/logs/equiv_ref.log 2>&1
	tools/equiv_job.sh $(1) $(EQUIV_WALL_S) $(THREADS) $(BUILD)/$(1)/libraries.txt $(CLOCKS_$(1)) \
	  > $(BUILD)/$(1)/equiv/job.yaml
	cd $$(realpath $(BUILD)/$(1)/equiv) && \
	  $(EQUIV_TOOL) --config job.yaml > ../logs/equiv.log 2>&1; \
	  status=$$?; tail -5 ../logs/equiv.log; exit $$status
endef
