# Bharani-SVD gather_bank partition, revision B: sign-off configuration
include = "signoff/gather_bank.limits.toml"
design  = "designs/gather_bank.revb.json"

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

# ----------------------------------------------------------------------------
# Bank-level bench
# ----------------------------------------------------------------------------
# The top-level packer lets only about eight strings pass the oldest one, so
# merge streams and withheld return credits are driven at the bank's ports
[[extra_bench]]
top      = "gb_fairness_tb"
files    = ["build/revb/tb/svd_tb_pkg.sv", "build/revb/tb/gb_staging_probe.sv",
            "build/revb/tb/gb_fairness_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# The flow's deck drops M1 to M3 spacing faults between long edges that end
# at short ones; this deck measures them (items own/drc_short_edges/RULE)
[decks]
own = ["flow/checks/drc_short_edges.drc"]

[files]
synth = "build/flow/gather_bank/revb/1_2_yosys.v"
odb   = "build/flow/gather_bank/revb/6_final.odb"
gds   = "build/flow/gather_bank/revb/6_final.gds"

# ----------------------------------------------------------------------------
# Revision B is an ECO on revision A's routed layout
# ----------------------------------------------------------------------------
# The clock tree, the macros, the outer pins and the outline stay as in
# revision A. The new flip-flops join existing clock leaves, so they are the
# only new sinks of the tree.
[frozen]
start  = "build/flow/gather_bank/results/asap7/gather_bank/base/6_final.odb"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_scheduler/age_q*", "u_scheduler/picked_q", "u_scheduler/oldest_q*"]
reason = "revision B adds its flip-flops to existing clock leaves; nothing else of the tree changes"

# At most 300 cells added or moved by the change
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300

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
