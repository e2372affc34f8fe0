PROJECT_DIR := $(abspath .)
BUILD_DIR ?= $(PROJECT_DIR)/build
SIGNOFF ?= signoff

include flow/flow.mk
include flow/scan_sim.mk
include flow/reset_sim.mk
include flow/checks.mk
include flow/floorplan_check.mk
include flow/eco.mk
include flow/view_check.mk
include flow/grade.mk
include flow/spares.mk
include flow/c0.mk
include flow/c1.mk
include flow/d0.mk
include flow/rebuild.mk
include flow/d0_checks.mk
include flow/d0_verify.mk
include flow/e0.mk
include flow/f0.mk
include flow/input_forks.mk

.PHONY: ci model-test bench design-slice early-slice early-top vectors check-bad-inputs
.PHONY: signoff signoff-slice signoff-top figures-slice figures-top bumps handoff

# reference model
model-test:
	python3 -m pytest -q tests

vectors:
	python3 model/monza_rb_model.py fp32-vectors tb/vectors/fp32_add.hex

# testbench, coverage and mutants on the RTL, and the slice's own design description
bench:
	$(SIGNOFF) run signoff/monza_rb.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb.bench

design-slice:
	$(SIGNOFF) run signoff/rb_slice.toml --only lock,design -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice.design

# constraints and taps of each level before routing
early-slice: gp-slice
	$(SIGNOFF) run signoff/rb_slice.toml --early $(BUILD_DIR)/rb_slice/3_3_place_gp.def -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice.early

early-top: synth-top
	$(SIGNOFF) run signoff/monza_rb.toml --early $(BUILD_DIR)/monza_rb/synth.v -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb.early

