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
