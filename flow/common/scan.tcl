# ------------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching on the database
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Replaces every DFFHQNx1..3 by the SDFH of the same size and flavour, keeps
# its name and nets, and ties the scan enable to the given port. The scan
# input stays open until the chains are stitched after placement. Any other
# flop or latch has no scan twin in the kit and stops the stage.
proc scan_swap {enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$enable_net eq "NULL"} {
        error "scan enable port $enable_port has no net"
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
            if {[regexp {^(DFF|SDFL|DHL|DLL|ASYNC)} $master_name]} {
                error "[$inst getName] ($master_name) has no scan twin"
            }
            continue
        }
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    puts "Scan swap: $swapped flops now scan flops"
    return $swapped
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Splits the placed scan flops into chains of equal length by x, orders each
# chain up and down columns of the given width, and wires scan_in[c] through
# the flops to scan_out[c]. SDFH has only QN, so each stage inverts. The
# tie cells that held the scan outputs in the netlist are removed.
proc scan_stitch {chains column report} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
            lappend flops [list $x $y $inst]
        }
    }
    set count [llength $flops]
    if {$count < $chains} {
        error "scan stitch: $count scan flops for $chains chains"
    }
    set flops [lsort -real -index 0 $flops]

    set out [open $report w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last  [expr {($chain + 1) * $count / $chains - 1}]
        set members [lrange $flops $first $last]
        set x_start [lindex $members 0 0]

        # Up the even columns and down the odd ones
        set keyed {}
        foreach flop $members {
            lassign $flop x y inst
            set band [expr {int(($x - $x_start) / $column)}]
            set height [expr {$band % 2 ? -$y : $y}]
            lappend keyed [list $band $height $inst]
        }
        set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

        set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$scan_in_net eq "NULL"} {
            set scan_in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $scan_in_net
        }
        set previous $scan_in_net
        set position 0
        foreach entry $ordered {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
                $qn connect $previous
            }
            puts $out "$chain $position [$inst getName]"
            incr position
        }

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tied ne "NULL"} {
            scan_drop_ties $tied
        }
        puts "Scan chain $chain: $position flops"
    }
    close $out
}

# Removes the net that tied a scan output and its driver once nothing else
# reads it.
proc scan_drop_ties {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            return
        }
    }
    foreach inst $drivers {
        set others 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr others
            }
        }
        if {!$others} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}
