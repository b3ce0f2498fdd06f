# ============================================================================
# signoff.mk : own checks across levels and the whole sign-off
# ============================================================================

ff_libs = $(foreach vt,$(1), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)

MACRO_LIBS_ALL = $(ASAP7_LIB)/fakeregfile_64x64.lib $(ASAP7_LIB)/fakeram7_256x256.lib
FLAT_LIBS_slow = $(SYNTH_STD_LIBS) $(MACRO_LIBS_ALL)
FLAT_LIBS_fast = $(strip $(call ff_libs,LVT RVT SLVT)) $(MACRO_LIBS_ALL)

CHECKS_DIR = $(GDM_BUILD)/checks

# Limits of the specification
CLOCK_INSERTION_gdm_channel = 230
CLOCK_INSERTION_gdm_top     = 600
CLOCK_SPREAD_LIMIT_PS       = 100
# A measured offset may differ from its row by this much. An 18 Gb/s row is
# the mean of SS and FF. A 20 Gb/s row is the SS value, where its setup is
# judged, and the FF offset that results is only recorded.
CLOCK_OFFSET_TOLERANCE_18g_slow = 25
CLOCK_OFFSET_TOLERANCE_18g_fast = 25
CLOCK_OFFSET_TOLERANCE_20g_slow = 5
CLOCK_OFFSET_TOLERANCE_20g_fast = record
CLOCK_OFFSET_TOLERANCE_PS       = $(CLOCK_OFFSET_TOLERANCE_$(GRADE)_slow)

# $(1) level
flat_inputs = FLAT_LEVEL=$(1) \
  FLAT_CHANNEL_NETLIST=$(gdm_channel_DIR)/final/gdm_channel.v FLAT_CHANNEL_SPEF=$(gdm_channel_DIR)/final/gdm_channel.spef \
  FLAT_TOP_NETLIST=$(gdm_top_DIR)/final/gdm_top.v FLAT_TOP_SPEF=$(gdm_top_DIR)/final/gdm_top.spef

# ---------------------------------------------------------------------------
# Flat timing, every level, mode and corner
# ---------------------------------------------------------------------------
# $(1) level, $(2) mode, $(3) corner
define flat_timing_rule
$(CHECKS_DIR)/flat_timing_$(1)_$(2)_$(3).txt: FORCE
	@mkdir -p $$(@D)
	@$$(call flat_inputs,$(1)) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$$(FLAT_LIBS_$(3))" \
	  FLAT_SDC=constraints/$(1).$(2).sdc FLAT_REPORT=$$@ \
	  $$(PNR_EXE) -exit -no_init -threads $$(FLOW_THREADS) scripts/flat_timing.tcl > $$(@:.txt=.log) 2>&1 || \
	  { tail -20 $$(@:.txt=.log); echo "FAIL flat timing $(1) $(2) $(3): the script stopped"; exit 1; }
	@grep -E '^(setup|hold|RESULT)' $$@ | sed 's/^/$(1) $(2) $(3): /'
	@grep -q "^RESULT PASS" $$@
endef

FLAT_TIMING_REPORTS =
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast, \
  $(eval $(call flat_timing_rule,$(level),$(mode),$(corner))) \
  $(eval FLAT_TIMING_REPORTS += $(CHECKS_DIR)/flat_timing_$(level)_$(mode)_$(corner).txt))))

