# ------------------------------------------------------------------------------
# shift_report.tcl
# Shift mode timing of a saved stage
# ------------------------------------------------------------------------------

# The shift constraints are read in a session of their own, because read on top
# of the functional ones they would keep its port delays and exceptions.
source flow/common/open.tcl

read_db $::env(DB_IN)
read_sdc $::env(SDC_SHIFT)
source $::env(RC_SETTINGS)
estimate_parasitics -placement

set report $::env(REPORTS)/$::env(STAGE_NAME)_shift.rpt
set out [open $report w]
puts $out "Stage $::env(STAGE_NAME), mode shift, SS, ideal clocks, placement parasitics\n"
puts $out [format "setup WNS %8.1f ps   TNS %10.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $out [format "hold  WNS %8.1f ps   TNS %10.1f ps\n" [worst_slack -min] [total_negative_slack -min]]
close $out

report_checks -path_delay max -group_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 4 -format end -digits 1 >> $report
puts "shift: setup WNS [worst_slack -max] ps, hold WNS [worst_slack -min] ps"
