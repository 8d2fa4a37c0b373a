# ------------------------------------------------------------------------------
# pdn.tcl
# Slice power grid, rails to M6 supply pins
# ------------------------------------------------------------------------------

source flow/common/open.tcl

read_db $::env(DB_IN)

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# The M6 straps are the slice's supply pins, which the top reaches from M7.
# They run every 10.8 um, half the kit's usual density, to leave M6 tracks
# for the read and write buses that cross the macro row.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_WIDTH) -spacing $::env(M5_SPACING) \
    -pitch $::env(M5_PITCH) -offset $::env(M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(M6_WIDTH) -spacing $::env(M6_SPACING) \
    -pitch $::env(M6_PITCH) -offset $::env(M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

# The SRAMs' supply pins are M4 stripes across their whole width, and the M5
# straps of the core grid pass over them, since the macros block M1 to M4 only.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Checks and checkpoint
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

source flow/common/checkpoint.tcl
