# ----------------------------------------------------------------
# config.mk
# Layout settings of the load unit
# ----------------------------------------------------------------

export DESIGN_NAME     = flb_load
export DESIGN_NICKNAME = flb_load

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

# 1047 sites by 420 rows of core, the bank's height
export DIE_AREA  = 0 0 60.156 109.35
export CORE_AREA = 0.54 0.54 59.616 108.81

export IO_CONSTRAINTS = $(FLB_FLOW_DIR)/flb_load/pins.tcl
export PDN_TCL        = $(FLB_SCRIPTS)/pdn_partition.tcl

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

export FLB_UTILIZATION_TARGET = 0.57
export PLACE_DENSITY          = 0.66

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

export MAX_ROUTING_LAYER = M6
