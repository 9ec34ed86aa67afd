# Bharani-SVD decode_pack partition: sign-off configuration
include = "signoff/decode_pack.limits.toml"
design  = "designs/decode_pack.json"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc  = ["flow/sdc/decode_pack.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/decode_pack.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops at the floorplan, and the chains and their output gates are added after the clock tree"

[[allow]]
what   = "constant_output"
names  = ["offs_tkeep[0]", "offs_tkeep[1]", "offs_tkeep[2]", "offs_tkeep[3]"]
reason = "every offsets beat carries at least one whole int32 offset, so the keep bits of its low word are 1 (interface, offsets stream)"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the common scan interface; decode_pack has no reset bypass or test mux that the test mode selects"

# The flow's deck drops M1 to M3 spacing faults between long edges that end
# at short ones; this deck measures them (items own/drc_short_edges/RULE)
[decks]
own = ["flow/checks/drc_short_edges.drc"]

[files]
synth = "build/flow/decode_pack/results/asap7/decode_pack/base/1_2_yosys.v"
odb   = "build/flow/decode_pack/results/asap7/decode_pack/base/6_final.odb"
gds   = "build/flow/decode_pack/results/asap7/decode_pack/base/6_final.gds"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every partition port is registered inside at both ends; the plan gives
# 600 ps of each cycle to the top-level path outside
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
