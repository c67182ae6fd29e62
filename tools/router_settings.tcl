# Router settings of the top's repair stages

# Pad only the ends that miss the hold margin
# By default laypnr's hold repair also pads ends that meet the margin, and what it laid against
# the global routes' estimate, which puts the core tree 43 to 55 ps later at FF than
# extraction does, stayed on the routed top.
set hold_repair_options {-hold_missed_only}

# Leave laypnr's noise cures off from the global routes on
# They buffer nets that switching neighbours may disturb, which no limit of the specification
# asks for and sign-off's timing does not count. At the global routes of release 1.2 they
# added 5,253 buffers to 5,056 nets inside the hub, none near its slew limit.
proc quiet_noise_cures {} {
  set_signoff_parts -noise_cures 0
}
