# ------------------------------------------------------------------------------
# dplace.tcl
# Slice port buffers, repair and detailed placement
# ------------------------------------------------------------------------------

source flow/common/open.tcl

read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# buffer_ports passes over inputs under case analysis, so the scan enable gets
# its buffer here, ahead of the tree that repair builds for it.
set block [ord::get_db_block]
foreach port {scan_en} {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
            -buffer_name input_buffer_$port -net_name ${port}_buffered
    }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
if {$::env(REPAIR_TIMING)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

source flow/common/checkpoint.tcl
