export DESIGN_NAME = monza_rb
export DESIGN_NICKNAME = monza_rb
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(BUILD_DIR)/monza_rb/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/monza_rb.sdc

export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# the slices as hardened blocks, from their own flow
export ADDITIONAL_LEFS = $(BUILD_DIR)/rb_slice/rb_slice.lef
export ADDITIONAL_LIBS = $(BUILD_DIR)/rb_slice/rb_slice_ss.lib

# floorplan, with a port strip of this width (um) east of the slices
export PORT_STRIP = 4.0
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/monza_rb/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/monza_rb/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/monza_rb/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_DIR)/flow/monza_rb/taps.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/monza_rb/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/monza_rb/global_place.tcl
export SCAN_CHAINS = 4
export SCAN_CHAIN_FIRST = 32
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
# the reset synchronizer's stages stay out of the chains
export SCAN_EXCLUDE = u_reset_sync.sync_first_q* u_reset_sync.sync_second_q*

# the settings of a grade or of a stepping laid out afresh, over those above
ifneq ($(LAYOUT_VARIANT),)
include $(PROJECT_DIR)/flow/monza_rb/$(LAYOUT_VARIANT).mk
endif
