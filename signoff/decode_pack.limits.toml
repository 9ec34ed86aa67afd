# Bharani-SVD decode-and-pack partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 60000                 # ceiling; the size check allows 1.5 times this, 90,000
                              # synthesized cells, against the corrected estimate of 76,000

[limits]
ir_drop_pct = 1.0             # share of the 3% per rail; the top holds 2.0%

[routing]
top_layer = "M6"              # partitions route M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
