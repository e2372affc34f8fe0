# stepping e0: d0's RTL and function, laid out afresh in c0's outline with the gated tree
# rebuilt. Its sources are a copy of d0's patched copy, held to it file by file, and its
# bench is c1's patched one.
E0_DIR = $(BUILD_DIR)/e0
e0 = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile PROJECT_DIR=$(PROJECT_DIR) \
	BUILD_DIR=$(E0_DIR) STEPPING=e0 E0_DIR=$(E0_DIR) D0_DIR=$(D0_DIR) C1_DIR=$(C1_DIR)

# An e0 make must build in E0_DIR itself, because only there do the synthesis rules below
# take the copied sources. Elsewhere the stock rules would synthesize rtl/ unpatched.
ifeq ($(STEPPING),e0)
ifneq ($(abspath $(E0_DIR)),$(abspath $(BUILD_DIR)))
$(error STEPPING = e0 builds in E0_DIR alone; run the e0- targets)
endif
endif

# d0's patched copy, copied and compared file by file, so that e0 builds d0's RTL and
# nothing else
.PHONY: e0-sources
e0-sources: $(E0_DIR)/sources.done
$(E0_DIR)/sources.done: $(D0_DIR)/sources.done $(PROJECT_DIR)/scripts/same_sources.py
	rm -f $@
	rm -rf $(E0_DIR)/rtl
	mkdir -p $(E0_DIR)
	cp -r $(D0_DIR)/rtl $(E0_DIR)/
	python3 $(PROJECT_DIR)/scripts/same_sources.py $(D0_DIR)/rtl $(E0_DIR)/rtl
	touch $@

# synthesis of the copy, with d0's settings. The file list is that of designs/LEVEL_e0.json
# with build/e0 read as E0_DIR.
e0_rtl_files = $(patsubst build/e0/%,$(E0_DIR)/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(PROJECT_DIR)/designs/$(1)_e0.json))

# The slice's synthesis turns register enables of eight bits or more into clock gates, which
# takes out their hold multiplexers: 1,653 registers behind 211 more gates, 142 um2 less at
# synthesis and 1.0 mW less on the workload in run 025.
E0_SYNTH_SETTINGS_rb_slice = SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_L SYNTH_CLOCK_GATE_BITS=8

define e0_synth
	mkdir -p $(E0_DIR)/$(1)
	python3 $(PROJECT_DIR)/scripts/same_sources.py $(D0_DIR)/rtl $(E0_DIR)/rtl
	cd $(PROJECT_DIR) && STEPPING=e0 THREADS=$(THREADS) $(E0_SYNTH_SETTINGS_$(1)) $(SYNTH_RUN) $(1) $(E0_DIR)/$(1) $(call e0_rtl_files,$(1)) \
		> $(E0_DIR)/$(1)/synth.log 2>&1 || (tail -20 $(E0_DIR)/$(1)/synth.log; false)
	cat $(E0_DIR)/$(1)/synth_summary.txt
endef

$(E0_DIR)/rb_slice/synth.v: $(E0_DIR)/sources.done $(PROJECT_DIR)/designs/rb_slice_e0.json $(call constraints,rb_slice) $(PROJECT_DIR)/flow/e0.mk \
		$(PROJECT_DIR)/tools/synth.tcl
	$(call e0_synth,rb_slice)

# the top times its slices by the e0 slice's own view where it exists
$(E0_DIR)/monza_rb/synth.v: $(E0_DIR)/sources.done $(PROJECT_DIR)/designs/monza_rb_e0.json $(call constraints,monza_rb) \
		$(PROJECT_DIR)/tools/synth.tcl $(wildcard $(E0_DIR)/rb_slice/rb_slice_ss.lib)
	$(call e0_synth,monza_rb)

# stages and own checks, each as A0's on the stepping's folder
e0_targets = synth-slice place-slice cts-slice grt-slice final-slice abstract-slice \
	synth-top place-top cts-top grt-top final-top abstract-top \
	figures-slice figures-top flat-timing scan-sim-slice scan-sim-top reset-x-slice reset-x-top \
	check-floorplan-top bumps check-spares-slice check-spares-top
.PHONY: $(addprefix e0-,$(e0_targets))
$(addprefix e0-,$(e0_targets)):
	$(e0) $(patsubst e0-%,%,$@)

