# ------------------------------------------------------------------------------
# floorplan.tcl
# Slice outline, macro row, taps, pins and scan swap
# ------------------------------------------------------------------------------

source flow/common/open.tcl
source flow/common/scan.tcl

read_verilog $::env(NETLIST)
link_design rpl_slice
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Standard cells and macros over the core at the starting utilization, wide
set aspect [expr {double($::env(ASPECT_RATIO))}]
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width  $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
} else {
    set core_area   [expr {($macro_area + $cell_area) / $::env(UTILIZATION)}]
    set core_width  [expr {sqrt($core_area * $aspect)}]
    set core_height [expr {$core_width / $aspect}]
}
set core_width  [snap_up $core_width $site_width]
set core_height [snap_up $core_height [expr {2 * $row_height}]]
set margin $::env(CORE_MARGIN)

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(TRACKS)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc place_fixed_macro {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts [format "Macro %-60s %-2s at %8.3f %8.3f" $name $orientation $x $y]
}

set frame_macros  [macros_of $block fakeram_256x128]
set lookup_macros [macros_of $block fakeram7_128x64]
if {[llength $frame_macros] != 8 || [llength $lookup_macros] != 2} {
    error "expected 8 frame-buffer and 2 lookup-sized macros, found [llength $frame_macros] and [llength $lookup_macros]"
}

# The macros' pins sit on their west edge on M4, and M4 tracks run every
# 48 nm from the die corner, so each macro's y is a multiple of 48 nm.
set m4_pitch 0.048
set frame_master [[ord::get_db] findMaster fakeram_256x128]
set small_master [[ord::get_db] findMaster fakeram7_128x64]
set frame_height [expr {double([$frame_master getHeight]) / $unit}]
set small_height [expr {double([$small_master getHeight]) / $unit}]
# Neighbouring pairs stand back to back, and their M4 obstructions count as
# wide metal, so each slot keeps the wide-metal spacing beside the macro.
set macro_gap $::env(MACRO_GAP)
set slot [snap_up [expr {double([$frame_master getWidth]) / $unit + $macro_gap}] $site_width]

# Lookup and descriptor stand at the west edge, lookup at the top, mirrored
# so that their pins face east into the logic. The gap between them keeps
# the pins at the lookup's lower edge clear of the descriptor's obstruction.
set lookup_macro     [lsearch -inline $lookup_macros *lookup*]
set descriptor_macro [lsearch -inline $lookup_macros *descriptor*]
if {$lookup_macro eq "" || $descriptor_macro eq ""} {
    error "lookup or descriptor macro not found among $lookup_macros"
}
set lookup_y     [snap_down [expr {$core_top - $small_height}] $m4_pitch]
set descriptor_y [snap_down [expr {$lookup_y - $small_height - $::env(STACK_GAP)}] $m4_pitch]
place_fixed_macro $lookup_macro     $core_left $lookup_y     MY
place_fixed_macro $descriptor_macro $core_left $descriptor_y MY

# Frame buffer: one row along the north edge, bank pairs from west to east.
# The left macro of a pair is mirrored, so both pin edges face the pair's
# channel; neighbouring pairs stand back to back.
set row_y        [snap_down [expr {$core_top - $frame_height}] $m4_pitch]
set west_channel [snap_up $::env(WEST_CHANNEL) $site_width]
set pair_channel [snap_up $::env(PAIR_CHANNEL) $site_width]
set pair_pitch   [expr {2 * $slot + $pair_channel}]
set row_x        [expr {$core_left + $slot + $west_channel}]
for {set pair 0} {$pair < 4} {incr pair} {
    set low  [lsearch -inline -regexp $frame_macros "bank\\\\?\\\[$pair\\\\?\\\].*low"]
    set high [lsearch -inline -regexp $frame_macros "bank\\\\?\\\[$pair\\\\?\\\].*high"]
    if {$low eq "" || $high eq ""} {
        error "bank $pair: low or high macro not found among $frame_macros"
    }
    set left_x  [expr {$row_x + $pair * $pair_pitch}]
    set right_x [expr {$left_x + $slot + $pair_channel}]
    place_fixed_macro $low  $left_x  $row_y MY
    place_fixed_macro $high $right_x $row_y R0
}
set east_x [expr {$row_x + 4 * $pair_pitch}]
if {$east_x > $core_right - 10.0} {
    error [format "macro row ends at %.2f um, too close to the core edge at %.2f um" $east_x $core_right]
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set horizontal $::env(PIN_LAYER_H)
set vertical   $::env(PIN_LAYER_V)

# Clock at the middle of the band-facing edge
place_pin -pin_name core_clk -layer $vertical -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Each chain's ports sit below its quarter of the slice, where stitching
# starts and ends the chain.
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set x [expr {$die_width * (2 * $chain + 1) / (2.0 * $::env(SCAN_CHAINS))}]
    place_pin -pin_name "scan_in\[$chain\]"  -layer $vertical -location [list [expr {$x - 1.0}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $vertical -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
}

# Ingress on the west edge below the lookup macros, egress on the east edge,
# band, reset and test on the south edge
set ingress_top [expr {$descriptor_y - 2.0}]
set_io_pin_constraint -pin_names {ing_*} -region [format "left:%.3f-%.3f" $core_bottom $ingress_top]
set_io_pin_constraint -pin_names {egr_*} -region right:*
set_io_pin_constraint -pin_names {occ_* wgt_* cfg_* core_rst_n scan_en} -region bottom:*
place_pins -hor_layers $horizontal -ver_layers $vertical -corner_avoidance 2.0

# ------------------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------------------

scan_swap scan_en

# ------------------------------------------------------------------------------
# Summary and checkpoint
# ------------------------------------------------------------------------------

set summary [open $::env(REPORTS)/2_floorplan.txt w]
puts $summary [format "die          %.3f x %.3f um" $die_width $die_height]
puts $summary [format "core         %.3f x %.3f um (%.2f:1)" $core_width $core_height [expr {$core_width / $core_height}]]
puts $summary [format "macro area   %.1f um2" $macro_area]
puts $summary [format "cell area    %.1f um2 (synthesis)" $cell_area]
puts $summary [format "utilization  %.1f %%" [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]
puts $summary [format "macro row    y %.3f to %.3f um, strip below %.2f um" $row_y [expr {$row_y + $frame_height}] [expr {$row_y - $core_bottom}]]
puts $summary [format "east zone    x %.3f to %.3f um" $east_x $core_right]
close $summary

source flow/common/checkpoint.tcl
