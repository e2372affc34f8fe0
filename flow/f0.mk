# derivative f0: e0's function and netlists in a narrower slice and block. F0 synthesizes
# nothing. Its netlists, stages and hints are e0's, taken from e0's own targets and held
# to e0's by checksum, and its bench is c1's patched one.
F0_DIR = $(BUILD_DIR)/f0
f0 = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile PROJECT_DIR=$(PROJECT_DIR) \
	BUILD_DIR=$(F0_DIR) STEPPING=f0 F0_DIR=$(F0_DIR) E0_DIR=$(E0_DIR) D0_DIR=$(D0_DIR) C1_DIR=$(C1_DIR)

# An f0 make must build in F0_DIR itself, because only there do the netlist rules below
# stand in for synthesis. Elsewhere the stock rules would synthesize rtl/.
ifeq ($(STEPPING),f0)
ifneq ($(abspath $(F0_DIR)),$(abspath $(BUILD_DIR)))
$(error STEPPING = f0 builds in F0_DIR alone; run the f0- targets)
endif
endif

# e0's netlists as e0 released them (run 025). The top's was synthesized against e0's slice
# view, so e0's slice is laid out before the top is synthesized.
F0_NETLIST_SUMS = $(PROJECT_DIR)/runs/manifests/f0_netlists.txt
f0_synthesis_rb_slice = synth.v synth_summary.txt synth_stages synth_hints
f0_synthesis_monza_rb = synth.v synth_summary.txt synth_stages
f0_summed_rb_slice = rb_slice/synth.v rb_slice/synth_hints/hints.lec
f0_summed_monza_rb = monza_rb/synth.v

# LEVEL: e0's synthesis of the level, copied and held to e0's folder and to the sums
define f0_netlist
	rm -rf $(addprefix $(F0_DIR)/$(1)/,$(f0_synthesis_$(1)))
	mkdir -p $(F0_DIR)/$(1)
	cp -rp $(addprefix $(E0_DIR)/$(1)/,$(f0_synthesis_$(1))) $(F0_DIR)/$(1)/
	set -e; for part in $(filter synth_stages synth_hints,$(f0_synthesis_$(1))); do \
		python3 $(PROJECT_DIR)/scripts/same_sources.py $(E0_DIR)/$(1)/$$part $(F0_DIR)/$(1)/$$part; \
	done
	python3 $(PROJECT_DIR)/scripts/netlist_sums.py check $(F0_NETLIST_SUMS) $(F0_DIR) $(f0_summed_$(1))
endef

$(F0_DIR)/rb_slice/synth.v: $(F0_NETLIST_SUMS) $(PROJECT_DIR)/scripts/netlist_sums.py
	$(e0) synth-slice
	$(call f0_netlist,rb_slice)

$(F0_DIR)/monza_rb/synth.v: $(F0_NETLIST_SUMS) $(PROJECT_DIR)/scripts/netlist_sums.py
	test -f $(E0_DIR)/rb_slice/rb_slice_ss.lib || $(e0) abstract-slice
	$(e0) synth-top
	$(call f0_netlist,monza_rb)

# the sums of e0's synthesized netlists and hints, written once from e0's build
.PHONY: f0-netlist-sums
f0-netlist-sums:
	python3 $(PROJECT_DIR)/scripts/netlist_sums.py write $(F0_NETLIST_SUMS) $(E0_DIR) $(f0_summed_rb_slice) $(f0_summed_monza_rb)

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

# whole sign-off of each level, one at a time, on d0's RTL and c1's patched bench
.PHONY: signoff-f0-slice signoff-f0-top
signoff-f0-slice: f0-final-slice f0-abstract-slice c1-sources d0-sources
	$(SIGNOFF) run signoff/rb_slice_f0.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-f0

signoff-f0-top: f0-final-top f0-abstract-top signoff-f0-slice f0-bumps c1-sources d0-sources
	$(SIGNOFF) run signoff/monza_rb_f0.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-f0

# the derivative from a clean checkout, its sign-off and its own checks
.PHONY: signoff-f0
signoff-f0: signoff-f0-slice signoff-f0-top f0-limits f0-check-spares-slice f0-check-spares-top f0-figures-slice f0-figures-top \
	f0-flat-timing f0-scan-sim-slice f0-scan-sim-top f0-reset-x-slice f0-reset-x-top f0-check-floorplan-top \
	f0-check-views f0-bumps f0-gate-checks f0-port-arcs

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
f0-trial-slice: c1-sources d0-sources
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
