[[mode]]
name = "func"
sdc = ["constraints/tse.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse.shift.sdc"]

# Scan ports carry no data in the functional mode, so they keep a nominal
# 100 ps there (the specification budgets them in shift only).
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# hardened partition, four instances, by the routed partition's views
[vars]
views = "build/tse_station/abstract"

[[macro]]
name = "tse_station"
lef = "$views/tse_station.lef"
gds = "build/tse_station/6_final.gds"
lib = { slow = "$views/tse_station_SS.lib", typical = "$views/tse_station_TT.lib", fast = "$views/tse_station_FF.lib" }

# Sign-off adds the specification's figure for each SRAM, so it reads views
# without the kit's internal power.
[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/platform/lib/fakeram7_256x32.power.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/platform/lib/fakeram_256x64.power.lib" }

# resets and the configuration handshake
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both synchronizers, and the tester drives each reset at the scan clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request*", "u_cfg_sequencer.core_ack*", "u_core_reset.rst_n*", "u_apb_reset.rst_n*"]
to = ["u_cfg_bridge.u_request_sync.stage1*", "u_cfg_bridge.u_ack_sync.stage1*", "u_cfg_bridge.u_core_reset_sync.stage1*", "u_cfg_bridge.u_apb_reset_sync.stage1*"]
reason = "request and acknowledge of the four-phase handshake, and each domain's reset state, through the bit_sync instances of cfg_bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.op_*", "u_cfg_sequencer.core_read_data*"]
reason = "command, address and data are held for the whole handshake and copied only after the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the APB protection attributes are not used"

[[allow]]
what = "unread_input"
names = ["xch_w_in[0]", "xch_w_in[1]", "xch_w_in[2]", "xch_w_in[3]",
         "xch_w_in[32]", "xch_w_in[33]", "xch_w_in[34]", "xch_w_in[35]",
         "xch_e_in[0]", "xch_e_in[1]", "xch_e_in[2]", "xch_e_in[3]",
         "xch_e_in[32]", "xch_e_in[33]", "xch_e_in[34]", "xch_e_in[35]"]
reason = "the neighbours' mask fields; cancellation compares valid, sector, mb2_position and quality_code only (specification, Ranking and cancellation)"
