# the clock gates of the SRAMs are sized for the macros' 25 fF clock pins and stand at
# those pins. Each pin gets a latency of SRAM_CLOCK_LEAD, which the tree builder takes as
# time spent inside the macro, so it reaches the macros that much ahead of the registers
# that write them. The macros then meet their 50 ps of hold without buffers on their inputs.
set ::sram_gates {}
set ::sram_clock_pins {}
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pins {}
    set others 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] isBlock]} {
            lappend pins $load
        } else {
            incr others
        }
    }
    if {![llength $pins] || $others} continue

    $inst swapMaster $gate_master
    set box [[lindex $pins 0] getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend ::sram_gates $inst
    foreach pin $pins {
        lappend ::sram_clock_pins [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    }
}
detailed_placement

if {[llength $::sram_clock_pins]} {
    set_clock_latency $::env(SRAM_CLOCK_LEAD) $::sram_clock_pins
}
puts "sram clocks: [llength $::sram_gates] gates, [llength $::sram_clock_pins] macro pins led by $::env(SRAM_CLOCK_LEAD) ps"