# ---------------------------------------------------------------------------
# Clock insertion, spread and the skew schedule
# ---------------------------------------------------------------------------
# $(1) level, $(2) corner
define clock_tree_rule
$(CHECKS_DIR)/clock_tree_$(1)_$(2).txt: FORCE
	@mkdir -p $$(@D)
	@$$(call flat_inputs,$(1)) FLAT_CORNER=$(2) FLAT_LIBS="$$(FLAT_LIBS_$(2))" \
	  FLAT_SDC=constraints/$(1).func.sdc CLOCK_SCHEDULE=$(GDM_SKEW_SCHEDULE) CLOCK_REPORT=$$@ \
	  CLOCK_INSERTION_LIMIT_PS=$$(CLOCK_INSERTION_$(1)) CLOCK_SPREAD_LIMIT_PS=$$(CLOCK_SPREAD_LIMIT_PS) \
	  CLOCK_OFFSET_TOLERANCE_PS=$$(CLOCK_OFFSET_TOLERANCE_$(GRADE)_$(2)) \
	  $$(PNR_EXE) -exit -no_init -threads $$(FLOW_THREADS) scripts/clock_tree.tcl > $$(@:.txt=.log) 2>&1 || \
	  { tail -20 $$(@:.txt=.log); echo "FAIL clock tree $(1) $(2): the script stopped"; exit 1; }
	@sed 's/^/$(1) $(2): /' $$@
	@grep -q "^RESULT PASS" $$@
endef

CLOCK_TREE_REPORTS =
$(foreach level,$(LEVELS),$(foreach corner,slow fast, \
  $(eval $(call clock_tree_rule,$(level),$(corner))) \
  $(eval CLOCK_TREE_REPORTS += $(CHECKS_DIR)/clock_tree_$(level)_$(corner).txt)))

.PHONY: flat-timing clock-tree
flat-timing:
	status=0; for report in $(FLAT_TIMING_REPORTS); do $(MAKE) --no-print-directory $$report || status=1; done; exit $$status

clock-tree:
	status=0; for report in $(CLOCK_TREE_REPORTS); do $(MAKE) --no-print-directory $$report || status=1; done; exit $$status

# ---------------------------------------------------------------------------
# Slack around the skew schedule's groups
# ---------------------------------------------------------------------------
# A report, not a check: the worst setup at SS and hold at FF of the paths
# out of and into each group, beside the level's worst paths.
# $(1) level, $(2) corner
define skew_slack_rule
$(CHECKS_DIR)/skew_slack_$(1)_$(2).txt: FORCE
	@mkdir -p $$(@D)
	@$$(call flat_inputs,$(1)) FLAT_CORNER=$(2) FLAT_LIBS="$$(FLAT_LIBS_$(2))" \
	  FLAT_SDC=constraints/$(1).func.sdc CLOCK_SCHEDULE=$(GDM_SKEW_SCHEDULE) SKEW_REPORT=$$@ \
	  $$(PNR_EXE) -exit -no_init -threads $$(FLOW_THREADS) scripts/skew_slack.tcl > $$(@:.txt=.log) 2>&1 || \
	  { tail -20 $$(@:.txt=.log); echo "FAIL skew slack $(1) $(2): the script stopped"; exit 1; }
	@sed 's/^/$(1) $(2): /' $$@
endef

SKEW_SLACK_REPORTS =
$(foreach level,$(LEVELS),$(foreach corner,slow fast, \
  $(eval $(call skew_slack_rule,$(level),$(corner))) \
  $(eval SKEW_SLACK_REPORTS += $(CHECKS_DIR)/skew_slack_$(level)_$(corner).txt)))

.PHONY: skew-slack
skew-slack:
	status=0; for report in $(SKEW_SLACK_REPORTS); do $(MAKE) --no-print-directory $$report || status=1; done; exit $$status

# ---------------------------------------------------------------------------
# Floorplan check of the final layouts
# ---------------------------------------------------------------------------
# $(1) level
define floorplan_final_rule
.PHONY: $(1)-check-floorplan-final
$(1)-check-floorplan-final:
	@test -s $$($(1)_DIR)/final/$(1).def || { echo "FAIL floorplan $(1) final: no $$($(1)_DIR)/final/$(1).def"; exit 1; }
	CHECK_LEVEL=$(1) CHECK_STAGE=final CHECK_DEF=$$($(1)_DIR)/final/$(1).def \
	  CHECK_LEFS="$$(SYNTH_LEF_FILES) $$($(1)_MACRO_LEFS)" $$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call floorplan_final_rule,$(level))))

