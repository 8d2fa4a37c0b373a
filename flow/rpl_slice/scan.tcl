# ------------------------------------------------------------------------------
# scan.tcl
# Slice scan chains, stitched by placed location
# ------------------------------------------------------------------------------

source flow/common/open.tcl
source flow/common/scan.tcl

read_db $::env(DB_IN)

scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_COLUMN) $::env(REPORTS)/scan_chains.txt

source flow/common/checkpoint.tcl
