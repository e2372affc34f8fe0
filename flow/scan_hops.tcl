# The shift paths of each chain that cross from one gated branch of the tree to another, or
# between a gated branch and the ungated registers. A register's branch is the clock gate
# found by walking its clock up through the tree's buffers.
set level $::env(LEVEL)
set stage $::env(STAGE)
set saved $::env(BUILD_DIR)/$level
read_db $saved/$stage.odb
set block [ord::get_db_block]

proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return free
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return free
        }
        set net [[$driver findITerm A] getNet]
    }
    return free
}

set chains [dict create]
set channel [open $saved/scan_chains.txt]
while {[gets $channel line] >= 0} {
    lassign $line chain index name
    dict lappend chains $chain $name
}
close $channel

set out [open $saved/${stage}_scan_hops.txt w]
puts $out "chain flops gated hops"
set total 0
dict for {chain names} $chains {
    set hops 0
    set gated 0
    set previous {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan hops: $name of chain $chain is not in $stage"
        }
        set branch [branch_of $inst]
        if {$branch ne "free"} {
            incr gated
        }
        if {$previous ne {} && $branch ne $previous && ($branch ne "free" || $previous ne "free")} {
            incr hops
        }
        set previous $branch
    }
    puts $out "$chain [llength $names] $gated $hops"
    incr total $hops
}
puts $out "total $total"
close $out
puts "scan hops: $level $stage, $total shift paths between gated branches"
