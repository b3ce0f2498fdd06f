# ============================================================================
# checks.mk : project checks outside the sign-off command
# ============================================================================

include tools/sim.mk

# ---------------------------------------------------------------------------
# Inputs and limits
# ---------------------------------------------------------------------------
# The checks read the placed results until the levels are routed; set
# CHECK_STAGE=final for the routed ones, or a level's CHECK_NETLIST and
# CHECK_DEF for any other pair.
CHECK_STAGE ?= place
CHECK_DIR   ?= $(GDM_BUILD)/checks

gdm_channel_CHECK_NETLIST ?= $(GDM_BUILD)/gdm_channel/$(CHECK_STAGE)/gdm_channel.v
gdm_channel_CHECK_DEF     ?= $(GDM_BUILD)/gdm_channel/$(CHECK_STAGE)/gdm_channel.def
gdm_channel_CHECK_OUT     ?= $(CHECK_DIR)/gdm_channel
gdm_channel_CHECK_BLOCKS   =
gdm_channel_CHECK_MODELS   = models/fakeregfile_64x64.sv

gdm_top_CHECK_NETLIST ?= $(GDM_BUILD)/gdm_top/$(CHECK_STAGE)/gdm_top.v
gdm_top_CHECK_DEF     ?= $(GDM_BUILD)/gdm_top/$(CHECK_STAGE)/gdm_top.def
gdm_top_CHECK_OUT     ?= $(CHECK_DIR)/gdm_top
gdm_top_CHECK_BLOCKS   = $(gdm_channel_CHECK_NETLIST)
gdm_top_CHECK_MODELS   = models/fakeram7_256x256.sv models/fakeregfile_64x64.sv

# Hold-buffer area must stay under these shares of standard-cell area, and
# SLVT cells at or under this share of standard cells.
gdm_channel_HOLD_LIMIT_PCT = 8
gdm_top_HOLD_LIMIT_PCT     = 10
SLVT_LIMIT_PCT             = 28

# Scan chains by bit, as the Ohio-GDM Interface Specification, section 9,
# maps them: the partition chain that each passes (or own) and its clock.
gdm_channel_SCAN_CHAINS = own@ck_core own@ck_core own@ck_core own@ck_core
gdm_top_SCAN_CHAINS     = $(foreach channel,0 1 2 3,$(foreach chain,0 1 2 3,u_ch$(channel).$(chain)@ck_core)) \
                          own@ck_core own@ck_core own@ck_host own@ck_apb

# Control outputs, from the Ohio-GDM Interface Specification, sections 6 to
# 8: grants, macro enables, valids, credits, readies and the error response.
# Data, address and counter outputs are not judged.
gdm_channel_CONTROL_OUTPUTS = ld_grant rr_ce rr_we rr_ld_sel row_wr row_open row_old_busy
gdm_top_CONTROL_OUTPUTS     = host_in_credit host_out_valid apb_pready apb_pslverr

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit's models are of the RVT cells. The LVT and SLVT cells act alike
# and differ only in the suffix, so each set is a renamed copy.
CHECK_CELL_SOURCES = $(sort $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v))
CHECK_CELL_MODELS  = $(foreach vt,R L SL,$(CHECK_DIR)/cells/asap7_cells_$(vt).v)

