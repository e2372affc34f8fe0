include $(PROJECT_DIR)/flow/monza_rb/config.mk

export LAYOUT_SDC = $(PROJECT_DIR)/constraints/monza_rb.sdc
export ADDITIONAL_FAST_LIBS = $(BUILD_DIR)/rb_slice/rb_slice_ff.lib

# the slices' own layout goes into the GDS, and their SRAMs have none
export ADDITIONAL_GDS = $(BUILD_DIR)/rb_slice/final.gds
export GDS_ALLOW_EMPTY = fake.*

include $(PROJECT_DIR)/flow/backend.mk

# hold is left to the repair on the extracted wires. On estimates the paths into the
# slices read a few ps short, and a repair there spent 1,600 buffers on them.
export HOLD_SLACK_MARGIN = -1000

# the final repair, with both corners in one session, read the hold of the top's own
# chain ends at scan_out 8.5 ps better than a session of the fast corner alone
export HOLD_MARGIN_OUTPUTS = scan_out*
export HOLD_MARGIN_PS = 10
