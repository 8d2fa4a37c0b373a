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

# Budget set 2 (specification, section 7.2.1). Set 1 stands in the comment
# above each pair that changed.

# Ingress: 360 ps at the top's west ports, port buffer, wire and the flat
# launch reference on top. Set 1: input [-0.030, 0.390], output [0.0, 0.445].
[[timing.port]]
name      = "ing_*"
modes     = ["func"]
input_ns  = [-0.048, 0.412]
output_ns = [-0.029, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Egress: 405 ps at the top's east ports, port buffer and wire on top.
# Set 1: input [-0.030, 0.435], output [0.0, 0.490].
[[timing.port]]
name      = "egr_*"
modes     = ["func"]
input_ns  = [-0.030, 0.448]
output_ns = [-0.010, 0.490]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan: the top's route to the west end of the band, with the top's scan ports
# at the mean. Set 1: input [-0.030, 0.400], output [0.0, 0.455].
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [-0.030, 0.470]
output_ns = [0.0, 0.507]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Band and reset: the top's share of the cycle to the channel register.
# Set 1: output [0.0, 0.455].
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.030, 0.400]
output_ns = [-0.038, 0.459]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan shift: tester budget plus the top's scan route.
# Set 1: input [-0.030, 4.3], output [0.0, 4.3].
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [-0.030, 4.561]
output_ns = [0.0, 4.598]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Functional ports in shift: tester budget plus the top's buffer and wire to an
# outer slice, with the hold windows of functional mode. Set 1: input
# [-0.030, 4.3], output [0.0, 4.3] for every port.
[[timing.port]]
name      = "ing_*"
modes     = ["shift"]
input_ns  = [-0.048, 4.3]
output_ns = [-0.029, 4.3]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "egr_*"
modes     = ["shift"]
input_ns  = [-0.030, 4.3]
output_ns = [-0.010, 4.3]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [-0.030, 4.3]
output_ns = [-0.038, 4.3]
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
