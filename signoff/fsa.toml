include = ["signoff/fsa.limits.toml", "signoff/fsa_setup.toml"]
design = "design.json"

[files]
synth = "build/fsa/1_synth.v"
odb = "build/fsa/6_final.odb"
gds = "build/fsa/6_final.gds"
