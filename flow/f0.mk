# derivative f0: d0's RTL with eco/f0/rtl.patch, synthesized as e0 synthesizes and laid
# out in a narrower slice and block, on c1's patched bench with eco/f0/tb.patch
F0_DIR = $(BUILD_DIR)/f0
f0 = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile PROJECT_DIR=$(PROJECT_DIR) \
	BUILD_DIR=$(F0_DIR) STEPPING=f0 F0_DIR=$(F0_DIR) D0_DIR=$(D0_DIR) C1_DIR=$(C1_DIR)

# An f0 make must build in F0_DIR itself, because only there do the synthesis rules below
# take the patched copy. Elsewhere the stock rules would synthesize rtl/ unpatched.
ifeq ($(STEPPING),f0)
ifneq ($(abspath $(F0_DIR)),$(abspath $(BUILD_DIR)))
$(error STEPPING = f0 builds in F0_DIR alone; run the f0- targets)
endif
endif

# d0's patched RTL and c1's patched bench, each patched once more in a copy under F0_DIR.
# A hunk that leaves its folder is refused. Synthesis reads only the RTL's copy.
F0_RTL_PATCH = $(PROJECT_DIR)/eco/f0/rtl.patch
F0_TB_PATCH = $(PROJECT_DIR)/eco/f0/tb.patch
.PHONY: f0-sources
f0-sources: $(F0_DIR)/rtl.done $(F0_DIR)/tb.done

# FOLDER COPY PATCH: a copy of FOLDER under F0_DIR with PATCH applied
define f0_patched
	python3 $(PROJECT_DIR)/scripts/check_patch.py $(3) $(1)
	rm -rf $(F0_DIR)/$(1)
	mkdir -p $(F0_DIR)
	cp -r $(2) $(F0_DIR)/
	patch -d $(F0_DIR) -p1 --no-backup-if-mismatch --quiet < $(3)
endef

$(F0_DIR)/rtl.done: $(D0_DIR)/sources.done $(F0_RTL_PATCH) $(PROJECT_DIR)/scripts/check_patch.py
	rm -f $@
	$(call f0_patched,rtl,$(D0_DIR)/rtl,$(F0_RTL_PATCH))
	touch $@

$(F0_DIR)/tb.done: $(C1_DIR)/sources.done $(F0_TB_PATCH) $(PROJECT_DIR)/scripts/check_patch.py
	rm -f $@
	$(call f0_patched,tb,$(C1_DIR)/tb,$(F0_TB_PATCH))
	touch $@

# synthesis of the copy with e0's settings. The file list is that of designs/LEVEL_f0.json
# with build/f0 read as F0_DIR.
f0_rtl_files = $(patsubst build/f0/%,$(F0_DIR)/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(PROJECT_DIR)/designs/$(1)_f0.json))

# The slice's synthesis aims at 75 ps of setup uncertainty in place of the constraints' 35.
# At 35 it stops 5 ps inside its own estimate, and the diff's prefix sums and the banks'
# FP32 loop came out at 850 to 910 ps of logic, 45 ps short of F0's setup goal at global
# route (run 027).
F0_SYNTH_SETTINGS_rb_slice = SYNTH_SETUP_UNCERTAINTY=75

define f0_synth
	mkdir -p $(F0_DIR)/$(1)
	cd $(PROJECT_DIR) && STEPPING=f0 THREADS=$(THREADS) $(E0_SYNTH_SETTINGS_$(1)) $(F0_SYNTH_SETTINGS_$(1)) $(SYNTH_RUN) $(1) $(F0_DIR)/$(1) $(call f0_rtl_files,$(1)) \
		> $(F0_DIR)/$(1)/synth.log 2>&1 || (tail -20 $(F0_DIR)/$(1)/synth.log; false)
	cat $(F0_DIR)/$(1)/synth_summary.txt
endef

