# A full adder times its sum from its own carry output (CON to SN), and a block's timing
# view drops arcs that start at an output pin, so a port path through one reads early in the
# view. Each full adder that a port reaches, or that reaches a port, is split into an
# inverting majority gate for CON and two XOR gates for SN. Adders on paths between
# registers stay as they are.
set block [ord::get_db_block]
set majority [[ord::get_db] findMaster MAJIxp5_ASAP7_75t_L]
set xor [[ord::get_db] findMaster XOR2x1_ASAP7_75t_L]
set xnor [[ord::get_db] findMaster XNOR2x1_ASAP7_75t_L]

source $::env(PROJECT_DIR)/flow/port_paths.tcl

proc port_adders {} {
    set adders {}
    foreach cell [port_path_cells] {
        if {[string match FA* [get_property $cell ref_name]]} {
            lappend adders [sta::sta_to_db_inst $cell]
        }
    }
    return $adders
}

set split 0
foreach adder [port_adders] {
    set name [$adder getName]
    set nets {}
    foreach pin {A B CI CON SN} {
        dict set nets $pin [[$adder findITerm $pin] getNet]
    }
    lassign [$adder getLocation] x y
    set stem "port_adder_$split"

    set carry [odb::dbInst_create $block $majority "${stem}_carry"]
    foreach pin {A B C} from {A B CI} {
        [$carry findITerm $pin] connect [dict get $nets $from]
    }
    set partial [odb::dbInst_create $block $xor "${stem}_partial"]
    [$partial findITerm A] connect [dict get $nets A]
    [$partial findITerm B] connect [dict get $nets B]
    set partial_net [odb::dbNet_create $block "${stem}_partial_sum"]
    [$partial findITerm Y] connect $partial_net
    set sum [odb::dbInst_create $block $xnor "${stem}_sum"]
    [$sum findITerm A] connect $partial_net
    [$sum findITerm B] connect [dict get $nets CI]

    # the outputs move to the new cells before the adder goes
    foreach pin {CON SN} {
        [$adder findITerm $pin] disconnect
    }
    odb::dbInst_destroy $adder
    if {[dict get $nets CON] ne "NULL"} {
        [$carry findITerm Y] connect [dict get $nets CON]
    }
    if {[dict get $nets SN] ne "NULL"} {
        [$sum findITerm Y] connect [dict get $nets SN]
    }
    foreach inst [list $carry $partial $sum] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "port adders: $name split into ${stem}_carry, ${stem}_partial and ${stem}_sum"
    incr split
}

set left [port_adders]
if {[llength $left]} {
    error "port adders: [llength $left] full adders still on port paths, such as [[lindex $left 0] getName]"
}
puts "port adders: $split full adders on port paths split, none left"
