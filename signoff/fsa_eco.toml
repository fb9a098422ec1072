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
except = ["u_deskew/_596_", "u_deskew/_597_", "u_deskew/_598_", "u_deskew/_599_", "u_deskew/_600_", "u_deskew/_620_", "u_deskew/_621_", "u_deskew/_622_",
  "scan_delay_lane13332", "scan_delay_lane23330", "scan_delay_lane33324", "scan_trim_lane03333"]
reason = "u_deskew/_596_ to _622_ are the gates of the old data cones of u_deskew aligned_reg and take[3:0]_reg that drive nothing once those pins move to their new cones, removed by eco/cone.tcl; the four scan_* buffers of the lane clocks' scan branches keep their places and sinks and change only threshold voltage at the same width, chosen again by the release's clock step (make eco, step shift) to balance the lane branches against the core clock after the whole-block route"

# bounds on the change (specification, Release 1.2): the cone plan adds 52 cells and
# removes 8, no start cell moves, the release's hold, clock and setup steps only swap
# threshold voltage at the same width, and the whole-block route reroutes every net
[[goal]]
figure = "cells_added"
max = 52

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 42

[[goal]]
figure = "nets_rerouted"
max = 72207
