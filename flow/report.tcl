set level $::env(LEVEL)
set stage $::env(STAGE)
set saved $::env(BUILD_DIR)/$level

source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $saved/$stage.odb
read_sdc $saved/$stage.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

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
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set report [open $::env(BUILD_DIR)/$level/${stage}_report.txt w]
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
close $report

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $::env(BUILD_DIR)/$level/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $::env(BUILD_DIR)/$level/${stage}_hold_paths.txt
