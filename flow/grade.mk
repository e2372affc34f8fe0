# the 1 GHz grade: every stage, view and check of A0 under a build folder of its own, with
# GRADE selecting the period, the margins and the layout settings
G1000_DIR = $(BUILD_DIR)/g1000
g1000 = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile PROJECT_DIR=$(PROJECT_DIR) \
	BUILD_DIR=$(G1000_DIR) GRADE=g1000

# stages and own checks, each as A0's on the grade's folder
g1000_targets = place-slice cts-slice grt-slice final-slice abstract-slice \
	place-top cts-top grt-top final-top abstract-top \
	figures-slice figures-top flat-timing scan-sim-slice scan-sim-top reset-x-slice reset-x-top \
	check-floorplan-top bumps
.PHONY: $(addprefix g1000-,$(g1000_targets))
$(addprefix g1000-,$(g1000_targets)):
	$(g1000) $(patsubst g1000-%,%,$@)

# the views agree with the routed block within 1 ps, since the tree starts at the clk pin.
# The grade's constraints take b0's margins, and name them as that stepping.
.PHONY: g1000-check-views
g1000-check-views:
	$(g1000) check-views VIEW_CHECK_TOLERANCE=1.0 VIEW_CHECK_STEPPING=b0

# each routed level against the RTL
.PHONY: g1000-equiv-slice g1000-equiv-top
g1000-equiv-slice: g1000-final-slice
	BUILD_DIR=$(G1000_DIR) THREADS=$(THREADS) $(EQUIV_RUN) rb_slice 6_final

g1000-equiv-top: g1000-final-top
	BUILD_DIR=$(G1000_DIR) THREADS=$(THREADS) $(EQUIV_RUN) monza_rb 6_final

# A0's outline, pins, pin order and macro places in the grade's views, so that the chip
# takes the grade's LEF as A0's
.PHONY: g1000-dropin
g1000-dropin: g1000-abstract-slice g1000-abstract-top
	set -e; for level in rb_slice monza_rb; do \
		python3 $(PROJECT_DIR)/scripts/check_dropin.py $$level \
			--reference-lef $(BUILD_DIR)/$$level/$$level.lef --lef $(G1000_DIR)/$$level/$$level.lef \
			--reference-def $(BUILD_DIR)/$$level/final.def --def $(G1000_DIR)/$$level/final.def; \
	done

# whole sign-off of each level, one at a time
.PHONY: signoff-g1000-slice signoff-g1000-top
signoff-g1000-slice: g1000-final-slice g1000-abstract-slice
	$(SIGNOFF) run signoff/rb_slice_g1000.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-g1000

signoff-g1000-top: g1000-final-top g1000-abstract-top signoff-g1000-slice g1000-bumps
	$(SIGNOFF) run signoff/monza_rb_g1000.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-g1000

# the grade from a clean checkout, its sign-off and its own checks
.PHONY: signoff-g1000
signoff-g1000: signoff-g1000-slice signoff-g1000-top g1000-figures-slice g1000-figures-top g1000-flat-timing \
	g1000-scan-sim-slice g1000-scan-sim-top g1000-reset-x-slice g1000-reset-x-top g1000-check-floorplan-top \
	g1000-equiv-slice g1000-equiv-top g1000-check-views g1000-dropin
