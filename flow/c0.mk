# stepping c0: every stage, view and check of A0 under a build folder of its own, with
# STEPPING selecting B0's margins, the layout settings and the spare islands
C0_DIR = $(BUILD_DIR)/c0
c0 = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile PROJECT_DIR=$(PROJECT_DIR) \
	BUILD_DIR=$(C0_DIR) STEPPING=c0

# stages and own checks, each as A0's on the stepping's folder
c0_targets = synth-slice place-slice cts-slice grt-slice final-slice abstract-slice \
	synth-top place-top cts-top grt-top final-top abstract-top \
	figures-slice figures-top flat-timing scan-sim-slice scan-sim-top reset-x-slice reset-x-top \
	check-floorplan-top bumps check-spares-slice check-spares-top
.PHONY: $(addprefix c0-,$(c0_targets))
$(addprefix c0-,$(c0_targets)):
	$(c0) $(patsubst c0-%,%,$@)

# the views agree with the routed block within 1 ps, since the tree starts at the clk pin
.PHONY: c0-check-views
c0-check-views:
	$(c0) check-views VIEW_CHECK_TOLERANCE=1.0 VIEW_CHECK_STEPPING=c0

# each routed level against the RTL
.PHONY: c0-equiv-slice c0-equiv-top
c0-equiv-slice: c0-final-slice
	BUILD_DIR=$(C0_DIR) THREADS=$(THREADS) $(EQUIV_RUN) rb_slice 6_final

c0-equiv-top: c0-final-top
	BUILD_DIR=$(C0_DIR) THREADS=$(THREADS) $(EQUIV_RUN) monza_rb 6_final

# A0's outline, pins, pin order and macro places, so that the chip takes C0's LEF as A0's
.PHONY: c0-dropin
c0-dropin: c0-abstract-slice c0-abstract-top
	set -e; for level in rb_slice monza_rb; do \
		python3 $(PROJECT_DIR)/scripts/check_dropin.py $$level \
			--reference-lef $(BUILD_DIR)/$$level/$$level.lef --lef $(C0_DIR)/$$level/$$level.lef \
			--reference-def $(BUILD_DIR)/$$level/final.def --def $(C0_DIR)/$$level/final.def; \
	done

# whole sign-off of each level, one at a time
.PHONY: signoff-c0-slice signoff-c0-top
signoff-c0-slice: c0-final-slice c0-abstract-slice
	$(SIGNOFF) run signoff/rb_slice_c0.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-c0

signoff-c0-top: c0-final-top c0-abstract-top signoff-c0-slice c0-bumps
	$(SIGNOFF) run signoff/monza_rb_c0.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-c0

# the stepping from a clean checkout, its sign-off and its own checks
.PHONY: signoff-c0
signoff-c0: signoff-c0-slice signoff-c0-top c0-limits c0-check-spares-slice c0-check-spares-top c0-figures-slice c0-figures-top c0-flat-timing \
	c0-scan-sim-slice c0-scan-sim-top c0-reset-x-slice c0-reset-x-top c0-check-floorplan-top \
	c0-equiv-slice c0-equiv-top c0-check-views c0-dropin c0-bumps

# every mode and corner of each C0 run read B0's 10 ps hold uncertainty and 110 ps limit
.PHONY: c0-limits
c0-limits:
	$(call b0_limits,$(BUILD_DIR)/signoff/rb_slice-c0)
	$(call b0_limits,$(BUILD_DIR)/signoff/monza_rb-c0)

# sign-off's equiv on each placed C0 netlist, with the spare flip-flops in it: the level's
# configuration with the placed DEF in place of the routed one, written into the build
.PHONY: c0-equiv-placed
c0-equiv-placed:
	mkdir -p $(C0_DIR)/checks
	set -e; for level in rb_slice monza_rb; do \
		sed -e "s|^def = \"build/c0/$$level/final.def\"|def = \"build/c0/$$level/3_place.def\"|" \
			-e "s|^name = \"$$level-c0\"|name = \"$$level-c0-placed\"|" signoff/$${level}_c0.toml > $(C0_DIR)/checks/$${level}_placed.toml; \
		grep -q "^def = \"build/c0/$$level/3_place.def\"" $(C0_DIR)/checks/$${level}_placed.toml; \
		$(SIGNOFF) run $(C0_DIR)/checks/$${level}_placed.toml --only equiv -j $(THREADS) --out $(BUILD_DIR)/signoff/$$level-c0-placed-equiv \
			| tee $(C0_DIR)/checks/$${level}_placed_equiv.log; \
		grep -q "^PASS  equiv" $(C0_DIR)/checks/$${level}_placed_equiv.log; \
	done
