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

# The core, 3700 sites by 761 rows, stands back from the die edge so that
# the rails end short of it and make no M1 or M2 supply pins.
export DIE_AREA  = 0 0 201.96 206.55
export CORE_AREA = 1.08 0.54 200.88 206.01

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
