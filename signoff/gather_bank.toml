# Bharani-SVD gather_bank partition: sign-off configuration
include = "signoff/gather_bank.limits.toml"
design  = "designs/gather_bank.json"

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc  = ["flow/sdc/gather_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/gather_bank.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops at the floorplan, and the chains and their output gates are added after the clock tree"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the common scan interface; the bank's reset is synchronized outside it and it has no test mux that the test mode selects"

# The flow's deck drops M1 to M3 spacing faults between long edges that end
# at short ones; this deck measures them (items own/drc_short_edges/RULE)
[decks]
own = ["flow/checks/drc_short_edges.drc"]

[files]
synth = "build/flow/gather_bank/results/asap7/gather_bank/base/1_2_yosys.v"
odb   = "build/flow/gather_bank/results/asap7/gather_bank/base/6_final.odb"
gds   = "build/flow/gather_bank/results/asap7/gather_bank/base/6_final.gds"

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