$(F0_DIR)/rb_slice/synth.v: $(F0_DIR)/rtl.done $(PROJECT_DIR)/designs/rb_slice_f0.json $(call constraints,rb_slice) $(PROJECT_DIR)/flow/e0.mk $(PROJECT_DIR)/flow/f0.mk \
		$(PROJECT_DIR)/tools/synth.tcl
	$(call f0_synth,rb_slice)

# The top times its slices by the f0 slice's own view, so the slice is laid out first. The
# top of a build that lays out no slice (F0_TOP_VIEW empty, as in CI) takes the slice as a
# box with no timing.
F0_TOP_VIEW ?= 1
$(F0_DIR)/monza_rb/synth.v: $(F0_DIR)/rtl.done $(PROJECT_DIR)/designs/monza_rb_f0.json $(call constraints,monza_rb) \
		$(PROJECT_DIR)/flow/e0.mk $(PROJECT_DIR)/tools/synth.tcl $(wildcard $(F0_DIR)/rb_slice/rb_slice_ss.lib)
	$(if $(F0_TOP_VIEW),test -f $(F0_DIR)/rb_slice/rb_slice_ss.lib || $(f0) abstract-slice)
	$(call f0_synth,monza_rb)

# stages and own checks, each as A0's on the derivative's folder
f0_targets = synth-slice place-slice cts-slice grt-slice final-slice abstract-slice \
	synth-top place-top cts-top grt-top final-top abstract-top \
	figures-slice figures-top flat-timing scan-sim-slice scan-sim-top reset-x-slice reset-x-top \
	check-floorplan-top bumps check-spares-slice check-spares-top
.PHONY: $(addprefix f0-,$(f0_targets))
$(addprefix f0-,$(f0_targets)):
	$(f0) $(patsubst f0-%,%,$@)

# the views agree with the routed block within 1 ps on every port of both levels
.PHONY: f0-check-views
f0-check-views:
	$(f0) check-views VIEW_CHECK_TOLERANCE=1.0 VIEW_CHECK_STEPPING=f0

# whole sign-off of each level, one at a time, on the patched RTL and bench
.PHONY: signoff-f0-slice signoff-f0-top
signoff-f0-slice: f0-final-slice f0-abstract-slice f0-sources
	$(SIGNOFF) run signoff/rb_slice_f0.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-f0

signoff-f0-top: f0-final-top f0-abstract-top signoff-f0-slice f0-bumps f0-sources
	$(SIGNOFF) run signoff/monza_rb_f0.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-f0

# the derivative from a clean checkout, its sign-off and its own checks
.PHONY: signoff-f0
signoff-f0: signoff-f0-slice signoff-f0-top f0-limits f0-check-spares-slice f0-check-spares-top f0-figures-slice f0-figures-top \
	f0-flat-timing f0-scan-sim-slice f0-scan-sim-top f0-reset-x-slice f0-reset-x-top f0-check-floorplan-top \
	f0-check-views f0-bumps f0-gate-checks f0-port-arcs f0-bench-same

# every mode and corner of each f0 run read the 10 ps hold uncertainty and 110 ps limit
.PHONY: f0-limits
f0-limits:
	$(call b0_limits,$(BUILD_DIR)/signoff/rb_slice-f0)
	$(call b0_limits,$(BUILD_DIR)/signoff/monza_rb-f0)

# f0's folder, as e0's, with a spare map of f0's own islands, which stand elsewhere than c0's
.PHONY: handoff-f0
handoff-f0:
	rm -rf $(HANDOFF_DIR)/f0 $(HANDOFF_DIR)/f0.part
	$(call handoff_stepping,f0,$(F0_DIR),-f0)
	mkdir -p $(HANDOFF_DIR)/f0.part/doc
	python3 $(PROJECT_DIR)/scripts/spare_map.py --command "make handoff-f0" --stepping F0 --change "" \
		-o $(HANDOFF_DIR)/f0.part/doc/spare_map.rst \
		--level rb_slice $(F0_DIR)/rb_slice/final.def - --level monza_rb $(F0_DIR)/monza_rb/final.def -
	$(call handoff_manifest,f0)

