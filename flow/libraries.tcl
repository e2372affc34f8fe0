# LVT and SLVT cells, the macros' only view and, at the top, the slice's own view, all
# of one corner, which is SS unless CORNER_VIEW names TT or FF
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}
set corner SS
if {[info exists ::env(CORNER_VIEW)]} {
    set corner $::env(CORNER_VIEW)
}
foreach tag {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {$::env(LEVEL) eq "monza_rb"} {
    read_liberty $::env(BUILD_DIR)/rb_slice/rb_slice_[string tolower $corner].lib
}