# the project's own layout checks, each on an input that must fail
check-bad-inputs:
	mkdir -p $(BUILD_DIR)
	! python3 scripts/check_floorplan.py rb_slice tests/cases/check_floorplan_bad.def > $(BUILD_DIR)/check_floorplan_bad.log
	grep -q "rb_slice fails" $(BUILD_DIR)/check_floorplan_bad.log
	! python3 scripts/check_floorplan.py monza_rb tests/cases/check_floorplan_top_bad.def --lef tests/cases/check_floorplan_top_bad.lef --chain-list tests/cases/check_floorplan_top_bad.chains > $(BUILD_DIR)/check_floorplan_top_bad.log
	grep -q "monza_rb fails" $(BUILD_DIR)/check_floorplan_top_bad.log
	grep -q "FAIL scan ports: scan_out\[6\] .* outside u_slice1" $(BUILD_DIR)/check_floorplan_top_bad.log
	grep -q "FAIL PE ports: pe0_part_ready has u_slice0 pe_part_ready on its net, not one buffer" $(BUILD_DIR)/check_floorplan_top_bad.log
	grep -q "FAIL strip: 1 of 3 row pieces have no tap" $(BUILD_DIR)/check_floorplan_top_bad.log
	grep -q "FAIL PE ports: pe3_part_valid: buffer pe_buffer_3 does not reach u_slice3 pe_part_valid" $(BUILD_DIR)/check_floorplan_top_bad.log
	! python3 scripts/check_figures.py rb_slice tests/cases/figures_bad > $(BUILD_DIR)/check_figures_bad.log
	grep -q "rb_slice fails" $(BUILD_DIR)/check_figures_bad.log
	! python3 scripts/bump_sources.py tests/cases/bump_sources_bad.def $(BUMP_MAP) > $(BUILD_DIR)/bump_sources_bad.log
	grep -q "no M9 strap under the VSS bump" $(BUILD_DIR)/bump_sources_bad.log
	mkdir -p $(BUILD_DIR)/checks
	! python3 scripts/check_flat_timing.py tests/cases/flat_timing_bad --modes func > $(BUILD_DIR)/checks/check_flat_timing_bad.log
	grep -q "FAIL func ff hold_wns_ps" $(BUILD_DIR)/checks/check_flat_timing_bad.log
	! python3 scripts/check_b0_count.py tests/cases/b0_count_bad rb_slice > $(BUILD_DIR)/checks/check_b0_count_bad.log
	grep -q "FAIL rb_slice: .* of the cells changed" $(BUILD_DIR)/checks/check_b0_count_bad.log
	! python3 scripts/check_b0_count.py tests/cases/b0_count_bad monza_rb --flat > $(BUILD_DIR)/checks/check_b0_count_top_bad.log
	grep -q "FAIL monza_rb ff: PE input hold" $(BUILD_DIR)/checks/check_b0_count_top_bad.log
	! ( $(call b0_limits,tests/cases/b0_limits_bad) ) > $(BUILD_DIR)/checks/check_b0_limits_bad.log
	grep -q "b0 limits: tests/cases/b0_limits_bad/timing/shift/FF/effective.sdc has not" $(BUILD_DIR)/checks/check_b0_limits_bad.log
	! python3 scripts/check_views.py tests/cases/views_bad --levels rb_slice --corners SS > $(BUILD_DIR)/checks/check_views_bad.log
	grep -q "FAIL rb_slice a0 ss clock_port: hold of pe_part_valid is 5.00 ps optimistic" $(BUILD_DIR)/checks/check_views_bad.log
	! python3 scripts/check_dropin.py rb_slice --reference-lef tests/cases/dropin_bad/reference.lef --lef tests/cases/dropin_bad/grade.lef \
		--reference-def tests/cases/dropin_bad/reference.def --def tests/cases/dropin_bad/grade.def > $(BUILD_DIR)/checks/check_dropin_bad.log
	grep -q "FAIL pin shape: in_valid: M4 RECT 0 3.996 0.084 4.02 in the reference, M4 RECT 0 7.02 0.084 7.044 in the grade" $(BUILD_DIR)/checks/check_dropin_bad.log
	grep -q "FAIL pin layer: out_valid: M6 in the reference, M4 in the grade" $(BUILD_DIR)/checks/check_dropin_bad.log
	grep -q "FAIL pin order: position 4 holds in_data\[0\] in the reference, in_data\[1\] in the grade" $(BUILD_DIR)/checks/check_dropin_bad.log
	grep -q "FAIL outline: SIZE 20 x 10 um in the reference, 22 x 10 um in the grade" $(BUILD_DIR)/checks/check_dropin_bad.log
	grep -q "FAIL macro place: u_ram1 (fakeregfile_128x64): FIXED (10 0.5) FN in the reference, FIXED (10.54 0.5) FN in the grade" $(BUILD_DIR)/checks/check_dropin_bad.log
	! python3 scripts/manifest.py check a0 tests/cases/manifest_bad/layouts tests/cases/manifest_bad/a0.txt > $(BUILD_DIR)/checks/manifest_bad.log
	grep -q "FAIL rb_slice/final.gds: manifest 67e7d5dc[0-9a-f]*, build 95c42e6c" $(BUILD_DIR)/checks/manifest_bad.log
	grep -q "PASS monza_rb/final.gds" $(BUILD_DIR)/checks/manifest_bad.log
	grep -q "PASS monza_rb/route/results/asap7/monza_rb/base/6_final.spef" $(BUILD_DIR)/checks/manifest_bad.log
	grep -q "PASS monza_rb/monza_rb_tt.lib" $(BUILD_DIR)/checks/manifest_bad.log
	grep -q "manifest a0 fails: 1 failure in" $(BUILD_DIR)/checks/manifest_bad.log
	$(PYTHON_EXE) tests/cases/gds_layers_bad/make_gds.py $(BUILD_DIR)/checks/gds_layers_bad
	! $(PYTHON_EXE) scripts/gds_layers.py $(BUILD_DIR)/checks/gds_layers_bad/before.gds $(BUILD_DIR)/checks/gds_layers_bad/after.gds \
		> $(BUILD_DIR)/checks/gds_layers_bad.log 2>&1
	grep -q "gds_layers: layers other than metal and via differ: GATE$$" $(BUILD_DIR)/checks/gds_layers_bad.log
	grep -q "^M2 .* differs$$" $(BUILD_DIR)/checks/gds_layers_bad.log
	! python3 scripts/check_spares.py tests/cases/spares_bad/spares_bad.def tests/cases/spares_bad/scan_chains.txt \
		--eco tests/cases/spares_bad/eco.txt > $(BUILD_DIR)/checks/check_spares_bad.log
	grep -q "FAIL ties: spare_1_nand2_0 B is on n_logic, not on a tie of island 1" $(BUILD_DIR)/checks/check_spares_bad.log
	grep -q "FAIL ties: spare_2_inv_1 A is on spare_1_low, not on a tie of island 2" $(BUILD_DIR)/checks/check_spares_bad.log
	grep -q "FAIL outputs: spare_0_xor2 Y drives f1 D on x_stray" $(BUILD_DIR)/checks/check_spares_bad.log
	grep -q "FAIL outputs: spare_1_tielo L drives spare_2_inv_1 A on spare_1_low" $(BUILD_DIR)/checks/check_spares_bad.log
	grep -q "FAIL clock: spare_1_flop CLK is on clk, driven by port clk, not by the tree" $(BUILD_DIR)/checks/check_spares_bad.log
	grep -q "FAIL scan enable: spare_2_flop SE comes from scan_en, inverted, the other scan flip-flops' from scan_en" $(BUILD_DIR)/checks/check_spares_bad.log
	grep -q "FAIL chain: spare_1_flop QN does not reach port scan_out\[0\]" $(BUILD_DIR)/checks/check_spares_bad.log
	grep -q "FAIL chain: spare_2_flop is in no chain of the list" $(BUILD_DIR)/checks/check_spares_bad.log
	grep -q "FAIL reach: far_and (AND2x2_ASAP7_75t_L) at (50.16, 27.14) has its second-nearest island 45.63 um away" $(BUILD_DIR)/checks/check_spares_bad.log
	grep -q "FAIL island: island 2 lacks xor2" $(BUILD_DIR)/checks/check_spares_bad.log
	grep -q "FAIL island: spare_1_nand3 (NAND3x1_ASAP7_75t_L) does not follow spare_N_KIND" $(BUILD_DIR)/checks/check_spares_bad.log
	grep -q "FAIL island: spare_0_buf is a BUFx4_ASAP7_75t_L, not a BUFx2_ASAP7_75t_L" $(BUILD_DIR)/checks/check_spares_bad.log
	! grep -q "spare_0_nand2_0\|TAP_0\|FILLER_0" $(BUILD_DIR)/checks/check_spares_bad.log
	! python3 scripts/check_spares.py tests/cases/spares_bad/spares_bad.def tests/cases/spares_bad/scan_chains.txt \
		--eco tests/cases/spares_bad/eco_short.txt > $(BUILD_DIR)/checks/check_spares_eco_bad.log
	grep -q "FAIL input: tests/cases/spares_bad/eco_short.txt line 2: not 'instance pin net'" $(BUILD_DIR)/checks/check_spares_eco_bad.log
	! python3 scripts/check_patch.py tests/cases/d0_patch_bad/rtl.patch rtl > $(BUILD_DIR)/checks/check_patch_bad.log
	grep -q "FAIL line 8: --- a/tb/monza_rb_tb.sv names tb/monza_rb_tb.sv, outside rtl/" $(BUILD_DIR)/checks/check_patch_bad.log
	grep -q "FAIL line 9: +++ b/tb/monza_rb_tb.sv names tb/monza_rb_tb.sv, outside rtl/" $(BUILD_DIR)/checks/check_patch_bad.log
	! grep -q "rb_cutter" $(BUILD_DIR)/checks/check_patch_bad.log
	rm -rf $(BUILD_DIR)/checks/same_sources_bad
	mkdir -p $(BUILD_DIR)/checks/same_sources_bad
	cp -r $(PROJECT_DIR)/rtl $(BUILD_DIR)/checks/same_sources_bad/copy
	sed -i 's/^endmodule$$/endmodule\n/' $(BUILD_DIR)/checks/same_sources_bad/copy/rb_slice.sv
	! python3 scripts/same_sources.py rtl $(BUILD_DIR)/checks/same_sources_bad/copy > $(BUILD_DIR)/checks/same_sources_bad.log
	grep -qx "FAIL rb_slice.sv: differs" $(BUILD_DIR)/checks/same_sources_bad.log
	python3 scripts/same_sources.py rtl rtl
	$(MAKE) --no-print-directory clock-gate-model d0-gate-bad-cases f0-bench-same-bad

