# pcon flow settings

PCON_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PCON_FLOW := $(PCON_ROOT)/flow/scripts

export DESIGN_NAME     = pcon
export DESIGN_NICKNAME = pcon
export PLATFORM        = asap7

# Design sources
export VERILOG_FILES ?= $(sort $(wildcard $(PCON_ROOT)/rtl/*.sv))
export SDC_FILE      ?= $(PCON_ROOT)/constraints/pcon_func.sdc
export PCON_SDC      := $(SDC_FILE)

# SRAM macros
PCON_MACROS = fakeram_256x128 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(PCON_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PCON_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries and corners
# LVT comes first, so flops, clock buffers and ties are LVT, and repair may reach for SLVT.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must come out as DFFHQN or DFFLQN.
# The platform assigns this list after the design settings, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# Synthesis
export SYNTH_SCRIPT            = $(PCON_FLOW)/synth.tcl
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 889
export PCON_GATE_MIN_FLOPS     = 8

# Floorplan
# The core is 4680 sites by 520 rows (252.72 um by 140.4 um, 1.8 to 1, 35,482 um2). It is sized from the cell area
# measured at global route in the trial without scan chains (18,223 um2 with taps, macros and the tree's and repair's
# buffers), plus the scan chains' 70 um2 at placement and an allowance of 160 um2 for their hold repair, so that the
# routed layout lands at 52% utilization (standard cells, taps and macros over the core area).
export DIE_AREA            = 0 0 257.04 144.72
export CORE_AREA           = 2.16 2.16 254.88 142.56
export POST_FLOORPLAN_TCL    = $(PCON_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL   = $(PCON_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export PDN_TCL               = $(PCON_FLOW)/pdn.tcl
export LAYER_PARASITICS_FILE = $(PCON_FLOW)/rc.tcl

# Placement
# Chains are stitched on the placement without pins, so that pin placement, the timed placement and its checks all
# see them, and port buffering covers the scan ports.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PCON_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL  = $(PCON_FLOW)/pins.tcl
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(PCON_FLOW)/placement_checks.tcl
export POST_DETAIL_PLACE_TCL = $(PCON_FLOW)/place_repair.tcl

# Timing repair
# Slew and load are repaired with a fifth in hand, because nets estimated just under the slew limit at global route
# ended over it once routed.
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# Clock tree
# The stock repair after the tree is skipped, because the hook repairs against the SDC read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PCON_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(PCON_FLOW)/cts.tcl
# Delay chain buffers within this reach of the tree buffer they drive are made BUFx2 (um)
export PCON_CHAIN_REACH       = 10
# Power recovery after the tree's repair: percent of paths with slack, and the setup margin kept (ps); the route and
# the ECO keep the margin (run leak-2)
export PCON_RECOVER_POWER     ?= 100
export PCON_RECOVER_MARGIN    ?= 20
# Scan chains reordered by clock leaf after the tree (1) or kept in their placement order (0)
export PCON_SCAN_REORDER      ?= 1
# CTS_ARGS replaces CTS_BUF_LIST and the other tree settings. The tree builder's dummy loads are left out, since the
# hook balances the branches after the tree. The tree gets no double-spacing rule: the ECO cannot route against kept
# wires under it, and without it the tree's nets gain 42% of capacitance, which sign-off's extraction and limits
# judge (run ndr-2).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -dont_use_dummy_load \
                                -apply_ndr none

# Routing
# Signals keep to M2 to M7, where the floorplan's obstructions already hold a third of the M7 tracks for the chip.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL   = $(PCON_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PCON_FLOW)/route_report.tcl

# Repeatable runs
export OR_SEED = 42
