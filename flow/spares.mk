PROJECT_DIR ?= $(abspath .)
BUILD_DIR ?= $(PROJECT_DIR)/build
SPARE_ECO_LIST ?=

.PHONY: check-spares-slice check-spares-top

# LEVEL: the routed layout's spare islands against the stitch's chain list, with the pins
# that a metal-only change takes exempt from the tie and open-output rules
spare_check = python3 $(PROJECT_DIR)/scripts/check_spares.py $(BUILD_DIR)/$(1)/final.def $(BUILD_DIR)/$(1)/scan_chains.txt \
	$(if $(SPARE_ECO_LIST),--eco $(abspath $(SPARE_ECO_LIST)))

check-spares-slice: | final-slice
	$(call spare_check,rb_slice)

check-spares-top: | final-top
	$(call spare_check,monza_rb)
