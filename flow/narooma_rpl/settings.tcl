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

# Horizontal pins of the slices' west and east edges meet the kit's M4 tracks
set pin_track_offset 0.012
set pin_track_pitch  0.048

# Slices from the band outwards, upper stack in R0 and lower stack in MX
set upper_slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set lower_slices {u_slice_4 u_slice_5 u_slice_6 u_slice_7}

# Channel stages stand in a strip of this many rows along their slice
set stage_rows   22

# Rows kept clear beside every slice edge
set slice_halo_x 1.08
set slice_halo_y 0.54

# Tap cells
# The slice's own master. LVS knows the taps of the merged GDS by the top's
# tap master, and with TAPCELL_ASAP7_75t_R here none of the slices' taps
# counted, so their n-wells read as untapped.
set tap_cell     TAPCELL_ASAP7_75t_L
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

# Mesh over the whole die (specification, section 7.3). The M7 straps stand
# in VDD and VSS pairs, one of them astride the middle of the slices' M6 pins.
# M8 and M9 are as wide as the kit allows, at the spacing of long wide metal.
set m7_width       0.544
set m7_spacing     0.072
set m7_pitch       21.600
set m8_width       2.000
set m8_spacing     1.000
set m8_pitch       6.000
set m9_width       2.000
set m9_spacing     1.000
set m9_pitch       6.000

# Half sizes of the M7 gap at each slice clock pin
set m7_keepout_x   1.000
set m7_keepout_y   2.000

# Bumps stand in a checkerboard of VDD and VSS. Each feeds the M9 straps of its
# net under its 16 um pad, and the M9 pitch puts at least one there.
set bump_pitch     32.400
set bump_pad       16.000

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The rows beside the slices are mostly empty; a low target density keeps
# the channels' west ends, where the band's control logic reaches into every
# channel, from crowding the channel's horizontal tracks.
set place_density  0.45

# The rows beside the slices are four fifths empty, so repair may spend area
# freely for speed; at the default price it left the channel-to-band legs on
# chains of BUFx2 cells.
set area_per_period 20
set signal_layers  M2-M7
set clock_layers   M4-M7
set scan_en_port   scan_en

# Chains of the top's own registers, by clock
set core_chains    {32 33 34}
set ctrl_chains    {35}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Skew bound of the tree builder, well inside the 120 ps core budget, so that
# the slices' own trees and routing have room
set tree_max_skew  40

# SLVT buffers keep the trunk to the slices short, and the top's registers
# wait for the slice trees behind it.
set tree_buffers     {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tree_root_buffer BUFx24_ASAP7_75t_SL

# Slice clock pins that arrive more than this before the median of the eight
# at SS get a delay buffer (one of about 15 to 20 ps at SS)
set slice_clock_window 10
set slice_clock_buffer BUFx4f_ASAP7_75t_SL


# Repair after the tree aims past zero for the routed wires to come.
set cts_setup_margin 20
set cts_hold_margin  10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals use M2 to M7, as in the slice. Router wires on M1 widened the cells'
# own M1 over their V0 contacts, which the kit's deck fails (V0.M1.AUX.3).
set route_bottom_layer M2
set route_top_layer    M7
set grt_setup_margin   10
set grt_congestion_iterations 100
set grt_hold_margin    5

# Fill after detailed routing
# Every Vt flavour, so that each gap meets its neighbours' implant
set filler_cells {FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The layout tool's own extraction reads long wires over the slices about
# 10% light, up to 60 ps on the worst path (route 6), so its rounds aim past
# the margin that the rounds on OpenROAD's extraction then keep.
set eco_setup_margin  35
set eco_hold_margin   5
set eco_rounds        3
set open_setup_margin 5
set open_rounds       3
