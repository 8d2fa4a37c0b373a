# ------------------------------------------------------------------------------
# rpl_slice_common.sdc
# Slice port groups, loads, drivers and derates
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set ingress_inputs  [get_ports {ing_valid ing_data* ing_sop ing_eop ing_empty* ing_src_func* ing_vlan_class* ing_dest_func*}]
set ingress_outputs [get_ports ing_ready]
set egress_inputs   [get_ports egr_ready]
set egress_outputs  [get_ports {egr_valid egr_data* egr_sop egr_eop egr_empty* egr_func* egr_mirror}]
set band_inputs     [get_ports {wgt_weight* wgt_over_share* wgt_rate_ok* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set band_outputs    [get_ports {occ_write_mask* occ_read_valid occ_read_target* cfg_ready cfg_rvalid cfg_rdata*}]
set reset_inputs    [get_ports core_rst_n]
set scan_inputs     [get_ports {scan_en scan_in*}]
set scan_outputs    [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Loads and drivers
# ------------------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram7_128x64/fakeram7_128x64}]
