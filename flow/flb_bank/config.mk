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

# 3048 sites by 360 rows of core, 2 rows and 10 sites of margin. The
# SRAM row stands flush with the east core edge and the logic region
# fills the core west of it.
export DIE_AREA  = 0 0 165.672 98.28
export CORE_AREA = 0.54 0.54 165.132 97.74

# Pin-side channel between SRAM columns, 220 sites, and the least
# width of the logic region
export FLB_MACRO_CHANNEL = 11.88

export MACRO_PLACEMENT_TCL = $(FLB_SCRIPTS)/macro_place_bank.tcl
export IO_CONSTRAINTS      = $(FLB_FLOW_DIR)/flb_bank/pins.tcl
export PDN_TCL             = $(FLB_SCRIPTS)/pdn_partition.tcl

# Pins on the north and south edges stay over the logic region and the
# first channel, from the west die edge (um)
export FLB_PIN_SPAN = 62

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

export FLB_UTILIZATION_TARGET = 0.52
export PLACE_DENSITY          = 0.62

# Stepping B puts one spare AO22 on each slot's eviction term (plan,
# section 12). A group of the cells it needs stands beside each term's
# driver, so that the change adds a cell but no detour.
export FLB_B_SPARE_TERMS = u_sweep.g_slot[%].evict_n

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

export MAX_ROUTING_LAYER = M6

# The command inputs now enter over the logic region a few um from
# their registers, so their hold paths carry almost no wire. Repair
# keeps 12 ps of hold there instead of the common 8 ps.
export HOLD_SLACK_MARGIN = 12
