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
# feeding the M9 straps of its net under its 16 um pad (two or three at the
# 6 um strap pitch). The power grid step writes the same list for the
# floorplan it builds (power_sources.toml).
[power]
sources.VDD = [
    ["M9", 32.000, 17.685], ["M9", 26.000, 17.685], ["M9", 20.000, 17.685], ["M9", 92.000, 17.685],
    ["M9", 86.000, 17.685], ["M9", 158.000, 17.685], ["M9", 152.000, 17.685], ["M9", 224.000, 17.685],
    ["M9", 218.000, 17.685], ["M9", 212.000, 17.685], ["M9", 62.000, 50.085], ["M9", 56.000, 50.085],
    ["M9", 50.000, 50.085], ["M9", 128.000, 50.085], ["M9", 122.000, 50.085], ["M9", 116.000, 50.085],
    ["M9", 194.000, 50.085], ["M9", 188.000, 50.085], ["M9", 182.000, 50.085], ["M9", 254.000, 50.085],
    ["M9", 248.000, 50.085], ["M9", 32.000, 82.485], ["M9", 26.000, 82.485], ["M9", 20.000, 82.485],
    ["M9", 92.000, 82.485], ["M9", 86.000, 82.485], ["M9", 158.000, 82.485], ["M9", 152.000, 82.485],
    ["M9", 224.000, 82.485], ["M9", 218.000, 82.485], ["M9", 212.000, 82.485], ["M9", 62.000, 114.885],
    ["M9", 56.000, 114.885], ["M9", 50.000, 114.885], ["M9", 128.000, 114.885], ["M9", 122.000, 114.885],
    ["M9", 116.000, 114.885], ["M9", 194.000, 114.885], ["M9", 188.000, 114.885], ["M9", 182.000, 114.885],
    ["M9", 254.000, 114.885], ["M9", 248.000, 114.885], ["M9", 32.000, 147.285], ["M9", 26.000, 147.285],
    ["M9", 20.000, 147.285], ["M9", 92.000, 147.285], ["M9", 86.000, 147.285], ["M9", 158.000, 147.285],
    ["M9", 152.000, 147.285], ["M9", 224.000, 147.285], ["M9", 218.000, 147.285], ["M9", 212.000, 147.285],
    ["M9", 62.000, 179.685], ["M9", 56.000, 179.685], ["M9", 50.000, 179.685], ["M9", 128.000, 179.685],
    ["M9", 122.000, 179.685], ["M9", 116.000, 179.685], ["M9", 194.000, 179.685], ["M9", 188.000, 179.685],
    ["M9", 182.000, 179.685], ["M9", 254.000, 179.685], ["M9", 248.000, 179.685], ["M9", 32.000, 212.085],
    ["M9", 26.000, 212.085], ["M9", 20.000, 212.085], ["M9", 92.000, 212.085], ["M9", 86.000, 212.085],
    ["M9", 158.000, 212.085], ["M9", 152.000, 212.085], ["M9", 224.000, 212.085], ["M9", 218.000, 212.085],
    ["M9", 212.000, 212.085], ["M9", 62.000, 244.485], ["M9", 56.000, 244.485], ["M9", 50.000, 244.485],
    ["M9", 128.000, 244.485], ["M9", 122.000, 244.485], ["M9", 116.000, 244.485], ["M9", 194.000, 244.485],
    ["M9", 188.000, 244.485], ["M9", 182.000, 244.485], ["M9", 254.000, 244.485], ["M9", 248.000, 244.485],
    ["M9", 32.000, 276.885], ["M9", 26.000, 276.885], ["M9", 20.000, 276.885], ["M9", 92.000, 276.885],
    ["M9", 86.000, 276.885], ["M9", 158.000, 276.885], ["M9", 152.000, 276.885], ["M9", 224.000, 276.885],
    ["M9", 218.000, 276.885], ["M9", 212.000, 276.885], ["M9", 62.000, 309.285], ["M9", 56.000, 309.285],
    ["M9", 50.000, 309.285], ["M9", 128.000, 309.285], ["M9", 122.000, 309.285], ["M9", 116.000, 309.285],
    ["M9", 194.000, 309.285], ["M9", 188.000, 309.285], ["M9", 182.000, 309.285], ["M9", 254.000, 309.285],
    ["M9", 248.000, 309.285], ["M9", 32.000, 341.685], ["M9", 26.000, 341.685], ["M9", 20.000, 341.685],
    ["M9", 92.000, 341.685], ["M9", 86.000, 341.685], ["M9", 158.000, 341.685], ["M9", 152.000, 341.685],
    ["M9", 224.000, 341.685], ["M9", 218.000, 341.685], ["M9", 212.000, 341.685], ["M9", 62.000, 374.085],
    ["M9", 56.000, 374.085], ["M9", 50.000, 374.085], ["M9", 128.000, 374.085], ["M9", 122.000, 374.085],
    ["M9", 116.000, 374.085], ["M9", 194.000, 374.085], ["M9", 188.000, 374.085], ["M9", 182.000, 374.085],
    ["M9", 254.000, 374.085], ["M9", 248.000, 374.085], ["M9", 32.000, 406.485], ["M9", 26.000, 406.485],
    ["M9", 20.000, 406.485], ["M9", 92.000, 406.485], ["M9", 86.000, 406.485], ["M9", 158.000, 406.485],
    ["M9", 152.000, 406.485], ["M9", 224.000, 406.485], ["M9", 218.000, 406.485], ["M9", 212.000, 406.485],
    ["M9", 62.000, 438.885], ["M9", 56.000, 438.885], ["M9", 50.000, 438.885], ["M9", 128.000, 438.885],
    ["M9", 122.000, 438.885], ["M9", 116.000, 438.885], ["M9", 194.000, 438.885], ["M9", 188.000, 438.885],
    ["M9", 182.000, 438.885], ["M9", 254.000, 438.885], ["M9", 248.000, 438.885], ["M9", 32.000, 471.285],
    ["M9", 26.000, 471.285], ["M9", 20.000, 471.285], ["M9", 92.000, 471.285], ["M9", 86.000, 471.285],
    ["M9", 158.000, 471.285], ["M9", 152.000, 471.285], ["M9", 224.000, 471.285], ["M9", 218.000, 471.285],
    ["M9", 212.000, 471.285], ["M9", 62.000, 503.685], ["M9", 56.000, 503.685], ["M9", 50.000, 503.685],
    ["M9", 128.000, 503.685], ["M9", 122.000, 503.685], ["M9", 116.000, 503.685], ["M9", 194.000, 503.685],
    ["M9", 188.000, 503.685], ["M9", 182.000, 503.685], ["M9", 254.000, 503.685], ["M9", 248.000, 503.685],
    ["M9", 32.000, 536.085], ["M9", 26.000, 536.085], ["M9", 20.000, 536.085], ["M9", 92.000, 536.085],
    ["M9", 86.000, 536.085], ["M9", 158.000, 536.085], ["M9", 152.000, 536.085], ["M9", 224.000, 536.085],
    ["M9", 218.000, 536.085], ["M9", 212.000, 536.085], ["M9", 62.000, 568.485], ["M9", 56.000, 568.485],
    ["M9", 50.000, 568.485], ["M9", 128.000, 568.485], ["M9", 122.000, 568.485], ["M9", 116.000, 568.485],
    ["M9", 194.000, 568.485], ["M9", 188.000, 568.485], ["M9", 182.000, 568.485], ["M9", 254.000, 568.485],
    ["M9", 248.000, 568.485], ["M9", 32.000, 600.885], ["M9", 26.000, 600.885], ["M9", 20.000, 600.885],
    ["M9", 92.000, 600.885], ["M9", 86.000, 600.885], ["M9", 158.000, 600.885], ["M9", 152.000, 600.885],
    ["M9", 224.000, 600.885], ["M9", 218.000, 600.885], ["M9", 212.000, 600.885], ["M9", 62.000, 633.285],
    ["M9", 56.000, 633.285], ["M9", 50.000, 633.285], ["M9", 128.000, 633.285], ["M9", 122.000, 633.285],
    ["M9", 116.000, 633.285], ["M9", 194.000, 633.285], ["M9", 188.000, 633.285], ["M9", 182.000, 633.285],
    ["M9", 254.000, 633.285], ["M9", 248.000, 633.285], ["M9", 32.000, 665.685], ["M9", 26.000, 665.685],
    ["M9", 20.000, 665.685], ["M9", 92.000, 665.685], ["M9", 86.000, 665.685], ["M9", 158.000, 665.685],
    ["M9", 152.000, 665.685], ["M9", 224.000, 665.685], ["M9", 218.000, 665.685], ["M9", 212.000, 665.685],
    ["M9", 62.000, 698.085], ["M9", 56.000, 698.085], ["M9", 50.000, 698.085], ["M9", 128.000, 698.085],
    ["M9", 122.000, 698.085], ["M9", 116.000, 698.085], ["M9", 194.000, 698.085], ["M9", 188.000, 698.085],
    ["M9", 182.000, 698.085], ["M9", 254.000, 698.085], ["M9", 248.000, 698.085], ["M9", 32.000, 730.485],
    ["M9", 26.000, 730.485], ["M9", 20.000, 730.485], ["M9", 92.000, 730.485], ["M9", 86.000, 730.485],
    ["M9", 158.000, 730.485], ["M9", 152.000, 730.485], ["M9", 224.000, 730.485], ["M9", 218.000, 730.485],
    ["M9", 212.000, 730.485], ["M9", 62.000, 762.885], ["M9", 56.000, 762.885], ["M9", 50.000, 762.885],
    ["M9", 128.000, 762.885], ["M9", 122.000, 762.885], ["M9", 116.000, 762.885], ["M9", 194.000, 762.885],
    ["M9", 188.000, 762.885], ["M9", 182.000, 762.885], ["M9", 254.000, 762.885], ["M9", 248.000, 762.885],
    ["M9", 32.000, 795.285], ["M9", 26.000, 795.285], ["M9", 20.000, 795.285], ["M9", 92.000, 795.285],
    ["M9", 86.000, 795.285], ["M9", 158.000, 795.285], ["M9", 152.000, 795.285], ["M9", 224.000, 795.285],
    ["M9", 218.000, 795.285], ["M9", 212.000, 795.285], ["M9", 62.000, 827.685], ["M9", 56.000, 827.685],
    ["M9", 50.000, 827.685], ["M9", 128.000, 827.685], ["M9", 122.000, 827.685], ["M9", 116.000, 827.685],
    ["M9", 194.000, 827.685], ["M9", 188.000, 827.685], ["M9", 182.000, 827.685], ["M9", 254.000, 827.685],
    ["M9", 248.000, 827.685], ["M9", 32.000, 860.085], ["M9", 26.000, 860.085], ["M9", 20.000, 860.085],
    ["M9", 92.000, 860.085], ["M9", 86.000, 860.085], ["M9", 158.000, 860.085], ["M9", 152.000, 860.085],
    ["M9", 224.000, 860.085], ["M9", 218.000, 860.085], ["M9", 212.000, 860.085], ["M9", 62.000, 892.485],
    ["M9", 56.000, 892.485], ["M9", 50.000, 892.485], ["M9", 128.000, 892.485], ["M9", 122.000, 892.485],
    ["M9", 116.000, 892.485], ["M9", 194.000, 892.485], ["M9", 188.000, 892.485], ["M9", 182.000, 892.485],
    ["M9", 254.000, 892.485], ["M9", 248.000, 892.485], ["M9", 32.000, 924.885], ["M9", 26.000, 924.885],
    ["M9", 20.000, 924.885], ["M9", 92.000, 924.885], ["M9", 86.000, 924.885], ["M9", 158.000, 924.885],
    ["M9", 152.000, 924.885], ["M9", 224.000, 924.885], ["M9", 218.000, 924.885], ["M9", 212.000, 924.885],
    ["M9", 62.000, 957.285], ["M9", 56.000, 957.285], ["M9", 50.000, 957.285], ["M9", 128.000, 957.285],
    ["M9", 122.000, 957.285], ["M9", 116.000, 957.285], ["M9", 194.000, 957.285], ["M9", 188.000, 957.285],
    ["M9", 182.000, 957.285], ["M9", 254.000, 957.285], ["M9", 248.000, 957.285],
]
sources.VSS = [
    ["M9", 59.000, 17.685], ["M9", 53.000, 17.685], ["M9", 125.000, 17.685], ["M9", 119.000, 17.685],
    ["M9", 191.000, 17.685], ["M9", 185.000, 17.685], ["M9", 179.000, 17.685], ["M9", 257.000, 17.685],
    ["M9", 251.000, 17.685], ["M9", 245.000, 17.685], ["M9", 29.000, 50.085], ["M9", 23.000, 50.085],
    ["M9", 17.000, 50.085], ["M9", 95.000, 50.085], ["M9", 89.000, 50.085], ["M9", 83.000, 50.085],
    ["M9", 161.000, 50.085], ["M9", 155.000, 50.085], ["M9", 149.000, 50.085], ["M9", 221.000, 50.085],
    ["M9", 215.000, 50.085], ["M9", 59.000, 82.485], ["M9", 53.000, 82.485], ["M9", 125.000, 82.485],
    ["M9", 119.000, 82.485], ["M9", 191.000, 82.485], ["M9", 185.000, 82.485], ["M9", 179.000, 82.485],
    ["M9", 257.000, 82.485], ["M9", 251.000, 82.485], ["M9", 245.000, 82.485], ["M9", 29.000, 114.885],
    ["M9", 23.000, 114.885], ["M9", 17.000, 114.885], ["M9", 95.000, 114.885], ["M9", 89.000, 114.885],
    ["M9", 83.000, 114.885], ["M9", 161.000, 114.885], ["M9", 155.000, 114.885], ["M9", 149.000, 114.885],
    ["M9", 221.000, 114.885], ["M9", 215.000, 114.885], ["M9", 59.000, 147.285], ["M9", 53.000, 147.285],
    ["M9", 125.000, 147.285], ["M9", 119.000, 147.285], ["M9", 191.000, 147.285], ["M9", 185.000, 147.285],
    ["M9", 179.000, 147.285], ["M9", 257.000, 147.285], ["M9", 251.000, 147.285], ["M9", 245.000, 147.285],
    ["M9", 29.000, 179.685], ["M9", 23.000, 179.685], ["M9", 17.000, 179.685], ["M9", 95.000, 179.685],
    ["M9", 89.000, 179.685], ["M9", 83.000, 179.685], ["M9", 161.000, 179.685], ["M9", 155.000, 179.685],
    ["M9", 149.000, 179.685], ["M9", 221.000, 179.685], ["M9", 215.000, 179.685], ["M9", 59.000, 212.085],
    ["M9", 53.000, 212.085], ["M9", 125.000, 212.085], ["M9", 119.000, 212.085], ["M9", 191.000, 212.085],
    ["M9", 185.000, 212.085], ["M9", 179.000, 212.085], ["M9", 257.000, 212.085], ["M9", 251.000, 212.085],
    ["M9", 245.000, 212.085], ["M9", 29.000, 244.485], ["M9", 23.000, 244.485], ["M9", 17.000, 244.485],
    ["M9", 95.000, 244.485], ["M9", 89.000, 244.485], ["M9", 83.000, 244.485], ["M9", 161.000, 244.485],
    ["M9", 155.000, 244.485], ["M9", 149.000, 244.485], ["M9", 221.000, 244.485], ["M9", 215.000, 244.485],
    ["M9", 59.000, 276.885], ["M9", 53.000, 276.885], ["M9", 125.000, 276.885], ["M9", 119.000, 276.885],
    ["M9", 191.000, 276.885], ["M9", 185.000, 276.885], ["M9", 179.000, 276.885], ["M9", 257.000, 276.885],
    ["M9", 251.000, 276.885], ["M9", 245.000, 276.885], ["M9", 29.000, 309.285], ["M9", 23.000, 309.285],
    ["M9", 17.000, 309.285], ["M9", 95.000, 309.285], ["M9", 89.000, 309.285], ["M9", 83.000, 309.285],
    ["M9", 161.000, 309.285], ["M9", 155.000, 309.285], ["M9", 149.000, 309.285], ["M9", 221.000, 309.285],
    ["M9", 215.000, 309.285], ["M9", 59.000, 341.685], ["M9", 53.000, 341.685], ["M9", 125.000, 341.685],
    ["M9", 119.000, 341.685], ["M9", 191.000, 341.685], ["M9", 185.000, 341.685], ["M9", 179.000, 341.685],
    ["M9", 257.000, 341.685], ["M9", 251.000, 341.685], ["M9", 245.000, 341.685], ["M9", 29.000, 374.085],
    ["M9", 23.000, 374.085], ["M9", 17.000, 374.085], ["M9", 95.000, 374.085], ["M9", 89.000, 374.085],
    ["M9", 83.000, 374.085], ["M9", 161.000, 374.085], ["M9", 155.000, 374.085], ["M9", 149.000, 374.085],
    ["M9", 221.000, 374.085], ["M9", 215.000, 374.085], ["M9", 59.000, 406.485], ["M9", 53.000, 406.485],
    ["M9", 125.000, 406.485], ["M9", 119.000, 406.485], ["M9", 191.000, 406.485], ["M9", 185.000, 406.485],
    ["M9", 179.000, 406.485], ["M9", 257.000, 406.485], ["M9", 251.000, 406.485], ["M9", 245.000, 406.485],
    ["M9", 29.000, 438.885], ["M9", 23.000, 438.885], ["M9", 17.000, 438.885], ["M9", 95.000, 438.885],
    ["M9", 89.000, 438.885], ["M9", 83.000, 438.885], ["M9", 161.000, 438.885], ["M9", 155.000, 438.885],
    ["M9", 149.000, 438.885], ["M9", 221.000, 438.885], ["M9", 215.000, 438.885], ["M9", 59.000, 471.285],
    ["M9", 53.000, 471.285], ["M9", 125.000, 471.285], ["M9", 119.000, 471.285], ["M9", 191.000, 471.285],
    ["M9", 185.000, 471.285], ["M9", 179.000, 471.285], ["M9", 257.000, 471.285], ["M9", 251.000, 471.285],
    ["M9", 245.000, 471.285], ["M9", 29.000, 503.685], ["M9", 23.000, 503.685], ["M9", 17.000, 503.685],
    ["M9", 95.000, 503.685], ["M9", 89.000, 503.685], ["M9", 83.000, 503.685], ["M9", 161.000, 503.685],
    ["M9", 155.000, 503.685], ["M9", 149.000, 503.685], ["M9", 221.000, 503.685], ["M9", 215.000, 503.685],
    ["M9", 59.000, 536.085], ["M9", 53.000, 536.085], ["M9", 125.000, 536.085], ["M9", 119.000, 536.085],
    ["M9", 191.000, 536.085], ["M9", 185.000, 536.085], ["M9", 179.000, 536.085], ["M9", 257.000, 536.085],
    ["M9", 251.000, 536.085], ["M9", 245.000, 536.085], ["M9", 29.000, 568.485], ["M9", 23.000, 568.485],
    ["M9", 17.000, 568.485], ["M9", 95.000, 568.485], ["M9", 89.000, 568.485], ["M9", 83.000, 568.485],
    ["M9", 161.000, 568.485], ["M9", 155.000, 568.485], ["M9", 149.000, 568.485], ["M9", 221.000, 568.485],
    ["M9", 215.000, 568.485], ["M9", 59.000, 600.885], ["M9", 53.000, 600.885], ["M9", 125.000, 600.885],
    ["M9", 119.000, 600.885], ["M9", 191.000, 600.885], ["M9", 185.000, 600.885], ["M9", 179.000, 600.885],
    ["M9", 257.000, 600.885], ["M9", 251.000, 600.885], ["M9", 245.000, 600.885], ["M9", 29.000, 633.285],
    ["M9", 23.000, 633.285], ["M9", 17.000, 633.285], ["M9", 95.000, 633.285], ["M9", 89.000, 633.285],
    ["M9", 83.000, 633.285], ["M9", 161.000, 633.285], ["M9", 155.000, 633.285], ["M9", 149.000, 633.285],
    ["M9", 221.000, 633.285], ["M9", 215.000, 633.285], ["M9", 59.000, 665.685], ["M9", 53.000, 665.685],
    ["M9", 125.000, 665.685], ["M9", 119.000, 665.685], ["M9", 191.000, 665.685], ["M9", 185.000, 665.685],
    ["M9", 179.000, 665.685], ["M9", 257.000, 665.685], ["M9", 251.000, 665.685], ["M9", 245.000, 665.685],
    ["M9", 29.000, 698.085], ["M9", 23.000, 698.085], ["M9", 17.000, 698.085], ["M9", 95.000, 698.085],
    ["M9", 89.000, 698.085], ["M9", 83.000, 698.085], ["M9", 161.000, 698.085], ["M9", 155.000, 698.085],
    ["M9", 149.000, 698.085], ["M9", 221.000, 698.085], ["M9", 215.000, 698.085], ["M9", 59.000, 730.485],
    ["M9", 53.000, 730.485], ["M9", 125.000, 730.485], ["M9", 119.000, 730.485], ["M9", 191.000, 730.485],
    ["M9", 185.000, 730.485], ["M9", 179.000, 730.485], ["M9", 257.000, 730.485], ["M9", 251.000, 730.485],
    ["M9", 245.000, 730.485], ["M9", 29.000, 762.885], ["M9", 23.000, 762.885], ["M9", 17.000, 762.885],
    ["M9", 95.000, 762.885], ["M9", 89.000, 762.885], ["M9", 83.000, 762.885], ["M9", 161.000, 762.885],
    ["M9", 155.000, 762.885], ["M9", 149.000, 762.885], ["M9", 221.000, 762.885], ["M9", 215.000, 762.885],
    ["M9", 59.000, 795.285], ["M9", 53.000, 795.285], ["M9", 125.000, 795.285], ["M9", 119.000, 795.285],
    ["M9", 191.000, 795.285], ["M9", 185.000, 795.285], ["M9", 179.000, 795.285], ["M9", 257.000, 795.285],
    ["M9", 251.000, 795.285], ["M9", 245.000, 795.285], ["M9", 29.000, 827.685], ["M9", 23.000, 827.685],
    ["M9", 17.000, 827.685], ["M9", 95.000, 827.685], ["M9", 89.000, 827.685], ["M9", 83.000, 827.685],
    ["M9", 161.000, 827.685], ["M9", 155.000, 827.685], ["M9", 149.000, 827.685], ["M9", 221.000, 827.685],
    ["M9", 215.000, 827.685], ["M9", 59.000, 860.085], ["M9", 53.000, 860.085], ["M9", 125.000, 860.085],
    ["M9", 119.000, 860.085], ["M9", 191.000, 860.085], ["M9", 185.000, 860.085], ["M9", 179.000, 860.085],
    ["M9", 257.000, 860.085], ["M9", 251.000, 860.085], ["M9", 245.000, 860.085], ["M9", 29.000, 892.485],
    ["M9", 23.000, 892.485], ["M9", 17.000, 892.485], ["M9", 95.000, 892.485], ["M9", 89.000, 892.485],
    ["M9", 83.000, 892.485], ["M9", 161.000, 892.485], ["M9", 155.000, 892.485], ["M9", 149.000, 892.485],
    ["M9", 221.000, 892.485], ["M9", 215.000, 892.485], ["M9", 59.000, 924.885], ["M9", 53.000, 924.885],
    ["M9", 125.000, 924.885], ["M9", 119.000, 924.885], ["M9", 191.000, 924.885], ["M9", 185.000, 924.885],
    ["M9", 179.000, 924.885], ["M9", 257.000, 924.885], ["M9", 251.000, 924.885], ["M9", 245.000, 924.885],
    ["M9", 29.000, 957.285], ["M9", 23.000, 957.285], ["M9", 17.000, 957.285], ["M9", 95.000, 957.285],
    ["M9", 89.000, 957.285], ["M9", 83.000, 957.285], ["M9", 161.000, 957.285], ["M9", 155.000, 957.285],
    ["M9", 149.000, 957.285], ["M9", 221.000, 957.285], ["M9", 215.000, 957.285],
]