# The trial of a placed or routed stage of the slice, as e0's: worst slack by unit with the
# clock gate enables, and power on the workload with the stage's wires. A trial laid out in
# another folder under build/ (F0_DIR) is judged there.
F0_TRIAL_STAGE ?= 3_place
f0_trial = $(F0_DIR)/checks/rb_slice_$(F0_TRIAL_STAGE)
f0_trial_folder = $(patsubst $(PROJECT_DIR)/%,%,$(F0_DIR))
f0_trial_run = $(BUILD_DIR)/signoff/rb_slice-$(notdir $(F0_DIR))-trial
.PHONY: f0-trial-slice
f0-trial-slice: f0-sources
	mkdir -p $(F0_DIR)/checks
	sed -e 's|^def = "build/f0/rb_slice/final.def"|def = "$(f0_trial_folder)/rb_slice/$(F0_TRIAL_STAGE).def"|' -e '/^gds = /d' \
		-e 's|^name = "rb_slice-f0"|name = "rb_slice-$(notdir $(F0_DIR))-trial"|' signoff/rb_slice_f0.toml > $(f0_trial).toml
	grep -q '^def = "$(f0_trial_folder)/rb_slice/$(F0_TRIAL_STAGE).def"' $(f0_trial).toml
	-$(SIGNOFF) run $(f0_trial).toml --only power -j $(THREADS) --out $(f0_trial_run) > $(f0_trial)_power.log 2>&1
	test -s $(f0_trial_run)/activity/activity.tcl
	LEVEL=rb_slice STAGE=$(F0_TRIAL_STAGE) BUILD_DIR=$(F0_DIR) PROJECT_DIR=$(PROJECT_DIR) STEPPING=f0 \
		$(PNR_RUN) $(PROJECT_DIR)/flow/unit_paths.tcl > $(f0_trial)_units.log 2>&1 || (tail -20 $(f0_trial)_units.log; false)
	LEVEL=rb_slice STAGE=$(F0_TRIAL_STAGE) BUILD_DIR=$(F0_DIR) PROJECT_DIR=$(PROJECT_DIR) STEPPING=f0 \
		ACTIVITY=$(f0_trial_run)/activity/activity.tcl \
		$(PNR_RUN) $(PROJECT_DIR)/flow/power_estimate.tcl > $(f0_trial)_estimate.log 2>&1 || (tail -20 $(f0_trial)_estimate.log; false)
	grep -h '^SIGNOFF\|power_mw' $(f0_trial)_power.log || true
	cat $(F0_DIR)/rb_slice/$(F0_TRIAL_STAGE)_unit_paths.txt $(F0_DIR)/rb_slice/$(F0_TRIAL_STAGE)_power.txt

# no cell on a port path of the routed slice times one output from another
.PHONY: f0-port-arcs
f0-port-arcs: f0-final-slice
	mkdir -p $(F0_DIR)/checks
	$(call port_arcs,$(F0_DIR)) > $(F0_DIR)/checks/port_arcs.log 2>&1 || (tail -20 $(F0_DIR)/checks/port_arcs.log; false)
	grep '^port arcs: rb_slice' $(F0_DIR)/checks/port_arcs.log

# d0's gate checks on f0's routed netlists, as on e0's
.PHONY: f0-reset-x-gates f0-scan-sim-gates f0-gate-checks
f0-reset-x-gates: f0-reset-x-slice f0-reset-x-top
	set -e; for run in slice top; do \
		log=$(F0_DIR)/reset_sim/$$run/reset.log; \
		grep '^reset x gates' $$log; \
		grep -q '^reset x gates passed on ' $$log || { echo "reset x gates: no verdict in $$log"; exit 1; }; \
	done