# What every landing runs: A0's checks and the same on F0, the newest stepping, whose RTL
# is the one shipped, but for F0's proof (f0-equiv-slice), which the equivalence checker
# leaves undecided. The three parts run side by side.
.PHONY: ci-bench ci-bench-f0 ci-layout
ci: model-test check-bad-inputs f0-sources
	$(MAKE) --no-print-directory -j3 ci-bench ci-bench-f0 ci-layout

# the mutants take most of the time, so each bench part gets six threads and the layout four
CI_BENCH_THREADS = 6
CI_LAYOUT_THREADS = 4
ci-bench:
	$(MAKE) --no-print-directory -j1 bench design-slice THREADS=$(CI_BENCH_THREADS)

ci-bench-f0:
	$(MAKE) --no-print-directory -j1 f0-bench f0-bench-same f0-collect-order-fault f0-design-slice THREADS=$(CI_BENCH_THREADS)

ci-layout:
	$(MAKE) --no-print-directory -j1 ci-place equiv-slice early-slice early-top THREADS=$(CI_LAYOUT_THREADS)
	$(MAKE) --no-print-directory -j1 f0-ci-place f0-early-slice f0-early-top THREADS=$(CI_LAYOUT_THREADS)

# routed figures that sign-off does not judge
figures-slice: final-slice
	python3 scripts/check_figures.py rb_slice $(BUILD_DIR)

