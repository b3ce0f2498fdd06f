# ============================================================================
# config.mk : flow settings of the top level
# ============================================================================

export DESIGN_NAME     = gdm_top
export DESIGN_NICKNAME = gdm_top
export PLATFORM        = asap7

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
GDM_BUILD         ?= build/18g
PARTITION_VIEWS    = $(GDM_BUILD)/gdm_channel/views

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PARTITION_VIEWS)/gdm_channel_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PARTITION_VIEWS)/gdm_channel_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PARTITION_VIEWS)/gdm_channel.lef
# The macros ship no layout.
export GDS_ALLOW_EMPTY = fake.*

export SDC_FILE        = constraints/gdm_top.func.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The north margin of 3.35 um holds four rows for the PHY port buffers.
export DIE_AREA        = 0 0 664 217.35
export CORE_AREA       = 1.08 1.08 662.958 216.27
# The pin script places the partitions and macros first, since the PHY
# ports line up with the partitions' pins.
export FOOTPRINT_TCL   = flow/gdm_top/pins.tcl
export POST_FLOORPLAN_TCL = flow/gdm_top/scan_swap.tcl
# Synthesis's buffers come out at the floorplan; placement builds its own.
export REMOVE_ABC_BUFFERS = 1

export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export PDN_TCL         = flow/gdm_top/pdn.tcl
export POST_PDN_TCL    = flow/gdm_top/pdn_ends.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = flow/gdm_top/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# The tree builder builds the whole ck_core tree from the port, balanced
# against the partitions' views. A trunk with branches of equal length to
# the partitions was tried and dropped, because routed it missed the spread
# limit of 100 ps.
export PRE_CTS_TCL       = flow/gdm_top/pre_cts.tcl
# The tree's buffers are SLVT, as in the partition; repair keeps to the
# other flavors (pre_cts.tcl lifts the bar for the tree alone).
export CTS_BUF_LIST      = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = flow/gdm_top/post_cts.tcl
# Hold is repaired 10 ps past its limit, for what flat timing across the
# levels loses against a block timed alone.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT   = 100

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export FASTROUTE_TCL        = flow/gdm_top/fastroute.tcl
# Global routing runs without -allow_congestion. The router was still
# gaining at 30 rounds, so it gets up to 100.
# The detailed router stops after 20 passes, so that a top that does not
# close still reaches GDS and sign-off.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export DETAILED_ROUTE_END_ITERATION = 20
# Misses left on the extracted routes are repaired by the ECO step of the
# top's detailed routing, 5 ps past each limit. A setup margin of 15 ps
# reworked 808 nets, and their new routes took 35 ps from the macro write
# data.
export ECO_SETUP_MARGIN   = 5
export ECO_HOLD_MARGIN    = 5
# Repair rounds, each on a fresh extraction of the routes
export ECO_ROUNDS         = 3
# The partitions' clock pins and the early register clock gates are
# balanced on the routes' first extraction.
export ECO_CLOCK_BALANCE  = flow/gdm_top/clock_balance_routed.tcl
# The cells' slew limit in their Liberty, in ps
export ECO_MAX_TRANSITION = 320
export PRE_GLOBAL_ROUTE_TCL = flow/port_buffers.tcl
# The stock repair at this step buffers every long net; the top repairs only
# failing paths, in its own hook.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/gdm_top/global_route_repair.tcl
export SKIP_REPORT_METRICS  = 1

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the final drop
# analysis; these are the extraction rules' values.
export PRE_FINAL_REPORT_TCL = flow/gdm_top/final.tcl
# The partitions' layout is merged into the top's GDS.
export ADDITIONAL_GDS = $(GDM_BUILD)/gdm_channel/final/gdm_channel.gds
