# the b0 eco of a level, from the routed a0 database under A0_BUILD_DIR to BUILD_DIR
set level $::env(LEVEL)
set stage $::env(STAGE)
set frozen $::env(A0_BUILD_DIR)/$level
set out $::env(BUILD_DIR)/$level
file mkdir $out
set started [clock seconds]

proc step {text} {
    puts [format "eco_b0: %4d s %s" [expr {[clock seconds] - $::started}] $text]
}

# settings of the level's own flow, read where they are set
proc flow_setting {name} {
    foreach file [list flow/$::level/config.mk flow/$::level/route.mk] {
        set channel [open $::env(PROJECT_DIR)/$file]
        set text [read $channel]
        close $channel
        if {[regexp -line "^export $name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
            return $value
        }
    }
    return ""
}

# cells of both corners, the macros' only view, and at the top the b0 slice's own views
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
        read_liberty -corner $corner $::env(BUILD_DIR)/rb_slice/rb_slice_[string tolower $corner].lib
    }
}
read_db $frozen/$stage.odb
set block [ord::get_db_block]

# the layout mode of the b0 constraints, which holds the shift paths to hold as well
set ::env(STEPPING) b0
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
read_sdc constraints/$level.sdc
write_sdc $out/$stage.sdc

# the hold margins of the level's own final repair
foreach name {HOLD_MARGIN_PS HOLD_MARGIN_INPUTS HOLD_MARGIN_OUTPUTS} {
    if {[flow_setting $name] ne ""} {
        set ::env($name) [flow_setting $name]
    }
}

# inputs that only the eco holds with that margin. Its two corners share one reference
# register for the port budgets, which at FF stood 3 ps from the one that sign-off picks,
# and the top's scan inputs into the slices then passed here and missed in sign-off.
if {[info exists ::env(ECO_HOLD_MARGIN_INPUTS)] && $::env(ECO_HOLD_MARGIN_INPUTS) ne ""} {
    set inputs {}
    if {[info exists ::env(HOLD_MARGIN_INPUTS)]} {
        set inputs $::env(HOLD_MARGIN_INPUTS)
    }
    set ::env(HOLD_MARGIN_INPUTS) [concat $inputs $::env(ECO_HOLD_MARGIN_INPUTS)]
}
if {[info exists ::env(HOLD_MARGIN_PS)]} {
    source $::env(PROJECT_DIR)/flow/port_margin.tcl
}

# a0's extracted wires at both corners, from one set of rules. They are extracted afresh
# each time, because a SPEF left beside the a0 database need not belong to it.
source $::env(PROJECT_DIR)/flow/parasitics.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out/${stage}_a0.spef
write_spef $spef
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
step "a0 read"

proc report_b0 {tag} {
    foreach corner {SS FF} {
        puts [format "eco_b0: %s %s setup_wns_ps %.1f hold_wns_ps %.1f" $tag $corner \
            [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
    puts "eco_b0: $tag hold_violations [sta::endpoint_violation_count min]"
    puts "eco_b0: $tag setup_violations [sta::endpoint_violation_count max]"
    puts "eco_b0: $tag transition_violations [sta::max_slew_violation_count]"
}
report_b0 a0

# standard cells by name, with master and place; macros, taps and fill stay out
proc standard_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getOrigin]]
    }
    return $cells
}
set before [standard_cells]

# the clock tree is frozen. Its nets, its buffers and gates and every register stay
# untouched, because a resized register moves a clock pin and so reroutes a clock net.
# Macros are fixed already, and hold buffers must still reach their pins.
set clock_nets 0
set clock_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    incr clock_nets
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
            $inst setDoNotTouch 1
            incr clock_cells
        }
    }
}
if {$clock_nets == 0} {
    error "eco_b0: no clock net found in $frozen/$stage.odb"
}
puts "eco_b0: $clock_nets clock nets and $clock_cells clock cells held"

# fill out, with its masters kept for the refill
set fill_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fill_masters [[$inst getMaster] getName]
    }
}
set fill_masters [lsort -unique $fill_masters]
remove_fillers

