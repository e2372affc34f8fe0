# the 1 GHz grade: every stage, view and check of A0 under a build folder of its own, with
# GRADE selecting the period, the margins and the layout settings
G1000_DIR = $(BUILD_DIR)/g1000
g1000 = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile PROJECT_DIR=$(PROJECT_DIR) \
	BUILD_DIR=$(G1000_DIR) GRADE=g1000

g1000_stages = place-slice cts-slice grt-slice final-slice abstract-slice \
	place-top cts-top grt-top final-top abstract-top
.PHONY: $(addprefix g1000-,$(g1000_stages))
$(addprefix g1000-,$(g1000_stages)):
	$(g1000) $(patsubst g1000-%,%,$@)
