# ------------------------------------------------------------------------------
# scan_swap.tcl
# Swap the top's flops for scan flops
# ------------------------------------------------------------------------------

# DFFHQN and SDFH differ in their pins, so each flop is made anew as its scan
# twin under the same name. The reset synchronizers stay off the chains.
set scan_enable_net [[$block findBTerm $scan_en_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} continue
    set name [$inst getName]
    if {[regexp {^u_(core|ctrl)_reset_sync[./]} $name]} continue
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group addInst $scan_inst }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

set kept  0
set plain 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF} [[$inst getMaster] getName]]} continue
    if {[regexp {^u_(core|ctrl)_reset_sync[./]} [$inst getName]]} {
        incr kept
    } else {
        puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
        incr plain
    }
}
puts "scan flops: $swapped swapped, $kept reset synchronizer flops off the chains, $plain left plain"
if {$plain > 0} { error "$plain flops have no scan twin" }