figures-top: final-top
	python3 scripts/check_figures.py monza_rb $(BUILD_DIR)

# the top's IR-drop sources: the bump map of the integration notes on the routed M9 straps
BUMP_MAP = --pitch 45 --origin 22.5 22.5 --pad 20
BUMPS_FILE = signoff/monza_rb$(if $(filter f0,$(STEPPING)),_f0).bumps.toml
bumps: final-top
	python3 scripts/bump_sources.py $(BUILD_DIR)/monza_rb/final.def $(BUMP_MAP) --output $(BUMPS_FILE)
	git ls-files --error-unmatch $(BUMPS_FILE) > /dev/null
	git diff --exit-code $(BUMPS_FILE)

# views of both steppings for the chip, taken from the routed layouts and their whole
# sign-off runs. Nothing is rebuilt here. A missing file fails, and every GDS, DEF and
# slice view handed over must be the one that its sign-off run judged, by checksum.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_VERDICTS ?= PASS

# REPORT FILE..: the run's verdict, and each file against the checksum that the run took of it
handoff_judged = python3 -c 'import hashlib, json, os, sys; \
	report = json.load(open(sys.argv[1])); \
	verdict = "PARTIAL" if report["not_run"] else report["verdict"]; \
	key = lambda path: "build/" + os.path.relpath(path, "$(BUILD_DIR)"); \
	stale = [path for path in sys.argv[2:] if report["inputs"].get(key(path)) != hashlib.sha256(open(path, "rb").read()).hexdigest()]; \
	print("handoff: %s %s, %d files as judged" % (report["name"], verdict, len(sys.argv) - 2 - len(stale))); \
	sys.exit("handoff: %s says %s" % (sys.argv[1], verdict) if verdict not in "$(HANDOFF_VERDICTS)".split() \
		else "handoff: %s judged other %s" % (sys.argv[1], ", ".join(stale)) if stale else None)'

