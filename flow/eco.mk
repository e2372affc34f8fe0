# the b0 stepping: an eco on each routed a0 level, kept under a build folder of its own that
# has the same shape as BUILD_DIR, so that the top's flow, the reports and the views find
# the b0 slice where they look for a slice
B0_DIR = $(BUILD_DIR)/b0

.PHONY: eco-b0-slice eco-b0-top abstract-b0-slice equiv-b0-slice equiv-b0-top
.PHONY: figures-b0-slice figures-b0-top signoff-b0-slice signoff-b0-top

# the top's scan inputs into the slices, which the eco holds with the top's port margin
eco_hold_inputs_monza_rb = scan_in*

# a layout script on a level's b0 database, with the b0 constraints
b0_script = LEVEL=$(1) STAGE=6_final BUILD_DIR=$(B0_DIR) A0_BUILD_DIR=$(BUILD_DIR) PROJECT_DIR=$(PROJECT_DIR) \
	ECO_HOLD_MARGIN_INPUTS="$(eco_hold_inputs_$(1))" \
	STEPPING=b0 DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(PNR_RUN) $(PROJECT_DIR)/flow/$(2).tcl

# the stock flow's GDS merge of a b0 DEF, which at the top takes the b0 slice's GDS and LEF
b0_results = $(B0_DIR)/$(1)/route/results/asap7/$(1)/base
b0_flow = $(MAKE) --no-print-directory -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/route.mk \
	WORK_HOME=$(B0_DIR)/$(1)/route \
	PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(B0_DIR) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

$(B0_DIR)/macros/%.lef: $(BUILD_DIR)/macros/%.lef
	mkdir -p $(dir $@)
	cp $< $@

# LEVEL: the eco, its GDS, and its reports at SS, FF and TT
define eco_b0
	mkdir -p $(B0_DIR)/$(1) $(call b0_results,$(1)) $(B0_DIR)/$(1)/route/logs/asap7/$(1)/base
	$(call b0_script,$(1),eco_b0) > $(B0_DIR)/$(1)/eco_b0.log 2>&1 || (tail -30 $(B0_DIR)/$(1)/eco_b0.log; false)
	grep "eco_b0:" $(B0_DIR)/$(1)/eco_b0.log
	cp $(B0_DIR)/$(1)/6_final.def $(B0_DIR)/$(1)/final.def
	cp $(B0_DIR)/$(1)/6_final.def $(call b0_results,$(1))/6_final.def
	$(call b0_flow,$(1)) do-gds > $(B0_DIR)/$(1)/gds.log 2>&1 || (tail -30 $(B0_DIR)/$(1)/gds.log; false)
	cp $(call b0_results,$(1))/6_final.gds $(B0_DIR)/$(1)/final.gds
	for corner in SS FF TT; do \
		CORNER_VIEW=$$corner $(call b0_script,$(1),report) > $(B0_DIR)/$(1)/report_$$corner.log 2>&1 \
			|| (tail -20 $(B0_DIR)/$(1)/report_$$corner.log; false); \
	done
endef

eco_inputs = $(PROJECT_DIR)/flow/eco_b0.tcl $(PROJECT_DIR)/flow/report.tcl $(call constraints,$(1)) \
	$(PROJECT_DIR)/flow/$(1)/config.mk $(PROJECT_DIR)/flow/$(1)/route.mk $(B0_DIR)/macros/fakeregfile_128x64.lef

b0_slice_views = $(addprefix $(B0_DIR)/rb_slice/rb_slice,.lef _ss.lib _tt.lib _ff.lib)

eco-b0-slice: $(B0_DIR)/rb_slice/6_final.odb
$(B0_DIR)/rb_slice/6_final.odb: $(BUILD_DIR)/rb_slice/6_final.odb $(call eco_inputs,rb_slice)
	$(call eco_b0,rb_slice)

