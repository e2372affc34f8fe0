# stepping d0: c0's outline, pins, macro places and spare islands, on the d0 slice
include $(PROJECT_DIR)/flow/monza_rb/c0.mk

# In shift mode rst_n is a synchronous input through the reset synchronizer's bypass,
# timed from the mean clock arrival. Sign-off and flat timing take a reference register at
# FF about 10 ps later than the layout's own sessions, so rst_n keeps 20 ps of hold in hand.
export HOLD_MARGIN_INPUTS = rst_n
export HOLD_MARGIN_INPUT_PS = 20
