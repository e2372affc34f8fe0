# the cells on a combinational path from an input port other than the clock, or to an
# output port, each once
proc port_path_cells {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ne "clk"} {
            lappend inputs $port
        }
    }
    set cells {}
    foreach cell [concat [get_fanout -from $inputs -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
        set name [get_full_name $cell]
        if {$name ne "" && ![dict exists $cells $name]} {
            dict set cells $name $cell
        }
    }
    return [dict values $cells]
}
