# ============================================================================
# flow.mk : synthesis, floorplan and placement of both levels
# ============================================================================

include tools/tools.mk

FLOW_THREADS ?= 6
PYTHON_EXE   ?= python3
OPENROAD     ?= openroad

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------
# Each grade builds in a folder of its own. The constraints read the grade
# from GDM_GRADE, and the sign-off configurations of the 20 Gb/s grade end
# in _20g.
GRADES = 18g 20g
GRADE ?= 18g
$(if $(filter $(GRADE),$(GRADES)),,$(error GRADE is '$(GRADE)', not one of $(GRADES)))
export GDM_GRADE := $(GRADE)
GRADE_SUFFIX      = $(if $(filter 18g,$(GRADE)),,_$(GRADE))
GDM_BUILD        ?= build/$(GRADE)

# Offsets that the clock tree step applies and the clock check measures
GDM_SKEW_SCHEDULE ?= constraints/skew_schedule_$(GRADE).tsv

# Sign-off configuration and design description of a level at this grade
signoff_config = signoff/$(1)$(GRADE_SUFFIX).toml
signoff_out    = build/signoff/$(1)$(GRADE_SUFFIX)
design_json    = designs/$(1)$(GRADE_SUFFIX).json

SIGNOFF_SDC_DIR = /opt/signoff

empty :=
space := $(empty) $(empty)
comma := ,

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
ASAP7     = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7)/lib/NLDM
ASAP7_LEF = $(ASAP7)/lef

