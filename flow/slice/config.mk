# -----------------------------------------------------------------------------
# config.mk : layout settings of the map slice
# -----------------------------------------------------------------------------

SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SLICE_ROOT := $(abspath $(SLICE_FLOW)/../..)

# =============================================================================
# Design
# =============================================================================

export DESIGN_NAME     = lme_slice
export DESIGN_NICKNAME = lme_slice
export PLATFORM        = asap7
export SDC_FILE        = $(SLICE_ROOT)/constraints/lme_slice_func.sdc

# Synthesis maps to all three thresholds, and the slow corner drives repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# Layout steps time the slow and fast corners together. The macros have
# typical views only, and every corner reads them.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow drops SDC_FILE after synthesis, so the clock tree hook reads it
# under this name.
export SLICE_SDC  = $(SDC_FILE)
export SLICE_ROOT

SLICE_MACROS          := fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The platform assigns its own list later, so this one is an override. It
# holds the cells that the kit update bans, as in synthesis.
override export DONT_USE_CELLS = DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL \
                                 DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* \
                                 INVx1_ASAP7_75t_* INVxp33_ASAP7_75t_* INVxp67_ASAP7_75t_* \
                                 HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_* \
                                 DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# =============================================================================
# Floorplan
# =============================================================================

# The core, 3760 sites by 731 rows, stands back from the die edge so that
# the rails end short of it and make no M1 or M2 supply pins.
export DIE_AREA  = 0 0 205.20 198.45
export CORE_AREA = 1.08 0.54 204.12 197.91

# The floorplan stage repairs timing before any hook of ours has run, so the
# banned cells are barred first.
export PRE_FLOORPLAN_TCL   = $(SLICE_FLOW)/dont_use.tcl
export POST_FLOORPLAN_TCL  = $(SLICE_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/floorplan.tcl
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# =============================================================================
# Placement
# =============================================================================

# Pins go in after the grid, so that they miss its M5 straps.
export PRE_IO_PLACEMENT_TCL  = $(SLICE_FLOW)/pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PLACE_PINS_ARGS       = -exclude left:* -exclude right:* -exclude top:*
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/scan.tcl

# Setup is repaired once after detailed placement, so the placed slack is
# judged as repaired. The report hook runs at the end of that step.
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(SLICE_FLOW)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(SLICE_ROOT)/flow/report_place.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# =============================================================================
# Clock tree
# =============================================================================

# Clock wires are estimated at M5 resistance, where the tree runs, in place
# of the platform's 51 ohm/um.
export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/wire_rc.tcl

export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# The port budgets follow the built tree, so the hook sources the SDC again
# before it repairs setup and hold.
export PRE_CTS_TCL            = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(SLICE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# In ps, as the SDC. Extraction took 6 to 8 ps of hold slack off the global
# route's figure, and flat timing at the top needs some more.
export HOLD_SLACK_MARGIN = 20

# =============================================================================
# Routing and final layout
# =============================================================================

export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(SLICE_FLOW)/route_post.tcl
export POST_FINAL_REPORT_TCL = $(SLICE_FLOW)/final_post.tcl

# Fillers only. Decaps put in after routing can break spacing to the wires.
override export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
