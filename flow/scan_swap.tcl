# every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en. SI stays
# open until the chains are stitched after global placement. SCAN_EXCLUDE names the
# flops that stay out of scan, such as a synchronizer's stages.
set ::scan_excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set ::scan_excluded $::env(SCAN_EXCLUDE)
}
proc scan_excluded {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_(.*)$} [[$inst getMaster] getName] -> drive suffix]} continue
    if {[scan_excluded $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin eq "NULL"} {
        error "scan swap: no SDFHx${drive}_$suffix for $name"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flops to SDFH, [llength $kept] kept out of scan"
foreach name $kept {
    puts "scan swap: kept $name"
}