# the views agree with the routed block within 1 ps on every port of both levels
.PHONY: e0-check-views
e0-check-views:
	$(e0) check-views VIEW_CHECK_TOLERANCE=1.0 VIEW_CHECK_STEPPING=e0

# each routed level against d0's RTL, guided by e0's synthesis, with the clones in
define e0_equiv
	sed 's|"build/e0/|"$(E0_DIR)/|' $(PROJECT_DIR)/designs/$(1)_e0.json > $(E0_DIR)/$(1)/equiv_design.json
	BUILD_DIR=$(E0_DIR) EQUIV_DESIGN=$(E0_DIR)/$(1)/equiv_design.json THREADS=$(THREADS) $(EQUIV_RUN) $(1) 6_final
endef

.PHONY: e0-equiv-slice e0-equiv-top
e0-equiv-slice: e0-final-slice
	$(call e0_equiv,rb_slice)

e0-equiv-top: e0-final-top
	$(call e0_equiv,monza_rb)

# c0's outline, pins, pin order and macro places, so that the chip takes e0's LEF as c0's
.PHONY: e0-dropin
e0-dropin: e0-abstract-slice e0-abstract-top
	set -e; for level in rb_slice monza_rb; do \
		python3 $(PROJECT_DIR)/scripts/check_dropin.py $$level \
			--reference-lef $(C0_DIR)/$$level/$$level.lef --lef $(E0_DIR)/$$level/$$level.lef \
			--reference-def $(C0_DIR)/$$level/final.def --def $(E0_DIR)/$$level/final.def; \
	done

# whole sign-off of each level, one at a time, on d0's RTL and c1's patched bench
.PHONY: signoff-e0-slice signoff-e0-top
signoff-e0-slice: e0-final-slice e0-abstract-slice c1-sources
	$(SIGNOFF) run signoff/rb_slice_e0.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-e0

signoff-e0-top: e0-final-top e0-abstract-top signoff-e0-slice e0-bumps c1-sources
	$(SIGNOFF) run signoff/monza_rb_e0.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-e0

# the stepping from a clean checkout, its sign-off and its own checks
.PHONY: signoff-e0
signoff-e0: signoff-e0-slice signoff-e0-top e0-limits e0-check-spares-slice e0-check-spares-top e0-figures-slice e0-figures-top \
	e0-flat-timing e0-scan-sim-slice e0-scan-sim-top e0-reset-x-slice e0-reset-x-top e0-check-floorplan-top \
	e0-equiv-slice e0-equiv-top e0-check-views e0-dropin e0-bumps e0-gate-checks e0-port-arcs

# every mode and corner of each e0 run read the 10 ps hold uncertainty and 110 ps limit
.PHONY: e0-limits
e0-limits:
	$(call b0_limits,$(BUILD_DIR)/signoff/rb_slice-e0)
	$(call b0_limits,$(BUILD_DIR)/signoff/monza_rb-e0)

# e0's folder, as d0's, with the spare map of the integration notes
.PHONY: handoff-e0
handoff-e0:
	rm -rf $(HANDOFF_DIR)/e0 $(HANDOFF_DIR)/e0.part
	$(call handoff_stepping,e0,$(E0_DIR),-e0)
	mkdir -p $(HANDOFF_DIR)/e0.part/doc
	cp $(PROJECT_DIR)/doc/spare_map.rst $(HANDOFF_DIR)/e0.part/doc/
	$(call handoff_manifest,e0)

