PROJECT_DIR ?= $(abspath .)
BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD ?= openroad

include $(PROJECT_DIR)/tools/tools.mk

# the 1 GHz grade (GRADE = g1000) selects its period, margins and layout settings from the
# same files. Left empty, every file reads as for A0.
GRADE ?=
export GRADE

# A stepping laid out afresh (STEPPING = c0, d0 or e0) and the derivative f0 select their
# layout settings the same way. b0 and c1 are ecos on a routed database and name the
# stepping only for the constraints.
STEPPING ?=
export STEPPING
ifneq ($(filter-out a0 b0 c0 c1 d0 e0 f0,$(STEPPING)),)
$(error unknown stepping $(STEPPING))
endif
LAYOUT_VARIANT = $(or $(GRADE),$(filter c0 d0 e0 f0,$(STEPPING)))
export LAYOUT_VARIANT

# f0's layout, views and reports read each input of a gate with tied inputs alone, as
# sign-off and flat timing do. With the joint reading, e0's slice views read the hold of
# 48 PE inputs 2.1 to 6.7 ps pessimistic at FF, through AO32 gates with two inputs on one bit.
LAYOUT_TIMING_HOOK = $(if $(filter f0,$(STEPPING)),$(FLAT_TIMING_HOOK))
export LAYOUT_TIMING_HOOK

# the platform's list plus DFFHQx4, which has no scan twin. Make's command line is the
# only place where the platform does not overwrite it.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*

# The grade frees the kit's hold cells HB1xp67 to HB4xp67 in the slice from the tree on, and
# keeps the other xp cells out. With 10 ps of hold uncertainty, BUFx2 and BUFx4 hold
# buffers took 3.7% of the slice's cell area at global route and the delay cells 2.3%,
# which keeps the A0 outline under 54%. Placement keeps A0's list, since its repair took
# the delay cells for the slice's input buffers, and the top keeps A0's list throughout,
# since its placement took one for a PE port's buffer.
ifneq ($(filter g1000 c0 d0 e0 f0,$(LAYOUT_VARIANT)),)
LAYOUT_DONT_USE_rb_slice = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* FILLERxp*_ASAP7* HAxp*_ASAP7* \
	INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1*xp*_ASAP7* OAI*xp*_ASAP7* \
	XNOR2xp*_ASAP7* XOR2xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*
endif
level_dont_use = $(or $(LAYOUT_DONT_USE_$(1)),$(LAYOUT_DONT_USE))

results = $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base
stock_flow = $(MAKE) --no-print-directory -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1)/orfs \
	PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" SKIP_REPORT_METRICS=1 \
	-o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

# a layout script on one stage of a level, and the picture of that stage
layout_script = LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD_DIR) PROJECT_DIR=$(PROJECT_DIR) $(PNR_RUN) $(PROJECT_DIR)/flow/$(3).tcl
PYTHON_EXE ?= /opt/eda/bin/python3
picture = $(PYTHON_EXE) $(PROJECT_DIR)/scripts/picture.py $(BUILD_DIR)/$(1)/$(2).def $(BUILD_DIR)/$(1)/$(2).png \
	$(if $(filter monza_rb,$(1)),--width 300 --lef $(BUILD_DIR)/rb_slice/rb_slice.lef,--width 800)

.PHONY: synth-slice synth-top
synth-slice: $(BUILD_DIR)/rb_slice/synth.v
synth-top: $(BUILD_DIR)/monza_rb/synth.v

# a level's constraints and the files that they source
constraints = $(addprefix $(PROJECT_DIR)/constraints/,$(1).sdc clock.sdc scan.sdc)

# the RTL of a level is the file list of its design description
rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(1).json)

.SECONDEXPANSION:
$(BUILD_DIR)/%/synth.v: $$(addprefix $(PROJECT_DIR)/,$$(call rtl_files,$$*)) $$(call constraints,$$*) $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(BUILD_DIR)/$*
	cd $(PROJECT_DIR) && THREADS=$(THREADS) $(SYNTH_RUN) $* $(BUILD_DIR)/$* $(call rtl_files,$*) > $(BUILD_DIR)/$*/synth.log 2>&1 \
		|| (tail -20 $(BUILD_DIR)/$*/synth.log; false)
	cat $(BUILD_DIR)/$*/synth_summary.txt

# the top times its slices by the slice's own view where it exists
$(BUILD_DIR)/monza_rb/synth.v: $(wildcard $(BUILD_DIR)/rb_slice/rb_slice_ss.lib)

# the netlist and constraints enter the stock flow as its synthesis results. The stock
# flow does not follow the hook scripts, so each layout starts afresh.
define stage_synthesis
	rm -rf $(call results,$(1))
	mkdir -p $(call results,$(1))
	cp -p $(BUILD_DIR)/$(1)/synth.v $(call results,$(1))/1_2_yosys.v
	cp -p $(PROJECT_DIR)/constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc
endef

