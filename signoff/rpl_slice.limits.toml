# ------------------------------------------------------------------------------
# rpl_slice.limits.toml
# Slice partition limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 64000                  # twice the 32,000-cell estimate

[limits]
ir_drop_pct = 0.5              # slice share of the 3% per rail

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.901
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Layers and power
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_128x64 = 1.5

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# 263.79 x 106.92 um: 62% starting utilization at 2.5:1 on the first
# synthesis, with the row margins (specification, section 6.1)
[[goal]]
figure = "die_area_um2"
max    = 28205
