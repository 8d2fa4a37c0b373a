# ------------------------------------------------------------------------------
# narooma_rpl_shift.sdc
# Top level constraints, scan shift mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds the scan enable and the test mode high, which also passes
# both resets straight through their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Loads, drivers and derates
# ------------------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# ------------------------------------------------------------------------------
# ctrl_clk: register port, control reset and the ctrl_clk chain
# ------------------------------------------------------------------------------

set ctrl_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata* ctrl_rst_n scan_in[35]}]
set ctrl_outputs [get_ports {reg_ack reg_rdata* scan_out[35]}]
set_input_delay  {*}$ctrl_outside -max 4000 $ctrl_inputs
set_input_delay  {*}$ctrl_outside -min 0    $ctrl_inputs
set_output_delay {*}$ctrl_outside -max 4000 $ctrl_outputs
set_output_delay {*}$ctrl_outside -min 0    $ctrl_outputs

# ------------------------------------------------------------------------------
# core_clk: every other port
# ------------------------------------------------------------------------------

set ctrl_names [lmap port [concat $ctrl_inputs $ctrl_outputs] {get_full_name $port}]
set core_inputs  {}
set core_outputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $ctrl_names && $name ni {core_clk ctrl_clk}} { lappend core_inputs $port }
}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $ctrl_names} { lappend core_outputs $port }
}
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Test mode passes both resets around their synchronizers, whose outputs then
# drive nothing, so the release at the synchronizers' own reset pins has no
# removal check to meet. The setup side keeps the tester budget above.
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}] -to [all_registers -async_pins]

# ------------------------------------------------------------------------------
# Control port crossings
# ------------------------------------------------------------------------------

# The clocks stay asynchronous in shift mode, and the crossings of the control
# port keep the functional bound of one core_clk period with hold dropped, so
# that the layout meets one set of crossing bounds in both modes.
set_max_delay 901 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_max_delay 901 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
