# ----------------------------------------------------------------
# config.mk
# Layout settings of the flow-table bank
# ----------------------------------------------------------------

export DESIGN_NAME     = flb_bank
export DESIGN_NICKNAME = flb_bank

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

# 2650 sites by 420 rows of core, 2 rows and 10 sites of margin
export DIE_AREA  = 0 0 144.18 109.35
export CORE_AREA = 0.54 0.54 143.64 108.81

# Pin-side channel of every SRAM column, 220 sites
export FLB_MACRO_CHANNEL = 11.88

export MACRO_PLACEMENT_TCL = $(FLB_SCRIPTS)/macro_place_bank.tcl
export IO_CONSTRAINTS      = $(FLB_FLOW_DIR)/flb_bank/pins.tcl
export PDN_TCL             = $(FLB_SCRIPTS)/pdn_partition.tcl

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

export FLB_UTILIZATION_TARGET = 0.52
export PLACE_DENSITY          = 0.62

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

export MAX_ROUTING_LAYER = M6
