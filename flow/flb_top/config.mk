# ----------------------------------------------------------------
# config.mk
# Layout settings of the Sealane-FLB top level
# ----------------------------------------------------------------

export DESIGN_NAME     = flb_top
export DESIGN_NICKNAME = flb_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ----------------------------------------------------------------
# Partitions and the event SRAM
# ----------------------------------------------------------------

# Views of the hardened partitions, written by their own runs
FLB_BANK_LEF ?= $(FLB_BUILD)/flb_bank/flb_bank.lef
FLB_LOAD_LEF ?= $(FLB_BUILD)/flb_load/flb_load.lef
FLB_BANK_LIB ?= $(FLB_BUILD)/flb_bank/flb_bank.lib
FLB_LOAD_LIB ?= $(FLB_BUILD)/flb_load/flb_load.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(FLB_BANK_LEF) $(FLB_LOAD_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(FLB_BANK_LIB) $(FLB_LOAD_LIB)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

# Four banks and the load unit in one row between two strips of
# 68 rows, with 20 sites between partitions
export DIE_AREA  = 0 0 651.51 133.92
export CORE_AREA = 0.54 0.54 650.97 133.38

export FLB_STRIP_HEIGHT  = 18.36
export FLB_PARTITION_GAP = 1.08

export MACRO_PLACEMENT_TCL = $(FLB_SCRIPTS)/macro_place_top.tcl
export IO_CONSTRAINTS      = $(FLB_FLOW_DIR)/flb_top/pins.tcl
export PDN_TCL             = $(FLB_SCRIPTS)/pdn_top.tcl

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

export PLACE_DENSITY = 0.40

# Ring flops form chain 4 and never share a chain with core flops
export FLB_SCAN_DOMAINS = clk:0,1,2,3 ring_clk:4
export FLB_ASYNC_PORTS  = rst_n ring_rst_n

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

# M7 is vertical, so east-west top-level wires stay in the strips
export MAX_ROUTING_LAYER = M7
