# ------------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level with gatesyn
# ------------------------------------------------------------------------------

set_thread_count $env(THREADS)
set reports $env(REPORTS)
file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells first, since the first library sets the time unit (ps); the
# SRAM views, which are in ns, come last.
foreach lib $env(LIBS) {
    read_liberty $lib
}
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
set_dont_use $env(DONT_USE)

# ------------------------------------------------------------------------------
# Sources and register rules
# ------------------------------------------------------------------------------

read_rtl -top $env(TOP) {*}$env(RTL_FILES)
set_reset_inputs $env(RESETS)

# Registers pair by name with the RTL, are never joined or dropped when
# constant, and store the true value, so that the register-level check of the
# layout against the RTL can follow every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# ------------------------------------------------------------------------------
# Constraints and clock gates
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $env(SDC)

# Instantiated clock gates stay, also one whose enable turns out constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
puts "Clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Nets that the level keeps, so that no logic is merged across them
set keep_nets [expr {[info exists env(KEEP_NETS)] ? $env(KEEP_NETS) : ""}]
foreach pattern $keep_nets {
    set nets [get_nets $pattern]
    if {![llength $nets]} {
        error "no net matches $pattern of KEEP_NETS"
    }
    puts "Nets kept for $pattern: [llength $nets]"
    set_dont_touch $nets
}

# ------------------------------------------------------------------------------
# Synthesis and results
# ------------------------------------------------------------------------------

synthesize

report_results
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 4 > $reports/synth_paths.txt
report_self_check > $reports/synth_self_check.txt
write_register_record -flat $reports/synth_registers.tsv

write_netlist -flat $env(NETLIST)
