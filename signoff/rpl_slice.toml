# ------------------------------------------------------------------------------
# rpl_slice.toml
# Slice sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/rpl_slice.limits.toml"
design  = "designs/rpl_slice.json"

[files]
synth = "build/rpl_slice/1_synth.v"
def   = "build/rpl_slice/11_final.def"
gds   = "build/rpl_slice/11_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rpl_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rpl_slice_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, one set for all eight instances
# ------------------------------------------------------------------------------

# Ingress: 360 ps at the top's west ports, port buffer and wire on top. Every
# output is due 55 ps sooner and every input may change 30 ps early, because the
# top's tree reaches the slice registers up to 54 ps after its own mean.
[[timing.port]]
name      = "ing_*"
modes     = ["func"]
input_ns  = [-0.030, 0.390]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Egress: 405 ps at the top's east ports, port buffer and wire on top
[[timing.port]]
name      = "egr_*"
modes     = ["func"]
input_ns  = [-0.030, 0.435]
output_ns = [0.0, 0.490]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Band, reset and test: the top's share of the cycle to the channel register
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.030, 0.400]
output_ns = [0.0, 0.455]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan shift: tester budget plus the top's buffer and wire to an outer slice
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [-0.030, 4.3]
output_ns = [0.0, 4.3]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The views are run-time copies of the kit's without internal power, whose
# generic clock energy would stand beside the specification's estimate in the
# limits' macro_mw. Timing is the kit's. The kit ships no layout of either.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lib   = "build/rpl_slice/views/fakeram_256x128.lib"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib   = "build/rpl_slice/views/fakeram7_128x64.lib"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
