# the metal change c1 of stepping c0. Its RTL and testbench are the released ones with the
# patches of eco/c1 applied to a copy, so that rtl/ and tb/ stay as c0 was built from.
C1_DIR = $(BUILD_DIR)/c1
C1_PATCHES = $(wildcard $(PROJECT_DIR)/eco/c1/*.patch)

.PHONY: c1-sources
c1-sources: $(C1_DIR)/sources.done
$(C1_DIR)/sources.done: $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/tb/vectors/*) $(C1_PATCHES)
	rm -rf $(C1_DIR)/rtl $(C1_DIR)/tb
	mkdir -p $(C1_DIR)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(C1_DIR)/
	rm -f $(C1_DIR)/tb/pending
	set -e; for patch in $(C1_PATCHES); do \
		patch -d $(C1_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

# synthesis of the patched RTL, as c0 synthesizes. The top times its slices by the c1
# slice's own view.
c1_rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(1)_c1.json)

.PHONY: c1-synth-slice c1-synth-top
c1-synth-slice: $(C1_DIR)/rb_slice/synth.v
c1-synth-top: $(C1_DIR)/monza_rb/synth.v

define c1_synth
	mkdir -p $(C1_DIR)/$(1)
	cd $(PROJECT_DIR) && STEPPING=c1 THREADS=$(THREADS) $(SYNTH_RUN) $(1) $(C1_DIR)/$(1) $(call c1_rtl_files,$(1)) \
		> $(C1_DIR)/$(1)/synth.log 2>&1 || (tail -20 $(C1_DIR)/$(1)/synth.log; false)
	cat $(C1_DIR)/$(1)/synth_summary.txt
endef

$(C1_DIR)/rb_slice/synth.v: $(C1_DIR)/sources.done $(call constraints,rb_slice) $(PROJECT_DIR)/tools/synth.tcl
	$(call c1_synth,rb_slice)

$(C1_DIR)/monza_rb/synth.v: $(C1_DIR)/sources.done $(call constraints,monza_rb) $(PROJECT_DIR)/tools/synth.tcl \
		$(C1_DIR)/rb_slice/rb_slice_ss.lib
	$(call c1_synth,monza_rb)
