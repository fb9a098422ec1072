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
except = ["u_deskew/_596_", "u_deskew/_597_", "u_deskew/_598_", "u_deskew/_599_", "u_deskew/_600_", "u_deskew/_620_", "u_deskew/_621_", "u_deskew/_622_"]
reason = "the gates of the old data cones of u_deskew aligned_reg and take[3:0]_reg that drive nothing once those pins move to their new cones, removed by eco/cone.tcl"
