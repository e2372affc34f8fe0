if {[llength $::sram_clock_pins]} {
    unset_clock_latency $::sram_clock_pins
}

# the builder buffers each SRAM clock gate to its own slew aim, which the gate meets alone
# at the macro's pin, so those buffers only delay the macro clocks
set extra {}
foreach gate $::sram_gates {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ![$master isBlock] && [string match BUF* [$master getName]]} {
            lappend extra [$load getInst]
        }
    }
}
if {[llength $extra]} {
    remove_buffers [lmap inst $extra {$inst getName}]
}
puts "sram clocks: [llength $extra] buffers behind the gates taken out"

# The spare flip-flops stay free until they are clocked, since the tree builder stops on a
# dont_touch sink. From here on they keep their cell, because the repairs resized half of
# the top's to SDFHx2 and SDFHx4 for the long links of the port strip's chain.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
if {$spare_flops} {
    puts "spares: $spare_flops flip-flops kept at their cells"
}

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
if {[info exists ::env(HOLD_MARGIN_PS)]} {
    source $::env(PROJECT_DIR)/flow/port_margin.tcl
}
if {[info exists ::env(HOLD_AFTER_INPUT_BUFFERS)] && $::env(HOLD_AFTER_INPUT_BUFFERS)} {
    source $::env(PROJECT_DIR)/flow/input_nets.tcl
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
