# ------------------------------------------------------------------------------
# floorplan.tcl
# Top level die, slices, regions, pins and grid
# ------------------------------------------------------------------------------

source flow/common/open.tcl
source flow/narooma_rpl/settings.tcl

read_verilog $::env(NETLIST)
link_design narooma_rpl
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} { expr {round($microns * $::dbu)} }
proc to_um {units}    { expr {double($units) / $::dbu} }
proc row_floor {y}    { expr {floor($y / $::row_height + 1e-6) * $::row_height} }

# ------------------------------------------------------------------------------
# Die from the slice outline
# ------------------------------------------------------------------------------

set slice_master [$db findMaster rpl_slice]
set slice_width  [to_um [$slice_master getWidth]]
set slice_height [to_um [$slice_master getHeight]]

# The slice's edge pins sit on its own M4 tracks, which meet the top's only
# where the pin lands on the kit's M4 grid. A slice is raised by the few nm
# that this takes in its orientation, or the router finds no access to them.
set edge_pin [[$slice_master findMTerm ing_valid] getBBox]
set edge_pin_y [to_um [expr {([$edge_pin yMin] + [$edge_pin yMax]) / 2}]]
proc on_pin_track {y orientation} {
    set pin [expr {$orientation eq "MX" ? $y + $::slice_height - $::edge_pin_y : $y + $::edge_pin_y}]
    set steps [expr {($pin - $::pin_track_offset) / $::pin_track_pitch}]
    set raise [expr {(ceil($steps - 1e-6) - $steps) * $::pin_track_pitch}]
    expr {round(($y + $raise) * 1000.0) / 1000.0}
}

# Lower stack from the south edge up to the band, then the upper stack; every
# slice starts on a row, and each gap is rounded down to whole rows.
set channel_height [expr {$channel_rows * $row_height}]
set band_height    [expr {$band_rows * $row_height}]
set slice_x        $edge_margin
set y 0.0
foreach name [lreverse $lower_slices] {
    set y [on_pin_track $y MX]
    set slice_y($name) $y
    set top [expr {$y + $slice_height}]
    set gap [expr {$name eq [lindex $lower_slices 0] ? $band_height : $channel_height}]
    set y [row_floor [expr {$top + $gap}]]
}
foreach name $upper_slices {
    set y [on_pin_track $y R0]
    set slice_y($name) $y
    set top [expr {$y + $slice_height}]
    set y [row_floor [expr {$top + $channel_height}]]
}

set die_width  [expr {ceil(($slice_width + 2 * $edge_margin) / $site_width - 1e-6) * $site_width}]
# Whole rows, above the raised top slice
set die_height [expr {ceil(($slice_y([lindex $upper_slices end]) + $slice_height) / $row_height - 1e-6) * $row_height}]
set band_y0    [expr {$slice_y([lindex $lower_slices 0]) + $slice_height}]
set band_y1    $slice_y([lindex $upper_slices 0])

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# The rows on the south and north die edges go. Their outer rails, and the
# vias on them, would stand 9 to 23 nm past the edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == [to_dbu $die_height]} { odb::dbRow_destroy $row }
}

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

foreach name $upper_slices {
    place_macro -macro_name $name -location [list $slice_x $slice_y($name)] -orientation R0 -exact
}
foreach name $lower_slices {
    place_macro -macro_name $name -location [list $slice_x $slice_y($name)] -orientation MX -exact
}
foreach name [concat $upper_slices $lower_slices] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Rows are cut around the slices, and the taps go in with them.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y

# ------------------------------------------------------------------------------
# Channel stage regions
# ------------------------------------------------------------------------------

# Each channel stage sits in a strip along the band-facing edge of its slice:
# below an upper slice, above a lower one, in the band for the two slices next
# to it. The rest of each channel and the middle of the band stay open to the
# band logic and to repair buffers.
set stage_depth [expr {$stage_rows * $row_height}]
foreach slice {0 1 2 3} {
    set edge [to_um [[[$block findInst u_slice_$slice] getBBox] yMin]]
    set stage_span($slice) [list [expr {$edge - $stage_depth}] $edge]
}
foreach slice {4 5 6 7} {
    set edge [to_um [[[$block findInst u_slice_$slice] getBBox] yMax]]
    set stage_span($slice) [list $edge [expr {$edge + $stage_depth}]]
}

