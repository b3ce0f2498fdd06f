# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================

HANDOFF_DIR      = $(GDM_BUILD)/handoff
HANDOFF_CORNERS  = slow typical fast
HANDOFF_MODES    = func shift
HANDOFF_TECH_LEF = $(ASAP7_LEF)/asap7_tech_1x_201209.lef

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# What make signoff leaves of each level. None of these is a prerequisite,
# because the flow's stamps would then start the layout again; the recipe
# refuses a missing or empty one instead.
handoff_sources = $($(1)_RESULTS)/6_final.odb $($(1)_RESULTS)/6_final.spef \
  $($(1)_DIR)/final/$(1).gds $($(1)_DIR)/final/$(1).v $($(1)_DIR)/final/$(1).spef \
  $($(1)_DIR)/final/$(1).def

# The partition's LEF and Liberty are those the top is built on.
gdm_channel_HANDOFF_VIEWS = $(gdm_top_VIEWS)/gdm_channel.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(gdm_top_VIEWS)/gdm_channel_$(corner).lib)

# The top's flow loads no typical corner. The kit's list is expanded in the
# flow's own make call, so it is passed on unexpanded.
gdm_top_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $(ASAP7_LIB)/fakeram7_256x256.lib \
  $(gdm_top_VIEWS)/gdm_channel_typical.lib

# ---------------------------------------------------------------------------
# Manifest rows
# ---------------------------------------------------------------------------
# view,level,corner or mode,file under the hand-off folder,source
# ASAP7 has one set of extraction rules, so every corner's SPEF is the
# final step's one extraction.
define handoff_rows
HANDOFF_ROWS += gds,$(1),-,$(1)/$(1).gds,$($(1)_DIR)/final/$(1).gds
HANDOFF_ROWS += lef,$(1),-,$(1)/$(1).lef,$($(1)_RESULTS)/6_final.odb
HANDOFF_ROWS += $(foreach corner,$(HANDOFF_CORNERS),liberty,$(1),$(corner),$(1)/$(1)_$(corner).lib,$($(1)_RESULTS)/6_final.odb)
HANDOFF_ROWS += netlist,$(1),-,$(1)/$(1).v,$($(1)_DIR)/final/$(1).v
HANDOFF_ROWS += $(foreach corner,$(HANDOFF_CORNERS),spef,$(1),$(corner),$(1)/$(1)_$(corner).spef,$($(1)_DIR)/final/$(1).spef)
HANDOFF_ROWS += $(foreach mode,$(HANDOFF_MODES),sdc,$(1),$(mode),$(1)/$(1).$(mode).sdc,constraints/$(1).$(mode).sdc)
HANDOFF_ROWS += sdc,$(1),all,$(1)/$(1).ports.sdc,constraints/$(1).ports.sdc
HANDOFF_ROWS += $(foreach file,$(GRADE_SDC),sdc,$(1),all,$(1)/$(notdir $(file)),$(file))
HANDOFF_ROWS += hold_area,$(1),-,$(1)/hold_area.txt,$($(1)_DIR)/final/$(1).def
endef

HANDOFF_ROWS = skew_schedule,all,-,$(notdir $(GDM_SKEW_SCHEDULE)),$(GDM_SKEW_SCHEDULE)
$(foreach level,$(LEVELS),$(eval $(call handoff_rows,$(level))))

# ---------------------------------------------------------------------------
# Steps of one level
# ---------------------------------------------------------------------------
# $(1) level
define handoff_copy
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $($(1)_DIR)/final/$(1).gds $($(1)_DIR)/final/$(1).v $(HANDOFF_DIR)/$(1)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $($(1)_DIR)/final/$(1).spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	cp $(foreach mode,$(HANDOFF_MODES) ports,constraints/$(1).$(mode).sdc) $(GRADE_SDC) $(HANDOFF_DIR)/$(1)/
endef

# Each level's share of hold buffers, by the project's own check
define handoff_hold_area
	@$(MAKE) --no-print-directory $(1)-hold-area $(1)_CHECK_DEF=$($(1)_DIR)/final/$(1).def \
	  > $(HANDOFF_DIR)/$(1)/hold_area.txt; status=$$?; cat $(HANDOFF_DIR)/$(1)/hold_area.txt; exit $$status
endef

# LEF and every Liberty read back, with the same signal pins
define handoff_read_back
	@CHECK_LEVEL=$(1) CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) CHECK_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef \
	  CHECK_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib)" \
	  $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/check_views.tcl > $(HANDOFF_DIR)/logs/$(1)_check_views.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(HANDOFF_DIR)/logs/$(1)_check_views.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(HANDOFF_DIR)/logs/$(1)_check_views.log; echo "FAIL handoff: $(1) views do not read back"; exit 1; fi
endef

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------
.PHONY: handoff

