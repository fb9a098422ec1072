include = ["signoff/fsa_1200.limits.toml", "signoff/fsa_setup.toml"]

# modes at the 1.2 GHz grade, lanes at half the core clock
[[mode]]
name = "func"
sdc = ["constraints/fsa_func.sdc"]
vars = { CORE_PERIOD = "833", LANE_PERIOD = "1666" }

[[mode]]
name = "shift"
sdc = ["constraints/fsa_shift.sdc"]
vars = { CORE_PERIOD = "833", LANE_PERIOD = "1666" }
