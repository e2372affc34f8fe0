# The inputs of a level whose hold buffers stand between the input's own buffer and the
# first fork behind it, where each of them delays every path from the port. For each such
# input: the chain, its delay, and for each branch of the fork the worst setup and hold
# slack of the paths from the port through it, at one corner (CORNER_VIEW) and in one mode
# (SIGNOFF_MODE). flow/monza_rb/input_forks.tcl keeps hold fixes off the nets up to the
# first fork; this report shows what reaches the fork net itself. Lines go to
# INPUT_FORKS_OUT.
set level $::env(LEVEL)
set stage $::env(STAGE)
set saved $::env(BUILD_DIR)/$level
set out_name $::env(INPUT_FORKS_OUT)

source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $saved/$stage.odb
set ::clock_tree_built [regexp {^[456]_} $stage]
cd $::env(PROJECT_DIR)
read_sdc constraints/$level.sdc
source $::env(PROJECT_DIR)/flow/parasitics.tcl

# a routed level on the layout tool's extraction, which flow/report.tcl wrote beside the
# database whose checksum it keeps; no estimate stands in for it
if {[regexp {^(5_route|6_)} $stage]} {
    set spef $saved/$stage.spef
    if {![file exists $spef] || ![file exists $spef.key]} {
        error "input forks: no extraction of $stage beside $saved (make the stage's report first)"
    }
    set channel [open $spef.key]
    set written [string trim [read $channel]]
    close $channel
    if {$written ne [lindex [exec sha256sum $saved/$stage.odb] 0]} {
        error "input forks: $spef was extracted from another $stage.odb"
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc input_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}
# the kit's buffers and delay cells, by master name
proc is_buffer {inst} { regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName] }
proc iterm_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
# the worst slack of the paths from a port through a pin, or "none" where no path is timed
proc through_slack {port pin delay} {
    set ends [find_timing_paths -from $port -through $pin -path_delay $delay]
    if {[llength $ends] == 0} {
        return [list none ""]
    }
    set end [lindex $ends 0]
    list [ps [$end slack]] [get_full_name [$end pin]]
}

set out [open $out_name w]
puts $out "# flow/input_forks_report.tcl: $level $stage [string tolower $corner] $::env(SIGNOFF_MODE), slack in ps"
set ports 0
set forks 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getBTerms]] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    incr ports
    set loads [input_loads $net]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![is_buffer $buffer]} continue

    # the chain of single buffers behind the input's own buffer, up to the first fork
    set chain {}
    set net [[$buffer findITerm Y] getNet]
    while {$net ne "NULL"} {
        set loads [input_loads $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![is_buffer $inst]} break
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    if {[llength $chain] == 0 || $net eq "NULL" || [llength $loads] < 2} continue
    incr forks

    set port [get_ports [$bterm getName]]
    set start [get_pins [$buffer getName]/Y]
    set end [get_pins [[lindex $chain end] getName]/Y]
    # arrivals come in the constraints' unit (ps); a port that no clocked path leaves, such
    # as one held by case analysis, has none
    set from [get_property $start arrival_max]
    set to [get_property $end arrival_max]
    if {[string is double -strict $from] && [string is double -strict $to] && abs($from) < 1e9 && abs($to) < 1e9} {
        set delay "[format %.1f [expr {$to - $from}]] ps at max arrival"
    } else {
        set delay "no arrival ($from, $to)"
    }
    puts $out "input fork: [$bterm getName] behind [$buffer getName], [llength $chain] buffers ([join [lmap inst $chain {$inst getName}] {, }]), $delay, ahead of [llength $loads] loads"
    foreach iterm $loads {
        set pin [iterm_pin $iterm]
        lassign [through_slack $port $pin max] setup setup_end
        lassign [through_slack $port $pin min] hold hold_end
        puts $out "  branch [get_full_name $pin] ([[[$iterm getInst] getMaster] getName]): setup $setup at $setup_end, hold $hold at $hold_end"
    }
}
puts $out "# $forks of $ports inputs have buffers between their own buffer and their first fork"
close $out
if {$ports == 0} {
    error "input forks: no input port read"
}
