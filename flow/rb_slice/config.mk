export DESIGN_NAME = rb_slice
export DESIGN_NICKNAME = rb_slice
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/rb_slice/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rb_slice.sdc

# slow corner, with LVT for the flops, taps and clock buffers and SLVT capped by the flow's report
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# the merge macro's LEF with its supply bars clear of its pin edge (scripts/macro_lef.py)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(BUILD_DIR)/macros/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/rb_slice/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/rb_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/rb_slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_DIR)/flow/taps.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/rb_slice/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/rb_slice/global_place.tcl
export SCAN_CHAINS = 4
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# the settings of a grade or of a stepping laid out afresh, over those above
ifneq ($(LAYOUT_VARIANT),)
include $(PROJECT_DIR)/flow/rb_slice/$(LAYOUT_VARIANT).mk
endif
