# Layout settings for isopod_rss

export DESIGN_NAME     = isopod_rss
export DESIGN_NICKNAME = isopod_rss
export PLATFORM        = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow
export BUILD_DIR   ?= $(PROJECT_DIR)/build/flow

# Netlist, constraints and libraries
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/isopod_rss_flow.sdc
export LAYOUT_SDC_FILE     = $(SDC_FILE)
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

export MACRO_NAMES      = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# Keep the platform's list, free the rising-edge scan flops, and bar the
# scan-less DFFHQx4. The platform sets this list, so it must be overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

# Floorplan
CORE_UTILIZATION_TARGET        := 0.62
CORE_ASPECT                    := 1.5
MACRO_WIDTH_UM                 := 16.74
MACRO_HEIGHT_UM                := 84.0
NORTH_ROW_MACROS               := 16
export PIN_CHANNEL_UM          := 10.0
export STAGING_CHANNEL_UM      := 14.0
MIDDLE_BAND_UM                 := 60.0
CORE_MARGIN_UM                 := 1.08
GRID_X_UM                      := 1.08
GRID_Y_UM                      := 2.16
SYNTH_AREA_FILE                := $(BUILD_DIR)/reports/synth_area.txt
MACRO_AREA_UM2                 := $(shell awk '$$1 == "macro_area_um2" { print $$2 }' $(SYNTH_AREA_FILE) 2>/dev/null)
CELL_AREA_UM2                  := $(shell awk '$$1 == "cell_area_um2" || $$1 == "scan_area_um2" { sum += $$2 } END { print sum }' $(SYNTH_AREA_FILE) 2>/dev/null)
CORE_AREA_UM2                  := $(shell awk 'BEGIN { print ($(MACRO_AREA_UM2) + $(CELL_AREA_UM2)) / $(CORE_UTILIZATION_TARGET) }')
LEAST_WIDTH_UM                 := $(shell awk 'BEGIN { print $(NORTH_ROW_MACROS) * $(MACRO_WIDTH_UM) + $(NORTH_ROW_MACROS) / 2 * $(PIN_CHANNEL_UM) }')
LEAST_HEIGHT_UM                := $(shell awk 'BEGIN { print 2 * $(MACRO_HEIGHT_UM) + $(MIDDLE_BAND_UM) }')
DERIVED_CORE_WIDTH_UM          := $(shell awk 'BEGIN { w = sqrt($(CORE_AREA_UM2) * $(CORE_ASPECT)); if (w < $(LEAST_WIDTH_UM)) w = $(LEAST_WIDTH_UM); print $(GRID_X_UM) * int(w / $(GRID_X_UM) + 0.999) }')
DERIVED_CORE_HEIGHT_UM         := $(shell awk 'BEGIN { h = $(CORE_AREA_UM2) / $(DERIVED_CORE_WIDTH_UM); if (h < $(LEAST_HEIGHT_UM)) h = $(LEAST_HEIGHT_UM); print $(GRID_Y_UM) * int(h / $(GRID_Y_UM) + 0.999) }')
# The outline is frozen with the RTL (Specification, section Outline): the
# derivation above gave this core from the netlist of the freeze, and later
# netlists keep it. The derived figures stay for comparison only.
CORE_WIDTH_UM                  := 366.12
CORE_HEIGHT_UM                 := 244.08
export DIE_AREA                := 0 0 $(shell awk 'BEGIN { print $(CORE_WIDTH_UM) + 2 * $(CORE_MARGIN_UM), $(CORE_HEIGHT_UM) + 2 * $(CORE_MARGIN_UM) }')
export CORE_AREA               := $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(shell awk 'BEGIN { print $(CORE_WIDTH_UM) + $(CORE_MARGIN_UM), $(CORE_HEIGHT_UM) + $(CORE_MARGIN_UM) }')

export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export SUPPLY_PITCH_UM     = 25.2
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl

# Wire figures for every stage's estimates
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Placement
export PLACE_DENSITY       = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_RESIZE_TCL     = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS         = 16

# Spare cells (Specification, section Spare cells). The floorplan check reads
# these lines too.
export SPARE_DISTANCE_UM   = 40
export SPARE_MARGIN_UM     = 4
export SPARE_LEAST_MODULES = 2
export SPARE_MASTER_SUFFIX = _ASAP7_75t_L
export SPARE_MODULE        = inv:INVx2:2 buf:BUFx2:1 nand2:NAND2x1:2 nor2:NOR2x1:2 ao21:AO21x1:1 oa21:OA21x2:1 ao22:AO22x1:1 xor2:XOR2x1:1 dff:DFFHQNx1:1 tielo:TIELOx1:1
export SPARE_REGIONS       = front:u_rx,u_extract,u_hash,u_indirection,u_dispatch,u_reset_sync staging:u_staging slice0:g_slice[0].u_slice slice1:g_slice[1].u_slice slice2:g_slice[2].u_slice slice3:g_slice[3].u_slice issuer:u_issuer config:u_config,u_events

# Clock tree and repair
export PRE_CTS_TCL         = $(FLOW_SCRIPTS)/clock_tree.tcl
# BUFx16f and BUFx24 let the trunk meet the clock path transition limit
# without the two more levels, and 22 to 37 ps of insertion, that it took
# with BUFx12f the largest (run 23)
export CLOCK_BUFFER_CELLS  = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CLOCK_MAX_SKEW      = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0

# Routing
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export CLOCK_TRUNK_LAYERS  = M6-M7
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_detail_route.tcl

# Finish
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
