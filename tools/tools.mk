# synthesis, place and route, simulation, equivalence
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

THREADS ?= 8

# synthesis of one level: LEVEL OUT_DIR RTL_FILES..
SYNTH_RUN = $(SYNTH) $(PROJECT_DIR)/tools/synth.tcl

# the layout tool takes OpenROAD's command line and scripts, and runs the stock flow
PNR_EXE ?= $(shell command -v $(PNR))
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# a simulation with the cells' timing off: TOP FILE_LIST LOG [ARGS..]
SIM_RUN = $(PROJECT_DIR)/tools/simulate.sh

# the netlist of a layout stage against the RTL: LEVEL STAGE
EQUIV_RUN = $(PROJECT_DIR)/tools/equiv.sh

# the tree builder spends skew on slack unless it is bounded, which at the top put the
# top's registers 300 ps behind the slices' own
PNR_ROUTE_SETTINGS = CTS_ARGS="-max_skew 25$(if $(and $(filter rb_slice,$(1)),$(filter f0,$(STEPPING))), -load_ratio $(F0_SLICE_LOAD_RATIO))"

# The f0 slice's tree aims at a slew of 45 ps at its registers in place of the libraries'
# 32.6 ps (LPN-0154), with fewer and larger leaves. The tree builder reads the ratio as
# the slew aim over 0.6.
F0_SLICE_LOAD_RATIO = 0.83

# at any hold margin the layout tool also pads ends that already meet it (1,682 of the
# top's 3,509 hold buffers after its slack was met), unless told to keep to the misses
export HOLD_REPAIR_ARGS = -hold_missed_only

# the points whose next state differs between two netlists, register by register: WORK LEVEL [SLICE_LIB]
CONE_DIFF_RUN = $(PROJECT_DIR)/tools/cone_diff.sh

# flat timing reads tied inputs one at a time, as sign-off does
export FLAT_TIMING_HOOK = $(PROJECT_DIR)/tools/flat_timing_hook.tcl

# simulation options: the RTL's own assertions left out, and a random two-state start of
# one module's instances, drawn from SEED by instance path: SEED MODULE
SIM_NO_ASSERTIONS = --no-assert
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# two netlists register by register as they stand, a library clock gate read as the enable
# of its flip-flops, for a stepping that gates where the other holds: WORK LEVEL [SLICE_LIB]
CONE_GATED_RUN = CONE_CLOCK_GATES=as_enables $(PROJECT_DIR)/tools/cone_diff.sh --whole
