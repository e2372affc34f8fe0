# stepping d0: c0's outline, pins, macro places and spare islands, on the d0 slice
include $(PROJECT_DIR)/flow/monza_rb/c0.mk

# In shift mode rst_n is a synchronous input, timed from the mean clock arrival. At FF the
# layout's sessions read its paths into the collector 14 ps better than sign-off and flat
# timing, which took the reference register 10 ps later, so that the first D0 top held
# u_collect.closing_q at -6.3 ps. rst_n keeps 20 ps of hold in hand.
export HOLD_MARGIN_INPUTS = rst_n
export HOLD_MARGIN_INPUT_PS = 20
