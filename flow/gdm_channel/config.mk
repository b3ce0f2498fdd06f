# ============================================================================
# config.mk : flow settings of the channel partition
# ============================================================================

export DESIGN_NAME     = gdm_channel
export DESIGN_NICKNAME = gdm_channel
export PLATFORM        = asap7

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
# The first threshold gives the flip-flops and the clock buffers.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
# Only the partition's typical timing view reads these.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
# The register file ships no layout.
export GDS_ALLOW_EMPTY = fake.*

export SDC_FILE        = constraints/gdm_channel.func.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
export DIE_AREA        = 0 0 156 72
export CORE_AREA       = 1.08 1.08 154.926 70.92
export FOOTPRINT_TCL   = flow/gdm_channel/pins.tcl
export POST_FLOORPLAN_TCL = flow/gdm_channel/scan_swap.tcl
# Synthesis's buffers come out at the floorplan; placement builds its own.
export REMOVE_ABC_BUFFERS = 1

export MACRO_PLACEMENT_TCL = flow/gdm_channel/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export PDN_TCL         = flow/gdm_channel/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY        = 0.62
export POST_GLOBAL_PLACE_TCL = flow/gdm_channel/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
export PRE_CTS_TCL       = flow/pre_cts.tcl
# SLVT tree buffers keep the insertion within the partition's 230 ps, which
# the LVT tree missed by 11 ps at SS once extracted.
export CTS_BUF_LIST      = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = flow/gdm_channel/post_cts.tcl
# Hold is repaired 10 ps past its limit, for what flat timing across the
# levels loses against a block timed alone.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT   = 100

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = flow/port_buffers.tcl
export SKIP_REPORT_METRICS  = 1
# Misses left on the extracted routes are repaired by the ECO step of the
# detailed routing. The tree step's hold margin of 10 ps, repeated here,
# took 715 more hold buffers for 49 ends and the buffers to 8.00% of cell
# area, so the ECO keeps 4 ps.
export DETAILED_ROUTE_END_ITERATION = 64
export ECO_SETUP_MARGIN   = 5
export ECO_HOLD_MARGIN    = 4
# Repair rounds, each on a fresh extraction of the routes
export ECO_ROUNDS         = 3
# The cells' slew limit in their Liberty, in ps
export ECO_MAX_TRANSITION = 320

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------
