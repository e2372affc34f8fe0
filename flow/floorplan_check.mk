PROJECT_DIR ?= $(abspath .)
BUILD_DIR ?= $(PROJECT_DIR)/build

.PHONY: check-floorplan-top

# the top's placed and routed layouts, each read with the stitch's chain list beside it
check-floorplan-top:
	status=0; \
	for stage in 3_place 6_final; do \
		echo "check_floorplan: monza_rb $$stage"; \
		BUILD_DIR=$(BUILD_DIR) python3 $(PROJECT_DIR)/scripts/check_floorplan.py monza_rb \
			$(BUILD_DIR)/monza_rb/$$stage.def || status=1; \
	done; \
	exit $$status
