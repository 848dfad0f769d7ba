# ============================================================================
# sim.mk
# Simulator options for the project's own checks
# ============================================================================

SIM_THREADS ?= 1

# $(1) top module, $(2) log, $(3) sources and plusargs; four states, every
# register starting at X
define run_sim
	$(SIM_TOOL) sim --threads $(SIM_THREADS) --top $(1) $(3) > $(2) 2>&1
endef

# Netlists run with the kit's cell models and their specify blocks off
SIM_GATE := -nospecify

# A file of library cells, none of them a top
SIM_LIBRARY := -v
