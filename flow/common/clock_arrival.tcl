# ------------------------------------------------------------------------------
# clock_arrival.tcl
# Clock arrival at one pin in one scene
# ------------------------------------------------------------------------------

# Rising-edge arrival of core_clk at a pin in a scene, midway between early and
# late, in ps, as the port budgets' mean arrival counts its registers.
proc clock_pin_arrival {pin scene {clock core_clk}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising $clock arrival at [get_full_name $pin] in scene $scene"
    }
    expr {($early + $late) / 2.0}
}
