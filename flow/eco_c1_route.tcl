# the c1 nets routed alone, in a session of the patched def in which every other net holds
# its c0 wires as special wires that the router leaves as they are
set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
set work $out/eco
set started [clock seconds]

proc step {text} {
    puts [format "eco_c1_route: %4d s %s" [expr {[clock seconds] - $::started}] $text]
}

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

# The layout tool crashed on a held net made special in a session read from its own
# database, so this session reads the def.
read_def $work/patched.def
set block [ord::get_db_block]

set channel [open $work/changed_nets.txt]
set changed [lsearch -all -inline -not -exact [split [read $channel] \n] {}]
close $channel
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_c1_route: no net $name in the patched def"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco_c1_route: the changed net $name still has wires"
    }
}
step "patched def read, [llength $changed] nets to route"

# held nets: each wire and via as a special box in its place
set held 0
set boxes 0
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            if {[$shape isVia]} {
                # a via stands by its origin, which its box holds off centre
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set via_box [$via getBBox]
                odb::dbSBox_create $special_wire $via \
                    [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
step "$held nets held with $boxes special boxes"

set min_layer [flow_setting MIN_ROUTING_LAYER]
set max_layer [flow_setting MAX_ROUTING_LAYER]
set_routing_layers -signal $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -verbose
step "global route"

set drc_report $work/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
step "detailed route"

set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco_c1_route: $violations router violations"
if {$violations} {
    error "eco_c1_route: the router left $violations violations, see $drc_report"
}

# Diodes would be cells that c0 lacks, so an antenna fault stops the eco instead.
if {[check_antennas -report_file $work/route_antennas.rpt]} {
    error "eco_c1_route: antenna violations on the rerouted nets, see $work/route_antennas.rpt"
}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco_c1_route: $name was left without wires"
    }
}
write_def $work/routed.def
step "written"
