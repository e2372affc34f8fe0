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

signoff-c1: signoff-c1-slice signoff-c1-top

# the eco scripts, rules, patches, spare lists, timing and changed-layer lists of each c1 level
define handoff_c1
	mkdir -p $(HANDOFF_DIR)/c1.part/eco
	cp $(PROJECT_DIR)/eco/c1/*.patch $(PROJECT_DIR)/eco/c1/*.eco $(PROJECT_DIR)/flow/eco_c1*.tcl $(HANDOFF_DIR)/c1.part/eco/
	set -e; for level in rb_slice monza_rb; do \
		cp $(C1_DIR)/$$level/eco_spares.txt $(HANDOFF_DIR)/c1.part/eco/$${level}_spares.txt; \
		cp $(C1_DIR)/$$level/eco_timing.txt $(HANDOFF_DIR)/c1.part/eco/$${level}_timing.txt; \
		cp $(C1_DIR)/$$level/changed_registers.txt $(HANDOFF_DIR)/c1.part/eco/$${level}_changed_registers.txt; \
	done
endef
