set level $::env(LEVEL)
set stage $::env(STAGE)
set results $::env(BUILD_DIR)/$level/orfs/results/asap7/$level/base
if {[info exists ::env(RESULTS)]} {
    set results $::env(RESULTS)
}

# the flow's own DEF where it wrote one, since the GDS is streamed from it
file copy -force $results/$stage.odb $::env(BUILD_DIR)/$level/$stage.odb
if {[file exists $results/$stage.def]} {
    file copy -force $results/$stage.def $::env(BUILD_DIR)/$level/$stage.def
} else {
    read_db $results/$stage.odb
    write_def $::env(BUILD_DIR)/$level/$stage.def
}
if {[file exists $results/$stage.sdc]} {
    file copy -force $results/$stage.sdc $::env(BUILD_DIR)/$level/$stage.sdc
} else {
    file copy -force $results/2_floorplan.sdc $::env(BUILD_DIR)/$level/$stage.sdc
}
foreach extra [list scan_chains.txt $stage.v $stage.spef $stage.gds] {
    if {[file exists $results/$extra]} {
        file copy -force $results/$extra $::env(BUILD_DIR)/$level/$extra
    }
}
