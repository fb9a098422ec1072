include = ["signoff/fsa.limits.toml", "signoff/fsa_setup.toml"]

# modes at the customer's 1.125 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/fsa_func.sdc"]
vars = { CORE_PERIOD = "888", LANE_PERIOD = "1777" }

[[mode]]
name = "shift"
sdc = ["constraints/fsa_shift.sdc"]
vars = { CORE_PERIOD = "888", LANE_PERIOD = "1777" }
