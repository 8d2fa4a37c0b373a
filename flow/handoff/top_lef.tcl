# ------------------------------------------------------------------------------
# top_lef.tcl
# Abstract of the routed top
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)
read_db $::env(TOP_DB)

set block [ord::get_db_block]
set name  [$block getName]

# Every layer that the top uses is closed over the whole outline, since the
# chip routes nothing over the block.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

# ------------------------------------------------------------------------------
# Checks on the abstract
# ------------------------------------------------------------------------------

set in [open $::env(LEF_OUT)]
set text [read $in]
close $in

set faults 0
if {![regexp "\nMACRO $name\n" $text] || ![regexp "\nEND $name\n" $text]} {
    puts "abstract has no macro $name"
    incr faults
}
set pins [regexp -all -line {^  PIN \S+$} $text]
set ports [llength [$block getBTerms]]
if {$pins != $ports} {
    puts "abstract has $pins pins for $ports ports"
    incr faults
}
if {![regexp {PIN VDD\n.*?USE POWER} $text] || ![regexp {PIN VSS\n.*?USE GROUND} $text]} {
    puts "abstract has no VDD or VSS pin"
    incr faults
}
if {![regexp {\n  OBS\n} $text]} {
    puts "abstract has no obstruction"
    incr faults
}
if {$faults} { error "$faults faults in the top abstract" }
puts "abstract [file tail $::env(LEF_OUT)]: $pins pins"
