# ------------------------------------------------------------------------------
# narooma_rpl.toml
# Top level sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/narooma_rpl.limits.toml"
design  = "designs/narooma_rpl.json"

[files]
synth = "build/narooma_rpl/1_synth.v"
def   = "build/narooma_rpl/3_place.def"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/narooma_rpl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/narooma_rpl_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Abstract and timing views of the placed slice, one session per corner
[[macro]]
name = "rpl_slice"
lef  = "build/narooma_rpl/views/rpl_slice.lef"
lib  = { SS = "build/narooma_rpl/views/rpl_slice_SS.lib", TT = "build/narooma_rpl/views/rpl_slice_TT.lib", FF = "build/narooma_rpl/views/rpl_slice_FF.lib" }

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# Scan ports carry no functional data; a nominal budget on their chain's
# clock keeps them constrained in functional mode.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