# the b0 slice's abstract and timing views, one corner a session
abstract-b0-slice: $(b0_slice_views)
$(b0_slice_views) &: $(B0_DIR)/rb_slice/6_final.odb $(PROJECT_DIR)/flow/abstract.tcl
	for corner in SS TT FF; do \
		CORNER_VIEW=$$corner $(call b0_script,rb_slice,abstract) > $(B0_DIR)/rb_slice/rb_slice_$$corner.log 2>&1 \
			|| (tail -20 $(B0_DIR)/rb_slice/rb_slice_$$corner.log; false); \
	done

eco-b0-top: $(B0_DIR)/monza_rb/6_final.odb
$(B0_DIR)/monza_rb/6_final.odb: $(BUILD_DIR)/monza_rb/6_final.odb $(call eco_inputs,monza_rb) $(b0_slice_views)
	$(call eco_b0,monza_rb)

# the b0 block's own abstract and timing views for the chip, on the b0 slice's views
b0_top_views = $(addprefix $(B0_DIR)/monza_rb/monza_rb,.lef _ss.lib _tt.lib _ff.lib)

.PHONY: abstract-b0-top
abstract-b0-top: $(b0_top_views)
$(b0_top_views) &: $(B0_DIR)/monza_rb/6_final.odb $(b0_slice_views) $(PROJECT_DIR)/flow/abstract.tcl
	for corner in SS TT FF; do \
		CORNER_VIEW=$$corner $(call b0_script,monza_rb,abstract) > $(B0_DIR)/monza_rb/monza_rb_$$corner.log 2>&1 \
			|| (tail -20 $(B0_DIR)/monza_rb/monza_rb_$$corner.log; false); \
	done

# each b0 netlist against the frozen a0 database, register by register, and against the RTL
define equiv_b0
	BUILD_DIR=$(B0_DIR) THREADS=$(THREADS) $(EQUIV_RUN) $(1) 6_final $(BUILD_DIR)/$(1)/6_final.odb
	BUILD_DIR=$(B0_DIR) SYNTH_STAGES=$(BUILD_DIR)/$(1)/synth_stages THREADS=$(THREADS) $(EQUIV_RUN) $(1) 6_final
endef

equiv-b0-slice: $(B0_DIR)/rb_slice/6_final.odb
	$(call equiv_b0,rb_slice)

equiv-b0-top: $(B0_DIR)/monza_rb/6_final.odb
	$(call equiv_b0,monza_rb)

# hold-buffer share and the other routed figures of the b0 layouts
figures-b0-slice: $(B0_DIR)/rb_slice/6_final.odb
	python3 $(PROJECT_DIR)/scripts/check_figures.py rb_slice $(B0_DIR)

figures-b0-top: $(B0_DIR)/monza_rb/6_final.odb
	python3 $(PROJECT_DIR)/scripts/check_figures.py monza_rb $(B0_DIR)

# Sign-off holds a variant to no tighter hold uncertainty or transition limit than the
# locked limits give, so each b0 run's constraints, as it read them in every mode and
# corner, are checked for b0's 10 ps and 110 ps here.
define b0_limits
	for sdc in $(foreach mode,func shift,$(foreach corner,SS TT FF,$(1)/timing/$(mode)/$(corner)/effective.sdc)); do \
		grep -qx "set_clock_uncertainty -hold 0.010000 clk" $$sdc && grep -qx "set_max_transition 0.110000 \[current_design\]" $$sdc \
			|| { echo "b0 limits: $$sdc has not the b0 hold uncertainty and transition limit"; exit 1; }; \
	done; \
	echo "b0 limits: 10 ps hold uncertainty and 110 ps transition read in every mode and corner of $(notdir $(1))"
endef

.PHONY: b0-limits
b0-limits:
	$(call b0_limits,$(BUILD_DIR)/signoff/rb_slice-b0)
	$(call b0_limits,$(BUILD_DIR)/signoff/monza_rb-b0)

# whole b0 sign-off of each level, one at a time
signoff-b0-slice: $(B0_DIR)/rb_slice/6_final.odb $(b0_slice_views)
	$(SIGNOFF) run signoff/rb_slice.toml -D variant=b0 -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-b0
	$(call b0_limits,$(BUILD_DIR)/signoff/rb_slice-b0)

