# ----------------------------------------------------------------
# route.mk
# Clock tree, routing and finishing settings of every level
# ----------------------------------------------------------------

# The stages after placement hash these settings and flow/late/ apart
# from the placement's inputs, so a change here redoes no placement.

FLB_LATE := $(FLB_FLOW_DIR)/late

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

# The tree's own timing repair would read port budgets from before the
# tree; repair runs after it instead, with the constraints read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(FLB_LATE)/cts_pre.tcl
export POST_CTS_TCL = $(FLB_LATE)/cts_post.tcl

# Without a bound the builder and the later repair spend skew on
# timing, and the port registers drifted 36 ps ahead of the mean arrival
# that the port budgets follow. LVT buffers took the bank's insertion
# delay from 366-380 ps to 270-286 ps at the slow corner, which the top
# must match and which the derates scale. Every flag replaces the flow's
# defaults.
export CTS_ARGS = -max_skew 25 -max_slew 50 \
                  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# The flow drops SDC_FILE before the tree's hooks run
export FLB_LAYOUT_SDC := $(SDC_FILE)

# Margins in ps. Hold inside a block reads a few ps worse in flat
# timing than alone, so the partitions keep that much in hand.
export SETUP_SLACK_MARGIN ?= 10
export HOLD_SLACK_MARGIN  ?= 8

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

# The top reads these settings in its own global routing hook
export PRE_GLOBAL_ROUTE_TCL ?= $(FLB_ROUTER_SETTINGS)
export POST_GLOBAL_ROUTE_TCL = $(FLB_LATE)/grt_post.tcl

# SRAMs have no GDS of their own; their LEF stands in the merge
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------

export SKIP_REPORT_METRICS = 1
