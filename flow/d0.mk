# stepping d0: c1's function with clock gating in the slice, laid out afresh with c0's
# margins, outline, pins, macro places and spare islands. Its RTL is rtl/ with c1's RTL
# patch and then D0_PATCH applied to a copy under D0_DIR, and its bench is c1's patched one.
D0_DIR = $(BUILD_DIR)/d0
D0_PATCH ?= $(PROJECT_DIR)/eco/d0/rtl.patch
d0 = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile PROJECT_DIR=$(PROJECT_DIR) \
	BUILD_DIR=$(D0_DIR) STEPPING=d0 D0_DIR=$(D0_DIR)

# A d0 make must build in D0_DIR itself, because only there do the synthesis rules below
# take the patched copy. Elsewhere the stock rules would synthesize rtl/ unpatched.
ifeq ($(STEPPING),d0)
ifneq ($(abspath $(D0_DIR)),$(abspath $(BUILD_DIR)))
$(error STEPPING = d0 builds in D0_DIR alone; run the d0- targets)
endif
endif

# the patch's path, so that a copy made from another patch is made again
$(D0_DIR)/sources.patch: FORCE
	mkdir -p $(@D)
	echo $(abspath $(D0_PATCH)) | cmp -s - $@ || echo $(abspath $(D0_PATCH)) > $@

