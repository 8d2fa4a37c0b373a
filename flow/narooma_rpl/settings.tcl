# ------------------------------------------------------------------------------
# settings.tcl
# Top level layout settings by stage
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set reports_dir  $::env(REPORTS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054

# Margins at the west and east die edges hold the port buffers: 112 sites.
set edge_margin  [expr {112 * $site_width}]

# Channels and band are whole numbers of rows: 44 rows (11.88 um) keep every
# channel under the 12 um limit, and 178 rows give the 48 um band.
set channel_rows 44
set band_rows    178

# Slices from the band outwards, upper stack in R0 and lower stack in MX
set upper_slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set lower_slices {u_slice_4 u_slice_5 u_slice_6 u_slice_7}

# Channel stages stand in a strip of this many rows along their slice
set stage_rows   22

# Rows kept clear beside every slice edge
set slice_halo_x 1.08
set slice_halo_y 0.54

# Tap cells
set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_hor_layer M4
set pin_ver_layer M5
set band_ports_west {reg_* core_clk core_rst_n ctrl_clk ctrl_rst_n}
set band_ports_east {scan_* test_mode}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Rails and straps of the rows in band, channels and margins
set rail_width     0.018
set m5_width       0.120
set m5_pitch       5.400
set m6_width       0.288
set m6_pitch       5.400

# Mesh over the whole die; M7 straps cross the slices and join their M6 pins
set m7_width       0.544
set m7_pitch       21.600
set m8_width       1.600
set m8_pitch       10.800
set m9_width       1.600
set m9_pitch       10.800

# Bumps stand in a checkerboard of VDD and VSS. Each feeds the M9 straps of its
# net under its 16 um pad, and the M9 pitch puts at least one there.
set bump_pitch     32.400
set bump_pad       16.000

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density  0.60
set signal_layers  M2-M7
set clock_layers   M4-M7
set scan_en_port   scan_en

# Chains of the top's own registers, by clock
set core_chains    {32 33 34}
set ctrl_chains    {35}