# layout steps, each of which leaves its database and a DEF under build/LEVEL
.PHONY: floorplan-slice gp-slice place-slice floorplan-top place-top ci-place

# the kit's merge macro with its supply bars clear of its pin edge
merge_macro_lef = $(BUILD_DIR)/macros/fakeregfile_128x64.lef
$(merge_macro_lef): $(PROJECT_DIR)/scripts/macro_lef.py
	mkdir -p $(dir $@)
	python3 $< $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $@

floorplan-slice: synth-slice $(merge_macro_lef)
	$(call stage_synthesis,rb_slice)
	$(call stock_flow,rb_slice) floorplan
	$(call layout_script,rb_slice,2_floorplan,export)

gp-slice: floorplan-slice
	$(call stock_flow,rb_slice) $(call results,rb_slice)/3_3_place_gp.odb
	$(call layout_script,rb_slice,3_3_place_gp,export)

# the routed slice's views for the top: its abstract and its timing at three corners
slice_views = $(addprefix $(BUILD_DIR)/rb_slice/rb_slice,.lef _ss.lib _tt.lib _ff.lib)

# d0's settings files include c0's, e0's include d0's and f0's include e0's
variant_base = $(if $(filter d0 e0 f0,$(LAYOUT_VARIANT)),$(PROJECT_DIR)/flow/$(1)/c0.mk) \
	$(if $(filter e0 f0,$(LAYOUT_VARIANT)),$(PROJECT_DIR)/flow/$(1)/d0.mk) \
	$(if $(filter f0,$(LAYOUT_VARIANT)),$(PROJECT_DIR)/flow/$(1)/e0.mk)

