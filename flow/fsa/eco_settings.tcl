# settings of the ECO stage, apart from the stage settings so that a change here reruns only
# the ECO stage and what follows it

# hold margin of the last repair, on the routed database and its extracted parasitics
# the flow's extraction gave sign-off's worst setup and hold (run flow-6f29234), and the margin
# covers the new buffers' nets, which are timed on placement estimates until the next extraction
set eco_hold_margin 3
# setup at SS is raised to the target by threshold-voltage swaps, in ps
# the swaps aim 1 ps above the target, which the port step's clock swaps may then spend
set eco_setup_target 10.0
set eco_setup_aim 1.0
set eco_setup_swap_limit 1000
# the swaps keep hold at SS and FF at or above this floor, in ps
# on the ECO database of run flow-6f29234 a fresh extraction and the shift session read hold
# within 0.1 ps of the functional session, so the floor needs only a small margin
set eco_hold_floor 2.0
