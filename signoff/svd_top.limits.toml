# Bharani-SVD top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 22000                 # ceiling, twice the planned 11,000 own cells

[limits]
ir_drop_pct = 2.0             # share of the 3% per rail; each partition holds 1.0%

[routing]
top_layer = "M7"              # M8 and M9 carry power only
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0            # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "view_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "data_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "offs_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# two views a cycle for inline strings
[[goal]]
figure = "bench_inline_views_per_kcycle"
min = 2000

# 32 output bytes a cycle for long strings spread across banks
[[goal]]
figure = "bench_long_bytes_per_kcycle"
min = 32000

# outline from RTL freeze on: the partitions at their utilization targets
# (about 71,000 um2 of partition outlines), the top's own logic, channels of
# at most 12 um and an aspect of about 3:2
[[goal]]
figure = "die_area_um2"
max = 115000
