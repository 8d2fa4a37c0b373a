# ------------------------------------------------------------------------------
# test_nets.tcl
# Scan enable buffer chains up the slice stacks
# ------------------------------------------------------------------------------

# scan_en is held by case analysis in both modes, so design repair leaves the
# long legs to the slices alone. Each stack gets a chain of buffers instead:
# one beside every slice pin, on the band side of that slice, each feeding
# the slice pin and the next buffer of the stack, one slice further out.
# The band's own scan flops stay on the root net, for design repair.

set test_buffer  BUFx4_ASAP7_75t_R
set test_clear   2.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_buffers {}

foreach stack [list $upper_slices $lower_slices] {
    set feed ""
    foreach name $stack {
        set slice [$block findInst $name]
        set pin   [$slice findITerm $scan_en_port]

        # Place beside the pin, on the side of the slice that faces the band
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set outline [$slice getBBox]
        if {[$slice getOrient] eq "R0"} {
            set y [expr {[$outline yMin] / double($dbu) - $test_clear}]
        } else {
            set y [expr {[$outline yMax] / double($dbu) + $test_clear}]
        }

        set pin_name [$slice getName]/$scan_en_port
        set buffer [insert_buffer -buffer_cell $test_buffer -load_pins [get_pins $pin_name] \
            -location [list $x $y] -buffer_name ${scan_en_port}_$name -net_name ${scan_en_port}_$name]

        # The chain: each buffer takes its input from the one nearer the band
        set input [[$block findInst [get_name $buffer]] findITerm A]
        if {$feed ne ""} {
            $input disconnect
            $input connect $feed
        }
        set feed [$pin getNet]
        lappend chain_buffers [get_name $buffer]
    }
}

# Repair keeps its hands off the chains; their sizes follow from one slice
# height of wire and two loads
foreach name $chain_buffers {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
}
puts "scan enable chain buffers: [llength $chain_buffers]"
