include = ["signoff/tse.limits.toml", "signoff/tse.bumps.toml", "signoff/tse.common.toml"]
design = "designs/tse.json"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

[vars]
top_build = "build/tse"

# The workload case runs pclk at 2 ns to keep the bench short, and power
# is judged with the specification's 10 ns.
[power]
workload = "+test=workload +cases=tests/cases +pclk_half_ps=5000"
