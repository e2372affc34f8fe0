# the 1 GHz grade: A0's outline, pins and macro places, laid out afresh at 1.000 ns

# the tree starts at a buffer at the clk pin
export POST_CTS_TCL = $(PROJECT_DIR)/flow/g1000/clock_pin.tcl
export CLOCK_PIN_BUFFER = BUFx12_ASAP7_75t_L
