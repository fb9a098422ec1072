include = ["signoff/fsa.limits.toml", "signoff/fsa_setup.toml"]
design = "build/eco/fsa_eco.json"

[files]
synth = "build/fsa_eco/1_synth.v"
odb = "build/fsa_eco/6_final.odb"
gds = "build/fsa_eco/6_final.gds"

# release 1.1's routed database before fill and decap, which the cone copy starts from
[frozen]
start = "build/fsa/5_3_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
