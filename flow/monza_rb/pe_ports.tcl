# the PE ports run straight into the slices' own port registers, a few hundred nm away
# across the east edge. A buffer of the top could only stand in the west column, 150 um off.
set pe_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match pe* [$bterm getName]]} {
        lappend pe_nets [[$bterm getNet] getName]
    }
}
set_dont_touch $pe_nets
puts "pe ports: [llength $pe_nets] nets kept straight"
