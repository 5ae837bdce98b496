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

# Four banks and the load unit in one row between a north strip of 70
# rows for the key unit and a south strip of 130 rows for the rest of
# the top, with 20 sites between partitions and 4 sites spare, since
# each partition is moved onto the routing tracks, which shifts it east
# by 0.036 um.
# With two strips of 70 rows the south strip held 60% of cells under the
# east-west buses of the partitions and did not route.
export DIE_AREA  = 0 0 737.532 153.36
export CORE_AREA = 0.54 0.54 736.992 152.82

export FLB_NORTH_STRIP = 18.90
export FLB_SOUTH_STRIP = 35.10
export FLB_PARTITION_GAP = 1.08
export FLB_WEST_COLUMN   = 0

export MACRO_PLACEMENT_TCL = $(FLB_SCRIPTS)/macro_place_top.tcl
export IO_CONSTRAINTS      = $(FLB_FLOW_DIR)/flb_top/pins.tcl
export FLB_NORTH_PIN_SPAN  = 150
export PDN_TCL             = $(FLB_SCRIPTS)/pdn_top.tcl

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

# The south strip holds all but the key unit, at about 35%
export PLACE_DENSITY = 0.45

# Fences for global placement: the key unit in the north strip, and the
# table control in the middle of the south strip, where every bank's
# results reach it in one cycle and where the insert controller and hit
# merge stay together
export FLB_FENCES = north_strip:north:0:739:u_admit,u_key,u_rst_core \
                    table_control:south:199:539:u_tctl
export POST_GLOBAL_PLACE_TCL = $(FLB_SCRIPTS)/post_global_place_top.tcl

# Ring flops form chain 4 and never share a chain with core flops
export FLB_SCAN_DOMAINS = clk:0,1,2,3 ring_clk:4
export FLB_ASYNC_PORTS  = rst_n ring_rst_n

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

# M7 is vertical, so east-west top-level wires stay in the strips
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLB_FLOW_DIR)/flb_top/grt_pre.tcl

# On the 737 um top the routed scan_en tree reached 0.337 ns at four SE
# pins against 0.32 at SS, although its repair had kept the common 15% in
# hand on global-route estimates. With 25% one repeater input still reached
# 0.343 ns after routing, so the tree keeps 40% here, as after the clock
# tree.
export FLB_SCAN_EN_SLEW_MARGIN = 40

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

export FLB_LATE_DIR = $(FLB_LATE)
export PRE_CTS_TCL  = $(FLB_FLOW_DIR)/flb_top/cts_pre.tcl

# The partitions' abstracts cover their pins, and the gcells at their
# north edges have no capacity, so 100 to 200 tracks of overflow stay
# there whatever the strips hold. The route is accepted with that
# overflow and judged by detailed routing's violations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Detailed routing of the top stops after 24 iterations, and what it has
# not cleared by then stands in the DRC count of its run.
export DETAILED_ROUTE_END_ITERATION = 24
