# ----------------------------------------------------------------
# common.mk
# Layout settings shared by every level
# ----------------------------------------------------------------

FLB_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLB_ROOT     ?= $(abspath $(FLB_FLOW_DIR)/..)
FLB_BUILD    ?= $(FLB_ROOT)/build
FLB_SCRIPTS  := $(FLB_FLOW_DIR)/scripts

export PLATFORM = asap7

# ----------------------------------------------------------------
# Inputs from synthesis and constraints
# ----------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(FLB_BUILD)/$(DESIGN_NAME)/synth.v
export SDC_FILE            ?= $(FLB_ROOT)/constraints/$(DESIGN_NAME).sdc

# ----------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------

export ASAP7_USE_VT   ?= RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(FLB_SLOW_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(FLB_FAST_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so
# the list is forced here. DFFHQx4 has no scan twin and must never
# come back through repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

export PLACE_SITE          = asap7sc7p5t
export MACRO_ROWS_HALO_X  ?= 1.08
export MACRO_ROWS_HALO_Y  ?= 0.54

# The same keep-outs for the placement hooks, where the stock flow has
# already dropped the floorplan's variables
export FLB_KEEPOUT_X = $(MACRO_ROWS_HALO_X)
export FLB_KEEPOUT_Y = $(MACRO_ROWS_HALO_Y)
export POST_FLOORPLAN_TCL  = $(FLB_SCRIPTS)/post_floorplan.tcl

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLB_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLB_SCRIPTS)/post_detail_place.tcl

# Repair settings of the router beyond OpenROAD's commands
export PRE_RESIZE_TCL                   = $(FLB_ROUTER_SETTINGS)
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLB_ROUTER_SETTINGS)

# Spare groups: share of the cell area and the largest distance (um)
# from any point of the core. The share carries margin for the growth
# that the tree and repair bring after placement.
export FLB_SPARE_SHARE    ?= 0.018
export FLB_SPARE_DISTANCE ?= 30.0

# Scan chains of each clock, as clock:chain,chain
export FLB_SCAN_DOMAINS ?= clk:0,1,2,3

# Inputs that reach a synchronizer, which must never end a chain
export FLB_ASYNC_PORTS ?=

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
include $(FLB_FLOW_DIR)/route.mk
