include $(PROJECT_DIR)/flow/rb_slice/config.mk

export LAYOUT_SDC = $(PROJECT_DIR)/constraints/rb_slice.sdc
export ADDITIONAL_FAST_LIBS = $(ADDITIONAL_LIBS)

# the top wires the PE ports straight to the slice's pins
export HOLD_MARGIN_INPUTS = pe_desc_credit pe_part_data* pe_part_keep* pe_part_valid
export HOLD_MARGIN_OUTPUTS = pe_desc_data* pe_desc_valid pe_part_ready
export HOLD_MARGIN_PS = 15

include $(PROJECT_DIR)/flow/backend.mk
