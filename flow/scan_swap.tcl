# ==============================================================
# scan_swap.tcl  every flop becomes its scan twin
# ==============================================================

# The twins have two more pins, so the database cannot swap the master in
# place: each flop is made anew under its own name with its nets. The scan
# input stays open until the chains are stitched after global placement.

set block     [ord::get_db_block]
set scan_en   [[$block findBTerm scan_en] getNet]
set scan_twin {DFFHQN SDFH DFFLQN SDFL}
set swapped   0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFFHQN|DFFLQN)(x\d+_ASAP7_75t_\w+)$} [$master getName] -> kind rest]} continue
    set twin [[ord::get_db] findMaster "[dict get $scan_twin $kind]$rest"]
    if {$twin eq "NULL"} {
        error "[$master getName] has no scan twin"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} {
    error "$plain flops or latches are left without a scan twin"
}
global_connect
puts "scan swap: $swapped flops"
