# Hold fixes go behind each input's buffer, on the branches that need them. On the port's
# own net a fix delays every path from the port, and at the grade's s_axis_ptr_tlast four
# hold buffers there took 113 ps from a setup path that needed none.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    $net setDoNotTouch 1
    incr held
}
puts "input nets: $held port nets kept free of hold fixes"
