set level $::env(LEVEL)
set stage $::env(STAGE)
set saved $::env(BUILD_DIR)/$level

source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $saved/$stage.odb

# the level's own constraints, as sign-off reads them, with port budgets from the tree once it stands
set tree [regexp {^[456]_} $stage]
set ::clock_tree_built $tree
cd $::env(PROJECT_DIR)
read_sdc constraints/$level.sdc

# wires extracted once they are routed, estimated before
source $::env(PROJECT_DIR)/flow/parasitics.tcl
if {[regexp {^(5_route|6_)} $stage]} {
    # a SPEF is reused only beside the database whose checksum was written with it
    set key [lindex [exec sha256sum $saved/$stage.odb] 0]
    set written ""
    if {[file exists $saved/$stage.spef.key]} {
        set channel [open $saved/$stage.spef.key]
        set written [string trim [read $channel]]
        close $channel
    }
    if {![file exists $saved/$stage.spef] || $written ne $key} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $saved/$stage.spef
        set channel [open $saved/$stage.spef.key w]
        puts $channel $key
        close $channel
    }
    read_spef $saved/$stage.spef
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# utilization as the tools count it, with cells, taps and macros over the core and no fill
set cells 0
set slvt 0
set scan 0
set plain_flops 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
        if {[string match SDFH* $name]} {
            incr scan
        }
        if {[string match DFF* $name]} {
            incr plain_flops
        }
        if {[string match hold* [$inst getName]]} {
            incr hold_buffers
            set hold_area [expr {$hold_area + $area}]
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# register and macro clock pins, for the tree's slew
set clock_slew 0.0
if {$tree} {
    foreach pin [all_registers -clock_pins] {
        set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
    }
}

set suffix [expr {$corner eq "SS" ? "" : "_[string tolower $corner]"}]
set report [open $::env(BUILD_DIR)/$level/${stage}_report$suffix.txt w]
puts $report "level $level"
puts $report "stage $stage"
puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $report [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $report "cells $cells"
puts $report "taps $taps"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.1f" $utilization]
puts $report "slvt_cells $slvt"
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $report "scan_flops $scan"
puts $report "plain_flops $plain_flops"
puts $report "hold_buffers $hold_buffers"
puts $report [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
puts $report [format "clock_slew_ps %.1f" $clock_slew]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $::env(BUILD_DIR)/$level/${stage}_setup_paths$suffix.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $::env(BUILD_DIR)/$level/${stage}_hold_paths$suffix.txt

# hold at the SRAM inputs with the B0 stepping's 10 ps of hold uncertainty
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] && ![get_property $pin is_clock]} {
                lappend macro_pins $pin
            }
        }
    }
}
if {$tree && [llength $macro_pins]} {
    set_clock_uncertainty -hold 10 [all_clocks]
    set worst inf
    foreach pin $macro_pins {
        set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
    puts $report [format "macro_hold_b0_ps %.1f" $worst]
    report_checks -path_delay min -to $macro_pins -format full_clock_expanded \
        > $::env(BUILD_DIR)/$level/${stage}_macro_hold_b0$suffix.txt
}
close $report
