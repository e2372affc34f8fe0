# stepping e0: d0's outline, pins, macro places and spare islands, on the e0 slice
include $(PROJECT_DIR)/flow/monza_rb/d0.mk

# Every west input's buffer stands at its pin, scan_in included, as the slice's do. D0's
# scan_in[15], [20] and [21] kept 6 to 7 fF of wire ahead of their buffers. The PE ports'
# buffers stand in the port strip (pe_buffers.tcl).
export INPUT_BUFFERS_AT_PINS = 1
export PORT_BUFFERS_SKIP = pe*
export KEEP_INPUT_BUFFERS = 1

# The last repair holds setup to 100 ps in hand on the extracted wires. Without it the
# collector's out_data_q paths, whose launching registers sit 60 ps deeper in the tree than
# the gated capture, read +52.8 ps in sign-off against the goal of +80 ps (run 025); with
# it +100.8 ps, for 40 um2 of cells. Earlier repairs keep no margin: one from the tree on
# took 230 um2.
export FINAL_SETUP_MARGIN = 100
