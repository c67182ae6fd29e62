# Router settings of the top's repair stages

# Pad only the ends that miss the hold margin
# By default laypnr's hold repair also pads ends that meet the margin, and what it laid against
# the global routes' estimate, which puts the core tree 43 to 55 ps later at FF than
# extraction does, stayed on the routed top.
set hold_repair_options {-hold_missed_only}

# Leave laypnr's noise cures off from the global routes on
# They buffer nets that switching neighbours may disturb. At the global routes of release 1.2
# they added 5,253 buffers to 5,056 nets inside the hub, none near its slew limit. Repair now
# counts crosstalk's delay (aim_at_crosstalk), and the reset trees and clock nets are spaced
# at twice the rule, so the cures are left off while make crosstalk finds every mode met with
# neighbours switching. On the trial top before release 2.1 that left setup +33.2 ps at SS
# and hold +9.1 ps at FF in func mode, and scan hold +5.1 ps at FF. With the cures on, a
# trial took 4,506 more buffers at the global routes and kept the same hold margins, with
# setup at +29.9 ps.
proc quiet_noise_cures {} {
  set_signoff_parts -noise_cures 0
}

# Repair against laypnr's timing with switching neighbours
# Its aim at coupling 2 slows late edges and hastens early ones by the nets around them whose
# timing windows meet. Every other part of the aim stays off (the layout parts, tight blocks,
# fences and fitted terms), so that repair sees sign-off's timing plus crosstalk alone. With
# the layout parts on as well, a trial top took 1,400 more repair cells and its clock skew
# over both levels rose by 3.3 ps, for no better crosstalk margin.
proc aim_at_crosstalk {} {
  set_signoff_aim -coupling 2
  set_signoff_parts -layout 0 -tight_blocks 0 -timecheck_fences 0 -fitted_terms 0 -follow_tree 0 -crosstalk_terms 1
}