f0-scan-sim-gates: f0-scan-sim-slice f0-scan-sim-top
	$(f0) scan-sim-gates

f0-gate-checks: f0-reset-x-gates f0-scan-sim-gates

# What every landing runs on the derivative: the bench, coverage and mutants of its patched
# RTL, the slice's design description, the slice through global placement with its checks,
# and the early sign-off of both levels. The top is synthesized with the slice as a box,
# since no slice is laid out here. The slice's proof against the RTL is a target of its own.
.PHONY: f0-bench f0-design-slice f0-ci-place f0-equiv-slice f0-early-slice f0-early-top
f0-bench: f0-sources
	$(SIGNOFF) run signoff/monza_rb_f0.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-f0.bench

f0-design-slice: f0-sources
	$(SIGNOFF) run signoff/rb_slice_f0.toml --only lock,design -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-f0.design

f0-ci-place: f0-sources
	$(f0) ci-place

f0-equiv-slice: f0-sources
	$(f0) gp-slice
	sed 's|"build/f0/|"$(F0_DIR)/|' $(PROJECT_DIR)/designs/rb_slice_f0.json > $(F0_DIR)/rb_slice/equiv_design.json
	BUILD_DIR=$(F0_DIR) EQUIV_DESIGN=$(F0_DIR)/rb_slice/equiv_design.json THREADS=$(THREADS) $(EQUIV_RUN) rb_slice 3_3_place_gp

f0-early-slice: f0-sources
	$(f0) gp-slice
	$(SIGNOFF) run signoff/rb_slice_f0.toml --early $(F0_DIR)/rb_slice/3_3_place_gp.def -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-f0.early

f0-early-top: f0-sources
	$(f0) synth-top F0_TOP_VIEW=
	$(SIGNOFF) run signoff/monza_rb_f0.toml --early $(F0_DIR)/monza_rb/synth.v -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-f0.early

