include = "signoff/tse_station.limits.toml"
design = "designs/tse_station.json"

[files]
synth = "build/tse_station/1_synth.v"
odb = "build/tse_station/6_final.odb"
gds = "build/tse_station/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_station.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse_station.shift.sdc"]

# 864 ps between registers of two placements: 304 ps inside each partition
# and 256 ps for the top's wire, longest from MB2 to MB3 across the spine.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sign-off adds the specification's figure for each SRAM, so it reads views
# without the kit's internal power.
[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/platform/lib/fakeram7_256x32.power.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/platform/lib/fakeram_256x64.power.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The bench allows twelve runs, and release 1.1's bench has twelve. The case
# aimed at frame errors with extrapolations in flight runs beside it here,
# and in make bench.
[[extra_bench]]
top = "tse_tb"
files = ["rtl/apb_slave.sv", "rtl/bit_sync.sv", "rtl/cfg_bridge.sv", "rtl/cfg_sequencer.sv", "rtl/match_collect.sv",
         "rtl/reset_sync.sv", "rtl/seg_input.sv", "rtl/track_builder.sv", "rtl/track_output.sv", "rtl/track_ranker.sv",
         "rtl/tse.sv", "rtl/wheel_exchange.sv", "tb/models/DFFASRHQNx1_ASAP7_75t_R.sv",
         "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_256x32.sv", "tb/models/fakeram_256x64.sv", "tb/tse_tb.sv"]
plusargs = ["+test=frame_error_flight +cases=tests/cases"]

# Release 1.2's own goals, from the specification's sizes: the cells that
# one window select per partition leaves at synthesis, and the outline at
# 54% of that content.
[[goal]]
figure = "synth_cells"
max = 25869

[[goal]]
figure = "die_area_um2"
max = 13092
