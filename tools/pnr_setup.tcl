# Router settings of the later stages

# laypnr buffers resets and block inputs against crosstalk, which no limit of the design asks for
set_signoff_parts -noise_cures 0

# laypnr picks delay cells for hold repair only when they are reserved for it
if {[info exists ::env(CTS_HOLD_CELLS)]} {
    set_hold_only $::env(CTS_HOLD_CELLS)
}

# let setup repair close the paths within reach where one bounded crossing misses by far, which laypnr's repair
# otherwise takes as the measure of the whole clock
set_opt_config -close_reachable 1