signoff-b0-top: $(B0_DIR)/monza_rb/6_final.odb signoff-b0-slice
	$(SIGNOFF) run signoff/monza_rb.toml -D variant=b0 -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-b0
	$(call b0_limits,$(BUILD_DIR)/signoff/monza_rb-b0)

# The project's own checks on the b0 layouts. Each runs as on a0, with the b0 netlists,
# databases and views and the b0 constraints, and keeps its results under B0_DIR. The eco
# freezes the scan chains, so the shift runs take the chain lists of the a0 stitch.
.PHONY: flat-timing-b0 scan-sim-b0-slice scan-sim-b0-top reset-x-b0-slice reset-x-b0-top

$(B0_DIR)/checks/%.rcx.spef: $(B0_DIR)/%/6_final.odb $(PROJECT_DIR)/flow/abstract.tcl
	mkdir -p $(B0_DIR)/checks
	LEVEL=$* STAGE=6_final BUILD_DIR=$(B0_DIR) RCX_SPEF=$@ $(OPENROAD) -exit -no_init $(PROJECT_DIR)/flow/abstract.tcl \
		> $(B0_DIR)/checks/$*.rcx.log 2>&1 || (tail -20 $(B0_DIR)/checks/$*.rcx.log; rm -f $@; false)

# flat timing of the b0 top and slices at SS and FF with b0's 10 ps hold uncertainty, and
# the b0 slice's views against it
flat-timing-b0: $(B0_DIR)/checks/rb_slice.rcx.spef $(B0_DIR)/checks/monza_rb.rcx.spef $(b0_slice_views)
	set -e; for mode in $(flat_timing_modes); do for corner in $(flat_timing_corners); do for view in $(flat_timing_views); do \
		log=$(B0_DIR)/checks/flat_timing_$${view}_$${mode}_$$corner.log; \
		TIMING_VIEW=$$view SIGNOFF_MODE=$$mode CORNER_VIEW=$$corner \
			$(call b0_script,monza_rb,flat_timing) > $$log 2>&1 || (tail -20 $$log; false); \
	done; done; done
	python3 $(PROJECT_DIR)/scripts/check_flat_timing.py $(B0_DIR)/checks --modes $(flat_timing_modes)

b0_sim = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR)

scan-sim-b0-slice: $(B0_DIR)/rb_slice/6_final.odb
	$(b0_sim) scan-sim-slice SCAN_SIM_NETLIST=$(B0_DIR)/rb_slice/6_final.v \
		SCAN_SIM_ORDER=$(BUILD_DIR)/rb_slice/scan_chains.txt SCAN_SIM_DIR=$(B0_DIR)/scan_sim

scan-sim-b0-top: $(B0_DIR)/rb_slice/6_final.odb $(B0_DIR)/monza_rb/6_final.odb
	$(b0_sim) scan-sim-top SCAN_SIM_TOP_NETLIST=$(B0_DIR)/monza_rb/6_final.v SCAN_SIM_SLICE_NETLIST=$(B0_DIR)/rb_slice/6_final.v \
		SCAN_SIM_TOP_ORDER=$(BUILD_DIR)/monza_rb/scan_chains.txt SCAN_SIM_SLICE_ORDER=$(BUILD_DIR)/rb_slice/scan_chains.txt \
		SCAN_SIM_TOP_DIR=$(B0_DIR)/scan_sim_top

reset-x-b0-slice: $(B0_DIR)/rb_slice/6_final.odb
	$(b0_sim) reset-x-slice RESET_SIM_SLICE_NETLIST=$(B0_DIR)/rb_slice/6_final.v RESET_SIM_DIR=$(B0_DIR)/reset_sim

reset-x-b0-top: $(B0_DIR)/rb_slice/6_final.odb $(B0_DIR)/monza_rb/6_final.odb
	$(b0_sim) reset-x-top RESET_SIM_TOP_NETLIST=$(B0_DIR)/monza_rb/6_final.v RESET_SIM_SLICE_NETLIST=$(B0_DIR)/rb_slice/6_final.v \
		RESET_SIM_DIR=$(B0_DIR)/reset_sim
