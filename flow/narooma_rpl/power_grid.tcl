# ------------------------------------------------------------------------------
# power_grid.tcl
# Top level supply mesh and bump sources
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rows and mesh
# ------------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.513

# Sign-off draws each slice's current at the middle of its M6 pins, on the
# die's centre line, so one M7 pair stands astride that line.
set m7_offset [expr {fmod($die_width / 2 - ($m7_width + $m7_spacing) / 2, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 2.000
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 2.000

# The cut pitches keep the vias above M6 within the kit's via spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# The slices bring their supply as M6 pins; the M7 straps above join them.
define_pdn_grid -name slices -macro -cells rpl_slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# The middle M7 pair stops short of each slice's band-facing edge, where the
# slice's clock pin sits on the centre line. Across the edge the pair left the
# clock nets no M7 track, and global routing overflowed there. An M7 blockage
# holds the straps off while the grid is built.
set m7_layer [[ord::get_db_tech] findLayer M7]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [[$inst findITerm core_clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lappend keepouts [odb::dbObstruction_create $block $m7_layer \
        [expr {$x - [to_dbu $m7_keepout_x]}] [expr {$y - [to_dbu $m7_keepout_y]}] \
        [expr {$x + [to_dbu $m7_keepout_x]}] [expr {$y + [to_dbu $m7_keepout_y]}]]
}

pdngen

foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

# ------------------------------------------------------------------------------
# Bump sources
# ------------------------------------------------------------------------------

# Bumps stand on a square grid, VDD and VSS alternating. Each feeds every M9
# strap of its net that passes under its pad, at the pad's middle.
proc m9_straps {net_name} {
    set straps {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [list [to_um [$wire xMin]] [to_um [$wire xMax]] [to_um [$wire yMin]] [to_um [$wire yMax]]]
        }
    }
    return $straps
}

set straps(VDD) [m9_straps VDD]
set straps(VSS) [m9_straps VSS]
set sources(VDD) {}
set sources(VSS) {}
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows    [expr {int(floor($die_height / $bump_pitch))}]
set x_start [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y_start [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set bumps(VDD) 0
set bumps(VSS) 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set bump_x [expr {$x_start + $column * $bump_pitch}]
        set bump_y [expr {$y_start + $row * $bump_pitch}]
        set fed 0
        foreach strap $straps($net) {
            lassign $strap x0 x1 y0 y1
            set middle [expr {($x0 + $x1) / 2}]
            if {abs($middle - $bump_x) > $bump_pad / 2 || $bump_y < $y0 || $bump_y > $y1} continue
            lappend sources($net) [list M9 [format %.3f $middle] [format %.3f $bump_y]]
            set fed 1
        }
        if {!$fed} { error [format "bump %s at %.3f %.3f has no M9 strap under its pad" $net $bump_x $bump_y] }
        incr bumps($net)
    }
}

set source_file [open [file dirname $::env(DB_OUT)]/power_sources.toml w]
puts $source_file "\[power\]"
foreach net {VDD VSS} {
    set points [lmap point $sources($net) { format {["%s", %s, %s]} {*}$point }]
    puts $source_file "sources.$net = \[[join $points {, }]\]"
}
close $source_file
puts [format "bumps: pitch %.1f um, pad %.1f um, VDD %d bumps %d points, VSS %d bumps %d points" \
    $bump_pitch $bump_pad $bumps(VDD) [llength $sources(VDD)] $bumps(VSS) [llength $sources(VSS)]]
