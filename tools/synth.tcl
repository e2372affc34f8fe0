# gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_FILES..
lassign $argv level out_dir
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}
set threads 8
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# slow corner, LVT first so that it gives the flops and clock gates, then SLVT
foreach vt {L SL} {
    set tag [dict get {L LVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib*]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_*.lib]
}

# macros last, since the first library sets the units
set macros {fakeregfile_64x64 fakeregfile_128x64}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# the top times its slices by the slice's own view once the slice has been placed
set slice_view [file dirname $out_dir]/rb_slice/rb_slice_ss.lib
if {$level ne "rb_slice" && [file exists $slice_view]} {
    read_liberty $slice_view
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# DFFHQx4 has no scan twin, so every register must be a DFFHQN that the layout swaps
# for SDFH. Scan flops and clock gates come from the layout and the wrappers only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
if {[info exists ::env(SYNTH_DONT_USE)]} {
    lappend dont_use {*}$::env(SYNTH_DONT_USE)
}
set_dont_use $dont_use

# SYNTH_CLOCK_GATE lets synthesis turn the enables of registers into gates of that cell,
# each over at least SYNTH_CLOCK_GATE_BITS registers, but for those of SYNTH_CLOCK_GATE_EXCEPT
if {[info exists ::env(SYNTH_CLOCK_GATE)]} {
    unset_dont_use $::env(SYNTH_CLOCK_GATE)
    set except {}
    if {[info exists ::env(SYNTH_CLOCK_GATE_EXCEPT)] && $::env(SYNTH_CLOCK_GATE_EXCEPT) ne ""} {
        set except [list -except $::env(SYNTH_CLOCK_GATE_EXCEPT)]
    }
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS) {*}$except
}

# keep every register of the text under its own name and polarity, so that sign-off's
# register-by-register comparison with the RTL can follow the netlist
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$level eq "rb_slice"} {
    set boxes $macros
} else {
    set boxes [concat $macros rb_slice]
}
set box_options {}
foreach box $boxes {
    lappend box_options -blackbox $box
}
read_rtl -top $level {*}$box_options {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# SYNTH_SETUP_UNCERTAINTY (ps) stands in for the setup uncertainty of the constraints in
# synthesis alone
if {[info exists ::env(SYNTH_SETUP_UNCERTAINTY)]} {
    set_clock_uncertainty -setup $::env(SYNTH_SETUP_UNCERTAINTY) [all_clocks]
}

# The 1 GHz grade builds at high effort. On the slice that gave 82 um2 less and 61 ps more
# than the default, which the A0 outline needs. C0, its metal change C1, D0, E0 and F0,
# which carry spare islands, do the same to leave room for the spare cells.
set effort {}
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "g1000"} {
    set effort {-effort high}
}
if {[info exists ::env(STEPPING)] && $::env(STEPPING) in {c0 c1 d0 e0 f0}} {
    set effort {-effort high}
}
synthesize -stages $out_dir/synth_stages {*}$effort

write_netlist $out_dir/synth.v

# the checker needs the gates' hints beside the stages once synthesis gates registers
if {[info exists ::env(SYNTH_CLOCK_GATE)]} {
    write_hints $out_dir/synth_hints
}
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

# cell count, area and SLVT share, macros and slices apart
set cells 0
set slvt 0
set area 0.0
set macro_count 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $boxes} {
        incr macro_count
        continue
    }
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set summary [open $out_dir/synth_summary.txt w]
puts $summary "level $level"
puts $summary "cells $cells"
puts $summary "macros $macro_count"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
close $summary