foreach slice {0 1 2 3 4 5 6 7} {
    lassign $stage_span($slice) y0 y1
    set region [odb::dbRegion_create $block channel_$slice]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [to_dbu $edge_margin] [to_dbu $y0] \
        [to_dbu [expr {$die_width - $edge_margin}]] [to_dbu $y1]
    set group [odb::dbGroup_create $region channel_$slice]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp "^u_channel_${slice}\[./\]" [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} { error "no cells of u_channel_$slice found for its region" }
    puts [format "channel_%d  y %8.3f .. %8.3f  cells %6d" $slice $y0 $y1 $count]
}

# ------------------------------------------------------------------------------
# Port margins
# ------------------------------------------------------------------------------

# The margins beside the slices hold the ing_ and egr_ port buffers alone.
# Left open, they drew repair buffers of the nets between the band and the
# channels, whose vertical wires then crowded out the M4 ingress and egress
# wires at the slice edges. Placement adds the port buffers to this group.
set margin_region [odb::dbRegion_create $block port_margins]
$margin_region setRegionType EXCLUSIVE
foreach name [concat $upper_slices $lower_slices] {
    set box [[$block findInst $name] getBBox]
    odb::dbBox_create $margin_region 0 [$box yMin] [to_dbu $edge_margin] [$box yMax]
    odb::dbBox_create $margin_region [to_dbu [expr {$die_width - $edge_margin}]] [$box yMin] \
        [to_dbu $die_width] [$box yMax]
}
odb::dbGroup_create $margin_region port_margins

# ------------------------------------------------------------------------------
# Pins beside the slices
# ------------------------------------------------------------------------------

# Every ing_ and egr_ port goes to the die edge level with the slice pin that
# it drives or reads, on that pin's layer.
proc slice_pin_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return $iterm }
    }
    return ""
}

set edge_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ing_* $name] && ![string match egr_* $name]} continue
    set iterm [slice_pin_of $bterm]
    if {$iterm eq ""} { error "$name reaches no slice pin" }
    set box   [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set y     [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x     [expr {[string match ing_* $name] ? 0.0 : $die_width}]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
    incr edge_pins
}
puts "edge pins placed: $edge_pins"

# ------------------------------------------------------------------------------
# Pins at the band
# ------------------------------------------------------------------------------

proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

set band_region [format "%.3f-%.3f" [expr {$band_y0 + 1.0}] [expr {$band_y1 - 1.0}]]
set_io_pin_constraint -pin_names [ports_matching $band_ports_west] -region left:$band_region
set_io_pin_constraint -pin_names [ports_matching $band_ports_east] -region right:$band_region
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source flow/narooma_rpl/scan_swap.tcl

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source flow/narooma_rpl/power_grid.tcl

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set figures [open $reports_dir/2_floorplan.txt w]
puts $figures [format "die            %8.3f x %8.3f um" $die_width $die_height]
puts $figures [format "slice          %8.3f x %8.3f um" $slice_width $slice_height]
puts $figures [format "band           %8.3f .. %8.3f um (%.3f um)" $band_y0 $band_y1 [expr {$band_y1 - $band_y0}]]
foreach name [concat [lreverse $lower_slices] $upper_slices] {
    set inst [$block findInst $name]
    puts $figures [format "%-10s %s  at %8.3f %8.3f" $name [$inst getOrient] $slice_x $slice_y($name)]
}
foreach pair {{0 1} {1 2} {2 3} {5 4} {6 5} {7 6}} {
    lassign $pair below above
    set gap [expr {[to_um [[[$block findInst u_slice_$above] getBBox] yMin]] - [to_um [[[$block findInst u_slice_$below] getBBox] yMax]]}]
    puts $figures [format "channel %d-%d    %8.3f um" $below $above $gap]
}
close $figures

source flow/common/checkpoint.tcl
