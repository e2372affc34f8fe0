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
