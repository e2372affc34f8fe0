# the c1 patch of a level: the gates of its rules file mapped onto free spares of the
# routed c0 database, and the pins rewired in metal alone
set level $::env(LEVEL)
set frozen $::env(C0_BUILD_DIR)/$level
set out $::env(BUILD_DIR)/$level
set work $out/eco
file mkdir $work

read_db $frozen/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rules
set gate_order {}
set gates {}
set pin_moves {}
set registers {}
set channel [open $::env(ECO_RULES)]
set line_number 0
foreach line [split [read $channel] \n] {
    incr line_number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        gate {
            lassign $words -> name type
            set inputs {}
            foreach binding [lrange $words 3 end] {
                if {![regexp {^(\w+)=(\S+)$} $binding -> pin net]} {
                    error "eco_c1: line $line_number: $binding is not PIN=NET"
                }
                dict set inputs $pin $net
            }
            if {[dict exists $gates $name]} {
                error "eco_c1: line $line_number: gate $name given twice"
            }
            dict set gates $name [list $type $inputs]
            lappend gate_order $name
        }
        pin {
            if {[llength $words] != 5 || [lindex $words 3] ne "was"} {
                error "eco_c1: line $line_number: expected pin CELL/PIN NET was OLD"
            }
            lassign $words -> target net -> old
            set split [string last / $target]
            lappend pin_moves [list [string range $target 0 [expr {$split - 1}]] \
                [string range $target [expr {$split + 1}] end] $net $old]
        }
        register {
            if {[llength $words] != 3} {
                error "eco_c1: line $line_number: expected register GATE NAME"
            }
            dict set registers [lindex $words 1] [lindex $words 2]
        }
        default {
            error "eco_c1: line $line_number: unknown rule [lindex $words 0]"
        }
    }
}
close $channel

# the pins of each spare type and the one that drives
set type_pins {
    nand2 {{A B} Y}  nor2 {{A B} Y}  xor2 {{A B} Y}  inv {A Y}  buf {A Y}
    aoi22 {{A1 A2 B1 B2} Y}  oai22 {{A1 A2 B1 B2} Y}  flop {D QN}
}
dict for {name gate} $gates {
    lassign $gate type inputs
    if {![dict exists $type_pins $type]} {
        error "eco_c1: gate $name has the unknown type $type"
    }
    lassign [dict get $type_pins $type] pins output
    if {[lsort [dict keys $inputs]] ne [lsort $pins]} {
        error "eco_c1: gate $name ($type) must name exactly the pins $pins"
    }
}

