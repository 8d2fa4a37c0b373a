# ------------------------------------------------------------------------------
# route_report.tcl
# Extracted timing, clock arrival and area of a routed stage
# ------------------------------------------------------------------------------

source flow/common/open_corners.tcl
source flow/common/corner_report.tcl
source $::env(PNR_HOOKS)

read_db $::env(DB_IN)
source flow/common/via_resistance.tcl
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
extract_for_timing $::env(RCX_RULES)

# The port budgets count from the register chosen on the extracted wires, as
# in the ECO and at sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set reports $::env(REPORTS)
set stage   [file rootname [file tail $::env(DB_IN)]]
set block   [ord::get_db_block]
set unit    [$block getDbUnitsPerMicron]

report_corners $reports/${stage}_timing.rpt "$stage, mode func, extracted"

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
    if {[string match clkbuf* [$inst getName]]} {
        incr clock_buffers
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]

set violations [router_markers $reports/${stage}_check.rpt]

# The scan enable and test mode are held by case analysis in both modes, and
# their nets are counted against the slew limit without it.
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set limit_violations [regexp -all {VIOLATED} $limits]
set_case_analysis 0 $test_ports
set out [open $reports/${stage}_timing.rpt a]
puts $out "\nslew and capacitance without case analysis: $limit_violations pins over\n$limits"
close $out

# ------------------------------------------------------------------------------
# Metrics
# ------------------------------------------------------------------------------

set out [open $reports/${stage}_metrics.json w]
puts $out "\{"
puts $out [format "  \"cells\": %d," $cells]
puts $out [format "  \"clock_buffers\": %d," $clock_buffers]
puts $out [format "  \"hold_buffers\": %d," $hold_buffers]
puts $out [format "  \"slvt_percent\": %.1f," [expr {100.0 * $slvt / $cells}]]
puts $out [format "  \"cell_area_um2\": %.1f," $cell_area]
puts $out [format "  \"macro_area_um2\": %.1f," $macro_area]
puts $out [format "  \"utilization_percent\": %.1f," [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "  \"router_violations\": %d," $violations]
puts $out [format "  \"limit_violations\": %d," $limit_violations]
foreach corner $::env(CORNERS) {
    lassign [clock_arrivals core_clk $corner] low mean high sram_high sram_low
    puts $out [format "  \"%s\": {\"setup_wns_ps\": %.1f, \"setup_tns_ps\": %.1f, \"hold_wns_ps\": %.1f, \"hold_tns_ps\": %.1f, \"clock_min_ps\": %.1f, \"clock_mean_ps\": %.1f, \"clock_max_ps\": %.1f, \"sram_clock_min_ps\": %.1f, \"sram_clock_max_ps\": %.1f}%s" \
        $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] \
        $low $mean $high $sram_low $sram_high [expr {$corner eq [lindex $::env(CORNERS) end] ? "" : ","}]]
}
puts $out "\}"
close $out
