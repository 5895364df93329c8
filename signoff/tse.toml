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

# The bench allows twelve runs, and release 1.1's bench has twelve. The case
# aimed at frame errors with extrapolations in flight runs beside it here,
# and in make bench.
[[extra_bench]]
top = "tse_tb"
files = ["tb/models/DFFASRHQNx1_ASAP7_75t_R.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_256x32.sv",
         "tb/models/fakeram_256x64.sv", "tb/tse_tb.sv"]
plusargs = ["+test=frame_error_flight +cases=tests/cases"]

# rst_n falling in each cycle of a core-domain read
[[extra_bench]]
top = "tse_read_cut_tb"
files = ["tb/models/DFFASRHQNx1_ASAP7_75t_R.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_256x32.sv",
         "tb/models/fakeram_256x64.sv", "tb/read_cut/tse_read_cut_tb.sv"]
plusargs = ["+seed=1"]

# Release 1.2's own goal, from the specification's sizes: two partition
# widths and the spine by two partition heights and the channel.
[[goal]]
figure = "die_area_um2"
max = 65723