# floorplan and placement of a level, redone when its netlist, constraints or scripts change
place_inputs = $(BUILD_DIR)/$(1)/synth.v $(call constraints,$(1)) \
	$(PROJECT_DIR)/flow/$(1)/config.mk $(wildcard $(PROJECT_DIR)/flow/$(1)/*.tcl) \
	$(if $(LAYOUT_VARIANT),$(PROJECT_DIR)/flow/$(1)/$(LAYOUT_VARIANT).mk) $(call variant_base,$(1)) \
	$(addprefix $(PROJECT_DIR)/flow/,edge_pins.tcl scan_swap.tcl scan_stitch.tcl spares.tcl taps.tcl export.tcl) \
	$(if $(filter e0 f0,$(LAYOUT_VARIANT)),$(addprefix $(PROJECT_DIR)/flow/,gate_clones.tcl port_adders.tcl))

define place_level
	$(call stage_synthesis,$(1))
	$(call stock_flow,$(1)) floorplan
	$(call layout_script,$(1),2_floorplan,export)
	$(call stock_flow,$(1)) place
	$(call layout_script,$(1),3_place,export)
	$(call layout_script,$(1),3_place,report)
	$(call picture,$(1),3_place)
endef

place-slice: $(BUILD_DIR)/rb_slice/3_place.odb
$(BUILD_DIR)/rb_slice/3_place.odb: $(call place_inputs,rb_slice) $(merge_macro_lef)
	$(call place_level,rb_slice)

floorplan-top: abstract-slice synth-top
	$(call stage_synthesis,monza_rb)
	$(call stock_flow,monza_rb) floorplan
	$(call layout_script,monza_rb,2_floorplan,export)

place-top: $(BUILD_DIR)/monza_rb/3_place.odb
$(BUILD_DIR)/monza_rb/3_place.odb: $(call place_inputs,monza_rb) $(slice_views)
	$(call place_level,monza_rb)

# clock tree, global and detailed routing and finishing run in a stock flow of their own.
# Each stage starts from the database that the stage before left under build/LEVEL, so a
# change reruns the flow from its own stage, and leaves its database, DEF, log and reports.
route_results = $(BUILD_DIR)/$(1)/route/results/asap7/$(1)/base
route_flow = $(MAKE) --no-print-directory -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/route.mk \
	WORK_HOME=$(BUILD_DIR)/$(1)/route \
	PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(call level_dont_use,$(1))" SKIP_REPORT_METRICS=1 $(PNR_ROUTE_SETTINGS)

# what a stage and those after it leave in the stock flow's results
route_outputs_4_cts = 4_* 5_* 6_* route.guide
route_outputs_5_1_grt = 5_* 6_* route.guide
route_outputs_5_route = 5_2_* 5_3_* 5_route.* 6_*
route_outputs_6_final = 6_*

# LEVEL FROM TO TARGET: the stock flow's TARGET on the database FROM, saved as TO
define route_stage
	mkdir -p $(call route_results,$(1))
	cd $(call route_results,$(1)) && rm -f $(route_outputs_$(3))
	rm -f $(BUILD_DIR)/$(1)/route/logs/asap7/$(1)/base/6_report.log
	cp -p $(BUILD_DIR)/$(1)/$(2).odb $(BUILD_DIR)/$(1)/$(2).sdc $(call route_results,$(1))/
	$(call route_flow,$(1)) -o $(call route_results,$(1))/$(2).odb -o $(call route_results,$(1))/$(2).sdc $(4) \
		> $(BUILD_DIR)/$(1)/$(3).log 2>&1 || (tail -30 $(BUILD_DIR)/$(1)/$(3).log; false)
	RESULTS=$(call route_results,$(1)) $(call layout_script,$(1),$(3),export)
	$(call layout_script,$(1),$(3),report)
endef

route_inputs = $(PROJECT_DIR)/flow/$(1)/route.mk $(PROJECT_DIR)/flow/backend.mk $(PROJECT_DIR)/tools/tools.mk \
	$(addprefix $(PROJECT_DIR)/flow/,pre_cts.tcl post_cts.tcl post_route.tcl port_margin.tcl input_nets.tcl parasitics.tcl export.tcl report.tcl) \
	$(if $(LAYOUT_VARIANT),$(PROJECT_DIR)/flow/$(1)/$(LAYOUT_VARIANT).mk $(wildcard $(PROJECT_DIR)/flow/$(LAYOUT_VARIANT)/*.tcl)) \
	$(call variant_base,$(1)) $(if $(filter c0 d0 e0 f0,$(LAYOUT_VARIANT)),$(PROJECT_DIR)/flow/g1000/clock_pin.tcl)

.PHONY: cts-slice grt-slice route-slice final-slice abstract-slice
cts-slice: $(BUILD_DIR)/rb_slice/4_cts.odb
grt-slice: $(BUILD_DIR)/rb_slice/5_1_grt.odb
route-slice: $(BUILD_DIR)/rb_slice/5_route.odb
final-slice: $(BUILD_DIR)/rb_slice/6_final.odb
abstract-slice: $(slice_views)

.PHONY: cts-top grt-top route-top final-top abstract-top
cts-top: $(BUILD_DIR)/monza_rb/4_cts.odb
grt-top: $(BUILD_DIR)/monza_rb/5_1_grt.odb
route-top: $(BUILD_DIR)/monza_rb/5_route.odb
final-top: $(BUILD_DIR)/monza_rb/6_final.odb
abstract-top: $(addprefix $(BUILD_DIR)/monza_rb/monza_rb,.lef _ss.lib _tt.lib _ff.lib)

$(BUILD_DIR)/%/4_cts.odb: $(BUILD_DIR)/%/3_place.odb $$(call route_inputs,$$*)
	$(call route_stage,$*,3_place,4_cts,cts)

$(BUILD_DIR)/%/5_1_grt.odb: $(BUILD_DIR)/%/4_cts.odb
	$(call route_stage,$*,4_cts,5_1_grt,grt)

$(BUILD_DIR)/%/5_route.odb: $(BUILD_DIR)/%/5_1_grt.odb
	$(call route_stage,$*,5_1_grt,5_route,route)

# the routed and filled database, its GDS and its reports at the other corners
$(BUILD_DIR)/%/6_final.odb: $(BUILD_DIR)/%/5_route.odb
	$(call route_stage,$*,5_route,6_final,finish)
	cp $(BUILD_DIR)/$*/6_final.def $(BUILD_DIR)/$*/final.def
	cp $(BUILD_DIR)/$*/6_final.gds $(BUILD_DIR)/$*/final.gds
	for corner in FF TT; do CORNER_VIEW=$$corner $(call layout_script,$*,6_final,report); done
	$(call picture,$*,6_final)

# each view in a session of its own, so that no corner takes another's delays
$(BUILD_DIR)/%.lef $(BUILD_DIR)/%_ss.lib $(BUILD_DIR)/%_tt.lib $(BUILD_DIR)/%_ff.lib &: \
		$$(dir $(BUILD_DIR)/$$*)6_final.odb $(PROJECT_DIR)/flow/abstract.tcl
	for corner in SS TT FF; do \
		CORNER_VIEW=$$corner $(call layout_script,$(notdir $*),6_final,abstract) > $(BUILD_DIR)/$*_$$corner.log 2>&1 \
			|| (tail -20 $(BUILD_DIR)/$*_$$corner.log; false); \
	done
# the slice through global placement, held to its constraints, macros, supplies and floorplan
ci-place: gp-slice
	set -e; for mode in layout func shift; do \
		SIGNOFF_MODE=$$mode $(call layout_script,rb_slice,3_3_place_gp,ci_checks) \
			> $(BUILD_DIR)/rb_slice/ci_checks_$$mode.log 2>&1 \
			|| (grep "ci-place" $(BUILD_DIR)/rb_slice/ci_checks_$$mode.log; false); \
		grep "ci-place" $(BUILD_DIR)/rb_slice/ci_checks_$$mode.log; \
	done
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py rb_slice $(BUILD_DIR)/rb_slice/3_3_place_gp.def

# the slice's netlist after global placement against its RTL
.PHONY: equiv-slice
equiv-slice: gp-slice
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) $(EQUIV_RUN) rb_slice 3_3_place_gp
