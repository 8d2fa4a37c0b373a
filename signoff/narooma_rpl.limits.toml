# ------------------------------------------------------------------------------
# narooma_rpl.limits.toml
# Top level limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 60000                  # twice the 30,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.5              # top share of the 3% per rail

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.901
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "ctrl_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Block I/O budgets
# ------------------------------------------------------------------------------

# Ingress from the classifier, abutting
[[timing.port]]
name      = "ing_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Egress to host DMA, across a channel
[[timing.port]]
name      = "egr_*"
modes     = ["func"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Register port on the control clock
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and test ports in functional mode
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Tester budget in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_line_rate_permille"
min    = 1000

[[goal]]
figure = "bench_copy_rate_permille"
min    = 500

[[goal]]
figure = "bench_copy_latency_cycles"
max    = 12

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# Eight slice outlines in two stacks, six channels of 11.88 um, the 48 um band
# and the 6 um port margins at the west and east edges
[[goal]]
figure = "die_area_um2"
max    = 269000
