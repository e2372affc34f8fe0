# each stepping rebuilt from a clone of the committed HEAD and held to its manifest
MANIFEST_DIR = $(PROJECT_DIR)/runs/manifests
REBUILD_DIR = $(BUILD_DIR)/rebuild

# the layouts and views of each stepping, as made in the clone
rebuild_targets_a0 = final-slice abstract-slice final-top abstract-top
rebuild_targets_b0 = $(rebuild_targets_a0) eco-b0-slice abstract-b0-slice eco-b0-top abstract-b0-top
rebuild_targets_g1000 = g1000-final-slice g1000-abstract-slice g1000-final-top g1000-abstract-top
rebuild_targets_c0 = c0-final-slice c0-abstract-slice c0-final-top c0-abstract-top
rebuild_targets_c1 = $(rebuild_targets_c0) c1-eco-slice c1-abstract-slice c1-eco-top c1-abstract-top
rebuild_targets_d0 = d0-final-slice d0-abstract-slice d0-final-top d0-abstract-top
rebuild_targets_e0 = e0-final-slice e0-abstract-slice e0-final-top e0-abstract-top
rebuild_targets_f0 = f0-final-slice f0-abstract-slice f0-final-top f0-abstract-top
REBUILD_STEPPINGS = a0 b0 g1000 c0 c1 d0 e0 f0

# an eco's rebuild lays out its base stepping too, which is then held to its own manifest
rebuild_also_b0 = a0
rebuild_also_c1 = c0

.PHONY: $(addprefix manifest-,$(REBUILD_STEPPINGS)) $(addprefix rebuild-check-,$(REBUILD_STEPPINGS))

$(addprefix manifest-,$(REBUILD_STEPPINGS)): manifest-%:
	python3 $(PROJECT_DIR)/scripts/manifest.py write $* $(BUILD_DIR) -o $(MANIFEST_DIR)/$*.txt

# The clone keeps its build folder inside itself, since the working tree's build is a link
# that a rebuild must not write into. Every variable that the clone's make needs is given on
# its command line, so none comes from this make's own.
$(addprefix rebuild-check-,$(REBUILD_STEPPINGS)): rebuild-check-%:
	rm -rf $(REBUILD_DIR)/$*
	mkdir -p $(REBUILD_DIR)/$*
	git clone --quiet --no-hardlinks $(PROJECT_DIR) $(REBUILD_DIR)/$*/checkout
	@echo "rebuild $*: commit $$(git -C $(REBUILD_DIR)/$*/checkout rev-parse --short HEAD), $(THREADS) threads"
	env -u MAKEFLAGS -u MAKEOVERRIDES -u GRADE -u STEPPING -u LAYOUT_VARIANT $(MAKE) --no-print-directory -C $(REBUILD_DIR)/$*/checkout \
		BUILD_DIR=$(REBUILD_DIR)/$*/checkout/build THREADS=$(THREADS) $(rebuild_targets_$*) \
		> $(REBUILD_DIR)/$*/build.log 2>&1 || (tail -40 $(REBUILD_DIR)/$*/build.log; false)
	status=0; for stepping in $* $(rebuild_also_$*); do \
		python3 $(PROJECT_DIR)/scripts/manifest.py check $$stepping $(REBUILD_DIR)/$*/checkout/build $(MANIFEST_DIR)/$$stepping.txt \
			> $(REBUILD_DIR)/$*/check_$$stepping.log || status=1; \
		cat $(REBUILD_DIR)/$*/check_$$stepping.log; \
	done; exit $$status
