# ============================================================================
# tools.mk : commands and options of the synthesis, layout and proof tools
# ============================================================================

ifndef tools_mk_included
tools_mk_included := 1

SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= /usr/local/bin/laypnr
EQCHECK_EXE ?= eqcheck

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# $(1) level, $(2) netlist, $(3) folder for stages and reports. The level's
# files, libraries and constraints come from flow.mk.
define run_synthesis
	@mkdir -p $(3)
	@SYNTH_TOP=$(1) \
	SYNTH_NETLIST=$(2) \
	SYNTH_STAGES=$(3)/stages \
	SYNTH_REPORTS=$(3)/reports \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(SYNTH_STD_LIBS)" \
	SYNTH_MACRO_LIBS="$($(1)_MACRO_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEF_FILES) $($(1)_MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_TIE_HIGH="$(TIE_HIGH_CELL)" \
	SYNTH_TIE_LOW="$(TIE_LOW_CELL)" \
	SYNTH_CLOCK_GATE="$($(1)_CLOCK_GATE)" \
	SYNTH_FILES="$($(1)_RTL)" \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	SYNTH_SDC=$($(1)_SDC_FUNC) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_EXE) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(3)/synth.log || true
endef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The stock flow runs on laypnr in place of openroad.
# laypnr's hold repair keeps slack in hand at ends that already meet the
# margin, which put 656 buffers into a routed partition for one end that
# missed by 1.2 ps; the ECO asks it to pad only the ends that miss.
ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) "ECO_HOLD_ARGS=-hold_missed_only"

# $(1) script, $(2) log, $(3) settings for the script; runs it in the
# project's root.
define run_layout_script
	@$(3) $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# $(1) level, $(2) netlist, $(3) proof folder. eqcheck refuses inputs in its
# working folder and paths through a link, so it runs in the real folder
# with its inputs one folder below. The scan outputs leave both designs, and
# scan_en is held at 0.
define run_equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH_EXE) ref --top $(1) $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) \
	  $(foreach lib,$(SYNTH_STD_LIBS) $($(1)_MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(3)/in/findings.txt -o $(3)/in/reference.v \
	  $($(1)_RTL) > $(3)/reference.log 2>&1 || { tail -20 $(3)/reference.log; exit 1; }
	$(PYTHON_EXE) tools/drop_ports.py scan_out < $(2) > $(3)/in/netlist.v
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(3)/in/findings.txt; then golden_x=dont_care; fi; \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_STD_LIBS) $($(1)_MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: $$golden_x" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$($(1)_CLOCKS))]" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "ignored_cells: [$(subst $(space),$(comma) ,$(EQUIVALENCE_IGNORED_CELLS))]" \
	  "hints: ['in/stages']" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(3)/job.yaml
	cp -r $($(1)_STAGES) $(3)/in/stages
	cd $$(realpath $(3)) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef

EQCHECK_WALL_S ?= 900

# ---------------------------------------------------------------------------
# Installed tools
# ---------------------------------------------------------------------------
TOOL_COMMANDS = $(SYNTH_EXE) $(PNR_EXE) $(EQCHECK_EXE) poppy

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTH_EXE) --version 2>&1 | head -1
	@$(PNR_EXE) --version 2>&1 | head -1
	@$(EQCHECK_EXE) --version 2>&1 | head -1
	@poppy --version 2>&1 | head -1

endif