.PHONY: check-floorplan-final
check-floorplan-final:
	status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory $$level-check-floorplan-final || status=1; done; exit $$status

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# A schedule row that the tree does not hold, and constraints that no layout
# meets, must each fail their check.
# On the final layouts the floorplan check must also refuse the partition
# altered as in CI with a wire on M7, and a top wire in the PLL keep-out.
.PHONY: own-checks-bad clock-tree-bad flat-timing-bad check-floorplan-bad-final
own-checks-bad: clock-tree-bad flat-timing-bad check-floorplan-bad-final

CLOCK_BAD_DIR = $(CHECKS_DIR)/bad

# The partition's clock check on an altered schedule, at SS.
# $(1) schedule, $(2) report, $(3) offset tolerance
clock_tree_bad = $(call flat_inputs,gdm_channel) FLAT_CORNER=slow FLAT_LIBS="$(FLAT_LIBS_slow)" \
  FLAT_SDC=constraints/gdm_channel.func.sdc CLOCK_SCHEDULE=$(1) CLOCK_REPORT=$(2) \
  CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_gdm_channel) CLOCK_SPREAD_LIMIT_PS=$(CLOCK_SPREAD_LIMIT_PS) \
  CLOCK_OFFSET_TOLERANCE_PS=$(3) \
  $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) scripts/clock_tree.tcl > $(2:.txt=.log) 2>&1 \
  && grep -q '^RESULT PASS' $(2)

# $(1) group, $(2) offset, $(3) altered schedule
bad_offset = awk -F'\t' 'BEGIN {OFS = "\t"} $$1 == "$(1)" {$$4 = $(2)} {print}' $(GDM_SKEW_SCHEDULE) > $(3)

