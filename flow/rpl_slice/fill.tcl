# ------------------------------------------------------------------------------
# fill.tcl
# Slice filler cells and supply connections
# ------------------------------------------------------------------------------

source flow/common/open.tcl

read_db $::env(DB_IN)

filler_placement [split $::env(FILL_CELLS) ,]
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

source flow/common/checkpoint.tcl
