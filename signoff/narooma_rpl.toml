# ------------------------------------------------------------------------------
# narooma_rpl.toml
# Top level sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/narooma_rpl.limits.toml"
design  = "designs/narooma_rpl.json"

[files]
synth = "build/narooma_rpl/1_synth.v"
def   = "build/narooma_rpl/8_eco.def"
gds   = "build/narooma_rpl/8_eco.gds"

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

# Abstract and timing views of the slice, one session per corner
[[macro]]
name = "rpl_slice"
lef  = "build/narooma_rpl/views/rpl_slice.lef"
gds  = "build/rpl_slice/11_final.gds"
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
# Clock domain crossings
# ------------------------------------------------------------------------------

# Each reset asserts its synchronizer at once, and the synchronizer times the
# release in its own clock.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "two-stage reset synchronizer in each clock, asynchronous assertion and synchronous release"

# The register port's four-phase handshake: the request level crosses into
# core_clk and the acknowledge level back into ctrl_clk, two stages each.
[[crossing]]
scheme = "synchroniser"
from   = ["u_control_port.cross_request", "u_control_port.cross_ack"]
reason = "request and acknowledge levels of the register port handshake"

# Address, write data and the write flag are held from the request until the
# acknowledge, and the read data from the acknowledge until the next request.
# Each is loaded under the synchronized level of the other side.
[[crossing]]
scheme = "qualified"
from   = ["u_control_port.hold_addr", "u_control_port.hold_wdata", "u_control_port.hold_write", "u_registers.access_rdata"]
reason = "held data, loaded on the synchronized request or acknowledge of the handshake"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Bump points on M9: a checkerboard of VDD and VSS bumps at 32.4 um, each
# feeding the M9 straps of its net under its 16 um pad. The power grid step
# writes the same list for the floorplan it builds (power_sources.toml).
[power]
sources.VDD = [
    ["M9", 23.600, 17.685], ["M9", 88.400, 17.685], ["M9", 153.200, 17.685], ["M9", 218.000, 17.685],
    ["M9", 56.000, 50.085], ["M9", 120.800, 50.085], ["M9", 185.600, 50.085], ["M9", 250.400, 50.085],
    ["M9", 23.600, 82.485], ["M9", 88.400, 82.485], ["M9", 153.200, 82.485], ["M9", 218.000, 82.485],
    ["M9", 56.000, 114.885], ["M9", 120.800, 114.885], ["M9", 185.600, 114.885], ["M9", 250.400, 114.885],
    ["M9", 23.600, 147.285], ["M9", 88.400, 147.285], ["M9", 153.200, 147.285], ["M9", 218.000, 147.285],
    ["M9", 56.000, 179.685], ["M9", 120.800, 179.685], ["M9", 185.600, 179.685], ["M9", 250.400, 179.685],
    ["M9", 23.600, 212.085], ["M9", 88.400, 212.085], ["M9", 153.200, 212.085], ["M9", 218.000, 212.085],
    ["M9", 56.000, 244.485], ["M9", 120.800, 244.485], ["M9", 185.600, 244.485], ["M9", 250.400, 244.485],
    ["M9", 23.600, 276.885], ["M9", 88.400, 276.885], ["M9", 153.200, 276.885], ["M9", 218.000, 276.885],
    ["M9", 56.000, 309.285], ["M9", 120.800, 309.285], ["M9", 185.600, 309.285], ["M9", 250.400, 309.285],
    ["M9", 23.600, 341.685], ["M9", 88.400, 341.685], ["M9", 153.200, 341.685], ["M9", 218.000, 341.685],
    ["M9", 56.000, 374.085], ["M9", 120.800, 374.085], ["M9", 185.600, 374.085], ["M9", 250.400, 374.085],
    ["M9", 23.600, 406.485], ["M9", 88.400, 406.485], ["M9", 153.200, 406.485], ["M9", 218.000, 406.485],
    ["M9", 56.000, 438.885], ["M9", 120.800, 438.885], ["M9", 185.600, 438.885], ["M9", 250.400, 438.885],
    ["M9", 23.600, 471.285], ["M9", 88.400, 471.285], ["M9", 153.200, 471.285], ["M9", 218.000, 471.285],
    ["M9", 56.000, 503.685], ["M9", 120.800, 503.685], ["M9", 185.600, 503.685], ["M9", 250.400, 503.685],
    ["M9", 23.600, 536.085], ["M9", 88.400, 536.085], ["M9", 153.200, 536.085], ["M9", 218.000, 536.085],
    ["M9", 56.000, 568.485], ["M9", 120.800, 568.485], ["M9", 185.600, 568.485], ["M9", 250.400, 568.485],
    ["M9", 23.600, 600.885], ["M9", 88.400, 600.885], ["M9", 153.200, 600.885], ["M9", 218.000, 600.885],
    ["M9", 56.000, 633.285], ["M9", 120.800, 633.285], ["M9", 185.600, 633.285], ["M9", 250.400, 633.285],
    ["M9", 23.600, 665.685], ["M9", 88.400, 665.685], ["M9", 153.200, 665.685], ["M9", 218.000, 665.685],
    ["M9", 56.000, 698.085], ["M9", 120.800, 698.085], ["M9", 185.600, 698.085], ["M9", 250.400, 698.085],
    ["M9", 23.600, 730.485], ["M9", 88.400, 730.485], ["M9", 153.200, 730.485], ["M9", 218.000, 730.485],
    ["M9", 56.000, 762.885], ["M9", 120.800, 762.885], ["M9", 185.600, 762.885], ["M9", 250.400, 762.885],
    ["M9", 23.600, 795.285], ["M9", 88.400, 795.285], ["M9", 153.200, 795.285], ["M9", 218.000, 795.285],
    ["M9", 56.000, 827.685], ["M9", 120.800, 827.685], ["M9", 185.600, 827.685], ["M9", 250.400, 827.685],
    ["M9", 23.600, 860.085], ["M9", 88.400, 860.085], ["M9", 153.200, 860.085], ["M9", 218.000, 860.085],
    ["M9", 56.000, 892.485], ["M9", 120.800, 892.485], ["M9", 185.600, 892.485], ["M9", 250.400, 892.485],
    ["M9", 23.600, 924.885], ["M9", 88.400, 924.885], ["M9", 153.200, 924.885], ["M9", 218.000, 924.885],
    ["M9", 56.000, 957.285], ["M9", 120.800, 957.285], ["M9", 185.600, 957.285], ["M9", 250.400, 957.285],
]
sources.VSS = [
    ["M9", 61.400, 17.685], ["M9", 50.600, 17.685], ["M9", 126.200, 17.685], ["M9", 115.400, 17.685],
    ["M9", 191.000, 17.685], ["M9", 180.200, 17.685], ["M9", 255.800, 17.685], ["M9", 245.000, 17.685],
    ["M9", 29.000, 50.085], ["M9", 18.200, 50.085], ["M9", 93.800, 50.085], ["M9", 83.000, 50.085],
    ["M9", 158.600, 50.085], ["M9", 147.800, 50.085], ["M9", 223.400, 50.085], ["M9", 212.600, 50.085],
    ["M9", 61.400, 82.485], ["M9", 50.600, 82.485], ["M9", 126.200, 82.485], ["M9", 115.400, 82.485],
    ["M9", 191.000, 82.485], ["M9", 180.200, 82.485], ["M9", 255.800, 82.485], ["M9", 245.000, 82.485],
    ["M9", 29.000, 114.885], ["M9", 18.200, 114.885], ["M9", 93.800, 114.885], ["M9", 83.000, 114.885],
    ["M9", 158.600, 114.885], ["M9", 147.800, 114.885], ["M9", 223.400, 114.885], ["M9", 212.600, 114.885],
    ["M9", 61.400, 147.285], ["M9", 50.600, 147.285], ["M9", 126.200, 147.285], ["M9", 115.400, 147.285],
    ["M9", 191.000, 147.285], ["M9", 180.200, 147.285], ["M9", 255.800, 147.285], ["M9", 245.000, 147.285],
    ["M9", 29.000, 179.685], ["M9", 18.200, 179.685], ["M9", 93.800, 179.685], ["M9", 83.000, 179.685],
    ["M9", 158.600, 179.685], ["M9", 147.800, 179.685], ["M9", 223.400, 179.685], ["M9", 212.600, 179.685],
    ["M9", 61.400, 212.085], ["M9", 50.600, 212.085], ["M9", 126.200, 212.085], ["M9", 115.400, 212.085],
    ["M9", 191.000, 212.085], ["M9", 180.200, 212.085], ["M9", 255.800, 212.085], ["M9", 245.000, 212.085],
    ["M9", 29.000, 244.485], ["M9", 18.200, 244.485], ["M9", 93.800, 244.485], ["M9", 83.000, 244.485],
    ["M9", 158.600, 244.485], ["M9", 147.800, 244.485], ["M9", 223.400, 244.485], ["M9", 212.600, 244.485],
    ["M9", 61.400, 276.885], ["M9", 50.600, 276.885], ["M9", 126.200, 276.885], ["M9", 115.400, 276.885],
    ["M9", 191.000, 276.885], ["M9", 180.200, 276.885], ["M9", 255.800, 276.885], ["M9", 245.000, 276.885],
    ["M9", 29.000, 309.285], ["M9", 18.200, 309.285], ["M9", 93.800, 309.285], ["M9", 83.000, 309.285],
    ["M9", 158.600, 309.285], ["M9", 147.800, 309.285], ["M9", 223.400, 309.285], ["M9", 212.600, 309.285],
    ["M9", 61.400, 341.685], ["M9", 50.600, 341.685], ["M9", 126.200, 341.685], ["M9", 115.400, 341.685],
    ["M9", 191.000, 341.685], ["M9", 180.200, 341.685], ["M9", 255.800, 341.685], ["M9", 245.000, 341.685],
    ["M9", 29.000, 374.085], ["M9", 18.200, 374.085], ["M9", 93.800, 374.085], ["M9", 83.000, 374.085],
    ["M9", 158.600, 374.085], ["M9", 147.800, 374.085], ["M9", 223.400, 374.085], ["M9", 212.600, 374.085],
    ["M9", 61.400, 406.485], ["M9", 50.600, 406.485], ["M9", 126.200, 406.485], ["M9", 115.400, 406.485],
    ["M9", 191.000, 406.485], ["M9", 180.200, 406.485], ["M9", 255.800, 406.485], ["M9", 245.000, 406.485],
    ["M9", 29.000, 438.885], ["M9", 18.200, 438.885], ["M9", 93.800, 438.885], ["M9", 83.000, 438.885],
    ["M9", 158.600, 438.885], ["M9", 147.800, 438.885], ["M9", 223.400, 438.885], ["M9", 212.600, 438.885],
    ["M9", 61.400, 471.285], ["M9", 50.600, 471.285], ["M9", 126.200, 471.285], ["M9", 115.400, 471.285],
    ["M9", 191.000, 471.285], ["M9", 180.200, 471.285], ["M9", 255.800, 471.285], ["M9", 245.000, 471.285],
    ["M9", 29.000, 503.685], ["M9", 18.200, 503.685], ["M9", 93.800, 503.685], ["M9", 83.000, 503.685],
    ["M9", 158.600, 503.685], ["M9", 147.800, 503.685], ["M9", 223.400, 503.685], ["M9", 212.600, 503.685],
    ["M9", 61.400, 536.085], ["M9", 50.600, 536.085], ["M9", 126.200, 536.085], ["M9", 115.400, 536.085],
    ["M9", 191.000, 536.085], ["M9", 180.200, 536.085], ["M9", 255.800, 536.085], ["M9", 245.000, 536.085],
    ["M9", 29.000, 568.485], ["M9", 18.200, 568.485], ["M9", 93.800, 568.485], ["M9", 83.000, 568.485],
    ["M9", 158.600, 568.485], ["M9", 147.800, 568.485], ["M9", 223.400, 568.485], ["M9", 212.600, 568.485],
    ["M9", 61.400, 600.885], ["M9", 50.600, 600.885], ["M9", 126.200, 600.885], ["M9", 115.400, 600.885],
    ["M9", 191.000, 600.885], ["M9", 180.200, 600.885], ["M9", 255.800, 600.885], ["M9", 245.000, 600.885],
    ["M9", 29.000, 633.285], ["M9", 18.200, 633.285], ["M9", 93.800, 633.285], ["M9", 83.000, 633.285],
    ["M9", 158.600, 633.285], ["M9", 147.800, 633.285], ["M9", 223.400, 633.285], ["M9", 212.600, 633.285],
    ["M9", 61.400, 665.685], ["M9", 50.600, 665.685], ["M9", 126.200, 665.685], ["M9", 115.400, 665.685],
    ["M9", 191.000, 665.685], ["M9", 180.200, 665.685], ["M9", 255.800, 665.685], ["M9", 245.000, 665.685],
    ["M9", 29.000, 698.085], ["M9", 18.200, 698.085], ["M9", 93.800, 698.085], ["M9", 83.000, 698.085],
    ["M9", 158.600, 698.085], ["M9", 147.800, 698.085], ["M9", 223.400, 698.085], ["M9", 212.600, 698.085],
    ["M9", 61.400, 730.485], ["M9", 50.600, 730.485], ["M9", 126.200, 730.485], ["M9", 115.400, 730.485],
    ["M9", 191.000, 730.485], ["M9", 180.200, 730.485], ["M9", 255.800, 730.485], ["M9", 245.000, 730.485],
    ["M9", 29.000, 762.885], ["M9", 18.200, 762.885], ["M9", 93.800, 762.885], ["M9", 83.000, 762.885],
    ["M9", 158.600, 762.885], ["M9", 147.800, 762.885], ["M9", 223.400, 762.885], ["M9", 212.600, 762.885],
    ["M9", 61.400, 795.285], ["M9", 50.600, 795.285], ["M9", 126.200, 795.285], ["M9", 115.400, 795.285],
    ["M9", 191.000, 795.285], ["M9", 180.200, 795.285], ["M9", 255.800, 795.285], ["M9", 245.000, 795.285],
    ["M9", 29.000, 827.685], ["M9", 18.200, 827.685], ["M9", 93.800, 827.685], ["M9", 83.000, 827.685],
    ["M9", 158.600, 827.685], ["M9", 147.800, 827.685], ["M9", 223.400, 827.685], ["M9", 212.600, 827.685],
    ["M9", 61.400, 860.085], ["M9", 50.600, 860.085], ["M9", 126.200, 860.085], ["M9", 115.400, 860.085],
    ["M9", 191.000, 860.085], ["M9", 180.200, 860.085], ["M9", 255.800, 860.085], ["M9", 245.000, 860.085],
    ["M9", 29.000, 892.485], ["M9", 18.200, 892.485], ["M9", 93.800, 892.485], ["M9", 83.000, 892.485],
    ["M9", 158.600, 892.485], ["M9", 147.800, 892.485], ["M9", 223.400, 892.485], ["M9", 212.600, 892.485],
    ["M9", 61.400, 924.885], ["M9", 50.600, 924.885], ["M9", 126.200, 924.885], ["M9", 115.400, 924.885],
    ["M9", 191.000, 924.885], ["M9", 180.200, 924.885], ["M9", 255.800, 924.885], ["M9", 245.000, 924.885],
    ["M9", 29.000, 957.285], ["M9", 18.200, 957.285], ["M9", 93.800, 957.285], ["M9", 83.000, 957.285],
    ["M9", 158.600, 957.285], ["M9", 147.800, 957.285], ["M9", 223.400, 957.285], ["M9", 212.600, 957.285],
]
