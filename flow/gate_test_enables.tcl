# Synthesis ties the test enable of each clock gate that it infers low, so those gates would
# hold their registers in shift. Each such SE joins the net of the written gates' SE, which
# scan_en drives through its port buffer.
set block [ord::get_db_block]
set shift_net NULL
set tied {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    set driver NULL
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
        lappend tied $enable
    } elseif {$shift_net eq "NULL" && $net ne "NULL"} {
        set shift_net $net
    }
}
if {[llength $tied]} {
    if {$shift_net eq "NULL"} {
        error "gate test enables: no clock gate has its SE on scan_en"
    }
    foreach enable $tied {
        $enable disconnect
        $enable connect $shift_net
    }
}
puts "gate test enables: [llength $tied] tied clock gates moved to [$shift_net getName]"
