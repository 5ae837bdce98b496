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

# Views of the routed partitions, one Liberty file a corner
FLB_BANK_VIEWS ?= $(FLB_BUILD)/flb_bank/views
FLB_LOAD_VIEWS ?= $(FLB_BUILD)/flb_load/views

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(FLB_BANK_VIEWS)/flb_bank.lef $(FLB_LOAD_VIEWS)/flb_load.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FLB_SLOW_LIBS   = $(FLB_BANK_VIEWS)/flb_bank_slow.lib $(FLB_LOAD_VIEWS)/flb_load_slow.lib
export FLB_FAST_LIBS   = $(FLB_BANK_VIEWS)/flb_bank_fast.lib $(FLB_LOAD_VIEWS)/flb_load_fast.lib
export ADDITIONAL_GDS  = $(FLB_BUILD)/flb_bank/final/flb_bank.gds $(FLB_BUILD)/flb_load/final/flb_load.gds

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

# Four banks and the load unit in one row between two strips of
# 70 rows, with 20 sites between partitions and 40 sites spare, since
# each partition is moved onto the routing tracks, which shifts it east
export DIE_AREA  = 0 0 644.436 148.23
export CORE_AREA = 0.54 0.54 643.896 147.69

export FLB_STRIP_HEIGHT  = 18.90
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
