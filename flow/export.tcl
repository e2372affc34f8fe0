set level $::env(LEVEL)
set stage $::env(STAGE)
set results $::env(BUILD_DIR)/$level/orfs/results/asap7/$level/base

read_db $results/$stage.odb
file copy -force $results/$stage.odb $::env(BUILD_DIR)/$level/$stage.odb
write_def $::env(BUILD_DIR)/$level/$stage.def
if {[file exists $results/$stage.sdc]} {
    file copy -force $results/$stage.sdc $::env(BUILD_DIR)/$level/$stage.sdc
} else {
    file copy -force $results/2_floorplan.sdc $::env(BUILD_DIR)/$level/$stage.sdc
}
foreach extra {scan_chains.txt} {
    if {[file exists $results/$extra]} {
        file copy -force $results/$extra $::env(BUILD_DIR)/$level/$extra
    }
}
