# ============================================================================
# sim.mk : commands and options of the gate-level simulator
# ============================================================================

ifndef sim_mk_included
sim_mk_included := 1

SIM_EXE ?= poppy

# ---------------------------------------------------------------------------
# Gate-level runs
# ---------------------------------------------------------------------------
# $(1) testbench top, $(2) file list, $(3) plusargs, $(4) log. The run is
# four-state from X, with the cells' specify blocks off, and its exit code
# is left in sim_status for the check that reads the log.
define run_gate_simulation
	sim_status=0; \
	command -v $(SIM_EXE) > /dev/null || { echo "missing simulator: $(SIM_EXE)" > $(4); sim_status=127; }; \
	if [ $$sim_status -eq 0 ]; then \
	  timeout $(SIM_TIMEOUT_S) $(SIM_EXE) sim -f $(2) --top $(1) -nospecify --threads $(SIM_THREADS) $(3) > $(4) 2>&1 \
	    || sim_status=$$?; \
	fi
endef

SIM_THREADS   ?= 3
SIM_TIMEOUT_S ?= 900

endif