# STEPPING LAYOUTS RUN_SUFFIX CHAINS, for the 1 GHz grade and C0 too. The block's own views are read by no
# sign-off run, so they are held only to be newer than the block's database. An eco freezes
# the scan chains, so b0 takes the chain lists of the a0 stitch and c1 those of c0, from the
# folder CHAINS. A stepping laid out afresh has chains of its own.
define handoff_stepping
	$(handoff_judged) $(BUILD_DIR)/signoff/rb_slice$(3)/report.json $(addprefix $(2)/rb_slice/,final.def final.gds)
	$(handoff_judged) $(BUILD_DIR)/signoff/monza_rb$(3)/report.json $(addprefix $(2)/monza_rb/,final.def final.gds) \
		$(addprefix $(2)/rb_slice/,final.gds rb_slice.lef rb_slice_ss.lib rb_slice_tt.lib rb_slice_ff.lib)
	for view in monza_rb.lef monza_rb_ss.lib monza_rb_tt.lib monza_rb_ff.lib; do \
		test $(2)/monza_rb/$$view -nt $(2)/monza_rb/6_final.odb \
			|| { echo "handoff: $(2)/monza_rb/$$view is missing or older than its layout"; exit 1; }; \
	done

	mkdir -p $(addprefix $(HANDOFF_DIR)/$(1).part/,gds lef lib netlist scan spef sdc/effective signoff)
	set -e; for level in rb_slice monza_rb; do \
		run=$(BUILD_DIR)/signoff/$$level$(3); \
		cp $(2)/$$level/final.gds $(HANDOFF_DIR)/$(1).part/gds/$$level.gds; \
		cp $(2)/$$level/$$level.lef $(HANDOFF_DIR)/$(1).part/lef/; \
		cp $(2)/$$level/$${level}_ss.lib $(2)/$$level/$${level}_tt.lib $(2)/$$level/$${level}_ff.lib $(HANDOFF_DIR)/$(1).part/lib/; \
		cp $$run/layout/final.v $(HANDOFF_DIR)/$(1).part/netlist/$$level.v; \
		cp $(or $(4),$(2))/$$level/scan_chains.txt $(HANDOFF_DIR)/$(1).part/scan/$${level}_chains.txt; \
		cmp $$run/parasitics/SS.spef $$run/parasitics/TT.spef; \
		cmp $$run/parasitics/SS.spef $$run/parasitics/FF.spef; \
		cp $$run/parasitics/SS.spef $(HANDOFF_DIR)/$(1).part/spef/$${level}_nominal_rc.spef; \
		cp $(PROJECT_DIR)/constraints/$$level.sdc $(HANDOFF_DIR)/$(1).part/sdc/; \
		for mode in func shift; do \
			for corner in SS:ss TT:tt FF:ff; do \
				cp $$run/timing/$$mode/$${corner%:*}/effective.sdc \
					$(HANDOFF_DIR)/$(1).part/sdc/effective/$${level}_$${mode}_$${corner#*:}.sdc; \
			done; \
		done; \
		cp $$run/report.json $(HANDOFF_DIR)/$(1).part/signoff/$$level.json; \
	done
	cp $(PROJECT_DIR)/constraints/clock.sdc $(PROJECT_DIR)/constraints/scan.sdc $(HANDOFF_DIR)/$(1).part/sdc/
endef

# the eco script, its log and both proofs of each b0 level: against the frozen a0 netlist and against the RTL
define handoff_eco
	mkdir -p $(HANDOFF_DIR)/b0.part/eco
	cp $(PROJECT_DIR)/flow/eco_b0.tcl $(HANDOFF_DIR)/b0.part/eco/
	set -e; for level in rb_slice monza_rb; do \
		for proof in equiv_netlist:a0 equiv:rtl; do \
			result=$(B0_DIR)/$$level/$${proof%:*}; \
			test $$result/report.json -nt $(B0_DIR)/$$level/6_final.odb \
				|| { echo "handoff: $$result/report.json is missing or older than the b0 layout"; exit 1; }; \
			python3 -c 'import json, sys; proof = json.load(open(sys.argv[1])); sys.exit(proof["verdict"] != "EQUIVALENT" or proof["exit_code"] != 0)' \
				$$result/report.json || { echo "handoff: $$result/report.json does not prove $$level equivalent"; exit 1; }; \
			cp $$result/report.json $(HANDOFF_DIR)/b0.part/eco/$${level}_$${proof#*:}.json; \
			cp $$result/run.log $(HANDOFF_DIR)/b0.part/eco/$${level}_$${proof#*:}.log; \
		done; \
		cp $(B0_DIR)/$$level/eco_b0.log $(HANDOFF_DIR)/b0.part/eco/$${level}_eco.log; \
	done
endef

# STEPPING: checksums of all that the folder holds, then the folder under its own name
define handoff_manifest
	cd $(HANDOFF_DIR)/$(1).part && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	mv $(HANDOFF_DIR)/$(1).part $(HANDOFF_DIR)/$(1)
	@echo "handoff: $(HANDOFF_DIR)/$(1), $$(wc -l < $(HANDOFF_DIR)/$(1)/MANIFEST) files"
endef

# one stepping's folder alone, for a stepping signed off after the others
.PHONY: handoff-g1000 handoff-c0 handoff-c1
handoff-g1000 handoff-c0 handoff-c1: handoff-%:
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/$*.part
	$(call handoff_stepping,$*,$(BUILD_DIR)/$*,-$*,$(if $(filter c1,$*),$(C0_DIR)))
	$(if $(filter c1,$*),$(handoff_c1))
	$(call handoff_manifest,$*)

handoff:
	rm -rf $(HANDOFF_DIR)
	$(call handoff_stepping,a0,$(BUILD_DIR),)
	$(call handoff_manifest,a0)
	$(call handoff_stepping,b0,$(B0_DIR),-b0,$(BUILD_DIR))
	$(handoff_eco)
	$(call handoff_manifest,b0)
	$(call handoff_stepping,g1000,$(G1000_DIR),-g1000)
	$(call handoff_manifest,g1000)
	$(call handoff_stepping,c0,$(C0_DIR),-c0)
	$(call handoff_manifest,c0)
	$(call handoff_stepping,c1,$(C1_DIR),-c1,$(C0_DIR))
	$(handoff_c1)
	$(call handoff_manifest,c1)

# whole sign-off of each level, one at a time, since one run can take 36 GB
signoff-slice: final-slice abstract-slice
	$(SIGNOFF) run signoff/rb_slice.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice

signoff-top: final-top signoff-slice bumps
	$(SIGNOFF) run signoff/monza_rb.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb

# the scan shift and four-state reset runs take the routed netlists
scan-sim-slice reset-x-slice: | final-slice
reset-x-top scan-sim-top reset-x-bad scan-sim-top-bad check-floorplan-top: | final-slice final-top

# every level from a clean checkout to GDS, both steppings, the sign-off command and the
# project's own checks
signoff: signoff-slice figures-slice scan-sim-slice reset-x-slice signoff-top figures-top flat-timing b0-count \
	scan-sim-top reset-x-top reset-x-bad scan-sim-top-bad check-floorplan-top check-views \
	equiv-b0-slice equiv-b0-top figures-b0-slice figures-b0-top signoff-b0-slice signoff-b0-top \
	flat-timing-b0 scan-sim-b0-slice scan-sim-b0-top reset-x-b0-slice reset-x-b0-top check-views-b0 \
	signoff-g1000 signoff-c0 signoff-c1 signoff-d0 signoff-e0 signoff-f0

# the release bars on every level and stepping, once make signoff has passed; an open item fails
.PHONY: release
release: signoff
	$(SIGNOFF) run signoff/rb_slice.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice.release
	$(SIGNOFF) run signoff/rb_slice.toml -D variant=b0 --release -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-b0.release
	$(SIGNOFF) run signoff/monza_rb.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb.release
	$(SIGNOFF) run signoff/monza_rb.toml -D variant=b0 --release -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-b0.release
	$(SIGNOFF) run signoff/rb_slice_g1000.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-g1000.release
	$(SIGNOFF) run signoff/monza_rb_g1000.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-g1000.release
	$(SIGNOFF) run signoff/rb_slice_c0.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-c0.release
	$(SIGNOFF) run signoff/monza_rb_c0.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-c0.release
	$(SIGNOFF) run signoff/rb_slice_c1.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-c1.release
	$(SIGNOFF) run signoff/monza_rb_c1.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-c1.release
	$(SIGNOFF) run signoff/rb_slice_d0.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-d0.release
	$(SIGNOFF) run signoff/monza_rb_d0.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-d0.release
	$(SIGNOFF) run signoff/rb_slice_e0.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-e0.release
	$(SIGNOFF) run signoff/monza_rb_e0.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-e0.release
	$(SIGNOFF) run signoff/rb_slice_f0.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/rb_slice-f0.release
	$(SIGNOFF) run signoff/monza_rb_f0.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/monza_rb-f0.release