ss_libs = $(foreach vt,$(1), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

SYNTH_STD_LIBS  = $(strip $(call ss_libs,LVT RVT SLVT))
SYNTH_LEF_FILES = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 and DFFLQx4 have no scan twin, and the platform's own list bars the
# fractional drive strengths. Clock gates come from the RTL's wrapper only.
KIT_DONT_USE          = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
SYNTH_DONT_USE_CELLS  = $(KIT_DONT_USE) SDF* ICG*
FLOW_DONT_USE_CELLS   = $(KIT_DONT_USE) ICG*
TIE_HIGH_CELL         = TIEHIx1_ASAP7_75t_L H
TIE_LOW_CELL          = TIELOx1_ASAP7_75t_L L
EQUIVALENCE_IGNORED_CELLS = TAPCELL_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
GRADE_SDC = constraints/grade.sdc constraints/grade_$(GRADE).sdc

# The RTL of each level is the file list of its design description.
design_files = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

gdm_channel_RTL        ?= $(or $(call design_files,designs/gdm_channel.json),$(filter-out rtl/gdm_top.sv,$(wildcard rtl/*.sv))) \
                          models/fakeregfile_64x64.sv
gdm_channel_BLACKBOXES  = fakeregfile_64x64
gdm_channel_MACRO_LIBS  = $(ASAP7_LIB)/fakeregfile_64x64.lib
gdm_channel_MACRO_LEFS  = $(ASAP7_LEF)/fakeregfile_64x64.lef
gdm_channel_SDC_FUNC    = constraints/gdm_channel.func.sdc
gdm_channel_SDC         = constraints/gdm_channel.func.sdc constraints/gdm_channel.shift.sdc \
                          constraints/gdm_channel.ports.sdc $(GRADE_SDC)
gdm_channel_CLOCKS      = ck_core
gdm_channel_CLOCK_GATE ?=
gdm_channel_DETAIL_ROUTE_SCRIPT = flow/detail_route.tcl
gdm_channel_FLOW_DONT_USE = $(FLOW_DONT_USE_CELLS)

gdm_top_VIEWS       = $(GDM_BUILD)/gdm_channel/views
gdm_top_RTL        ?= $(or $(call design_files,designs/gdm_top.json),$(wildcard rtl/*.sv)) models/fakeram7_256x256.sv
gdm_top_BLACKBOXES  = gdm_channel fakeram7_256x256
gdm_top_MACRO_LIBS  = $(ASAP7_LIB)/fakeram7_256x256.lib $(gdm_top_VIEWS)/gdm_channel_slow.lib
gdm_top_MACRO_LEFS  = $(ASAP7_LEF)/fakeram7_256x256.lef $(gdm_top_VIEWS)/gdm_channel.lef
gdm_top_SDC_FUNC    = constraints/gdm_top.func.sdc
gdm_top_SDC         = constraints/gdm_top.func.sdc constraints/gdm_top.shift.sdc \
                      constraints/gdm_top.ports.sdc $(GRADE_SDC)
gdm_top_CLOCKS      = ck_core ck_host ck_apb
gdm_top_DETAIL_ROUTE_SCRIPT = flow/detail_route.tcl
gdm_top_FINAL_SCRIPT        = flow/gdm_top/final_report.tcl
gdm_top_CLOCK_GATE ?=
# The top's long wires take buffers by the thousand; in SLVT they would carry
# the share of SLVT cells past the specification's 28%.
gdm_top_FLOW_DONT_USE = $(FLOW_DONT_USE_CELLS) BUF*_ASAP7_75t_SL

LEVELS = gdm_channel gdm_top

# Pictures are drawn wide enough to show single cells, then scaled down.
gdm_channel_IMAGE_WIDTH = 1600
gdm_top_IMAGE_WIDTH     = 2600
gdm_top_KEEP_OUT        = 624 0 664 40

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp is rewritten only when the digest of what it covers changes, so a
# stage runs again only when the content of one of its inputs changed.
# $(1) stamp, $(2) files, $(3) words that belong to the digest too
define stamp_rule
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(sort $(2)); echo '$(3)'; } | sha256sum > $$@.$$$$$$$$; \
	if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; echo "stamp $$(@F): inputs changed"; fi
endef

# Digest of one section of a level's settings, from its ruled title to the
# next ruled title. $(1) file, $(2) title
hash := \#
section = $(shell awk -v title='$(hash) $(2)' '$$0 == title {on = 1; seen = 0; next} \
  on && /^$(hash) ----/ {if (seen) exit; seen = 1; next} on {print}' $(1) | sha256sum | cut -c1-16)

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Stage constraints
# ---------------------------------------------------------------------------
# The flow writes its own copy of the constraints after each stage, and that
# copy has no derates (write_sdc leaves them out). Every later stage,
# repair and report reads the committed constraints instead.
# $(1) level, $(2) stage SDC files, $(3) non-empty once the clock tree is built
define committed_sdc
for file in $(2); do \
  { $(if $(3),echo 'set ::clock_tree_built 1';) echo 'source $($(1)_SDC_FUNC)'; } > $($(1)_RESULTS)/$$file; \
done
endef

# ---------------------------------------------------------------------------
# Stages of one level
# ---------------------------------------------------------------------------
# Path classes: every setup endpoint under the slack that the 20 Gb/s grade
# takes from the 18 Gb/s one, or under zero at 20 Gb/s.
CLASS_STAGE    ?= 3_place
CLASS_SLACK_PS ?= $(if $(filter 18g,$(GRADE)),88.9,0)
class_parasitics_3_place = placement
class_parasitics_4_cts   = placement
class_parasitics_5_1_grt = global_route

# $(1) level
define level_rules
$(1)_DIR     = $(GDM_BUILD)/$(1)
$(1)_CONFIG  = flow/$(1)/config.mk
$(1)_RESULTS = $(GDM_BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_STAGES  = $(GDM_BUILD)/$(1)/synth/stages
$(1)_NETLIST = $(GDM_BUILD)/$(1)/synth/$(1).v
# Timing views of a level built here, such as the partition's at the top.
# Every stage that repairs timing reads them, so each stage's stamp covers
# them: a new partition view reruns the top from placement, not only its
# synthesis and floorplan.
$(1)_BUILT_VIEWS = $$(filter $$(GDM_BUILD)/%,$$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS)) \
  $$(filter $$(GDM_BUILD)/%,$$(subst _slow.lib,_fast.lib,$$($(1)_MACRO_LIBS)))

$(1)_FLOORPLAN_HOOKS = flow/pins.tcl flow/scan.tcl flow/$(1)/pins.tcl flow/$(1)/macros.tcl \
  flow/$(1)/pdn.tcl flow/$(1)/scan_swap.tcl \
  $(wildcard flow/$(1)/regions.tcl flow/$(1)/pdn_ends.tcl flow/$(1)/fastroute.tcl)
$(1)_PLACE_HOOKS = flow/scan.tcl flow/$(1)/scan_stitch.tcl $(wildcard flow/$(1)/global_place.tcl)
$(1)_CTS_HOOKS   = flow/pre_cts.tcl flow/post_cts.tcl flow/skew_schedule.tcl $(GDM_SKEW_SCHEDULE) \
  $(wildcard flow/$(1)/gate_balance.tcl flow/$(1)/gate_placement.tcl flow/$(1)/region_clock_buffers.tcl flow/$(1)/pre_cts.tcl \
  flow/$(1)/post_cts.tcl)
$(1)_ROUTE_HOOKS = flow/port_buffers.tcl $(wildcard flow/$(1)/fastroute.tcl flow/$(1)/global_route_repair.tcl)
$(1)_FINAL_HOOKS = $(wildcard flow/$(1)/final.tcl) $($(1)_FINAL_SCRIPT)

$(1)_orfs = $$(MAKE) --no-print-directory -j 1 -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_DIR)/orfs FLOW_VARIANT=base \
  NUM_CORES=$$(FLOW_THREADS) $$(ORFS_TOOL_ARGS) GDM_BUILD=$$(GDM_BUILD) \
  DONT_USE_CELLS="$$($(1)_FLOW_DONT_USE)" \
  SYNTH_NETLIST_FILES=$$($(1)_NETLIST) GDM_SDC=$$($(1)_SDC_FUNC) GDM_SKEW_SCHEDULE=$$(GDM_SKEW_SCHEDULE) \
  GDM_OPENROAD=$$(OPENROAD) GDM_CLOCK_INSERTION_PS=$$(CLOCK_INSERTION_$(1)) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# $(1) stage file, $(2) folder for its views
$(1)_export = $$(call run_layout_script,flow/export_views.tcl,$$(2)/export.log,\
  VIEW_ODB=$$(1) VIEW_PREFIX=$$(2)/$(1))

# $(1) stage, $(2) SDC of the stage, $(3) report
$(1)_timing = $$($(1)_orfs) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=$$(1)_timing \
  TIMING_STAGE=$$(1) TIMING_SDC=$$(2) TIMING_REPORT=$$(3) > $$(3:.txt=.log) 2>&1 && cat $$(3)

# synthesis
$$(eval $$(call stamp_rule,$$($(1)_DIR)/stamps/synth,$$($(1)_RTL) $$($(1)_SDC) \
  tools/synth.tcl tools/tools.mk $$(filter $$(GDM_BUILD)/%,$$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS)),\
  $$(SYNTH_STD_LIBS) $$($(1)_MACRO_LIBS) $$(SYNTH_DONT_USE_CELLS) $$($(1)_BLACKBOXES) $$($(1)_CLOCK_GATE)))

$$($(1)_NETLIST): $$($(1)_DIR)/stamps/synth
	@echo "== $(1): synthesis"
	$$(call run_synthesis,$(1),$$@,$$($(1)_DIR)/synth)

# floorplan, pins, macros, grid and scan flip-flops
$$(eval $$(call stamp_rule,$$($(1)_DIR)/stamps/floorplan,$$($(1)_NETLIST) $$($(1)_SDC) \
  $$($(1)_FLOORPLAN_HOOKS) $$(filter $$(GDM_BUILD)/%,$$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS)),\
  $$(call section,$$($(1)_CONFIG),Libraries and corners) $$(call section,$$($(1)_CONFIG),Floorplan) \
  $$($(1)_FLOW_DONT_USE)))

$$($(1)_RESULTS)/2_floorplan.sdc: $$($(1)_RESULTS)/2_floorplan.odb

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	@echo "== $(1): floorplan"
	mkdir -p $$($(1)_RESULTS) $$($(1)_DIR)/floorplan
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	echo 'source $$($(1)_SDC_FUNC)' > $$($(1)_RESULTS)/1_2_yosys.sdc
	@$$($(1)_orfs) do-1_synth do-floorplan > $$($(1)_DIR)/floorplan/flow.log 2>&1 || \
	  { grep -E 'ERROR|Error' $$($(1)_DIR)/floorplan/flow.log | tail -20; exit 1; }
	@$$(call committed_sdc,$(1),2_1_floorplan.sdc 2_floorplan.sdc)
	$$(call $(1)_export,$$@,$$($(1)_DIR)/floorplan)

# global placement and scan stitching
$$(eval $$(call stamp_rule,$$($(1)_DIR)/stamps/global_place,$$($(1)_RESULTS)/2_floorplan.odb \
  $$($(1)_RESULTS)/2_floorplan.sdc $$($(1)_PLACE_HOOKS) $$($(1)_BUILT_VIEWS),$$(call section,$$($(1)_CONFIG),Placement)))

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_DIR)/stamps/global_place
	@echo "== $(1): global placement"
	mkdir -p $$($(1)_DIR)/global_place
	@$$($(1)_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $$($(1)_DIR)/global_place/flow.log 2>&1 || \
	  { grep -E 'ERROR|Error' $$($(1)_DIR)/global_place/flow.log | tail -20; exit 1; }
	grep -E 'FLW-090|GPL-1019' $$($(1)_DIR)/global_place/flow.log
	$$(call $(1)_export,$$@,$$($(1)_DIR)/global_place)
	@$$(call $(1)_timing,3_3_place_gp,2_floorplan.sdc,$$($(1)_DIR)/global_place/timing.txt)

# repair and legal placement
$$(eval $$(call stamp_rule,$$($(1)_DIR)/stamps/place,$$($(1)_RESULTS)/3_3_place_gp.odb \
  $$($(1)_RESULTS)/2_floorplan.sdc flow/place_repair.tcl $$($(1)_BUILT_VIEWS),$$(call section,$$($(1)_CONFIG),Placement)))

$$($(1)_RESULTS)/3_place.odb: $$($(1)_DIR)/stamps/place
	@echo "== $(1): repair and detailed placement"
	mkdir -p $$($(1)_DIR)/place
	@$$($(1)_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc > $$($(1)_DIR)/place/flow.log 2>&1 || \
	  { grep -E 'ERROR|Error' $$($(1)_DIR)/place/flow.log | tail -20; exit 1; }
	grep -E 'FLW-0012|Design area' $$($(1)_DIR)/place/flow.log | tail -2
	@$$(call committed_sdc,$(1),3_place.sdc)
	$$(call $(1)_export,$$@,$$($(1)_DIR)/place)
	@$$(call $(1)_timing,3_place,3_place.sdc,$$($(1)_DIR)/place/timing.txt)

$$($(1)_RESULTS)/3_place.sdc: $$($(1)_RESULTS)/3_place.odb
$$($(1)_RESULTS)/4_cts.sdc: $$($(1)_RESULTS)/4_cts.odb
$$($(1)_RESULTS)/5_1_grt.sdc: $$($(1)_RESULTS)/5_1_grt.odb
$$($(1)_RESULTS)/5_route.sdc: $$($(1)_RESULTS)/5_route.odb

# clock tree and hold repair
$$(eval $$(call stamp_rule,$$($(1)_DIR)/stamps/cts,$$($(1)_RESULTS)/3_place.odb \
  $$($(1)_RESULTS)/3_place.sdc $$($(1)_CTS_HOOKS) $$($(1)_BUILT_VIEWS),$$(call section,$$($(1)_CONFIG),Clock tree and repair)))

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_DIR)/stamps/cts
	@echo "== $(1): clock tree"
	mkdir -p $$($(1)_DIR)/cts
	@$$($(1)_orfs) do-cts > $$($(1)_DIR)/cts/flow.log 2>&1 || \
	  { grep -E 'ERROR|Error' $$($(1)_DIR)/cts/flow.log | tail -20; exit 1; }
	@$$(call committed_sdc,$(1),4_1_cts.sdc 4_cts.sdc,built)
	$$(call $(1)_export,$$@,$$($(1)_DIR)/cts)
	@$$(call $(1)_timing,4_cts,4_cts.sdc,$$($(1)_DIR)/cts/timing.txt)

# global route with repair
$$(eval $$(call stamp_rule,$$($(1)_DIR)/stamps/global_route,$$($(1)_RESULTS)/4_cts.odb \
  $$($(1)_RESULTS)/4_cts.sdc $$($(1)_ROUTE_HOOKS) $$($(1)_BUILT_VIEWS),$$(call section,$$($(1)_CONFIG),Routing)))

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_DIR)/stamps/global_route
	@echo "== $(1): global route"
	mkdir -p $$($(1)_DIR)/global_route
	@$$($(1)_orfs) do-5_1_grt > $$($(1)_DIR)/global_route/flow.log 2>&1 || \
	  { grep -E 'ERROR|Error' $$($(1)_DIR)/global_route/flow.log | tail -20; exit 1; }
	grep -E 'GRT-0096|Total wire|overflow' $$($(1)_DIR)/global_route/flow.log | tail -4
	@$$(call committed_sdc,$(1),5_1_grt.sdc,built)
	@TIMING_PARASITICS=global_route $$(call $(1)_timing,5_1_grt,5_1_grt.sdc,$$($(1)_DIR)/global_route/timing.txt)

# detailed route
$$(eval $$(call stamp_rule,$$($(1)_DIR)/stamps/route,$$($(1)_RESULTS)/5_1_grt.odb \
  $$($(1)_RESULTS)/5_1_grt.sdc $$($(1)_DETAIL_ROUTE_SCRIPT) $$(if $$($(1)_DETAIL_ROUTE_SCRIPT),flow/eco.tcl flow/extract.tcl $$(wildcard flow/$(1)/clock_balance_routed.tcl flow/$(1)/partition_balance.tcl flow/$(1)/gate_trim_routed.tcl)) $$($(1)_BUILT_VIEWS),\
  $$(call section,$$($(1)_CONFIG),Routing)))

$$($(1)_RESULTS)/5_route.odb: $$($(1)_DIR)/stamps/route
	@echo "== $(1): detailed route"
	mkdir -p $$($(1)_DIR)/route
	@$$(if $$($(1)_DETAIL_ROUTE_SCRIPT),$$($(1)_orfs) run RUN_SCRIPT=$$($(1)_DETAIL_ROUTE_SCRIPT) RUN_LOG_NAME_STEM=5_2_route,$$($(1)_orfs) do-5_2_route) \
	  > $$($(1)_DIR)/route/flow.log 2>&1 || { grep -E 'ERROR|Error' $$($(1)_DIR)/route/flow.log | tail -20; exit 1; }
	@$$($(1)_orfs) do-5_3_fillcell do-5_route do-5_route.sdc >> $$($(1)_DIR)/route/flow.log 2>&1 || \
	  { grep -E 'ERROR|Error' $$($(1)_DIR)/route/flow.log | tail -20; exit 1; }
	grep -E 'DRT-0199|violations' $$($(1)_DIR)/route/flow.log | tail -3
	@$$(call committed_sdc,$(1),5_route.sdc,built)
	@TIMING_PARASITICS=extracted $$(call $(1)_timing,5_route,5_route.sdc,$$($(1)_DIR)/route/timing.txt)

# final database, netlist and GDS
$$(eval $$(call stamp_rule,$$($(1)_DIR)/stamps/final,$$($(1)_RESULTS)/5_route.odb \
  $$($(1)_RESULTS)/5_route.sdc $$($(1)_FINAL_HOOKS),$$(call section,$$($(1)_CONFIG),Finishing)))

$$($(1)_DIR)/final/$(1).gds: $$($(1)_DIR)/stamps/final
	@echo "== $(1): final report and GDS"
	mkdir -p $$($(1)_DIR)/final
	@$$(if $$($(1)_FINAL_SCRIPT),$$($(1)_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc && \
	  $$($(1)_orfs) run RUN_SCRIPT=$$($(1)_FINAL_SCRIPT) RUN_LOG_NAME_STEM=6_report,$$($(1)_orfs) do-finish) \
	  > $$($(1)_DIR)/final/flow.log 2>&1 || { grep -E 'ERROR|Error' $$($(1)_DIR)/final/flow.log | tail -20; exit 1; }
	@$$($(1)_orfs) do-gds >> $$($(1)_DIR)/final/flow.log 2>&1 || \
	  { grep -E 'ERROR|Error' $$($(1)_DIR)/final/flow.log | tail -20; exit 1; }
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_DIR)/final/$(1).def
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_DIR)/final/$(1).v
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_DIR)/final/$(1).sdc
	rm -f $$($(1)_DIR)/final/$(1).spef
	cp $$($(1)_RESULTS)/6_final.gds $$@

# Parasitics of the final layout for flat timing and the hand-off. They are
# extracted from the DEF by OpenROAD, as the sign-off command extracts them:
# the layout tool's own extraction of the same routes gave a resident-row
# macro's output net 4.37 fF against 3.87 fF, and flat timing then missed a
# read path that sign-off passes.
$$($(1)_DIR)/final/$(1).spef: $$($(1)_DIR)/final/$(1).gds flow/extract.tcl
	EXTRACT_DEF=$$($(1)_DIR)/final/$(1).def EXTRACT_LEFS="$$(SYNTH_LEF_FILES) $$($(1)_MACRO_LEFS)" \
	  EXTRACT_RULES=$$(ASAP7)/rcx_patterns.rules EXTRACT_VIA_RC=$$(ASAP7)/setRC.tcl EXTRACT_SPEF=$$@ \
	  $$(OPENROAD) -exit -no_init -threads $$(FLOW_THREADS) flow/extract.tcl > $$($(1)_DIR)/final/extract.log 2>&1 || \
	  { tail -20 $$($(1)_DIR)/final/extract.log; rm -f $$@; exit 1; }

.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-image $(1)-check-floorplan $(1)-early $(1)-class-timing
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-final $(1)-final-image $(1)-congestion-image
$(1)-synth: $$($(1)_NETLIST)
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-global-place: $$($(1)_RESULTS)/3_3_place_gp.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-global-route: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$($(1)_DIR)/final/$(1).gds $$($(1)_DIR)/final/$(1).spef

$(1)-image: $(1)-place
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=$$($(1)_IMAGE_WIDTH) IMAGE_LEFS="$$(SYNTH_LEF_FILES) $$($(1)_MACRO_LEFS)" \
	  IMAGE_DEF=$$($(1)_DIR)/place/$(1).def IMAGE_PNG=$$($(1)_DIR)/place/$(1)_full.png \
	  $$(OPENROAD) -exit -no_init flow/layout_image.tcl > $$($(1)_DIR)/place/image.log 2>&1
	convert $$($(1)_DIR)/place/$(1)_full.png -resize 1200x -colors 64 $$($(1)_DIR)/place/$(1).png
	@echo "picture in $$($(1)_DIR)/place/$(1).png"

$(1)-final-image: $(1)-final
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=$$($(1)_IMAGE_WIDTH) IMAGE_LEFS="$$(SYNTH_LEF_FILES) $$($(1)_MACRO_LEFS)" \
	  IMAGE_DEF=$$($(1)_DIR)/final/$(1).def IMAGE_PNG=$$($(1)_DIR)/final/$(1)_full.png \
	  $$(OPENROAD) -exit -no_init flow/layout_image.tcl > $$($(1)_DIR)/final/image.log 2>&1
	convert $$($(1)_DIR)/final/$(1)_full.png -resize 1200x -colors 64 $$($(1)_DIR)/final/$(1).png
	@echo "picture in $$($(1)_DIR)/final/$(1).png"

# Overflow of the global route over the blocks and macros of the clock-tree
# stage, which global routing does not move.
$(1)-congestion-image: $(1)-global-route
	$$(PYTHON_EXE) flow/congestion_map.py --report $$($(1)_DIR)/orfs/reports/asap7/$(1)/base/congestion.rpt \
	  --def $$($(1)_DIR)/cts/$(1).def $$(if $$($(1)_KEEP_OUT),--keep-out $$($(1)_KEEP_OUT)) \
	  --png $$($(1)_DIR)/global_route/$(1)_congestion.png

$(1)-check-floorplan: $(1)-place
	CHECK_LEVEL=$(1) CHECK_STAGE=place CHECK_DEF=$$($(1)_DIR)/place/$(1).def CHECK_LEFS="$$(SYNTH_LEF_FILES) $$($(1)_MACRO_LEFS)" \
	  $$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Setup and hold by path class of a saved stage, such as
# make gdm_top-class-timing CLASS_STAGE=5_1_grt
$(1)-class-timing:
	$$($(1)_orfs) run RUN_SCRIPT=flow/class_timing.tcl RUN_LOG_NAME_STEM=class_timing \
	  TIMING_STAGE=$$(CLASS_STAGE) TIMING_SDC=$$(CLASS_STAGE).sdc TIMING_PARASITICS=$$(class_parasitics_$$(CLASS_STAGE)) \
	  CLASS_SLACK_PS=$$(CLASS_SLACK_PS) CLASS_REPORT=$$($(1)_DIR)/class_timing_$$(CLASS_STAGE).txt \
	  > $$($(1)_DIR)/class_timing_$$(CLASS_STAGE).log 2>&1 || { tail -20 $$($(1)_DIR)/class_timing_$$(CLASS_STAGE).log; exit 1; }
	cat $$($(1)_DIR)/class_timing_$$(CLASS_STAGE).txt

$(1)-early: $(1)-place
	signoff run $$(call signoff_config,$(1)) --early $$($(1)_DIR)/place/$(1).def
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ---------------------------------------------------------------------------
# Partition views for the top
# ---------------------------------------------------------------------------
# The top is built on the routed partition's views. A placed partition's
# views (VIEW_STAGE=3_place) let the top's placement start early.
VIEW_STAGE ?= 6_final
view_source_3_place = $(gdm_channel_RESULTS)/3_place.odb
view_source_6_final = $(gdm_channel_DIR)/final/gdm_channel.gds

$(gdm_top_VIEWS)/gdm_channel.lef: $(view_source_$(VIEW_STAGE)) flow/write_partition_views.tcl $(gdm_channel_SDC)
	mkdir -p $(@D)
	for corner in slow typical fast; do \
	  $(gdm_channel_orfs) run RUN_SCRIPT=flow/write_partition_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(@D) GDM_VIEW_SESSION=1 > $(@D)/views_$$corner.log 2>&1; \
	  test -s $(@D)/gdm_channel_$$corner.lib || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done

$(foreach corner,slow typical fast,$(gdm_top_VIEWS)/gdm_channel_$(corner).lib): $(gdm_top_VIEWS)/gdm_channel.lef

.PHONY: gdm_channel-views
gdm_channel-views: $(gdm_top_VIEWS)/gdm_channel.lef

# ---------------------------------------------------------------------------
# CI: partition through global placement, proof and early sign-off
# ---------------------------------------------------------------------------
.PHONY: ci-flow ci-layout-checks ci-equivalence ci-early ci-check-floorplan check-floorplan-bad

ci-flow: ci-layout-checks ci-equivalence ci-early ci-early-20g ci-grade-designs ci-check-floorplan check-floorplan-bad

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# open supplies, in each mode.
ci-layout-checks: gdm_channel-global-place
	rm -f $(gdm_channel_DIR)/global_place/checks_*.txt
	for sdc in $(gdm_channel_SDC_FUNC) constraints/gdm_channel.shift.sdc; do \
	  mode=$$(basename $$sdc .sdc); \
	  $(gdm_channel_orfs) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	    CI_STAGE=3_3_place_gp CI_SDC=$$sdc CI_REPORT=$(gdm_channel_DIR)/global_place/checks_$$mode.txt \
	    > $(gdm_channel_DIR)/global_place/checks_$$mode.log 2>&1; \
	  cat $(gdm_channel_DIR)/global_place/checks_$$mode.txt || exit 1; \
	  grep -q '^RESULT PASS' $(gdm_channel_DIR)/global_place/checks_$$mode.txt || exit 1; \
	done

ci-equivalence: gdm_channel-global-place
	$(call run_equivalence,gdm_channel,$(gdm_channel_DIR)/global_place/gdm_channel.v,$(gdm_channel_DIR)/equivalence)

# Both levels run, and the target fails if either does.
ci-early: gdm_channel-global-place gdm_top-synth
	status=0; \
	signoff run $(call signoff_config,gdm_channel) --early $(gdm_channel_DIR)/global_place/gdm_channel.def || status=1; \
	signoff run $(call signoff_config,gdm_top) --early $(gdm_top_NETLIST) || status=1; \
	exit $$status

# The 20 Gb/s levels, each in its own build folder, after the 18 Gb/s ones
# so that the two flows do not share the cores.
.PHONY: ci-early-20g ci-grade-designs
ci-early-20g: ci-early
	$(MAKE) --no-print-directory GRADE=20g ci-early

ci-grade-designs:
	$(PYTHON_EXE) scripts/grade_designs.py --check

# Listed misses of the floorplan check, as stage:item. The partition of
# release 2.1 starts at 57% against the 54% of the Ohio-GDM Specification,
# section 5.1, since the lookup of chased commits added cells and the outline
# was kept. A listed item must fail and is reported as a miss. Any other
# failing item, or a listed item that passes, fails the goal.
FLOORPLAN_MISSES := floorplan:utilization

ci-check-floorplan: gdm_channel-global-place
	status=0; \
	for stage in floorplan global_place; do \
	  log=$(gdm_channel_DIR)/$$stage/floorplan_check.log; \
	  CHECK_LEVEL=gdm_channel CHECK_STAGE=$$stage CHECK_DEF=$(gdm_channel_DIR)/$$stage/gdm_channel.def \
	    CHECK_LEFS="$(SYNTH_LEF_FILES) $(gdm_channel_MACRO_LEFS)" \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $$log 2>&1; \
	  cat $$log; \
	  grep -q '^RESULT ' $$log || { echo "FAIL floorplan check at $$stage: no result"; status=1; }; \
	  listed=$$(for miss in $(FLOORPLAN_MISSES); do \
	    case $$miss in $$stage:*) echo $${miss#*:};; esac; done); \
	  for item in $$(grep '^FAIL ' $$log | awk '{print $$2}'); do \
	    if echo "$$listed" | grep -qx "$$item"; then \
	      echo "MISS floorplan check at $$stage: $$item, a listed miss"; \
	    else \
	      echo "FAIL floorplan check at $$stage: $$item"; status=1; \
	    fi; \
	  done; \
	  for item in $$listed; do \
	    grep -q "^FAIL $$item " $$log || { echo "FAIL floorplan check at $$stage: listed miss $$item passes, take it off the list"; status=1; }; \
	  done; \
	done; \
	exit $$status

# A layout with a turned staging macro and a pin on the wrong side must fail
# the floorplan check. $(1) stage of the check, $(2) partition DEF, $(3)
# folder for the altered layout and logs, $(4) check that the stage adds
define floorplan_bad
	mkdir -p $(3)
	BAD_IN=$(2) BAD_OUT=$(3)/floorplan_bad.def BAD_LEFS="$(SYNTH_LEF_FILES) $(gdm_channel_MACRO_LEFS)" \
	  $(OPENROAD) -exit -no_init tests/cases/floorplan_bad.tcl > $(3)/floorplan_bad.log 2>&1
	if CHECK_LEVEL=gdm_channel CHECK_STAGE=$(1) CHECK_DEF=$(3)/floorplan_bad.def \
	     CHECK_LEFS="$(SYNTH_LEF_FILES) $(gdm_channel_MACRO_LEFS)" \
	     $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(3)/floorplan_bad_check.log 2>&1; then \
	  echo "FAIL: the floorplan check passed the altered layout at $(1)"; exit 1; \
	fi
	grep '^FAIL' $(3)/floorplan_bad_check.log
	grep -q '^FAIL pins_north' $(3)/floorplan_bad_check.log
	grep -q '^FAIL staging_macros' $(3)/floorplan_bad_check.log
	$(if $(4),grep -q '^FAIL $(4)' $(3)/floorplan_bad_check.log)
	@echo "PASS: the altered layout was refused at $(1) for its pin, its macro$(if $(4), and $(4))"
endef

check-floorplan-bad: gdm_channel-global-place
	$(call floorplan_bad,global_place,$(gdm_channel_DIR)/global_place/gdm_channel.def,$(gdm_channel_DIR)/global_place)