# free spares by island, with the island's centre
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set free {}
set island_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z]+[0-9]*?)(_\d+)?$} [$inst getName] -> island type]} continue
    dict lappend island_cells $island $inst
    if {$type in {tielo tiehi}} continue
    if {$type eq "flop"} {
        set spare_free [expr {[[[$inst findITerm D] getNet] getName] eq "spare_${island}_low"}]
    } else {
        set spare_free [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
    }
    if {$spare_free} {
        dict lappend free $type [list $island $inst]
    }
}
set island_centre {}
dict for {island cells} $island_cells {
    set x 0
    set y 0
    foreach inst $cells {
        lassign [centre $inst] cell_x cell_y
        incr x $cell_x
        incr y $cell_y
    }
    dict set island_centre $island [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}
puts "eco_c1: [dict size $island_centre] islands"

# A name is a gate's output or a c0 net, and low and high are the island's own ties.
proc resolve {name island} {
    if {$name in {low high}} {
        return [$::block findNet spare_${island}_$name]
    }
    if {[dict exists $::mapped $name]} {
        return [dict get $::mapped $name net]
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco_c1: $name is neither a gate of the rules nor a net of c0"
    }
    return $net
}

# the place of a net's cells, each net counted once however many cells it has
proc net_place {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] cell_x cell_y
        incr x $cell_x
        incr y $cell_y
        incr count
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Each gate goes to the nearest island with a free spare of its type, nearest to the cells
# of the nets that it joins: its c0 inputs, the c0 pins that its output takes over, and the
# gates mapped before it.
set mapped {}
foreach name $gate_order {
    lassign [dict get $gates $name] type inputs
    set places {}
    foreach net_name [dict values $inputs] {
        if {$net_name in {low high}} continue
        if {[dict exists $mapped $net_name]} {
            lappend places [centre [dict get $mapped $net_name inst]]
        } elseif {![dict exists $gates $net_name]} {
            lappend places [net_place [resolve $net_name 0]]
        }
    }
    foreach move $pin_moves {
        lassign $move cell pin net_name
        if {$net_name eq $name} {
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} {
                error "eco_c1: no cell $cell in c0"
            }
            lappend places [centre $inst]
        }
    }
    dict for {other gate} $gates {
        if {[dict exists $mapped $other] && $name in [dict values [lindex $gate 1]]} {
            lappend places [centre [dict get $mapped $other inst]]
        }
    }
    set places [lsearch -all -inline -not -exact $places {}]
    if {![llength $places]} {
        error "eco_c1: gate $name joins no placed cell"
    }
    set target_x 0
    set target_y 0
    foreach place $places {
        incr target_x [lindex $place 0]
        incr target_y [lindex $place 1]
    }
    set target_x [expr {$target_x / [llength $places]}]
    set target_y [expr {$target_y / [llength $places]}]

    set best {}
    set best_distance inf
    if {[dict exists $free $type]} {
        foreach spare [dict get $free $type] {
            lassign $spare island inst
            lassign [dict get $island_centre $island] x y
            set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
            if {$distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
    }
    if {![llength $best]} {
        error "eco_c1: no free spare $type left for gate $name"
    }
    lassign $best island inst
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
    if {$type eq "flop"} {
        set net [[$inst findITerm QN] getNet]
    } else {
        set net [odb::dbNet_create $block c1_$name]
        $net setSigType SIGNAL
    }
    dict set mapped $name [dict create inst $inst island $island net $net]
    puts [format "eco_c1: gate %s (%s) on %s, island %s, %.1f um from its cells" $name $type \
        [$inst getName] $island [expr {$best_distance / double($dbu)}]]
}

# rewiring, with every net whose pins change recorded for routing
set changed {}
set used {}
# The spares and their ties are dont_touch, which would refuse the change.
proc move_pin {iterm net} {
    [$iterm getInst] setDoNotTouch 0
    $net setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed [$net getName] $net
}
foreach name $gate_order {
    lassign [dict get $gates $name] type inputs
    set inst [dict get $mapped $name inst]
    set island [dict get $mapped $name island]
    lassign [dict get $type_pins $type] pins output
    dict for {pin net_name} $inputs {
        set net [resolve $net_name $island]
        move_pin [$inst findITerm $pin] $net
        lappend used [list [$inst getName] $pin [$net getName]]
    }
    set net [dict get $mapped $name net]
    if {$type ne "flop"} {
        move_pin [$inst findITerm $output] $net
    }
    lappend used [list [$inst getName] $output [$net getName]]
}
# A c0 pin that takes a constant takes the tie of the island nearest its cell.
proc nearest_island {inst} {
    lassign [centre $inst] x y
    set best {}
    set best_distance inf
    dict for {island place} $::island_centre {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $best_distance} {
            set best $island
            set best_distance $distance
        }
    }
    return $best
}
foreach move $pin_moves {
    lassign $move cell pin net_name old
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "eco_c1: no cell $cell in c0"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_c1: $cell has no pin $pin"
    }
    set current [$iterm getNet]
    if {$current eq "NULL" || [$current getName] ne $old} {
        error "eco_c1: $cell/$pin is not on $old in c0"
    }
    set island 0
    if {$net_name in {low high}} {
        set island [nearest_island $inst]
        puts "eco_c1: $cell/$pin on the $net_name tie of island $island"
        # the tie now drives a c0 pin, so its output is the change's too
        set tie [expr {$net_name eq "high" ? [list tiehi H] : [list tielo L]}]
        set entry [list spare_${island}_[lindex $tie 0] [lindex $tie 1] spare_${island}_$net_name]
        if {$entry ni $used} {
            lappend used $entry
        }
    }
    move_pin $iterm [resolve $net_name $island]
}

# the clock tree and the supplies are frozen
dict for {net_name net} $changed {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
        error "eco_c1: the rules change the frozen net $net_name"
    }
}

# old wires off the changed nets, which the router then takes alone
foreach net_name [lsort [dict keys $changed]] {
    set net [dict get $changed $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_c1: [llength $gate_order] spares used, [dict size $changed] nets changed"

set channel [open $out/eco_spares.txt w]
foreach entry $used {
    puts $channel [join $entry " "]
}
close $channel
# the c1 register that each spare flip-flop holds, for the comparisons with c0 and c1
set channel [open $work/registers.txt w]
dict for {name register} $registers {
    if {![dict exists $mapped $name] || [lindex [dict get $gates $name] 0] ne "flop"} {
        error "eco_c1: register $register names $name, which is no flop of the rules"
    }
    puts $channel "[[dict get $mapped $name inst] getName] $register"
}
close $channel
set channel [open $work/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel

# the patched def and its netlist without physical cells
write_def $work/patched.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $work/patched.v