# STG at +120 ps is not held by a tree built to the committed schedule.
# STG at -120 ps, with the offset tolerance opened, leaves only the spread
# to fail: its sinks, less their offset, sit 120 ps past the others.
# Rows at +151 and -151 ps are refused by the check and by the clock tree
# step, which stops before it reads the design.
clock-tree-bad:
	@mkdir -p $(CLOCK_BAD_DIR)
	$(call bad_offset,STG,120,$(CLOCK_BAD_DIR)/skew_held.tsv)
	@if $(call clock_tree_bad,$(CLOCK_BAD_DIR)/skew_held.tsv,$(CLOCK_BAD_DIR)/clock_tree_held.txt,$(CLOCK_OFFSET_TOLERANCE_PS)); then \
	  echo "FAIL: the clock tree check passed a schedule row of +120 ps that the tree does not hold"; exit 1; \
	fi
	grep '^FAIL STG' $(CLOCK_BAD_DIR)/clock_tree_held.txt
	$(call bad_offset,STG,-120,$(CLOCK_BAD_DIR)/skew_spread.tsv)
	@if $(call clock_tree_bad,$(CLOCK_BAD_DIR)/skew_spread.tsv,$(CLOCK_BAD_DIR)/clock_tree_spread.txt,1000); then \
	  echo "FAIL: the clock tree check passed a group 120 ps past the others"; exit 1; \
	fi
	grep '^FAIL spread' $(CLOCK_BAD_DIR)/clock_tree_spread.txt
	grep -q '^PASS STG' $(CLOCK_BAD_DIR)/clock_tree_spread.txt
	@for case in STG:151 BANK:-151; do \
	  group=$${case%%:*}; offset=$${case#*:}; table=$(CLOCK_BAD_DIR)/skew_range_$$group.tsv; \
	  awk -F'\t' -v group=$$group -v offset=$$offset 'BEGIN {OFS = "\t"} $$1 == group {$$4 = offset} {print}' \
	    $(GDM_SKEW_SCHEDULE) > $$table; \
	  if $(call clock_tree_bad,$$table,$(CLOCK_BAD_DIR)/clock_tree_range_$$group.txt,$(CLOCK_OFFSET_TOLERANCE_PS)); then \
	    echo "FAIL: the clock tree check passed $$group at $$offset ps"; exit 1; \
	  fi; \
	  grep "^FAIL $$group offset $$offset ps lies outside" $(CLOCK_BAD_DIR)/clock_tree_range_$$group.txt || exit 1; \
	  if DESIGN_NAME=gdm_channel GDM_SKEW_SCHEDULE=$$table GDM_CLOCK_INSERTION_PS=$(CLOCK_INSERTION_gdm_channel) \
	       $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/skew_schedule.tcl \
	       > $(CLOCK_BAD_DIR)/skew_range_$$group.log 2>&1; then \
	    echo "FAIL: the clock tree step took $$group at $$offset ps"; exit 1; \
	  fi; \
	  grep "offset of $$group is not between" $(CLOCK_BAD_DIR)/skew_range_$$group.log || exit 1; \
	done
	@echo "PASS: the clock tree check and step refused the altered schedules"

flat-timing-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	printf 'source constraints/gdm_channel.func.sdc\nset_clock_uncertainty -setup 800 [get_clocks ck_core]\n' > $(CHECKS_DIR)/bad/tight.sdc
	@if $(call flat_inputs,gdm_channel) FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(FLAT_LIBS_slow)" \
	     FLAT_SDC=$(CHECKS_DIR)/bad/tight.sdc FLAT_REPORT=$(CHECKS_DIR)/bad/flat_timing.txt \
	     $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) scripts/flat_timing.tcl > $(CHECKS_DIR)/bad/flat_timing.log 2>&1 \
	   && grep -q '^RESULT PASS' $(CHECKS_DIR)/bad/flat_timing.txt; then \
	  echo "FAIL: flat timing passed 800 ps of setup uncertainty"; exit 1; \
	fi
	grep '^setup' $(CHECKS_DIR)/bad/flat_timing.txt
	@echo "PASS: flat timing refused the tightened constraints"

check-floorplan-bad-final:
	@test -s $(gdm_channel_DIR)/final/gdm_channel.def && test -s $(gdm_top_DIR)/final/gdm_top.def \
	  || { echo "FAIL floorplan bad inputs: a final DEF is missing"; exit 1; }
	$(call floorplan_bad,final,$(gdm_channel_DIR)/final/gdm_channel.def,$(CHECKS_DIR)/bad,wire_layers)
	BAD_IN=$(gdm_top_DIR)/final/gdm_top.def BAD_OUT=$(CHECKS_DIR)/bad/keep_out_wire.def \
	  BAD_LEFS="$(SYNTH_LEF_FILES) $(gdm_top_MACRO_LEFS)" \
	  $(OPENROAD) -exit -no_init tests/cases/keep_out_wire.tcl > $(CHECKS_DIR)/bad/keep_out_wire.log 2>&1
	if CHECK_LEVEL=gdm_top CHECK_STAGE=final CHECK_DEF=$(CHECKS_DIR)/bad/keep_out_wire.def \
	     CHECK_LEFS="$(SYNTH_LEF_FILES) $(gdm_top_MACRO_LEFS)" \
	     $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(CHECKS_DIR)/bad/keep_out_wire_check.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a top wire in the PLL keep-out"; exit 1; \
	fi
	grep '^FAIL' $(CHECKS_DIR)/bad/keep_out_wire_check.log
	grep -q '^FAIL keep_out_wires' $(CHECKS_DIR)/bad/keep_out_wire_check.log
	@echo "PASS: the floorplan check refused a top wire in the PLL keep-out"

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------
# Both levels to GDS, the partition first, then the sign-off command on each
# level and every own check. Each part runs even when an earlier one fails,
# and the target fails if any did. SIGNOFF_RUN_ARGS passes options to both
# sign-off runs (--record writes their figures to runs/signoff.csv).
SIGNOFF_RUN_ARGS ?=

.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory gdm_channel-final gdm_channel-views || status=1; \
	$(MAKE) --no-print-directory gdm_top-final || status=1; \
	signoff run $(call signoff_config,gdm_channel) -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_ARGS) \
	  --out $(call signoff_out,gdm_channel) || status=1; \
	signoff run $(call signoff_config,gdm_top) -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_ARGS) \
	  --out $(call signoff_out,gdm_top) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory flat-timing clock-tree || status=1; \
	$(MAKE) --no-print-directory checks-bad own-checks-bad || status=1; \
	exit $$status
