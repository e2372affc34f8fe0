# stepping d0: c0's outline, pins, macro places and spare islands, with the slice's clock
# gating in its RTL
include $(PROJECT_DIR)/flow/rb_slice/c0.mk
