# ------------------------------------------------------------------------------
# report.tcl
# Timing, area and metrics of a saved stage
# ------------------------------------------------------------------------------

source flow/common/open.tcl

read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
estimate_parasitics -placement

set stage   $::env(STAGE_NAME)
set reports $::env(REPORTS)
set block   [ord::get_db_block]
set unit    [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set slvt 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        incr taps
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* $name] || [string match DFF* $name]} {
        incr flops
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

set out [open $reports/${stage}_timing.rpt w]
puts $out "Stage $stage, mode func, SS, ideal clocks, placement parasitics\n"
puts $out [format "setup WNS %8.1f ps   TNS %10.1f ps" $setup_wns $setup_tns]
puts $out [format "hold  WNS %8.1f ps   TNS %10.1f ps\n" $hold_wns $hold_tns]
close $out

report_checks -path_delay max -group_path_count 40 -format end >> $reports/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 8 -fields {slew cap fanout} -digits 1 >> $reports/${stage}_timing.rpt
report_checks -path_delay min -group_path_count 8 -format end >> $reports/${stage}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $reports/${stage}_timing.rpt
report_design_area >> $reports/${stage}_timing.rpt

# Shift mode, from the same database
if {[info exists ::env(SDC_SHIFT)]} {
    read_sdc $::env(SDC_SHIFT)
    set shift_wns [worst_slack -max]
    set shift_hold [worst_slack -min]
    set out [open $reports/${stage}_timing.rpt a]
    puts $out [format "\nmode shift: setup WNS %.1f ps, hold WNS %.1f ps" $shift_wns $shift_hold]
    close $out
} else {
    set shift_wns ""
    set shift_hold ""
}

# ------------------------------------------------------------------------------
# Metrics
# ------------------------------------------------------------------------------

set out [open $reports/${stage}_metrics.json w]
puts $out "\{"
puts $out [format "  \"cells\": %d," $cells]
puts $out [format "  \"flops\": %d," $flops]
puts $out [format "  \"taps\": %d," $taps]
puts $out [format "  \"slvt_percent\": %.1f," [expr {100.0 * $slvt / $cells}]]
puts $out [format "  \"cell_area_um2\": %.1f," $cell_area]
puts $out [format "  \"macro_area_um2\": %.1f," $macro_area]
puts $out [format "  \"core_area_um2\": %.1f," $core_area]
puts $out [format "  \"utilization_percent\": %.1f," [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "  \"setup_wns_ps\": %.1f," $setup_wns]
puts $out [format "  \"setup_tns_ps\": %.1f," $setup_tns]
puts $out [format "  \"hold_wns_ps\": %.1f," $hold_wns]
puts $out [format "  \"hold_tns_ps\": %.1f," $hold_tns]
puts $out "  \"shift_setup_wns_ps\": \"$shift_wns\","
puts $out "  \"shift_hold_wns_ps\": \"$shift_hold\""
puts $out "\}"
close $out

puts "$stage: setup WNS $setup_wns ps, TNS $setup_tns ps, hold WNS $hold_wns ps"
