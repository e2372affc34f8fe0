# worst setup at SS and hold at FF through each net that c1 changes, and the level's
# transition misses, on one database (TIMING_DB) into TIMING_OUT, so that c0 and c1 can be
# set side by side
set level $::env(LEVEL)
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}
define_corners SS FF
foreach corner {SS FF} {
    foreach tag {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    if {$level eq "monza_rb"} {
        read_liberty -corner $corner $::env(SLICE_VIEWS)/rb_slice_[string tolower $corner].lib
    }
}
read_db $::env(TIMING_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
read_sdc constraints/$level.sdc

source $::env(PROJECT_DIR)/flow/parasitics.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(TIMING_OUT).spef
write_spef $spef
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}

proc worst {pin delay corner} {
    set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $paths]} {
        return -
    }
    return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set channel [open $::env(CHANGED_NETS)]
set names [lsearch -all -inline -not -exact [split [read $channel] \n] {}]
close $channel
set report [open $::env(TIMING_OUT) w]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [get_ports [$bterm getName]]
        }
    }
    if {![llength $driver]} continue
    puts $report "$name [worst $driver max SS] [worst $driver min FF]"
}

# the transition limit over the whole level, since a long new net is the likely miss
puts $report "transition_violations [sta::max_slew_violation_count]"
close $report