# The trial of a placed or routed stage of the slice, as d0's: worst slack by unit with the
# clock gate enables, and power on the workload with the stage's wires.
E0_TRIAL_STAGE ?= 3_place
e0_trial = $(E0_DIR)/checks/rb_slice_$(E0_TRIAL_STAGE)
.PHONY: e0-trial-slice
e0-trial-slice: c1-sources
	mkdir -p $(E0_DIR)/checks
	sed -e 's|^def = "build/e0/rb_slice/final.def"|def = "build/e0/rb_slice/$(E0_TRIAL_STAGE).def"|' -e '/^gds = /d' \
		-e 's|^name = "rb_slice-e0"|name = "rb_slice-e0-trial"|' signoff/rb_slice_e0.toml > $(e0_trial).toml
	grep -q '^def = "build/e0/rb_slice/$(E0_TRIAL_STAGE).def"' $(e0_trial).toml
	-$(SIGNOFF) run $(e0_trial).toml --only power -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-e0-trial > $(e0_trial)_power.log 2>&1
	test -s $(BUILD_DIR)/signoff/rb_slice-e0-trial/activity/activity.tcl
	LEVEL=rb_slice STAGE=$(E0_TRIAL_STAGE) BUILD_DIR=$(E0_DIR) PROJECT_DIR=$(PROJECT_DIR) STEPPING=e0 \
		$(PNR_RUN) $(PROJECT_DIR)/flow/unit_paths.tcl > $(e0_trial)_units.log 2>&1 || (tail -20 $(e0_trial)_units.log; false)
	LEVEL=rb_slice STAGE=$(E0_TRIAL_STAGE) BUILD_DIR=$(E0_DIR) PROJECT_DIR=$(PROJECT_DIR) STEPPING=e0 \
		ACTIVITY=$(BUILD_DIR)/signoff/rb_slice-e0-trial/activity/activity.tcl \
		$(PNR_RUN) $(PROJECT_DIR)/flow/power_estimate.tcl > $(e0_trial)_estimate.log 2>&1 || (tail -20 $(e0_trial)_estimate.log; false)
	cat $(E0_DIR)/rb_slice/$(E0_TRIAL_STAGE)_unit_paths.txt $(E0_DIR)/rb_slice/$(E0_TRIAL_STAGE)_power.txt

# no cell on a port path of the routed slice times one output from another, and d0's
# routed slice, whose pe_part_valid runs through a full adder, must fail
port_arcs = LEVEL=rb_slice STAGE=6_final BUILD_DIR=$(1) PROJECT_DIR=$(PROJECT_DIR) $(PNR_RUN) $(PROJECT_DIR)/flow/port_arcs.tcl
.PHONY: e0-port-arcs
e0-port-arcs: e0-final-slice
	mkdir -p $(E0_DIR)/checks
	$(call port_arcs,$(E0_DIR)) > $(E0_DIR)/checks/port_arcs.log 2>&1 || (tail -20 $(E0_DIR)/checks/port_arcs.log; false)
	grep '^port arcs: rb_slice' $(E0_DIR)/checks/port_arcs.log
	! ( $(call port_arcs,$(D0_DIR)) ) > $(E0_DIR)/checks/port_arcs_d0.log 2>&1
	grep -q '^port arcs: _43899_ (FAx1_ASAP7_75t_L) times SN from CON FAIL$$' $(E0_DIR)/checks/port_arcs_d0.log
	@echo "port arcs: e0's slice passes and d0's fails on its full adder"

# the shift paths between gated branches on each chain of the placed slice, e0 against d0
.PHONY: e0-scan-hops
e0-scan-hops:
	set -e; for dir in $(D0_DIR) $(E0_DIR); do \
		LEVEL=rb_slice STAGE=3_place BUILD_DIR=$$dir PROJECT_DIR=$(PROJECT_DIR) $(PNR_RUN) $(PROJECT_DIR)/flow/scan_hops.tcl \
			> $$dir/rb_slice/3_place_scan_hops.log 2>&1 || (tail -20 $$dir/rb_slice/3_place_scan_hops.log; false); \
		echo "$$dir:"; cat $$dir/rb_slice/3_place_scan_hops.txt; \
	done

# d0's gate checks on e0's routed netlists, where every clone is found by its cell: every
# gate and clone enable known after reset, every gated flip-flop on its chain with SE traced
# to scan_en, and the bad copies of the original gates, which keep their names
.PHONY: e0-reset-x-gates e0-scan-sim-gates e0-reset-x-gate-bad e0-scan-sim-gate-bad e0-gate-checks
e0-reset-x-gates: e0-reset-x-slice e0-reset-x-top
	set -e; for run in slice top; do \
		log=$(E0_DIR)/reset_sim/$$run/reset.log; \
		grep '^reset x gates' $$log; \
		grep -q '^reset x gates passed on ' $$log || { echo "reset x gates: no verdict in $$log"; exit 1; }; \
	done

e0-scan-sim-gates: e0-scan-sim-slice e0-scan-sim-top
	$(e0) scan-sim-gates

e0-reset-x-gate-bad: e0-final-slice
	$(e0) reset-x-gate-bad

e0-scan-sim-gate-bad: e0-final-slice
	$(e0) scan-sim-gate-bad

e0-gate-checks: e0-reset-x-gates e0-scan-sim-gates e0-reset-x-gate-bad e0-scan-sim-gate-bad clock-gate-model
