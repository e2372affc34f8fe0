set level $::env(LEVEL)
set stage $::env(STAGE)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob -nocomplain $platform/lef/fakeregfile_*.lef $::env(BUILD_DIR)/rb_slice/rb_slice.lef] {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/$level/$stage.def

# about 800 pixels along the longer side
set die [[ord::get_db_block] getDieArea]
set width 800
if {[$die dy] > [$die dx]} {
    set width [expr {int(800.0 * [$die dx] / [$die dy])}]
}
save_image -width $width $::env(BUILD_DIR)/$level/$stage.png
