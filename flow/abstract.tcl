# a level as a block for the level above: its abstract and the timing view of one corner
# (CORNER_VIEW), each view in a session of its own, so that no view takes another corner's
# delays
set level $::env(LEVEL)
set stage $::env(STAGE)
set saved $::env(BUILD_DIR)/$level
set out $::env(BUILD_DIR)/$level
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}

# Sign-off extracts the routed level with OpenROAD's extractor from the DEF, with the kit's
# via resistances. The layout tool's own extraction puts the slice's clock about 2.5 ps
# earlier at FF, and a view built on it left the top's hold at the PE inputs 2 to 5 ps
# optimistic. OpenROAD runs this script with RCX_SPEF set to write that extraction, for
# the views below and for the flat checks, and stops there.
if {[info exists ::env(RCX_SPEF)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
        read_lef $lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_lef $::env(BUILD_DIR)/macros/fakeregfile_128x64.lef
    if {$level eq "monza_rb"} {
        read_lef $::env(BUILD_DIR)/rb_slice/rb_slice.lef
    }
    read_def $saved/$stage.def

    # the cut resistances of the platform's RC settings, in ohms, which the extractor takes from the layers
    set channel [open $platform/setRC.tcl]
    set cuts 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer resistance]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
            incr cuts
        }
    }
    close $channel
    if {$cuts == 0} {
        error "abstract: no via resistance in $platform/setRC.tcl"
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(RCX_SPEF)
    exit
}

source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $saved/$stage.odb
source $::env(PROJECT_DIR)/flow/parasitics.tcl

# the parasitics first, so that the register that the port budgets count from is picked
# on extracted delays, as in sign-off. An extraction is reused only beside the DEF whose
# checksum was written with it.
set spef $saved/$stage.rcx.spef
set key [lindex [exec sha256sum $saved/$stage.def] 0]
set written ""
if {[file exists $spef.key]} {
    set channel [open $spef.key]
    set written [string trim [read $channel]]
    close $channel
}
if {![file exists $spef] || $written ne $key} {
    set openroad openroad
    if {[info exists ::env(OPENROAD)]} {
        set openroad $::env(OPENROAD)
    }
    exec env RCX_SPEF=$spef $openroad -exit -no_init [info script] > $saved/$stage.rcx.log 2>@1
    set channel [open $spef.key w]
    puts $channel $key
    close $channel
}
read_spef $spef

# The model would count the ports' driving cell into every arc, so the view's SDC leaves
# set_driving_cell out.
set source [open $::env(PROJECT_DIR)/constraints/$level.sdc]
set view [open $out/${level}_view.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" $line]} {
        puts $view $line
    }
}
close $source
close $view
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
read_sdc $out/${level}_view.sdc

set view [string tolower $corner]
write_timing_model -library_name ${level}_$view $out/${level}_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