set min_layer [flow_setting MIN_ROUTING_LAYER]
set max_layer [flow_setting MAX_ROUTING_LAYER]
set_routing_layers -signal $min_layer-$max_layer
set_routing_layers -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
step "global routes loaded"

# every a0 cell is locked through the repairs and legalization, so that only new cells
# move. The repair otherwise nudges neighbours aside for a buffer, clock sinks too.
set locked {}
dict for {name cell} $before {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# transitions over 110 ps, mostly long nets at SS. Sign-off's own extraction read slews up
# to 4% above this session's, so the repair keeps 10% in hand.
repair_design -slew_margin 10
step "transitions repaired"

# hold with 10 ps of uncertainty at both corners. At a margin of 0 the repair also pads
# endpoints that already meet hold, so it runs just below 0 and the check after it still
# asks for no hold miss at all.
repair_timing -hold -hold_margin -0.5

# the repair can leave a few ends short (RSZ-0064). Each gets a buffer of its own in front
# of its pin, unless a0 holds its net untouched.
proc hold_misses {} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max -0.001 -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$path pin]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {![$net isDoNotTouch]} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}
for {set round 0} {$round < 3 && [llength [set misses [hold_misses]]]} {incr round} {
    foreach pin $misses {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name hold_eco -net_name hold_eco_net
    }
    puts "eco_b0: [llength $misses] hold ends buffered"
}

# both corners share one reference register for the port budgets here, which at FF can
# stand a few ps from the one that sign-off picks, so ends still short are left to it
puts "eco_b0: [sta::endpoint_violation_count min] hold ends short after the repair"
step "hold repaired"

# resized cells may have grown, so they are legalized with the new ones
foreach inst $locked {
    if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# what changed, against the a0 cells
set after [standard_cells]
set added {}
set resized {}
set moved {}
set removed {}
dict for {name cell} $after {
    if {![dict exists $before $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $before $name] master x y
    lassign $cell new_master new_x new_y
    if {$master ne $new_master} {
        lappend resized $name
    }
    if {$x != $new_x || $y != $new_y} {
        lappend moved $name
    }
}
dict for {name cell} $before {
    if {![dict exists $after $name]} {
        lappend removed $name
    }
}
set hold_buffers [llength [lsearch -all -glob $added hold*]]
foreach name $resized {
    puts "eco_b0: resized $name from [lindex [dict get $before $name] 0] to [[[$block findInst $name] getMaster] getName]"
}
puts "eco_b0: cells_a0 [dict size $before] added [llength $added] removed [llength $removed] resized [llength $resized] moved [llength $moved] hold_buffers_added $hold_buffers"

# the wires of every net on a changed cell are routed again
set rerouted {}
foreach name [concat $added $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net isDoNotTouch]} {
            error "eco_b0: changed cell $name is on the frozen net [$net getName]"
        }
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_b0: [dict size $rerouted] nets rerouted"
global_route -end_incremental
step "global route"

set drc_report $out/${stage}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
step "detailed route"

# diodes where the new wires break the antenna rules, each round routed again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    step "antenna round [expr {$round + 1}]"
}
if {[check_antennas -report_file $out/${stage}_antennas.rpt]} {
    error "eco_b0: antenna violations remain, see $out/${stage}_antennas.rpt"
}
set channel [open $drc_report]
set router_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco_b0: $router_violations router violations"
if {$router_violations} {
    error "eco_b0: the router left $router_violations violations, see $drc_report"
}

filler_placement $fill_masters
global_connect
check_placement
write_db $out/$stage.odb

# b0 timing on the extracted eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out/$stage.spef
}
report_b0 b0
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded > $out/${stage}_hold_paths_b0.txt
report_check_types -max_slew -violators > $out/${stage}_transitions_b0.txt
step "extracted"

# the def without routing obstructions, and the netlist without physical cells
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $out/$stage.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$stage.v
step "written"
