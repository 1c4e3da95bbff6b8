# Loja-VAI top level: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 30000                      # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 2.25                 # the top's share of 3% per rail; the partition holds 0.75%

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

# Result port to the register file
[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Rasterizer ports and the rest
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Sustained workload, all 32 attributes live
[[goal]]
figure = "bench_pixel_cycles"
max    = 16.0

[[goal]]
figure = "bench_vertex_cycles"
max    = 32.0

# Outline of a strip about four times as long as it is tall: two flatter
# partition rows of about 251.5 by 46.17 um, the channel, a spine of about
# 33.5 um and the edge bands, about 511.9 by 128.0 um (65,500 um2) at
# 4 to 1; the bound is the same width at 3.8 to 1
[[goal]]
figure = "die_area_um2"
max    = 69000.0
