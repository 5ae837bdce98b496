# ----------------------------------------------------------------
# grt_pre.tcl
# Top's global routing capacity
# ----------------------------------------------------------------

# Every east-west bus of the top runs in its strips. The flow's 25%
# reserve on each layer left 555 to 69,000 tracks of overflow there, and
# a 10% reserve left only gcells of no capacity at the partitions' north
# edges, where their abstracts cover the pins.
set_global_routing_layer_adjustment M2-M7 0.10

# Repair settings of the router beyond OpenROAD's commands
source $::env(FLB_ROUTER_SETTINGS)
