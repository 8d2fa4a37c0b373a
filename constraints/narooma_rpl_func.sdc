# ------------------------------------------------------------------------------
# narooma_rpl_func.sdc
# Top level constraints, functional mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 901  [get_ports core_clk]
create_clock -name ctrl_clk -period 4000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Loads, drivers and derates
# ------------------------------------------------------------------------------

set_load 10 [all_outputs]
set_load 4  [get_ports ing_ready]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# ------------------------------------------------------------------------------
# core_clk: ingress from the classifier
# ------------------------------------------------------------------------------

set ingress_inputs [get_ports {ing_valid ing_data* ing_sop ing_eop ing_empty* ing_src_func* ing_vlan_class* ing_dest_func*}]
set_input_delay  {*}$core_outside -max 360 $ingress_inputs
set_input_delay  {*}$core_outside -min 0   $ingress_inputs
set_output_delay {*}$core_outside -max 360 [get_ports ing_ready]
set_output_delay {*}$core_outside -min 0   [get_ports ing_ready]

# ------------------------------------------------------------------------------
# core_clk: egress to host DMA
# ------------------------------------------------------------------------------

set egress_outputs [get_ports {egr_valid egr_data* egr_sop egr_eop egr_empty* egr_func* egr_mirror}]
set_output_delay {*}$core_outside -max 405 $egress_outputs
set_output_delay {*}$core_outside -min 0   $egress_outputs
set_input_delay  {*}$core_outside -max 405 [get_ports egr_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports egr_ready]

# ------------------------------------------------------------------------------
# ctrl_clk: register port
# ------------------------------------------------------------------------------

set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$ctrl_outside -max 2000 $register_inputs
set_input_delay  {*}$ctrl_outside -min 0    $register_inputs
set_output_delay {*}$ctrl_outside -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$ctrl_outside -min 0    [get_ports {reg_ack reg_rdata*}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets assert their synchronizers asynchronously at any time, and the
# synchronizers time the release. Bound the wire to one core_clk period and
# drop hold, which has no meaning for an input without a clock.
set_max_delay 901 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]

# ------------------------------------------------------------------------------
# Control port crossings
# ------------------------------------------------------------------------------

# The request enters two-stage synchronizers on core_clk, and the address and
# data are sampled under it from ctrl_clk hold registers. Bound every path from
# ctrl_clk to core_clk by one core_clk period, less than the synchronizer delay,
# so that the data has settled before the synchronized request samples it.
set_max_delay 901 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

# The acknowledge returns through a synchronizer on ctrl_clk, and the read data
# is held on core_clk until the request is seen low. The same bound keeps the
# read data ahead of the synchronized acknowledge.
set_max_delay 901 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The tester ignores the scan ports while scan_en is low and times them in
# shift mode. Here they are held to the clock of their chain with a nominal
# 100 ps outside, so that every port is constrained in both modes.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set bit 0} {$bit < 35} {incr bit} {
    lappend core_scan_inputs  [get_ports "scan_in\[$bit\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$core_outside -max 100 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs
set_input_delay  {*}$ctrl_outside -max 100 [get_ports {scan_in[35]}]
set_input_delay  {*}$ctrl_outside -min 0   [get_ports {scan_in[35]}]
set_output_delay {*}$ctrl_outside -max 100 [get_ports {scan_out[35]}]
set_output_delay {*}$ctrl_outside -min 0   [get_ports {scan_out[35]}]
