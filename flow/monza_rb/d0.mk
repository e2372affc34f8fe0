# stepping d0: c0's outline, pins, macro places and spare islands, on the d0 slice
include $(PROJECT_DIR)/flow/monza_rb/c0.mk
