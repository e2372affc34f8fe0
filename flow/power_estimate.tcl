# power of a placed or routed stage at TT on a workload's pin activity, with estimated
# wires before routing; the macros' fixed allowance is added as sign-off adds it
set level $::env(LEVEL)
set stage $::env(STAGE)
set saved $::env(BUILD_DIR)/$level
set ::env(CORNER_VIEW) TT

source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $saved/$stage.odb
set ::clock_tree_built [regexp {^[456]_} $stage]
cd $::env(PROJECT_DIR)
read_sdc constraints/$level.sdc
source flow/parasitics.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[regexp {^(5_1|5_route|6_)} $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# the activity table gives each pin's transitions a second and its duty, by the flat
# netlist's names with dots for slashes
set period_s [expr {[get_property [lindex [all_clocks] 0] period] * 1e-12}]
set rates [dict create]
set table [open $::env(ACTIVITY)]
while {[gets $table line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        dict set rates [string map {\\ {}} $name] [list $rate $duty]
    }
}
close $table

set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $rates $name]} {
        lassign [dict get $rates $name] rate duty
        set_power_activity -pins $pin -activity [expr {$rate * $period_s}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $rates $name]} {
        lassign [dict get $rates $name] rate duty
        set_power_activity -input_ports $port -activity [expr {$rate * $period_s}] -duty $duty
    }
}
puts "power estimate: $annotated pins annotated of [dict size $rates]"

set allowance [expr {$level eq "rb_slice" ? 4 * 1.5 + 3 * 2.5 : 0.0}]
set out [open $saved/${stage}_power.txt w]
report_power > $saved/${stage}_power_report.txt
set total 0.0
foreach inst [get_cells *] {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
puts $out [format "level %s\nstage %s\ncells_mw %.3f\nmacro_allowance_mw %.3f\npower_mw %.3f" \
    $level $stage [expr {$total * 1e3}] $allowance [expr {$total * 1e3 + $allowance}]]
close $out
puts "power estimate: [format %.3f [expr {$total * 1e3 + $allowance}]] mW"
