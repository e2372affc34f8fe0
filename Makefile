PROJECT_DIR := $(abspath .)
BUILD_DIR ?= $(PROJECT_DIR)/build
SIGNOFF ?= signoff

include flow/flow.mk
include flow/scan_sim.mk
include flow/reset_sim.mk
include flow/checks.mk
include flow/floorplan_check.mk
include flow/eco.mk

.PHONY: ci model-test bench design-slice early-slice early-top vectors check-bad-inputs
.PHONY: signoff signoff-slice signoff-top figures-slice figures-top bumps handoff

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

# the project's own layout checks, each on an input that must fail
check-bad-inputs:
	mkdir -p $(BUILD_DIR)
	! python3 scripts/check_floorplan.py rb_slice tests/cases/check_floorplan_bad.def > $(BUILD_DIR)/check_floorplan_bad.log
	grep -q "rb_slice fails" $(BUILD_DIR)/check_floorplan_bad.log
	! python3 scripts/check_floorplan.py monza_rb tests/cases/check_floorplan_top_bad.def --lef tests/cases/check_floorplan_top_bad.lef --chain-list tests/cases/check_floorplan_top_bad.chains > $(BUILD_DIR)/check_floorplan_top_bad.log
	grep -q "monza_rb fails" $(BUILD_DIR)/check_floorplan_top_bad.log
	grep -q "FAIL scan ports: scan_out\[6\] .* outside u_slice1" $(BUILD_DIR)/check_floorplan_top_bad.log
	grep -q "FAIL PE ports: pe0_part_ready has u_slice0 pe_part_ready on its net, not one buffer" $(BUILD_DIR)/check_floorplan_top_bad.log
	grep -q "FAIL strip: 1 of 3 row pieces have no tap" $(BUILD_DIR)/check_floorplan_top_bad.log
	! python3 scripts/check_figures.py rb_slice tests/cases/figures_bad > $(BUILD_DIR)/check_figures_bad.log
	grep -q "rb_slice fails" $(BUILD_DIR)/check_figures_bad.log
	! python3 scripts/bump_sources.py tests/cases/bump_sources_bad.def $(BUMP_MAP) > $(BUILD_DIR)/bump_sources_bad.log
	grep -q "no M9 strap under the VSS bump" $(BUILD_DIR)/bump_sources_bad.log
	mkdir -p $(BUILD_DIR)/checks
	! python3 scripts/check_flat_timing.py tests/cases/flat_timing_bad --modes func > $(BUILD_DIR)/checks/check_flat_timing_bad.log
	grep -q "FAIL func ff hold_wns_ps" $(BUILD_DIR)/checks/check_flat_timing_bad.log
	! python3 scripts/check_b0_count.py tests/cases/b0_count_bad rb_slice > $(BUILD_DIR)/checks/check_b0_count_bad.log
	grep -q "FAIL rb_slice: .* of the cells changed" $(BUILD_DIR)/checks/check_b0_count_bad.log
	! python3 scripts/check_b0_count.py tests/cases/b0_count_bad monza_rb --flat > $(BUILD_DIR)/checks/check_b0_count_top_bad.log
	grep -q "FAIL monza_rb ff: PE input hold" $(BUILD_DIR)/checks/check_b0_count_top_bad.log

# what every landing runs
ci: model-test check-bad-inputs bench design-slice ci-place equiv-slice early-slice early-top

# routed figures that sign-off does not judge
figures-slice: final-slice
	python3 scripts/check_figures.py rb_slice $(BUILD_DIR)

figures-top: final-top
	python3 scripts/check_figures.py monza_rb $(BUILD_DIR)

# the top's IR-drop sources: the bump map of the integration notes on the routed M9 straps
BUMP_MAP = --pitch 45 --origin 22.5 22.5 --pad 20
bumps: final-top
	python3 scripts/bump_sources.py $(BUILD_DIR)/monza_rb/final.def $(BUMP_MAP) --output signoff/monza_rb.bumps.toml
	git diff --exit-code signoff/monza_rb.bumps.toml

# views of both levels for the chip
HANDOFF_DIR = $(BUILD_DIR)/handoff
handoff: final-slice abstract-slice final-top abstract-top
	mkdir -p $(HANDOFF_DIR)
	for level in rb_slice monza_rb; do \
		cp $(BUILD_DIR)/$$level/final.gds $(HANDOFF_DIR)/$$level.gds; \
		cp $(BUILD_DIR)/$$level/6_final.v $(HANDOFF_DIR)/$$level.v; \
		cp $(BUILD_DIR)/$$level/6_final.spef $(HANDOFF_DIR)/$$level.spef; \
		cp $(BUILD_DIR)/$$level/$$level.lef $(BUILD_DIR)/$$level/$${level}_*.lib $(HANDOFF_DIR)/; \
		cp constraints/$$level.sdc $(HANDOFF_DIR)/; \
	done
	cp constraints/clock.sdc constraints/scan.sdc $(HANDOFF_DIR)/

# whole sign-off of each level, one at a time, since one run can take 36 GB
signoff-slice: final-slice abstract-slice
	$(SIGNOFF) run signoff/rb_slice.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice

signoff-top: final-top signoff-slice bumps
	$(SIGNOFF) run signoff/monza_rb.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb

# the scan shift and four-state reset runs take the routed netlists
scan-sim-slice reset-x-slice: | final-slice
reset-x-top scan-sim-top reset-x-bad scan-sim-top-bad check-floorplan-top: | final-slice final-top

# every level from a clean checkout to GDS, the sign-off command and the project's own checks
signoff: signoff-slice figures-slice scan-sim-slice reset-x-slice signoff-top figures-top flat-timing b0-count scan-sim-top reset-x-top reset-x-bad scan-sim-top-bad check-floorplan-top
