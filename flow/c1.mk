# the metal change c1 of stepping c0. Its RTL and testbench are the released ones with the
# patches of eco/c1 applied to a copy, so that rtl/ and tb/ stay as c0 was built from.
C1_DIR = $(BUILD_DIR)/c1
C1_PATCHES = $(wildcard $(PROJECT_DIR)/eco/c1/*.patch)

.PHONY: c1-sources
c1-sources: $(C1_DIR)/sources.done
$(C1_DIR)/sources.done: $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/tb/vectors/*) $(C1_PATCHES)
	rm -rf $(C1_DIR)/rtl $(C1_DIR)/tb
	mkdir -p $(C1_DIR)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(C1_DIR)/
	rm -f $(C1_DIR)/tb/pending
	set -e; for patch in $(C1_PATCHES); do \
		patch -d $(C1_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

# synthesis of the patched RTL, as c0 synthesizes. The top times its slices by the c1
# slice's own view.
c1_rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(1)_c1.json)

.PHONY: c1-synth-slice c1-synth-top
c1-synth-slice: $(C1_DIR)/rb_slice/synth.v
c1-synth-top: $(C1_DIR)/monza_rb/synth.v

define c1_synth
	mkdir -p $(C1_DIR)/$(1)
	cd $(PROJECT_DIR) && STEPPING=c1 THREADS=$(THREADS) $(SYNTH_RUN) $(1) $(C1_DIR)/$(1) $(call c1_rtl_files,$(1)) \
		> $(C1_DIR)/$(1)/synth.log 2>&1 || (tail -20 $(C1_DIR)/$(1)/synth.log; false)
	cat $(C1_DIR)/$(1)/synth_summary.txt
endef

$(C1_DIR)/rb_slice/synth.v: $(C1_DIR)/sources.done $(call constraints,rb_slice) $(PROJECT_DIR)/tools/synth.tcl
	$(call c1_synth,rb_slice)

$(C1_DIR)/monza_rb/synth.v: $(C1_DIR)/sources.done $(call constraints,monza_rb) $(PROJECT_DIR)/tools/synth.tcl \
		$(C1_DIR)/rb_slice/rb_slice_ss.lib
	$(call c1_synth,monza_rb)

# c0's routed levels, laid out by c0's own targets only where the build lacks them
$(C0_DIR)/rb_slice/6_final.odb:
	$(c0) final-slice abstract-slice

$(C0_DIR)/monza_rb/6_final.odb: | $(C0_DIR)/rb_slice/6_final.odb
	$(c0) final-top

# the merge macro's LEF as c0 was laid out with it
$(C1_DIR)/macros/fakeregfile_128x64.lef: $(C0_DIR)/rb_slice/6_final.odb
	mkdir -p $(dir $@)
	cp $(C0_DIR)/macros/fakeregfile_128x64.lef $@

c1_slice_views = $(addprefix $(C1_DIR)/rb_slice/rb_slice,.lef _ss.lib _tt.lib _ff.lib)
c1_top_views = $(addprefix $(C1_DIR)/monza_rb/monza_rb,.lef _ss.lib _tt.lib _ff.lib)
c1_cone_lib_monza_rb = $(C1_DIR)/rb_slice/rb_slice_ss.lib

# LEVEL: the points whose next state differs between c0's routed netlist and c1's synthesis
$(C1_DIR)/%/changed_registers.txt: $(C1_DIR)/%/synth.v $(C0_DIR)/%/6_final.odb \
		$(PROJECT_DIR)/scripts/c1_cone.py $(PROJECT_DIR)/tools/cone_diff.sh
	python3 $(PROJECT_DIR)/scripts/c1_cone.py prepare $(C0_DIR)/$*/6_final.v $(C1_DIR)/$*/synth.v \
		$(C1_DIR)/$*/cone/c1 --pair-added
	$(CONE_DIFF_RUN) $(C1_DIR)/$*/cone/c1 $* $(c1_cone_lib_$*)
	python3 $(PROJECT_DIR)/scripts/c1_cone.py list $(C0_DIR)/$*/6_final.v $(C1_DIR)/$*/synth.v \
		$(C1_DIR)/$*/cone/c1/points.txt > $@.part
	mv $@.part $@

.PHONY: c1-cone-slice c1-cone-top
c1-cone-slice: $(C1_DIR)/rb_slice/changed_registers.txt
c1-cone-top: $(C1_DIR)/monza_rb/changed_registers.txt

# a layout script on a level's c1 eco
c1_script = LEVEL=$(1) STAGE=6_final BUILD_DIR=$(C1_DIR) C0_BUILD_DIR=$(C0_DIR) PROJECT_DIR=$(PROJECT_DIR) \
	ECO_RULES=$(PROJECT_DIR)/eco/c1/$(1).eco STEPPING=c1 $(PNR_RUN) $(PROJECT_DIR)/flow/$(2).tcl

# the stock flow's GDS merge of a c1 def, which at the top takes the c1 slice's GDS and LEF
c1_results = $(C1_DIR)/$(1)/route/results/asap7/$(1)/base
c1_flow = $(MAKE) --no-print-directory -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/route.mk \
	WORK_HOME=$(C1_DIR)/$(1)/route \
	PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(C1_DIR) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# LEVEL: the spares patched in by the rules, which must change no point of c0 outside the
# list and must give c1's synthesis exactly; the changed nets routed alone and spliced into
# c0's wires, the GDS, the reports at SS, FF and TT, and the changed nets' timing
define eco_c1
	rm -rf $(C1_DIR)/$(1)/eco $(C1_DIR)/$(1)/cone/rules $(C1_DIR)/$(1)/cone/synthesis
	$(call c1_script,$(1),eco_c1) > $(C1_DIR)/$(1)/eco_c1.log 2>&1 || (tail -30 $(C1_DIR)/$(1)/eco_c1.log; false)
	grep "eco_c1:" $(C1_DIR)/$(1)/eco_c1.log

	pairs=$$(sed 's/^\(\S*\) \(\S*\)$$/--pair \1=\2/' $(C1_DIR)/$(1)/eco/registers.txt); \
	python3 $(PROJECT_DIR)/scripts/c1_cone.py prepare $(C0_DIR)/$(1)/6_final.v $(C1_DIR)/$(1)/eco/patched.v \
		$(C1_DIR)/$(1)/cone/rules $$pairs \
	&& cut -d' ' -f1 $(C1_DIR)/$(1)/changed_registers.txt > $(C1_DIR)/$(1)/cone/rules/points.txt \
	&& $(CONE_DIFF_RUN) --rest $(C1_DIR)/$(1)/cone/rules $(1) $(c1_cone_lib_$(1)) \
	&& python3 $(PROJECT_DIR)/scripts/c1_cone.py prepare $(C1_DIR)/$(1)/eco/patched.v $(C1_DIR)/$(1)/synth.v \
		$(C1_DIR)/$(1)/cone/synthesis $$pairs \
	&& $(CONE_DIFF_RUN) $(C1_DIR)/$(1)/cone/synthesis $(1) $(c1_cone_lib_$(1)) \
	&& test ! -s $(C1_DIR)/$(1)/cone/synthesis/points.txt

	LEVEL=$(1) BUILD_DIR=$(C1_DIR) PROJECT_DIR=$(PROJECT_DIR) $(PNR_RUN) $(PROJECT_DIR)/flow/eco_c1_route.tcl \
		> $(C1_DIR)/$(1)/eco_c1_route.log 2>&1 || (tail -30 $(C1_DIR)/$(1)/eco_c1_route.log; false)
	grep "eco_c1_route:" $(C1_DIR)/$(1)/eco_c1_route.log
	python3 $(PROJECT_DIR)/scripts/splice_def.py $(C1_DIR)/$(1)/eco/patched.def $(C1_DIR)/$(1)/eco/routed.def \
		$(C1_DIR)/$(1)/eco/changed_nets.txt $(C0_DIR)/$(1)/final.def -o $(C1_DIR)/$(1)/eco/spliced.def
	LEVEL=$(1) STEPPING=c1 BUILD_DIR=$(C1_DIR) PROJECT_DIR=$(PROJECT_DIR) $(PNR_RUN) $(PROJECT_DIR)/flow/eco_c1_final.tcl \
		> $(C1_DIR)/$(1)/eco_c1_final.log 2>&1 || (tail -30 $(C1_DIR)/$(1)/eco_c1_final.log; false)

	cp $(C1_DIR)/$(1)/6_final.def $(C1_DIR)/$(1)/final.def
	mkdir -p $(call c1_results,$(1)) $(C1_DIR)/$(1)/route/logs/asap7/$(1)/base
	cp $(C1_DIR)/$(1)/6_final.def $(call c1_results,$(1))/6_final.def
	$(call c1_flow,$(1)) do-gds > $(C1_DIR)/$(1)/gds.log 2>&1 || (tail -30 $(C1_DIR)/$(1)/gds.log; false)
	cp $(call c1_results,$(1))/6_final.gds $(C1_DIR)/$(1)/final.gds
	for corner in SS FF TT; do \
		CORNER_VIEW=$$corner $(call c1_script,$(1),report) > $(C1_DIR)/$(1)/report_$$corner.log 2>&1 \
			|| (tail -20 $(C1_DIR)/$(1)/report_$$corner.log; false); \
	done

	for stepping in c0:$(C0_DIR) c1:$(C1_DIR); do \
		LEVEL=$(1) STEPPING=c1 PROJECT_DIR=$(PROJECT_DIR) SLICE_VIEWS=$(C1_DIR)/rb_slice \
			TIMING_DB=$${stepping#*:}/$(1)/6_final.odb TIMING_OUT=$(C1_DIR)/$(1)/eco/timing_$${stepping%%:*}.txt \
			CHANGED_NETS=$(C1_DIR)/$(1)/eco/changed_nets.txt $(PNR_RUN) $(PROJECT_DIR)/flow/eco_c1_timing.tcl \
			> $(C1_DIR)/$(1)/eco/timing_$${stepping%%:*}.log 2>&1 || (tail -20 $(C1_DIR)/$(1)/eco/timing_$${stepping%%:*}.log; false); \
	done
	python3 $(PROJECT_DIR)/scripts/eco_timing.py $(1) $(C1_DIR)/$(1)/eco/timing_c0.txt $(C1_DIR)/$(1)/eco/timing_c1.txt \
		> $(C1_DIR)/$(1)/eco_timing.txt || (cat $(C1_DIR)/$(1)/eco_timing.txt; false)
	tail -1 $(C1_DIR)/$(1)/eco_timing.txt
endef

c1_eco_inputs = $(C1_DIR)/$(1)/changed_registers.txt $(PROJECT_DIR)/eco/c1/$(1).eco \
	$(addprefix $(PROJECT_DIR)/flow/,eco_c1.tcl eco_c1_route.tcl eco_c1_final.tcl eco_c1_timing.tcl report.tcl) \
	$(addprefix $(PROJECT_DIR)/scripts/,c1_cone.py splice_def.py eco_timing.py) $(call constraints,$(1)) \
	$(PROJECT_DIR)/flow/$(1)/config.mk $(PROJECT_DIR)/flow/$(1)/route.mk $(C1_DIR)/macros/fakeregfile_128x64.lef

.PHONY: c1-eco-slice c1-abstract-slice c1-eco-top c1-abstract-top
c1-eco-slice: $(C1_DIR)/rb_slice/6_final.odb
$(C1_DIR)/rb_slice/6_final.odb: $(C0_DIR)/rb_slice/6_final.odb $(call c1_eco_inputs,rb_slice)
	$(call eco_c1,rb_slice)

# the c1 slice's abstract and timing views, one corner a session
c1-abstract-slice: $(c1_slice_views)
$(c1_slice_views) &: $(C1_DIR)/rb_slice/6_final.odb $(PROJECT_DIR)/flow/abstract.tcl
	for corner in SS TT FF; do \
		CORNER_VIEW=$$corner $(call c1_script,rb_slice,abstract) > $(C1_DIR)/rb_slice/rb_slice_$$corner.log 2>&1 \
			|| (tail -20 $(C1_DIR)/rb_slice/rb_slice_$$corner.log; false); \
	done

c1-eco-top: $(C1_DIR)/monza_rb/6_final.odb
$(C1_DIR)/monza_rb/6_final.odb: $(C0_DIR)/monza_rb/6_final.odb $(call c1_eco_inputs,monza_rb) $(c1_slice_views)
	$(call eco_c1,monza_rb)

c1-abstract-top: $(c1_top_views)
$(c1_top_views) &: $(C1_DIR)/monza_rb/6_final.odb $(c1_slice_views) $(PROJECT_DIR)/flow/abstract.tcl
	for corner in SS TT FF; do \
		CORNER_VIEW=$$corner $(call c1_script,monza_rb,abstract) > $(C1_DIR)/monza_rb/monza_rb_$$corner.log 2>&1 \
			|| (tail -20 $(C1_DIR)/monza_rb/monza_rb_$$corner.log; false); \
	done

# each c1 GDS against c0's, layer by layer: only metal and via layers may differ
.PHONY: c1-gds-layers
c1-gds-layers: $(C1_DIR)/rb_slice/6_final.odb $(C1_DIR)/monza_rb/6_final.odb
	mkdir -p $(C1_DIR)/checks
	set -e; for level in rb_slice monza_rb; do \
		$(PYTHON_EXE) $(PROJECT_DIR)/scripts/gds_layers.py $(C0_DIR)/$$level/final.gds $(C1_DIR)/$$level/final.gds \
			> $(C1_DIR)/checks/gds_layers_$$level.txt || (cat $(C1_DIR)/checks/gds_layers_$$level.txt; false); \
		grep differs $(C1_DIR)/checks/gds_layers_$$level.txt | sed "s/^/$$level: /"; \
	done

# whole sign-off of each c1 level, the slice first
.PHONY: signoff-c1-slice signoff-c1-top signoff-c1
signoff-c1-slice: c1-eco-slice c1-abstract-slice
	$(SIGNOFF) run signoff/rb_slice_c1.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-c1

signoff-c1-top: c1-eco-top c1-abstract-top signoff-c1-slice
	$(SIGNOFF) run signoff/monza_rb_c1.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-c1

signoff-c1: signoff-c1-slice signoff-c1-top c1-limits c1-checks

# the eco scripts, rules, patches, spare lists and timing of each c1 level, its changed-mask
# list, and its proofs: the rest outside the changed points equal to c0, the patched netlist
# equal to c1's synthesis, and the routed level equal to the patched RTL
c1_proofs = cone/rules/cut_run:c0_rest cone/synthesis/run:synthesis equiv:rtl

define handoff_c1
	mkdir -p $(HANDOFF_DIR)/c1.part/eco
	cp $(PROJECT_DIR)/eco/c1/*.patch $(PROJECT_DIR)/eco/c1/*.eco $(PROJECT_DIR)/flow/eco_c1*.tcl $(HANDOFF_DIR)/c1.part/eco/
	set -e; for level in rb_slice monza_rb; do \
		cp $(C1_DIR)/$$level/eco_spares.txt $(HANDOFF_DIR)/c1.part/eco/$${level}_spares.txt; \
		cp $(C1_DIR)/$$level/eco_timing.txt $(HANDOFF_DIR)/c1.part/eco/$${level}_timing.txt; \
		cp $(C1_DIR)/$$level/changed_registers.txt $(HANDOFF_DIR)/c1.part/eco/$${level}_changed_registers.txt; \
		test $(C1_DIR)/checks/gds_layers_$$level.txt -nt $(C1_DIR)/$$level/final.gds \
			|| { echo "handoff: $(C1_DIR)/checks/gds_layers_$$level.txt is missing or older than the c1 GDS"; exit 1; }; \
		cp $(C1_DIR)/checks/gds_layers_$$level.txt $(HANDOFF_DIR)/c1.part/eco/$${level}_masks.txt; \
		for proof in $(c1_proofs); do \
			result=$(C1_DIR)/$$level/$${proof%:*}; \
			test $$result/report.json -nt $(C1_DIR)/$$level/eco/patched.v \
				|| { echo "handoff: $$result/report.json is missing or older than the c1 patch"; exit 1; }; \
			python3 -c 'import json, sys; proof = json.load(open(sys.argv[1])); sys.exit(proof["verdict"] != "EQUIVALENT" or proof["exit_code"] != 0)' \
				$$result/report.json || { echo "handoff: $$result/report.json does not prove $$level equivalent"; exit 1; }; \
			cp $$result/report.json $(HANDOFF_DIR)/c1.part/eco/$${level}_$${proof#*:}.json; \
			cp $$result/run.log $(HANDOFF_DIR)/c1.part/eco/$${level}_$${proof#*:}.log; \
		done; \
	done
endef

# The project's own checks on the c1 layouts, each as on c0, with the c1 netlists,
# databases and views and the c1 constraints, and its results under C1_DIR. The eco freezes
# the scan chains, so the shift runs, the spare check and the floorplan check take c0's
# chain lists. The sub-make takes each c1 database as it is (make -o), since its stages
# are not the stock flow's.
c1_check = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(C1_DIR) \
	STEPPING=c1 -o $(C1_DIR)/rb_slice/6_final.odb -o $(C1_DIR)/monza_rb/6_final.odb
.PHONY: c1-scan-sim-slice c1-scan-sim-top c1-reset-x-slice c1-reset-x-top c1-figures-slice c1-figures-top
.PHONY: c1-check-spares-slice c1-check-spares-top c1-check-floorplan-top c1-dropin c1-check-views
.PHONY: c1-equiv-slice c1-equiv-top c1-flat-timing-slice c1-flat-timing c1-limits c1-checks

c1-scan-sim-slice: $(C1_DIR)/rb_slice/6_final.odb
	$(c1_check) scan-sim-slice SCAN_SIM_NETLIST=$(C1_DIR)/rb_slice/6_final.v \
		SCAN_SIM_ORDER=$(C0_DIR)/rb_slice/scan_chains.txt SCAN_SIM_DIR=$(C1_DIR)/scan_sim

c1-scan-sim-top: $(C1_DIR)/rb_slice/6_final.odb $(C1_DIR)/monza_rb/6_final.odb
	$(c1_check) scan-sim-top SCAN_SIM_TOP_NETLIST=$(C1_DIR)/monza_rb/6_final.v SCAN_SIM_SLICE_NETLIST=$(C1_DIR)/rb_slice/6_final.v \
		SCAN_SIM_TOP_ORDER=$(C0_DIR)/monza_rb/scan_chains.txt SCAN_SIM_SLICE_ORDER=$(C0_DIR)/rb_slice/scan_chains.txt \
		SCAN_SIM_TOP_DIR=$(C1_DIR)/scan_sim_top

c1-reset-x-slice: $(C1_DIR)/rb_slice/6_final.odb
	$(c1_check) reset-x-slice RESET_SIM_SLICE_NETLIST=$(C1_DIR)/rb_slice/6_final.v RESET_SIM_DIR=$(C1_DIR)/reset_sim

c1-reset-x-top: $(C1_DIR)/rb_slice/6_final.odb $(C1_DIR)/monza_rb/6_final.odb
	$(c1_check) reset-x-top RESET_SIM_TOP_NETLIST=$(C1_DIR)/monza_rb/6_final.v RESET_SIM_SLICE_NETLIST=$(C1_DIR)/rb_slice/6_final.v \
		RESET_SIM_DIR=$(C1_DIR)/reset_sim

c1-figures-slice: $(C1_DIR)/rb_slice/6_final.odb
	python3 $(PROJECT_DIR)/scripts/check_figures.py rb_slice $(C1_DIR)

c1-figures-top: $(C1_DIR)/monza_rb/6_final.odb
	python3 $(PROJECT_DIR)/scripts/check_figures.py monza_rb $(C1_DIR)

# the spares that the rules of eco/c1 take are exempt from the tie and open-output rules
c1-check-spares-slice: $(C1_DIR)/rb_slice/6_final.odb
	python3 $(PROJECT_DIR)/scripts/check_spares.py $(C1_DIR)/rb_slice/final.def $(C0_DIR)/rb_slice/scan_chains.txt \
		--eco $(C1_DIR)/rb_slice/eco_spares.txt

c1-check-spares-top: $(C1_DIR)/monza_rb/6_final.odb
	python3 $(PROJECT_DIR)/scripts/check_spares.py $(C1_DIR)/monza_rb/final.def $(C0_DIR)/monza_rb/scan_chains.txt \
		--eco $(C1_DIR)/monza_rb/eco_spares.txt

# c0's placed layout (the eco places nothing) and c1's routed one
c1-check-floorplan-top: $(C1_DIR)/monza_rb/6_final.odb
	BUILD_DIR=$(C1_DIR) python3 $(PROJECT_DIR)/scripts/check_floorplan.py monza_rb $(C1_DIR)/monza_rb/6_final.def \
		--chain-list $(C0_DIR)/monza_rb/scan_chains.txt

# c0's outline, pins, pin order and macro places, so that the chip takes c1's LEF as c0's
c1-dropin: $(c1_slice_views) $(c1_top_views)
	set -e; for level in rb_slice monza_rb; do \
		python3 $(PROJECT_DIR)/scripts/check_dropin.py $$level \
			--reference-lef $(C0_DIR)/$$level/$$level.lef --lef $(C1_DIR)/$$level/$$level.lef \
			--reference-def $(C0_DIR)/$$level/final.def --def $(C1_DIR)/$$level/final.def; \
	done

# the views against the routed level within 1 ps, port by port
c1-check-views: $(c1_slice_views) $(c1_top_views)
	$(call view_check,rb_slice,$(C1_DIR),$(call c1_script,rb_slice,view_check))
	$(call view_check,monza_rb,$(C1_DIR),$(call c1_script,monza_rb,view_check))
	python3 $(PROJECT_DIR)/scripts/check_views.py $(C1_DIR)/checks/views --stepping c1 --mode $(VIEW_CHECK_MODE) \
		--corners $(VIEW_CHECK_CORNERS) --tolerance 1.0

# each routed level against the patched RTL, guided by c1's synthesis, with each spare
# flip-flop that the change takes named as the register that it holds
c1-equiv-slice: $(C1_DIR)/rb_slice/6_final.odb
	BUILD_DIR=$(C1_DIR) EQUIV_DESIGN=$(PROJECT_DIR)/designs/rb_slice_c1.json SYNTH_STAGES=$(C1_DIR)/rb_slice/synth_stages \
		EQUIV_PAIRS=$(C1_DIR)/rb_slice/eco/registers.txt THREADS=$(THREADS) $(EQUIV_RUN) rb_slice 6_final

c1-equiv-top: $(C1_DIR)/monza_rb/6_final.odb
	BUILD_DIR=$(C1_DIR) EQUIV_DESIGN=$(PROJECT_DIR)/designs/monza_rb_c1.json SYNTH_STAGES=$(C1_DIR)/monza_rb/synth_stages \
		EQUIV_PAIRS=$(C1_DIR)/monza_rb/eco/registers.txt THREADS=$(THREADS) $(EQUIV_RUN) monza_rb 6_final

# FOLDER: flat timing at SS and FF of the top and slice in FOLDER, with the c1 constraints
define c1_flat_timing
	mkdir -p $(1)/checks
	set -e; for level in rb_slice monza_rb; do \
		LEVEL=$$level STAGE=6_final BUILD_DIR=$(1) RCX_SPEF=$(1)/checks/$$level.rcx.spef $(OPENROAD) -exit -no_init \
			$(PROJECT_DIR)/flow/abstract.tcl > $(1)/checks/$$level.rcx.log 2>&1 || (tail -20 $(1)/checks/$$level.rcx.log; false); \
	done
	set -e; for mode in $(flat_timing_modes); do for corner in $(flat_timing_corners); do for view in $(flat_timing_views); do \
		log=$(1)/checks/flat_timing_$${view}_$${mode}_$$corner.log; \
		TIMING_VIEW=$$view SIGNOFF_MODE=$$mode CORNER_VIEW=$$corner LEVEL=monza_rb STAGE=6_final BUILD_DIR=$(1) \
			PROJECT_DIR=$(PROJECT_DIR) STEPPING=c1 $(PNR_RUN) $(PROJECT_DIR)/flow/flat_timing.tcl > $$log 2>&1 || (tail -20 $$log; false); \
	done; done; done
	python3 $(PROJECT_DIR)/scripts/check_flat_timing.py $(1)/checks --modes $(flat_timing_modes)
endef

# the c1 slice flat in c0's top, which the top's eco does not need: the slice's change
# timed in the top as it stands before the top's own change. The folder links c0's top
# and c1's slice with its views.
C1_FLAT_C0_TOP = $(C1_DIR)/flat_c0_top
c1-flat-timing-slice: $(C1_DIR)/rb_slice/6_final.odb $(c1_slice_views) $(C0_DIR)/monza_rb/6_final.odb
	rm -rf $(C1_FLAT_C0_TOP)
	mkdir -p $(C1_FLAT_C0_TOP)
	ln -s $(C0_DIR)/monza_rb $(C1_FLAT_C0_TOP)/monza_rb
	ln -s $(C1_DIR)/rb_slice $(C1_FLAT_C0_TOP)/rb_slice
	ln -s $(C0_DIR)/macros $(C1_FLAT_C0_TOP)/macros
	$(call c1_flat_timing,$(C1_FLAT_C0_TOP))

# both c1 levels flat
c1-flat-timing: $(C1_DIR)/rb_slice/6_final.odb $(C1_DIR)/monza_rb/6_final.odb $(c1_slice_views)
	$(call c1_flat_timing,$(C1_DIR))

# every mode and corner of each c1 run read the 10 ps hold uncertainty and 110 ps limit
c1-limits:
	$(call b0_limits,$(BUILD_DIR)/signoff/rb_slice-c1)
	$(call b0_limits,$(BUILD_DIR)/signoff/monza_rb-c1)

c1-checks: c1-scan-sim-slice c1-scan-sim-top c1-reset-x-slice c1-reset-x-top c1-figures-slice c1-figures-top \
	c1-check-spares-slice c1-check-spares-top c1-check-floorplan-top c1-dropin c1-check-views \
	c1-equiv-slice c1-equiv-top c1-flat-timing-slice c1-flat-timing c1-gds-layers

# the spare map of the integration notes: c0's routed islands and the cells that c1 takes
.PHONY: spare-map
spare-map: $(C1_DIR)/rb_slice/6_final.odb $(C1_DIR)/monza_rb/6_final.odb
	python3 $(PROJECT_DIR)/scripts/spare_map.py --command "make spare-map" -o $(PROJECT_DIR)/doc/spare_map.rst \
		--level rb_slice $(C0_DIR)/rb_slice/final.def $(C1_DIR)/rb_slice/eco_spares.txt \
		--level monza_rb $(C0_DIR)/monza_rb/final.def $(C1_DIR)/monza_rb/eco_spares.txt

# each c1 level's picture, with a gold ring at every spare that the change takes
.PHONY: c1-pictures
c1-pictures: $(C1_DIR)/rb_slice/6_final.odb $(C1_DIR)/monza_rb/6_final.odb
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/picture.py $(C1_DIR)/rb_slice/final.def $(C1_DIR)/rb_slice/final.png --width 800 \
		--mark $(C1_DIR)/rb_slice/eco_spares.txt
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/picture.py $(C1_DIR)/monza_rb/final.def $(C1_DIR)/monza_rb/final.png --width 450 \
		--lef $(C1_DIR)/rb_slice/rb_slice.lef --mark $(C1_DIR)/monza_rb/eco_spares.txt