# D0_PATCH is checked to touch rtl/ alone before either patch is applied
.PHONY: d0-sources
d0-sources: $(D0_DIR)/sources.done
$(D0_DIR)/sources.done: $(wildcard $(PROJECT_DIR)/rtl/*.sv) $(PROJECT_DIR)/eco/c1/rtl.patch $(D0_PATCH) \
		$(D0_DIR)/sources.patch $(PROJECT_DIR)/scripts/check_patch.py
	rm -f $@
	python3 $(PROJECT_DIR)/scripts/check_patch.py $(D0_PATCH) rtl
	rm -rf $(D0_DIR)/rtl
	mkdir -p $(D0_DIR)
	cp -r $(PROJECT_DIR)/rtl $(D0_DIR)/
	set -e; for patch in $(PROJECT_DIR)/eco/c1/rtl.patch $(D0_PATCH); do \
		patch -d $(D0_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

# synthesis of the patched copy, as c0 synthesizes. The file list is that of
# designs/LEVEL_d0.json with build/d0 read as D0_DIR, so that any build folder takes its
# own copy.
d0_rtl_files = $(patsubst build/d0/%,$(D0_DIR)/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(PROJECT_DIR)/designs/$(1)_d0.json))

define d0_synth
	mkdir -p $(D0_DIR)/$(1)
	cd $(PROJECT_DIR) && STEPPING=d0 THREADS=$(THREADS) $(SYNTH_RUN) $(1) $(D0_DIR)/$(1) $(call d0_rtl_files,$(1)) \
		> $(D0_DIR)/$(1)/synth.log 2>&1 || (tail -20 $(D0_DIR)/$(1)/synth.log; false)
	cat $(D0_DIR)/$(1)/synth_summary.txt
endef

$(D0_DIR)/rb_slice/synth.v: $(D0_DIR)/sources.done $(PROJECT_DIR)/designs/rb_slice_d0.json $(call constraints,rb_slice) \
		$(PROJECT_DIR)/tools/synth.tcl
	$(call d0_synth,rb_slice)

# the top times its slices by the d0 slice's own view where it exists
$(D0_DIR)/monza_rb/synth.v: $(D0_DIR)/sources.done $(PROJECT_DIR)/designs/monza_rb_d0.json $(call constraints,monza_rb) \
		$(PROJECT_DIR)/tools/synth.tcl $(wildcard $(D0_DIR)/rb_slice/rb_slice_ss.lib)
	$(call d0_synth,monza_rb)

# stages and own checks, each as A0's on the stepping's folder
d0_targets = synth-slice place-slice cts-slice grt-slice final-slice abstract-slice \
	synth-top place-top cts-top grt-top final-top abstract-top \
	figures-slice figures-top flat-timing scan-sim-slice scan-sim-top reset-x-slice reset-x-top \
	check-floorplan-top bumps check-spares-slice check-spares-top
.PHONY: $(addprefix d0-,$(d0_targets))
$(addprefix d0-,$(d0_targets)):
	$(d0) $(patsubst d0-%,%,$@)

# the views agree with the routed block within 1 ps, since the tree starts at the clk pin
.PHONY: d0-check-views
d0-check-views:
	$(d0) check-views VIEW_CHECK_TOLERANCE=1.0 VIEW_CHECK_STEPPING=d0

# Each routed level against d0's RTL, guided by d0's synthesis. The design description
# is written with its build/d0 paths in D0_DIR, as synthesis reads it.
define d0_equiv
	sed 's|"build/d0/|"$(D0_DIR)/|' $(PROJECT_DIR)/designs/$(1)_d0.json > $(D0_DIR)/$(1)/equiv_design.json
	BUILD_DIR=$(D0_DIR) EQUIV_DESIGN=$(D0_DIR)/$(1)/equiv_design.json THREADS=$(THREADS) $(EQUIV_RUN) $(1) 6_final
endef

.PHONY: d0-equiv-slice d0-equiv-top
d0-equiv-slice: d0-final-slice
	$(call d0_equiv,rb_slice)

d0-equiv-top: d0-final-top
	$(call d0_equiv,monza_rb)

# c0's outline, pins, pin order and macro places, so that the chip takes d0's LEF as c0's
.PHONY: d0-dropin
d0-dropin: d0-abstract-slice d0-abstract-top
	set -e; for level in rb_slice monza_rb; do \
		python3 $(PROJECT_DIR)/scripts/check_dropin.py $$level \
			--reference-lef $(C0_DIR)/$$level/$$level.lef --lef $(D0_DIR)/$$level/$$level.lef \
			--reference-def $(C0_DIR)/$$level/final.def --def $(D0_DIR)/$$level/final.def; \
	done

# whole sign-off of each level, one at a time, on d0's RTL and c1's patched bench
.PHONY: signoff-d0-slice signoff-d0-top
signoff-d0-slice: d0-final-slice d0-abstract-slice c1-sources
	$(SIGNOFF) run signoff/rb_slice_d0.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-d0

signoff-d0-top: d0-final-top d0-abstract-top signoff-d0-slice d0-bumps c1-sources
	$(SIGNOFF) run signoff/monza_rb_d0.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-d0

# the stepping from a clean checkout, its sign-off and its own checks
.PHONY: signoff-d0
signoff-d0: signoff-d0-slice signoff-d0-top d0-limits d0-check-spares-slice d0-check-spares-top d0-figures-slice d0-figures-top d0-flat-timing \
	d0-scan-sim-slice d0-scan-sim-top d0-reset-x-slice d0-reset-x-top d0-check-floorplan-top \
	d0-equiv-slice d0-equiv-top d0-check-views d0-dropin d0-bumps

# every mode and corner of each d0 run read the 10 ps hold uncertainty and 110 ps limit
.PHONY: d0-limits
d0-limits:
	$(call b0_limits,$(BUILD_DIR)/signoff/rb_slice-d0)
	$(call b0_limits,$(BUILD_DIR)/signoff/monza_rb-d0)

# d0's folder, as c0's, with the spare map of the integration notes
.PHONY: handoff-d0
handoff-d0:
	rm -rf $(HANDOFF_DIR)/d0 $(HANDOFF_DIR)/d0.part
	$(call handoff_stepping,d0,$(D0_DIR),-d0)
	mkdir -p $(HANDOFF_DIR)/d0.part/doc
	cp $(PROJECT_DIR)/doc/spare_map.rst $(HANDOFF_DIR)/d0.part/doc/
	$(call handoff_manifest,d0)

# The trial of a placed or routed stage: worst slack by unit, clock gate enables included,
# and power on the workload with estimated wires. Sign-off's power check simulates the
# workload on the stage's netlist and then stops at extraction, which needs routed nets,
# so the estimate takes the activity of that simulation.
D0_TRIAL_STAGE ?= 3_place
d0_trial = $(D0_DIR)/checks/rb_slice_$(D0_TRIAL_STAGE)
.PHONY: d0-trial-slice
d0-trial-slice: c1-sources
	mkdir -p $(D0_DIR)/checks
	sed -e 's|^def = "build/d0/rb_slice/final.def"|def = "build/d0/rb_slice/$(D0_TRIAL_STAGE).def"|' -e '/^gds = /d' \
		-e 's|^name = "rb_slice-d0"|name = "rb_slice-d0-trial"|' signoff/rb_slice_d0.toml > $(d0_trial).toml
	grep -q '^def = "build/d0/rb_slice/$(D0_TRIAL_STAGE).def"' $(d0_trial).toml
	-$(SIGNOFF) run $(d0_trial).toml --only power -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-d0-trial > $(d0_trial)_power.log 2>&1
	test -s $(BUILD_DIR)/signoff/rb_slice-d0-trial/activity/activity.tcl
	LEVEL=rb_slice STAGE=$(D0_TRIAL_STAGE) BUILD_DIR=$(D0_DIR) PROJECT_DIR=$(PROJECT_DIR) STEPPING=d0 \
		$(PNR_RUN) $(PROJECT_DIR)/flow/unit_paths.tcl > $(d0_trial)_units.log 2>&1 || (tail -20 $(d0_trial)_units.log; false)
	LEVEL=rb_slice STAGE=$(D0_TRIAL_STAGE) BUILD_DIR=$(D0_DIR) PROJECT_DIR=$(PROJECT_DIR) STEPPING=d0 \
		ACTIVITY=$(BUILD_DIR)/signoff/rb_slice-d0-trial/activity/activity.tcl \
		$(PNR_RUN) $(PROJECT_DIR)/flow/power_estimate.tcl > $(d0_trial)_estimate.log 2>&1 || (tail -20 $(d0_trial)_estimate.log; false)
	cat $(D0_DIR)/rb_slice/$(D0_TRIAL_STAGE)_unit_paths.txt $(D0_DIR)/rb_slice/$(D0_TRIAL_STAGE)_power.txt

# The paths behind d0-check-views' misses, on the routed levels and their views: the
# slice's pe_part_valid through a full adder's CON to SN arc, reported again with that arc
# taken out, a port that reads the clock pin's wire alone, the same port on C0's slice, and
# the top's scan inputs with their port wires. Nothing is judged here; it writes reports.
D0_VIEW_PATH_ARC = _43899_ CON SN
d0_view_paths = $(D0_DIR)/checks/view_paths
.PHONY: d0-view-paths
d0-view-paths:
	rm -rf $(d0_view_paths)
	mkdir -p $(d0_view_paths)
	set -e; for corner in SS FF; do for side in layout liberty; do \
		VIEW_CHECK_OUT=$(d0_view_paths) VIEW_PATHS=$(PROJECT_DIR)/flow/view_paths.tcl VIEW_PATH_PORTS="pe_part_valid pe_part_data[8]" \
		VIEW_PATH_DISABLE="$(D0_VIEW_PATH_ARC)" SIGNOFF_MODE=layout CORNER_VIEW=$$corner VIEW_SIDE=$$side VIEW_BUDGETS=clock_port STEPPING=d0 \
		LEVEL=rb_slice STAGE=6_final BUILD_DIR=$(D0_DIR) PROJECT_DIR=$(PROJECT_DIR) $(PNR_RUN) $(PROJECT_DIR)/flow/view_check.tcl \
			> $(d0_view_paths)/rb_slice_$${side}_$$corner.log 2>&1 || (tail -20 $(d0_view_paths)/rb_slice_$${side}_$$corner.log; false); \
		VIEW_CHECK_OUT=$(d0_view_paths) VIEW_PATHS=$(PROJECT_DIR)/flow/view_paths.tcl VIEW_PATH_PORTS="pe_part_data[8]" \
		SIGNOFF_MODE=layout CORNER_VIEW=$$corner VIEW_SIDE=$$side VIEW_BUDGETS=clock_port STEPPING=c0 \
		LEVEL=rb_slice STAGE=6_final BUILD_DIR=$(C0_DIR) PROJECT_DIR=$(PROJECT_DIR) $(PNR_RUN) $(PROJECT_DIR)/flow/view_check.tcl \
			> $(d0_view_paths)/rb_slice_c0_$${side}_$$corner.log 2>&1 || (tail -20 $(d0_view_paths)/rb_slice_c0_$${side}_$$corner.log; false); \
		VIEW_CHECK_OUT=$(d0_view_paths) VIEW_PATHS=$(PROJECT_DIR)/flow/view_paths.tcl VIEW_PATH_DELAY=min \
		VIEW_PATH_PORTS="scan_in[15] scan_in[20] scan_in[21] scan_in[3]" \
		SIGNOFF_MODE=layout CORNER_VIEW=$$corner VIEW_SIDE=$$side VIEW_BUDGETS=clock_port STEPPING=d0 \
		LEVEL=monza_rb STAGE=6_final BUILD_DIR=$(D0_DIR) PROJECT_DIR=$(PROJECT_DIR) $(PNR_RUN) $(PROJECT_DIR)/flow/view_check.tcl \
			> $(d0_view_paths)/monza_rb_$${side}_$$corner.log 2>&1 || (tail -20 $(d0_view_paths)/monza_rb_$${side}_$$corner.log; false); \
	done; done
	grep -h "^view paths:" $(d0_view_paths)/*.log