$(CHECK_DIR)/cells/asap7_cells_%.v: $(CHECK_CELL_SOURCES)
	@test -n "$(CHECK_CELL_SOURCES)" || { echo "FAIL cell models: none in $(ASAP7)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CHECK_CELL_SOURCES) > $@

# ---------------------------------------------------------------------------
# Checks of one level
# ---------------------------------------------------------------------------
# Each check is one shell, so that a missing input or a failed run still
# reaches the script that prints the verdict. $(1) level, $(2) output folder

define scan_shift
	@mkdir -p $(2); \
	start=$$(date +%s); \
	$(PYTHON_EXE) scripts/scan_shift.py prepare --level $(1) --out $(2)/scan_shift \
	  --netlist $($(1)_CHECK_NETLIST) --blocks $($(1)_CHECK_BLOCKS) \
	  --models $(CHECK_CELL_MODELS) $($(1)_CHECK_MODELS) \
	  --design $(call design_json,$(1)) --sdc constraints/$(1).shift.sdc \
	  --expect $($(1)_SCAN_CHAINS) > $(2)/scan_shift.log 2>&1 \
	  || { cat $(2)/scan_shift.log; exit 1; }; \
	$(call run_gate_simulation,scan_shift_tb,$(2)/scan_shift/files.f,,$(2)/scan_shift/sim.log); \
	$(PYTHON_EXE) scripts/scan_shift.py judge --level $(1) --out $(2)/scan_shift \
	  --log $(2)/scan_shift/sim.log --status $$sim_status --seconds $$(( $$(date +%s) - start ))
endef

define reset_state
	@mkdir -p $(2); \
	start=$$(date +%s); \
	$(PYTHON_EXE) scripts/reset_state.py prepare --level $(1) --out $(2)/reset_state \
	  --netlist $($(1)_CHECK_NETLIST) --blocks $($(1)_CHECK_BLOCKS) \
	  --models $(CHECK_CELL_MODELS) $($(1)_CHECK_MODELS) \
	  --design $(call design_json,$(1)) --sdc constraints/$(1).func.sdc \
	  --outputs $($(1)_CONTROL_OUTPUTS) > $(2)/reset_state.log 2>&1 \
	  || { cat $(2)/reset_state.log; exit 1; }; \
	$(call run_gate_simulation,reset_state_tb,$(2)/reset_state/files.f,,$(2)/reset_state/sim.log); \
	$(PYTHON_EXE) scripts/reset_state.py judge --level $(1) --out $(2)/reset_state \
	  --log $(2)/reset_state/sim.log --outputs $($(1)_CONTROL_OUTPUTS) \
	  --status $$sim_status --seconds $$(( $$(date +%s) - start ))
endef

define check_rules
.PHONY: $(1)-scan-shift $(1)-reset-state $(1)-hold-area $(1)-slvt-share $(1)-checks

$(1)-scan-shift: $$(CHECK_CELL_MODELS)
	$$(call scan_shift,$(1),$$($(1)_CHECK_OUT))

$(1)-reset-state: $$(CHECK_CELL_MODELS)
	$$(call reset_state,$(1),$$($(1)_CHECK_OUT))

$(1)-hold-area:
	@$$(PYTHON_EXE) scripts/hold_area.py --level $(1) --def $$($(1)_CHECK_DEF) \
	  --limit $$($(1)_HOLD_LIMIT_PCT) --lefs $$(SYNTH_LEF_FILES) $$($(1)_MACRO_LEFS)

$(1)-slvt-share:
	@$$(PYTHON_EXE) scripts/slvt_share.py --level $(1) --def $$($(1)_CHECK_DEF) \
	  --limit $$(SLVT_LIMIT_PCT) --lefs $$(SYNTH_LEF_FILES) $$($(1)_MACRO_LEFS)

# Every check runs, and the target fails if any does.
$(1)-checks:
	@status=0; \
	for check in scan-shift reset-state hold-area slvt-share; do \
	  $$(MAKE) --no-print-directory $(1)-$$$$check || status=1; \
	done; \
	exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

.PHONY: checks
checks:
	@status=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory $$level-checks || status=1; done; \
	exit $$status

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# Each check must refuse an input made bad on purpose from the partition's
# results, for the reason given. $(1) target, $(2) settings, $(3) name,
# $(4) pattern of the expected FAIL line
CHECK_BAD_DIR = $(CHECK_DIR)/bad

define expect_failure
	@if $(MAKE) --no-print-directory $(1) $(2) > $(CHECK_BAD_DIR)/$(3).log 2>&1; then \
	  cat $(CHECK_BAD_DIR)/$(3).log; echo "FAIL $(1) passed the bad input $(3)"; exit 1; \
	fi; \
	grep '^FAIL' $(CHECK_BAD_DIR)/$(3).log; \
	grep -qE '$(4)' $(CHECK_BAD_DIR)/$(3).log \
	  || { echo "FAIL $(1) refused $(3) for another reason"; exit 1; }
endef

# Settings of each bad run
bad_link_cut     = gdm_channel_CHECK_NETLIST=$(CHECK_BAD_DIR)/scan_link_cut.v gdm_channel_CHECK_OUT=$(CHECK_BAD_DIR)/scan_link_cut
bad_enable_cut   = gdm_channel_CHECK_NETLIST=$(CHECK_BAD_DIR)/scan_enable_cut.v gdm_channel_CHECK_OUT=$(CHECK_BAD_DIR)/scan_enable_cut
bad_reset_lost   = gdm_channel_CHECK_NETLIST=$(CHECK_BAD_DIR)/reset_lost.v gdm_channel_CHECK_OUT=$(CHECK_BAD_DIR)/reset_lost
bad_hold_heavy   = gdm_channel_CHECK_DEF=$(CHECK_BAD_DIR)/hold_heavy.def
bad_slvt_heavy   = gdm_channel_CHECK_DEF=$(CHECK_BAD_DIR)/slvt_heavy.def
bad_hold_repair  = BAD_LEFS="$(SYNTH_LEF_FILES) $(gdm_channel_MACRO_LEFS)" \
  BAD_LIBS="$(SYNTH_STD_LIBS) $(gdm_channel_MACRO_LIBS)" BAD_IN=$(gdm_channel_CHECK_DEF) \
  BAD_OUT=$(CHECK_BAD_DIR)/hold_heavy.def BAD_SDC=$(gdm_channel_SDC_FUNC) BAD_RC=$(ASAP7)/setRC.tcl \
  BAD_DONT_USE="$(gdm_channel_FLOW_DONT_USE)" BAD_HOLD_MARGIN=150

.PHONY: checks-bad scan-shift-bad reset-state-bad hold-area-bad slvt-share-bad

checks-bad: scan-shift-bad reset-state-bad hold-area-bad slvt-share-bad

# One chain link cut, and one flip-flop whose scan enable is tied low.
scan-shift-bad:
	@mkdir -p $(CHECK_BAD_DIR)
	$(PYTHON_EXE) tests/cases/scan_chain_bad.py --top gdm_channel --pin SI \
	  $(gdm_channel_CHECK_NETLIST) $(CHECK_BAD_DIR)/scan_link_cut.v
	$(call expect_failure,gdm_channel-scan-shift,$(bad_link_cut),scan_link_cut,chain 1 .* is open)
	$(PYTHON_EXE) tests/cases/scan_chain_bad.py --top gdm_channel --pin SE \
	  $(gdm_channel_CHECK_NETLIST) $(CHECK_BAD_DIR)/scan_enable_cut.v
	$(call expect_failure,gdm_channel-scan-shift,$(bad_enable_cut),scan_enable_cut,chain 1 .[0-9]+ of [0-9]+ bits wrong)
	@echo "PASS scan_shift refused a cut chain and a flip-flop out of the shift"

reset-state-bad:
	@mkdir -p $(CHECK_BAD_DIR)
	$(PYTHON_EXE) tests/cases/reset_state_bad.py --top gdm_channel --output ld_grant \
	  $(gdm_channel_CHECK_NETLIST) $(CHECK_BAD_DIR)/reset_lost.v
	$(call expect_failure,gdm_channel-reset-state,$(bad_reset_lost),reset_lost,unknown: ld_grant)
	@echo "PASS reset_state refused a control register that keeps X through reset"

# Hold repair with 150 ps of margin on the placed partition
hold-area-bad:
	@mkdir -p $(CHECK_BAD_DIR)
	$(call run_layout_script,tests/cases/hold_heavy.tcl,$(CHECK_BAD_DIR)/hold_heavy_repair.log,$(bad_hold_repair))
	@grep 'hold buffers' $(CHECK_BAD_DIR)/hold_heavy_repair.log
	$(call expect_failure,gdm_channel-hold-area,$(bad_hold_heavy),hold_heavy,^FAIL hold_buffer_area gdm_channel: [0-9.]+% .[1-9])
	@echo "PASS hold_buffer_area refused a layout padded past its limit"

slvt-share-bad:
	@mkdir -p $(CHECK_BAD_DIR)
	$(PYTHON_EXE) tests/cases/slvt_heavy.py $(gdm_channel_CHECK_DEF) $(CHECK_BAD_DIR)/slvt_heavy.def
	$(call expect_failure,gdm_channel-slvt-share,$(bad_slvt_heavy),slvt_heavy,^FAIL slvt_share gdm_channel: [0-9.]+% of cells)
	@echo "PASS slvt_share refused a layout with half its cells in SLVT"
