# ports that the level above wires straight to its own pins, with no buffer of its own,
# keep HOLD_MARGIN_PS of hold in hand. The level above times them from its own mean clock
# arrival, which stands apart from this level's by the skew of its tree.
set outside [at_mean_arrival clk]
set margin [expr {-$::env(HOLD_MARGIN_PS)}]
set input_margin $margin
if {[info exists ::env(HOLD_MARGIN_INPUT_PS)]} {
    set input_margin [expr {-$::env(HOLD_MARGIN_INPUT_PS)}]
}
if {[info exists ::env(HOLD_MARGIN_INPUTS)]} {
    set_input_delay {*}$outside -min $input_margin [get_ports $::env(HOLD_MARGIN_INPUTS)]
}
if {[info exists ::env(HOLD_MARGIN_OUTPUTS)]} {
    set_output_delay {*}$outside -min $margin [get_ports $::env(HOLD_MARGIN_OUTPUTS)]
}
