# ----------------------------------------------------------------
# router_settings.tcl
# laypnr settings for the repairs
# ----------------------------------------------------------------

# Repair after global routing also buffered the top's nets that run over
# the partitions against crosstalk, which no limit asks for: 25,324
# buffers on 20,940 nets, and an overflow of 361 left. Those cures are
# turned off; the setting is kept in the database for the later stages,
# and slew, load and timing repair stay.
set_signoff_parts -noise_cures 0

# Repair after placement rebuilt logic through the top's input buffers, and
# sign-off found 62 ports joined straight to logic. Port buffers are kept.
set_opt_config -keep_port_buffers 1
