# stepping c0: A0's outline, pins and macro places, laid out afresh with B0's margins and
# spare islands, and the grade's root buffer at the clk pin
export POST_CTS_TCL = $(PROJECT_DIR)/flow/g1000/clock_pin.tcl
export CLOCK_PIN_BUFFER = BUFx12_ASAP7_75t_L
export HOLD_AFTER_INPUT_BUFFERS = 1

# The PE port buffers are fixed where they are placed in the strip. In the grade the
# legalizations of the tree stage moved 1,824 of them and left 303 off their rows.
export PE_BUFFERS_FIXED = 1

# Spare islands in the column, twice as dense beside the ingress, dispatch and collector,
# and in the port strip against its taps. One column of islands 16 um apart keeps two
# within 25 um of the column's far edge. The strip's islands stand 19.7 um apart with the
# outer ones 4 um from its ends, so that its end rows keep two within 25 um.
export SPARE_GRID = {0.54 0.54 36.396 255.0 1 16 5.4} {0.54 255.0 36.396 425.0 2 10 5.4} \
	{0.54 425.0 36.396 677.43 1 16 5.4} {233.172 -5.85 233.172 683.8 1 35 2.0}
export SCAN_EAST_FROM = 229.0
