# -----------------------------------------------------------------------------
# config.mk : layout settings of the top level
# -----------------------------------------------------------------------------

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

# =============================================================================
# Design
# =============================================================================

export DESIGN_NAME     = lme_top
export DESIGN_NICKNAME = lme_top
export PLATFORM        = asap7
export SDC_FILE        = $(TOP_ROOT)/constraints/lme_top_func.sdc

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# The slice's abstract and views come from the slice's own flow, and the
# top's make passes their paths.
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_LIB)
export ADDITIONAL_GDS  = $(TOP_SLICE_GDS)
export TOP_SLICE_LIB TOP_SLICE_FAST_LIB

# Layout steps time the slow and fast corners together, each with the slice
# view of its own corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_FAST_LIB)

# The flow drops SDC_FILE after synthesis, so the clock tree hook reads it
# under this name.
export TOP_CONSTRAINTS = $(SDC_FILE)
export TOP_ROOT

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

# The die follows the slice's abstract: three columns with channels of at
# most 12 um, two rows around a spine of 298 rows (80.46 um), and a ring of 56
# sites and 10 rows.
TOP_OUTLINE := $(shell tclsh $(TOP_FLOW)/die_area.tcl $(TOP_SLICE_LEF))

export DIE_AREA  = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))

# M9 pitch of one net, in um. The slice pitch of 216.864 um over 40, on the
# 2 nm grid, puts every slice's supply line midway between a VDD and a VSS
# strap, as the die's centre line (grid and pins).
export TOP_M9_PITCH = 5.422

export PRE_FLOORPLAN_TCL    = $(TOP_FLOW)/dont_use.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/scan_swap.tcl
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# M8 and M9 carry the grid, so signals stop at M7
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# =============================================================================
# Placement
# =============================================================================

export POST_GLOBAL_PLACE_TCL            = $(TOP_FLOW)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/dont_use.tcl

export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# The spine is about a fifth full, so cells are padded to spread dense
# register blocks, which otherwise crowd the tracks at the slice rows.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 4
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# =============================================================================
# Clock tree
# =============================================================================

# Clock wires are estimated on M5 in place of the platform's 51 ohm/um, and
# M8 and M9 get resistance for the grid's drop analysis.
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/wire_rc.tcl

# The register tree keeps its skew within 5% of the period, the sign-off
# bound at port registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
                  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# The slices' spine tree and the balance chain are built after the register
# tree, and the port budgets follow the built tree, so the hook sources the
# SDC again before it repairs setup and hold.
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Input paths into the port registers lost up to 12 ps of hold from the
# global route's estimate to the extracted layout, and flat timing, whose
# mean clock arrival takes in the slices' registers, reads their input
# budgets 4 ps earlier again. The margin is 30 ps.
export HOLD_SLACK_MARGIN      = 30

# Hold repair of the AXI inputs padded the stem of axi_awready, which also
# carries the late enable path of the AW hold registers, down to 19 ps of
# setup. With a setup margin the padding goes on the branches to the short
# paths' registers instead.
export SETUP_SLACK_MARGIN     = 40

# =============================================================================
# Routing
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl

# Fillers only. Decaps put in after routing can break spacing to the wires,
# and the platform adds them to its own list, so this one is an override.
override export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
