# the c1 database of a level from its spliced def, with the def, netlist and constraints
# that the reports, views and sign-off read
set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
set work $out/eco

source $::env(PROJECT_DIR)/flow/libraries.tcl
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(BUILD_DIR)/macros/fakeregfile_128x64.lef
if {$level eq "monza_rb"} {
    read_lef $::env(BUILD_DIR)/rb_slice/rb_slice.lef
}
read_def $work/spliced.def
set block [ord::get_db_block]

# A database read from a def holds the supply pins first, where c0's, which gained them
# after its signal pins, holds them last. The abstract lists the pins in the database's
# order, so the supply pins are made again at the end, with their shapes, as in c0.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco_c1_final: no supply pin $name"
    }
    set net [$bterm getNet]
    set io [$bterm getIoType]
    set sig [$bterm getSigType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io
    $bterm setSigType $sig
    if {$special} {
        $bterm setSpecial
    }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
    }
}
set names [lmap bterm [$block getBTerms] {$bterm getName}]
if {[lrange $names end-1 end] ne {VDD VSS}} {
    error "eco_c1_final: the supply pins are not last: [lrange $names end-1 end]"
}

# A def keeps no dont_touch, so the spares left free and their ties get it back as c0 set it.
set free_spares 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_} [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
        $inst setDoNotTouch 1
        incr free_spares
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "eco_c1_final: $free_spares spare gates left free"

set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
read_sdc constraints/$level.sdc
write_sdc $out/6_final.sdc

write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/6_final.v
