source $::env(PROJECT_DIR)/flow/edge_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top [expr {double([$die yMax]) / $dbu - 1.0}]
set bottom [expr {double([$die yMin]) / $dbu + 1.0}]
set layers {M4 M6}

# west edge, with the upper half of the beat beside the northern FIFO macros, the lower
# half beside the southern ones, and the narrow spine, results, clock and test ports between
set upper_beat [lrange [ports_matching sp_data*] 0 127]
set lower_beat [lrange [ports_matching sp_data*] 128 end]
set middle {}
foreach pattern {sp_valid sp_header sp_end sp_lanes* sp_credit res_credit res_valid
                 clk rst_n scan_en scan_in* scan_out* status_idle status_stray res_data*} {
    lappend middle {*}[ports_matching $pattern]
}
set west [concat $upper_beat $middle $lower_beat]
place_edge_pins west $west $top $bottom $layers

# east edge, with descriptors out above and partials in below
set east {}
foreach pattern {pe_desc_data* pe_desc_valid pe_desc_credit pe_part_ready pe_part_valid pe_part_keep* pe_part_data*} {
    lappend east {*}[ports_matching $pattern]
}
place_edge_pins east $east $top $bottom $layers

# every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place on the outline"
    }
}
