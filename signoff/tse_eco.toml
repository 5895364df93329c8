include = ["signoff/tse.limits.toml", "signoff/tse.bumps.toml", "signoff/tse.common.toml"]
design = "build/tse_eco/tse.json"

# release 1.1: the patched copy's synthesis, and the 1.0 top changed by
# the functional ECO
[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

[vars]
top_build = "build/tse_eco"

[power]
workload = "+test=workload +cases=build/tse_eco/src/tests/cases +pclk_half_ps=5000"

# The ECO changes the sequencer's logic between its registers and keeps the
# ports, the pins and their order, the outline, the clock tree and every
# other cell where it was.
[frozen]
start = "build/tse/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_cfg_sequencer._1113_", "u_cfg_sequencer._1116_", "u_cfg_sequencer._1152_",
          "u_cfg_sequencer._1153_", "u_cfg_sequencer._1154_", "u_cfg_sequencer._1155_",
          "u_cfg_sequencer._1156_", "u_cfg_sequencer._1157_", "u_cfg_sequencer._1158_"]
reason = "the old next-state logic of the sequencer's state[0], state[3] and core_ack, which the ECO removes once the patched logic drives those registers; the 1.0 synthesis names them"

# The ECO's own bounds, derived from the change in runs/eco_1_1.rst: the 15
# cells of the three new cones and a repair buffer for each changed
# endpoint, the 9 cells of the old cones, no kept cell moved or resized, and
# the change's own 41 nets with those of the cells that abut a new cell.
[[goal]]
figure = "cells_added"
max = 18

[[goal]]
figure = "cells_removed"
max = 9

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
