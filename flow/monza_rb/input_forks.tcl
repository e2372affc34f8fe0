# Hold fixes go past the first fork behind each input's buffer: the nets that follow the
# buffer keep free of them up to the first that has more than one load or that drives a
# register or a slice. F0's s_axis_ptr_tvalid drives one AND gate behind its buffer, so
# the fixes for u_ingress.flags_q[2] went ahead of that gate and took 62 ps from its path
# to the spine's root clock gate, whose setup bound the top. The nets keep dont_touch in
# the database, so the final repair sees them too.
set followed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    for {set step 0} {$step < 4} {incr step} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} break
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} break
        set net [[lindex $outputs 0] getNet]
        set next [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[$net getSigType] eq "CLOCK" || [llength $next] != 1} break

        # a net into a register or a slice is where the fixes of that path must go
        set next_master [[[lindex $next 0] getInst] getMaster]
        if {[$next_master isBlock] || [$next_master isSequential]} break
        $net setDoNotTouch 1
        incr followed
    }
}
puts "input nets: $followed nets behind input buffers kept free up to their first fork"
