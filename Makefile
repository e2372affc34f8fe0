PROJECT_DIR := $(abspath .)
BUILD_DIR ?= $(PROJECT_DIR)/build
SIGNOFF ?= signoff

include flow/flow.mk

.PHONY: ci model-test bench design-slice early-slice early-top vectors

# reference model
model-test:
	python3 -m pytest -q tests

vectors:
	python3 model/monza_rb_model.py fp32-vectors tb/vectors/fp32_add.hex

# testbench, coverage and mutants on the RTL, and the slice's own design description
bench:
	$(SIGNOFF) run signoff/monza_rb.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb.bench

design-slice:
	$(SIGNOFF) run signoff/rb_slice.toml --only lock,design -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice.design

# constraints and taps of each level before routing
early-slice: gp-slice
	$(SIGNOFF) run signoff/rb_slice.toml --early $(BUILD_DIR)/rb_slice/3_3_place_gp.def -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice.early

early-top: synth-top
	$(SIGNOFF) run signoff/monza_rb.toml --early $(BUILD_DIR)/monza_rb/synth.v -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb.early

# what every landing runs
ci: model-test bench design-slice ci-place equiv-slice early-slice early-top