# F0's bench patch adds tests behind the reset, malformed, results and banks runs and changes none of C1's:
# each run of C1's design description, with F0's tests left out (+without_f0_tests, which
# C1's bench ignores), logs the same on F0's RTL with C1's bench as with F0's, line for
# line. F0_BENCH_SAME_TB
# names another bench folder to compare, and F0_BENCH_SAME_RUNS a shorter list of runs.
F0_BENCH_SAME_TB ?= $(F0_DIR)/tb
F0_BENCH_SAME_RUNS ?= $(shell python3 -c 'import json,sys; print(" ".join(a.replace("+test=","") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(PROJECT_DIR)/designs/monza_rb_c1.json)
F0_BENCH_SAME_DIR ?= $(F0_DIR)/checks/bench_same
f0_bench_models = $(wildcard $(PROJECT_DIR)/macros/fakeregfile_*.sv) $(PROJECT_DIR)/tests/cells/asap7_sequential.sv
f0_bench_files = bench_pkg.sv pe_cluster.sv monza_rb_tb.sv

.PHONY: f0-bench-same f0-bench-same-bad
f0-bench-same: f0-sources
	rm -rf $(F0_BENCH_SAME_DIR)
	mkdir -p $(F0_BENCH_SAME_DIR)
	printf '%s\n' $(f0_bench_models) $(call f0_rtl_files,monza_rb) $(addprefix $(C1_DIR)/tb/,$(f0_bench_files)) > $(F0_BENCH_SAME_DIR)/c1.f
	printf '%s\n' $(f0_bench_models) $(call f0_rtl_files,monza_rb) $(addprefix $(F0_BENCH_SAME_TB)/,$(f0_bench_files)) > $(F0_BENCH_SAME_DIR)/f0.f
	set -e; for run in $(F0_BENCH_SAME_RUNS); do \
		for bench in c1 f0; do \
			cd $(PROJECT_DIR) && THREADS=2 $(SIM_RUN) monza_rb_tb $(F0_BENCH_SAME_DIR)/$$bench.f $(F0_BENCH_SAME_DIR)/$${bench}_$$run.log \
				+test=$$run +without_f0_tests || true; \
			grep -q '^BENCH PASS$$' $(F0_BENCH_SAME_DIR)/$${bench}_$$run.log || { echo "bench same: $$run fails on the $$bench bench"; exit 1; }; \
		done; \
		cmp -s $(F0_BENCH_SAME_DIR)/c1_$$run.log $(F0_BENCH_SAME_DIR)/f0_$$run.log \
			|| { echo "bench same: $$run differs between c1's bench and $(F0_BENCH_SAME_TB) FAIL"; exit 1; }; \
		echo "bench same: $$run logs alike, $$(grep -c . $(F0_BENCH_SAME_DIR)/f0_$$run.log) lines"; \
	done

# The collector's pointer with + 1 in place of - 1 (tests/cases/f0_collect_fault/rtl.patch)
# takes the wrong slices after the last one taken, which only the order of records of
# different slices shows: F0's bench must fail collect_order on it, on that order (run 029).
F0_COLLECT_FAULT_DIR = $(F0_DIR)/checks/collect_order_fault
.PHONY: f0-collect-order-fault
f0-collect-order-fault: f0-sources
	rm -rf $(F0_COLLECT_FAULT_DIR)
	mkdir -p $(F0_COLLECT_FAULT_DIR)
	cp -r $(F0_DIR)/rtl $(F0_COLLECT_FAULT_DIR)/
	patch -d $(F0_COLLECT_FAULT_DIR) -p1 --quiet < $(PROJECT_DIR)/tests/cases/f0_collect_fault/rtl.patch
	printf '%s\n' $(f0_bench_models) $(patsubst $(F0_DIR)/%,$(F0_COLLECT_FAULT_DIR)/%,$(call f0_rtl_files,monza_rb)) \
		$(addprefix $(F0_DIR)/tb/,$(f0_bench_files)) > $(F0_COLLECT_FAULT_DIR)/fault.f
	cd $(PROJECT_DIR) && THREADS=2 $(SIM_RUN) monza_rb_tb $(F0_COLLECT_FAULT_DIR)/fault.f $(F0_COLLECT_FAULT_DIR)/collect_order.log \
		+test=collect_order || true
	! grep -q '^BENCH PASS$$' $(F0_COLLECT_FAULT_DIR)/collect_order.log
	grep -q '^BENCH FAIL at edge [0-9]* (t0 + [0-9]*): collect order: beat 3 after the stall' $(F0_COLLECT_FAULT_DIR)/collect_order.log
	! grep '^BENCH FAIL at edge' $(F0_COLLECT_FAULT_DIR)/collect_order.log | grep -v ': collect order: '
	@echo "collect order: the collector's pointer fault fails collect_order on the order of its beats"

# the same on c1's bench with a workload that idles 2,000 cycles longer, which must fail
f0-bench-same-bad: f0-sources
	rm -rf $(F0_DIR)/checks/bench_same_bad
	mkdir -p $(F0_DIR)/checks/bench_same_bad
	cp -r $(C1_DIR)/tb $(F0_DIR)/checks/bench_same_bad/
	patch -d $(F0_DIR)/checks/bench_same_bad -p1 --quiet < $(PROJECT_DIR)/tests/cases/f0_bench_bad/tb.patch
	! $(MAKE) --no-print-directory f0-bench-same F0_BENCH_SAME_TB=$(F0_DIR)/checks/bench_same_bad/tb F0_BENCH_SAME_RUNS=workload \
		F0_BENCH_SAME_DIR=$(F0_DIR)/checks/bench_same_bad/runs > $(F0_DIR)/checks/bench_same_bad.log 2>&1
	grep -q "^bench same: workload differs between c1's bench and .* FAIL$$" $(F0_DIR)/checks/bench_same_bad.log
	@echo "bench same: a workload that idles longer fails"
