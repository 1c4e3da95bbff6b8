# Loja-VAI attribute partition: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 54000                      # twice the partition's estimate of 27,000

[limits]
ir_drop_pct = 0.75                 # the partition's share of 3% per rail; the top holds 2.25%

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Core clock, functional and scan shift
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Macro power for analysis
[power]
macro_mw.fakeram7_256x32   = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# Four 256x32 banks and three 64x64 coefficient buffers
[[goal]]
figure = "macro_area_um2"
min    = 2106.0

# Outline at RTL freeze: 53% utilization gives 226.368 um by 51.300 um
[[goal]]
figure = "die_area_um2"
max    = 11613.0
