.PHONY: check-views check-views-b0

VIEW_CHECK_CORNERS = SS FF
VIEW_CHECK_TOLERANCE = 2.0
VIEW_CHECK_STEPPING = a0

# The views are written in the layout mode, which is func with scan_en free and rst_n timed as
# the synchronous input that shift makes it, so they are held to the routed level in that mode.
VIEW_CHECK_MODE = layout

# LEVEL BUILD SCRIPT: one session a corner, side and count of the budgets
define view_check
	mkdir -p $(2)/checks/views
	set -e; for corner in $(VIEW_CHECK_CORNERS); do for budgets in register clock_port; do for side in layout liberty; do \
		log=$(2)/checks/views/$(1)_$${side}_$${budgets}_$(VIEW_CHECK_MODE)_$$corner.log; \
		SIGNOFF_MODE=$(VIEW_CHECK_MODE) CORNER_VIEW=$$corner VIEW_SIDE=$$side VIEW_BUDGETS=$$budgets $(3) > $$log 2>&1 \
			|| (tail -20 $$log; false); \
	done; done; done
endef

# each level's Liberty views against its routed level, port by port
check-views: | abstract-slice abstract-top
	$(call view_check,rb_slice,$(BUILD_DIR),$(call layout_script,rb_slice,6_final,view_check))
	$(call view_check,monza_rb,$(BUILD_DIR),$(call layout_script,monza_rb,6_final,view_check))
	python3 $(PROJECT_DIR)/scripts/check_views.py $(BUILD_DIR)/checks/views --stepping $(VIEW_CHECK_STEPPING) --mode $(VIEW_CHECK_MODE) --corners $(VIEW_CHECK_CORNERS) \
		--tolerance $(VIEW_CHECK_TOLERANCE)

check-views-b0: | $(b0_slice_views) $(b0_top_views)
	$(call view_check,rb_slice,$(B0_DIR),$(call b0_script,rb_slice,view_check))
	$(call view_check,monza_rb,$(B0_DIR),$(call b0_script,monza_rb,view_check))
	python3 $(PROJECT_DIR)/scripts/check_views.py $(B0_DIR)/checks/views --stepping b0 --mode $(VIEW_CHECK_MODE) --corners $(VIEW_CHECK_CORNERS)
