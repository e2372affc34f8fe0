include $(PROJECT_DIR)/flow/rb_slice/config.mk

export LAYOUT_SDC = $(PROJECT_DIR)/constraints/rb_slice.sdc
export ADDITIONAL_FAST_LIBS = $(ADDITIONAL_LIBS)

# the PE ports face only the top's port buffers, so their hold rests on the top's tree
# arriving with the slice's own, and they keep a margin for the skew between the two
export HOLD_MARGIN_INPUTS = pe_desc_credit pe_part_data* pe_part_keep* pe_part_valid
export HOLD_MARGIN_OUTPUTS = pe_desc_data* pe_desc_valid pe_part_ready
export HOLD_MARGIN_PS ?= 15

include $(PROJECT_DIR)/flow/backend.mk
