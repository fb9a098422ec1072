# settings of the ECO stage, apart from the stage settings so that a change here reruns only
# the ECO stage and what follows it

# hold margin of the last repair, on the routed database and its extracted parasitics
# the flow's extraction gave sign-off's worst setup and hold (run flow-6f29234)
# the repair buffers only endpoints below zero, because each buffer means a detailed route of
# the whole die: with a 3 ps margin in run trial-3f88af3, 25 buffers took 30 minutes for each
# routing iteration and 622 violations were left after the second, and the margins before
# routing are set so that the routed database has little or nothing below zero
set eco_hold_margin 0
# setup at SS is raised to the target by threshold-voltage swaps, in ps
# the swaps aim 1 ps above the target, which the port step's clock swaps may then spend
set eco_setup_target 10.0
set eco_setup_aim 1.0
set eco_setup_swap_limit 1000
# the swaps keep hold at SS and FF at or above this floor, in ps
# on the ECO database of run flow-6f29234 a fresh extraction and the shift session read hold
# within 0.1 ps of the functional session, so the floor needs only a small margin
set eco_hold_floor 2.0
