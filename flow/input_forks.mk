# The top's inputs whose hold buffers stand between their own buffer and their first fork,
# with the setup and hold of each branch behind the fork, at SS and FF in func
# (flow/input_forks_report.tcl), on the routed top of the build folder. It lays nothing
# out: the routed top and its extraction must stand, as the top's report stage leaves them.
INPUT_FORKS_CORNERS = SS FF

.PHONY: input-forks f0-input-forks
input-forks:
	test -f $(BUILD_DIR)/monza_rb/6_final.odb -a -f $(BUILD_DIR)/monza_rb/6_final.spef.key \
		|| (echo "input forks: no routed and extracted top in $(BUILD_DIR)/monza_rb"; false)
	mkdir -p $(CHECKS_DIR)
	set -e; for corner in $(INPUT_FORKS_CORNERS); do \
		log=$(CHECKS_DIR)/input_forks_$$corner.log; \
		SIGNOFF_MODE=func CORNER_VIEW=$$corner INPUT_FORKS_OUT=$(CHECKS_DIR)/input_forks_$$corner.txt \
			$(call layout_script,monza_rb,6_final,input_forks_report) > $$log 2>&1 || (tail -20 $$log; false); \
		grep -v '^  branch' $(CHECKS_DIR)/input_forks_$$corner.txt; \
	done

f0-input-forks:
	$(f0) input-forks
