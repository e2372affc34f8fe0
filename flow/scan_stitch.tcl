# scan chains by location. The flops are ordered along a serpentine over strips of rows,
# and the order is cut into SCAN_CHAINS chains of equal length, each run so that it ends
# near its scan_out port. The RTL ties those scan_out ports low and the chain replaces the
# tie. At the top the slices' chains have ports of their own, and the top's chains are
# numbered from SCAN_CHAIN_FIRST. SDFH has QN only, so each stage inverts, and a chain of
# odd length gives the complement of its input.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chains $::env(SCAN_CHAINS)
set first_chain 0
if {[info exists ::env(SCAN_CHAIN_FIRST)]} {
    set first_chain $::env(SCAN_CHAIN_FIRST)
}
set strip [expr {int(2.7 * $dbu)}]
set ::scan_buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]

proc is_buffer {iterm} {
    string match BUF* [[[$iterm getInst] getMaster] getName]
}

proc output_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc port_location {bterm} {
    lassign [$bterm getFirstPinLocation] found x y
    list $x $y
}

# a port buffer between a port and the chain, so that the port switches behind a cell
proc port_buffer {bterm input output} {
    set name "scan_port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
    set buffer [odb::dbInst_create [ord::get_db_block] $::scan_buffer_master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[port_location $bterm]
    $buffer setPlacementStatus PLACED
}

# a bus port's name without brackets, which a SPEF read into a hierarchy would not match
proc port_stem {bterm} {
    return [string map {"\[" "_" "\]" ""} [$bterm getName]]
}

# the net behind a scan_in port's input buffer, made if the port has none
proc scan_input {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer $iterm]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set inner [odb::dbNet_create [ord::get_db_block] "[port_stem $bterm]_scan"]
    port_buffer $bterm $net $inner
    return $inner
}

# the net in front of a scan_out port's output buffer, made if the port has none
proc scan_output {bterm} {
    set net [$bterm getNet]
    set driver [output_of $net]
    if {$driver ne "NULL" && [is_buffer $driver]} {
        return [[[$driver getInst] findITerm A] getNet]
    }
    set inner [odb::dbNet_create [ord::get_db_block] "[port_stem $bterm]_scan"]
    if {$driver ne "NULL"} {
        $driver disconnect
        $driver connect $inner
    }
    port_buffer $bterm $inner $net
    return $inner
}

proc distance {inst point} {
    set box [$inst getBBox]
    lassign $point x y
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# Scan flops in serpentine order. Flops east of SCAN_EAST_FROM (um), such as the spare
# flip-flops of the port strip, join in one run from south to north in the middle of the
# first chain, so that the chain crosses the slices twice and not at every row strip, and
# neither end of a chain stands in the strip, far from the scan ports and early on the tree.
set east_from {}
if {[info exists ::env(SCAN_EAST_FROM)]} {
    set east_from [expr {int($::env(SCAN_EAST_FROM) * $dbu)}]
}
# or from the placed slices' east edge
if {[info exists ::env(SCAN_EAST_OF_SLICES)] && $::env(SCAN_EAST_OF_SLICES)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "rb_slice"} {
            set east_from [expr {$east_from eq {} ? [[$inst getBBox] xMax] : max($east_from, [[$inst getBBox] xMax])}]
        }
    }
    if {$east_from eq {}} {
        error "scan stitch: no slice to take the east edge from"
    }
}
set flops {}
set east {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$east_from ne {} && $x > $east_from} {
        lappend east [list $inst $y]
        continue
    }
    set row [expr {($y - [$core yMin]) / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $inst $row $along]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lmap entry $flops {lindex $entry 0}]
if {[llength $east]} {
    set east [lmap entry [lsort -integer -index 1 $east] {lindex $entry 0}]
    set middle [expr {([llength $flops] + [llength $east]) / (2 * $chains)}]
    set flops [linsert $flops $middle {*}$east]
}

# Registers behind one clock gate or clone lie together on a chain, at the place of the
# group's middle register in the order above, so that a chain crosses between gated
# branches about once a clone and its shift paths stay on one branch of the tree.
if {[info exists ::env(SCAN_BY_GATE)] && $::env(SCAN_BY_GATE)} {
    set groups [dict create]
    set index 0
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        set driver [output_of $net]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            dict lappend groups [$net getName] [list $index $inst]
        } else {
            dict set groups "free $index" [list [list $index $inst]]
        }
        incr index
    }
    set items {}
    dict for {key members} $groups {
        set middle [lindex $members [expr {[llength $members] / 2}] 0]
        lappend items [list $middle [lmap member $members {lindex $member 1}]]
    }
    set flops {}
    foreach item [lsort -integer -index 0 $items] {
        lappend flops {*}[lindex $item 1]
    }
}

set total [llength $flops]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # the pins that the chain feeds at its end, and its input, which is the port's own
    # where the RTL ties scan_out low
    set port_index [expr {$first_chain + $chain}]
    set scan_in [$block findBTerm "scan_in\[$port_index\]"]
    set scan_out [$block findBTerm "scan_out\[$port_index\]"]
    set out_net [scan_output $scan_out]
    set ends {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend ends $iterm
            $iterm disconnect
        }
    }
    set driver [output_of $out_net]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        odb::dbNet_destroy $out_net
        set previous [scan_input $scan_in]
    } else {
        set previous $out_net
    }
    if {[distance [lindex $members 0] [port_location $scan_out]] < [distance [lindex $members end] [port_location $scan_out]]} {
        set members [lreverse $members]
    }

    set index 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $output connect $previous
        }
        puts $chain_file "$port_index $index [$inst getName]"
        incr index
    }

    foreach end $ends {
        $end connect $previous
    }
    puts "scan stitch: chain $port_index, $length flops, [expr {$length % 2 ? {inverting} : {not inverting}}]"
}
close $chain_file

# ties that the ports no longer need
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

# supplies of the port buffers
global_connect
