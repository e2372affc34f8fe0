CHECKS_DIR = $(BUILD_DIR)/checks

.PHONY: flat-timing b0-count b0-count-slice b0-count-top

# each routed level's wires as sign-off extracts them, which OpenROAD writes from the DEF
$(CHECKS_DIR)/%.rcx.spef: $(BUILD_DIR)/%/6_final.def $(PROJECT_DIR)/flow/abstract.tcl
	mkdir -p $(CHECKS_DIR)
	LEVEL=$* STAGE=6_final BUILD_DIR=$(BUILD_DIR) RCX_SPEF=$@ $(OPENROAD) -exit -no_init $(PROJECT_DIR)/flow/abstract.tcl \
		> $(CHECKS_DIR)/$*.rcx.log 2>&1 || (tail -20 $(CHECKS_DIR)/$*.rcx.log; rm -f $@; false)

level_parasitics = $(CHECKS_DIR)/rb_slice.rcx.spef $(CHECKS_DIR)/monza_rb.rcx.spef

# the top on the slice's timing view, then flat with the reference register that the
# top picked, and the slice alone, each mode, corner and view in a session of its own
flat_timing_views = monza_rb flat rb_slice
flat_timing_modes = func shift
flat_timing_corners = SS FF

flat-timing: $(level_parasitics) | final-slice final-top
	mkdir -p $(CHECKS_DIR)
	set -e; for mode in $(flat_timing_modes); do for corner in $(flat_timing_corners); do for view in $(flat_timing_views); do \
		log=$(CHECKS_DIR)/flat_timing_$${view}_$${mode}_$$corner.log; \
		TIMING_VIEW=$$view SIGNOFF_MODE=$$mode CORNER_VIEW=$$corner \
			$(call layout_script,monza_rb,6_final,flat_timing) > $$log 2>&1 || (tail -20 $$log; false); \
	done; done; done
	python3 $(PROJECT_DIR)/scripts/check_flat_timing.py $(CHECKS_DIR) --modes $(flat_timing_modes)

# B0's hold uncertainty and slew limit on each routed A0 level, and what their repair costs,
# one corner a session. The top's PE input hold is held to flat timing's, so flat-timing
# runs first.
define b0_count
	mkdir -p $(CHECKS_DIR)
	set -e; for corner in SS FF; do \
		log=$(CHECKS_DIR)/b0_count_$(1)_$$corner.log; \
		CORNER_VIEW=$$corner DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
			$(call layout_script,$(1),6_final,b0_count) > $$log 2>&1 || (tail -20 $$log; false); \
	done
	python3 $(PROJECT_DIR)/scripts/check_b0_count.py $(CHECKS_DIR) $(1) $(2)
endef

b0-count-slice: $(CHECKS_DIR)/rb_slice.rcx.spef | final-slice
	$(call b0_count,rb_slice)

b0-count-top: $(CHECKS_DIR)/monza_rb.rcx.spef | final-top flat-timing
	$(call b0_count,monza_rb,--flat)

b0-count: b0-count-slice b0-count-top

# the clock latency of each stepping's routed levels at SS and TT, from the clk pin of each
# level to its own registers and, at the top, to each slice's clk pin. B0 and C1 keep the
# trees of A0 and C0. A stepping whose layout is missing fails.
LATENCY_STEPPINGS = a0: g1000:g1000 c0:c0 d0:d0 e0:e0 f0:f0
.PHONY: clock-latencies
clock-latencies:
	mkdir -p $(CHECKS_DIR)/latency
	set -e; for entry in $(LATENCY_STEPPINGS); do \
		name=$${entry%%:*}; folder=$${entry#*:}; dir=$(BUILD_DIR)$${folder:+/$$folder}; \
		stepping=$$name; grade=; if [ $$name = g1000 ]; then stepping=; grade=g1000; fi; \
		for level in rb_slice monza_rb; do for corner in SS TT; do \
			out=$(CHECKS_DIR)/latency/$${name}_$${level}_$$corner; \
			LATENCY_OUT=$$out.txt LEVEL=$$level CORNER_VIEW=$$corner STEPPING=$$stepping GRADE=$$grade BUILD_DIR=$$dir \
				PROJECT_DIR=$(PROJECT_DIR) $(PNR_RUN) $(PROJECT_DIR)/flow/clock_latency.tcl > $$out.log 2>&1 \
				|| (tail -20 $$out.log; false); \
			sed "s/^/$$name /" $$out.txt; \
		done; done; \
	done | tee $(CHECKS_DIR)/latency/clock_latency.txt
