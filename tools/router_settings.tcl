# ----------------------------------------------------------------
# router_settings.tcl
# laypnr settings for the repairs after the tree
# ----------------------------------------------------------------

# Repair after global routing also buffered the top's nets that run over
# the partitions against crosstalk, which no limit asks for: 25,324
# buffers on 20,940 nets, and an overflow of 361 left. Those cures are
# turned off; the setting is kept in the database for the later stages,
# and slew, load and timing repair stay.
set_signoff_parts -noise_cures 0