handoff:
	@status=0; \
	for file in $(foreach level,$(LEVELS),$(call handoff_sources,$(level))) $(gdm_channel_HANDOFF_VIEWS); do \
	  test -s $$file || { echo "FAIL handoff: $$file is missing or empty"; status=1; }; \
	done; \
	for file in $(gdm_channel_HANDOFF_VIEWS); do \
	  if [ -e $$file ] && [ $(gdm_channel_RESULTS)/6_final.odb -nt $$file ]; then \
	    echo "FAIL handoff: $$file is older than the partition's final database (make gdm_channel-views)"; status=1; \
	  fi; \
	  if [ -e $$file ] && [ $$file -nt $(gdm_top_RESULTS)/6_final.odb ]; then \
	    echo "FAIL handoff: $$file is newer than the top's final database, which was built on older views"; status=1; \
	  fi; \
	done; \
	exit $$status
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	cp $(GDM_SKEW_SCHEDULE) $(HANDOFF_DIR)/

	@echo "== gdm_channel: hand-off views"
	$(call handoff_copy,gdm_channel)
	cp $(gdm_channel_HANDOFF_VIEWS) $(HANDOFF_DIR)/gdm_channel/
	$(call handoff_hold_area,gdm_channel)
	$(call handoff_read_back,gdm_channel)

	@echo "== gdm_top: hand-off views"
	$(call handoff_copy,gdm_top)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(gdm_top_orfs) run RUN_SCRIPT=flow/write_partition_views.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    CORNERS=$$corner 'TYPICAL_LIB_FILES=$(gdm_top_TYPICAL_LIBS)' VIEW_STAGE=6_final \
	    VIEW_DIR=$(HANDOFF_DIR)/gdm_top GDM_VIEW_SESSION=1 > $(HANDOFF_DIR)/logs/gdm_top_views_$$corner.log 2>&1; \
	  if ! test -s $(HANDOFF_DIR)/gdm_top/gdm_top_$$corner.lib || \
	     grep -qE '^(\[ERROR|Error)' $(HANDOFF_DIR)/logs/gdm_top_views_$$corner.log; then \
	    tail -20 $(HANDOFF_DIR)/logs/gdm_top_views_$$corner.log; echo "FAIL handoff: gdm_top $$corner Liberty"; exit 1; \
	  fi; \
	done
	$(call handoff_hold_area,gdm_top)
	$(call handoff_read_back,gdm_top)

	@echo "== manifest"
	@status=0; declare -A digests; \
	printf 'file\tview\tlevel\tcorner_or_mode\tsha256\tsource\tsource_sha256\n' > $(HANDOFF_DIR)/manifest.tsv; \
	for row in $(HANDOFF_ROWS); do \
	  IFS=, read view level tag file source <<< "$$row"; \
	  if ! test -s $(HANDOFF_DIR)/$$file; then echo "FAIL handoff: $$file is missing or empty"; status=1; continue; fi; \
	  digest=$$(sha256sum < $(HANDOFF_DIR)/$$file | cut -c1-64); \
	  [ -n "$${digests[$$source]}" ] || digests[$$source]=$$(sha256sum < $$source | cut -c1-64); \
	  source_digest=$${digests[$$source]}; \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $$file $$view $$level $$tag $$digest $$source $$source_digest \
	    >> $(HANDOFF_DIR)/manifest.tsv; \
	done; \
	exit $$status
	@cd $(HANDOFF_DIR) && find . -path ./logs -prune -o -type f -printf '%s\t%p\n' | sort -k2
	@echo "PASS handoff: $$(($$(wc -l < $(HANDOFF_DIR)/manifest.tsv) - 1)) files in $(HANDOFF_DIR), listed in manifest.tsv"

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# The hand-off must refuse a scratch tree of links to the build, first with
# the top's extraction taken away, then with a partition Liberty view cut
# short. The cut view keeps its time, so that only the read-back can see it.
HANDOFF_BAD_DIR   = $(GDM_BUILD)/handoff_bad
HANDOFF_BAD_BUILD = $(HANDOFF_BAD_DIR)/build

# $(1) name, $(2) pattern of the expected FAIL line
define handoff_expect_failure
	@if $(MAKE) --no-print-directory handoff GDM_BUILD=$(HANDOFF_BAD_BUILD) > $(HANDOFF_BAD_DIR)/$(1).log 2>&1; then \
	  echo "FAIL handoff passed the bad input $(1)"; exit 1; \
	fi; \
	grep '^FAIL' $(HANDOFF_BAD_DIR)/$(1).log; \
	grep -qE '$(2)' $(HANDOFF_BAD_DIR)/$(1).log \
	  || { echo "FAIL handoff refused $(1) for another reason"; exit 1; }
endef

bad_spef = $(HANDOFF_BAD_BUILD)/gdm_top/orfs/results/asap7/gdm_top/base/6_final.spef
bad_lib  = $(HANDOFF_BAD_BUILD)/gdm_channel/views/gdm_channel_fast.lib

.PHONY: handoff-bad
handoff-bad:
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_BUILD)
	cp -as $(abspath $(gdm_channel_DIR) $(gdm_top_DIR)) $(HANDOFF_BAD_BUILD)/

	rm $(bad_spef)
	$(call handoff_expect_failure,no_top_spef,^FAIL handoff: .*/gdm_top/.*/6_final.spef is missing)
	ln -s $(abspath $(gdm_top_RESULTS))/6_final.spef $(bad_spef)

	rm $(bad_lib)
	head -c 3000000 $(gdm_top_VIEWS)/gdm_channel_fast.lib > $(bad_lib)
	touch -r $(gdm_top_VIEWS)/gdm_channel_fast.lib $(bad_lib)
	$(call handoff_expect_failure,cut_liberty,^FAIL handoff: gdm_channel views do not read back)

	rm -rf $(HANDOFF_BAD_BUILD)
	@echo "PASS handoff refused a missing extraction and a cut Liberty view"
