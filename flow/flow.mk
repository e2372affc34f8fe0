PROJECT_DIR ?= $(abspath .)
BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

include $(PROJECT_DIR)/tools/tools.mk

# the platform's list plus DFFHQx4, which has no scan twin. Make's command line is the
# only place where the platform does not overwrite it.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*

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

# the RTL of a level is the file list of its design description
rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(1).json)

.SECONDEXPANSION:
$(BUILD_DIR)/%/synth.v: $$(addprefix $(PROJECT_DIR)/,$$(call rtl_files,$$*)) $(wildcard $(PROJECT_DIR)/constraints/*.sdc) $(PROJECT_DIR)/tools/synth.tcl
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

floorplan-slice: synth-slice
	$(call stage_synthesis,rb_slice)
	$(call stock_flow,rb_slice) floorplan
	$(call layout_script,rb_slice,2_floorplan,export)

gp-slice: floorplan-slice
	$(call stock_flow,rb_slice) $(call results,rb_slice)/3_3_place_gp.odb
	$(call layout_script,rb_slice,3_3_place_gp,export)

place-slice: gp-slice
	$(call stock_flow,rb_slice) place
	$(call layout_script,rb_slice,3_place,export)
	$(call layout_script,rb_slice,3_place,report)
	$(call picture,rb_slice,3_place)

# the slice's block views for the top, from its latest placed database
.PHONY: abstract-slice
abstract-slice: $(BUILD_DIR)/rb_slice/rb_slice.lef

$(BUILD_DIR)/rb_slice/rb_slice.lef $(BUILD_DIR)/rb_slice/rb_slice_ss.lib:
	test -f $(BUILD_DIR)/rb_slice/3_place.odb || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) place-slice
	for corner in SS TT FF; do CORNER_VIEW=$$corner $(call layout_script,rb_slice,3_place,abstract); done

floorplan-top: abstract-slice synth-top
	$(call stage_synthesis,monza_rb)
	$(call stock_flow,monza_rb) floorplan
	$(call layout_script,monza_rb,2_floorplan,export)

place-top: floorplan-top
	$(call stock_flow,monza_rb) place
	$(call layout_script,monza_rb,3_place,export)
	$(call layout_script,monza_rb,3_place,report)
	$(call picture,monza_rb,3_place)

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
