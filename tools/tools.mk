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

# ----------------------------------------------------------------------------
# Levels built in a folder of their own
# ----------------------------------------------------------------------------

# A revision of a level (an ECO) keeps the level's settings and constraints
# but builds into another folder. RTL_FILES may be set for the target.
# $(1) level, $(2) folder under $(BUILD)
define run_synth_in
	mkdir -p $(BUILD)/$(2)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=$(CURDIR)/$(BUILD)/$(2) FLOW_ROOT=$(CURDIR) \
	FLOW_RTL="$(addprefix $(CURDIR)/,$(RTL_FILES))" FLOW_THREADS=$(THREADS) \
	  $(SYNTH_TOOL) --run-record $(BUILD)/$(2)/logs/synth.record.json \
	  tools/synth.tcl > $(BUILD)/$(2)/logs/synth.log 2>&1 \
	  || (tail -30 $(BUILD)/$(2)/logs/synth.log; exit 1)
endef

# $(1) level, $(2) folder under $(BUILD) with a logs folder, $(3) stage
# script in flow/lib, $(4) log name; one command for a recipe line, which
# may start with more variables
run_layout_in = FLOW_LEVEL=$(1) FLOW_BUILD=$(CURDIR)/$(BUILD)/$(2) FLOW_ROOT=$(CURDIR) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit \
	  -log $(BUILD)/$(2)/logs/$(4).log flow/lib/$(3).tcl > /dev/null 2>&1 \
	  || (grep -E "ERROR|Error" $(BUILD)/$(2)/logs/$(4).log | tail -20; exit 1)

# $(1) level, $(2) folder under $(BUILD) with the level's synthesis, $(3)
# netlist; RTL_FILES may be set for the target
define run_equiv_in
	rm -rf $(BUILD)/$(2)/equiv && mkdir -p $(BUILD)/$(2)/equiv/in
	cp $(3) $(BUILD)/$(2)/equiv/in/net.v
	cp -r $(BUILD)/$(2)/stages $(BUILD)/$(2)/equiv/in/stages
	$(SYNTH_TOOL) ref --top $(1) $$(sed 's/^/--lib /' $(BUILD)/$(2)/libraries.txt) \
	  $(foreach b,$(BLOCKS_$(1)),--blackbox $(b)) --remove-port scan_out \
	  -o $(BUILD)/$(2)/equiv/in/ref.v --findings $(BUILD)/$(2)/equiv/in/findings.txt \
	  $(RTL_FILES) > $(BUILD)/$(2)/logs/equiv_ref.log 2>&1
	tools/equiv_job.sh $(1) $(EQUIV_WALL_S) $(THREADS) $(BUILD)/$(2)/libraries.txt $(CLOCKS_$(1)) \
	  > $(BUILD)/$(2)/equiv/job.yaml
	cd $$(realpath $(BUILD)/$(2)/equiv) && \
	  $(EQUIV_TOOL) --config job.yaml > ../logs/equiv.log 2>&1; \
	  status=$$?; tail -5 ../logs/equiv.log; exit $$status
endef

# ----------------------------------------------------------------------------
# Equivalence of two RTL versions of one module
# ----------------------------------------------------------------------------

# The equivalence tool reads RTL only as the golden design, so each version
# is proved against one netlist synthesised from the candidate RTL.
# $(1) work folder, $(2) module, $(3) golden RTL files, $(4) candidate RTL
# files; one command, whose status is the tool's
RTL_PAIR_LIBS := $(foreach group,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
                   OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib, \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))

define run_rtl_pair_equiv
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) --top $(2) $(addprefix --lib ,$(RTL_PAIR_LIBS)) --threads $(THREADS) \
	  --dont-use 'DFFHQx4*' --same-polarity -o $(1)/in/net.v $(4) > $(1)/synth.log 2>&1 \
	  || (tail -20 $(1)/synth.log; exit 1)
	$(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(RTL_PAIR_LIBS)) \
	  -o $(1)/in/golden.v --findings $(1)/in/findings.txt $(3) > $(1)/ref.log 2>&1 \
	  || (tail -20 $(1)/ref.log; exit 1)
	{ printf "input_paths:\n"; \
	  printf "  - ['in/golden.v', 'in/golden.v.boxes']\n"; \
	  printf "  - ['in/net.v', 'in/golden.v.boxes']\n"; \
	  printf "verilog_design1_top: '%s'\n" $(2); \
	  printf "verilog_design2_top: '%s'\n" $(2); \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s'\n" $(RTL_PAIR_LIBS) | paste -sd, -)"; \
	  printf "mode: replace\n"; \
	  printf "golden_x: free\n"; \
	  printf "coarse_cells: true\n"; \
	  printf "clock: ['clk']\n"; \
	  printf "budget_wall_s: 600\n"; \
	  printf "threads: %s\n" $(THREADS); \
	  printf "report_json: 'report.json'\n"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -1 equiv.log; exit $$status
endef
