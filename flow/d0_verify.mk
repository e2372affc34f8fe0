# stepping d0 against c1. D0's RTL is c1's with eco/d0/rtl.patch, under build/d0/rtl, and
# adds clock gates in the slice. A register that c1 loads at every edge holds in d0 while
# its stage is empty, so the two are compared at their outputs, in lockstep, and register by
# register only with the registers of eco/d0/narrowed.txt cut off both.
D0_RTL ?= $(D0_DIR)/rtl
D0_C1_RTL ?= $(C1_DIR)/rtl
D0_NARROWED ?= $(PROJECT_DIR)/eco/d0/narrowed.txt
D0_VERIFY ?= $(D0_DIR)/verify
D0_CHECKS ?= $(D0_DIR)/checks
D0_SIM_THREADS ?= 2

d0_verify_design = $(PROJECT_DIR)/designs/monza_rb_c1.json
d0_verify_d0_files = $(wildcard $(D0_RTL)/*.sv)

.PHONY: d0-lockstep d0-lockstep-bench d0-lockstep-slice d0-lockstep-bad

# FOLDER: d0's RTL must be there, from make d0-sources
d0_verify_need_rtl = @test -f $(1)/rb_slice.sv -a -f $(1)/monza_rb.sv || { echo "d0: no RTL in $(1) (make d0-sources)"; exit 1; }

# lockstep sources: both RTL sets renamed d0_* and c1_*, and the wrappers that compare them
D0_LOCKSTEP = $(D0_VERIFY)/lockstep

# d0's copy comes from make d0-sources unless D0_RTL names another folder
d0_verify_sources = $(if $(filter $(abspath $(D0_DIR)/rtl),$(abspath $(D0_RTL))),$(D0_DIR)/sources.done)

# c1 is released, so its copy and its netlists are taken as built and made only when missing
$(D0_LOCKSTEP)/sources/rb_slice_lockstep.sv: $(d0_verify_sources) $(d0_verify_d0_files) $(d0_verify_design) \
		$(PROJECT_DIR)/scripts/d0_lockstep.py | $(C1_DIR)/sources.done
	$(call d0_verify_need_rtl,$(D0_RTL))
	rm -rf $(D0_LOCKSTEP)/sources
	python3 $(PROJECT_DIR)/scripts/d0_lockstep.py sources $(d0_verify_design) $(D0_RTL) $(D0_C1_RTL) $(D0_LOCKSTEP)/sources

# the kit's clock gate and the macros are shared by both steppings
d0_verify_models = $(wildcard $(PROJECT_DIR)/macros/fakeregfile_*.sv) $(PROJECT_DIR)/tests/cells/asap7_sequential.sv
d0_verify_bench = $(addprefix $(C1_DIR)/tb/,bench_pkg.sv pe_cluster.sv monza_rb_tb.sv)

# SOURCES FILE_LIST: the bench's list, c1's locked bench on the wrapper named monza_rb
define d0_verify_bench_list
	cat $(1)/d0.f $(1)/c1.f > $(2)
	printf '%s\n' $(d0_verify_models) $(1)/monza_rb_lockstep.sv $(PROJECT_DIR)/tests/d0/enable_share.sv $(d0_verify_bench) >> $(2)
endef

# FILE_LIST LOG_DIR: every run of c1's design description, from the project's root. A run
# passes with a clean exit, BENCH PASS and the wrapper's count with no output differing.
define d0_verify_bench_runs
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(d0_verify_design) \
		> $(2)/runs.txt
	set -e; while read -r arguments; do \
		log=$(2)/$$(echo $$arguments | tr ' +' '_\n' | tr -d '\n').log; \
		status=0; \
		cd $(PROJECT_DIR) && THREADS=$(D0_SIM_THREADS) $(SIM_RUN) monza_rb_tb $(1) $$log $$arguments || status=$$?; \
		if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log || grep -q 'BENCH FAIL\|^lockstep: .* differs' $$log \
			|| ! grep -q '^lockstep: monza_rb, [0-9]* outputs compared at [1-9][0-9]* edges, 0 differ$$' $$log; then \
			grep 'BENCH\|lockstep' $$log | head -20; \
			echo "d0 lockstep: $$arguments failed (simulator exit $$status), log in $$log"; \
			exit 1; \
		fi; \
		echo "d0 lockstep: $$arguments: $$(grep '^lockstep: monza_rb' $$log | cut -d' ' -f3-), $$(grep '^BENCH PASS' $$log)"; \
	done < $(2)/runs.txt
endef

d0-lockstep-bench: $(D0_LOCKSTEP)/sources/rb_slice_lockstep.sv $(d0_verify_bench) $(PROJECT_DIR)/tests/d0/enable_share.sv
	mkdir -p $(D0_LOCKSTEP)/bench $(D0_CHECKS)
	$(call d0_verify_bench_list,$(D0_LOCKSTEP)/sources,$(D0_LOCKSTEP)/bench/files.f)
	$(call d0_verify_bench_runs,$(D0_LOCKSTEP)/bench/files.f,$(D0_LOCKSTEP)/bench)
	python3 $(PROJECT_DIR)/scripts/d0_lockstep.py share $(D0_LOCKSTEP)/bench/test=workload.log --instance u_slice0 \
		-o $(D0_CHECKS)/enable_share.txt

# random stimulus on the slice: every input drawn each cycle, or kept to the handshakes,
# from x and from random two-state starts. A two-state start is drawn by instance path, so
# c1 records its outputs and d0 replays them, each under the same path.
D0_SLICE_SEEDS ?= 1 2 3 4
D0_SLICE_CYCLES ?= 50000
D0_SLICE_MODES ?= random handshake

# the fully random run breaks the input rules that the RTL's own assertions hold
d0_verify_mode_args = $(if $(filter random,$(1)),$(SIM_NO_ASSERTIONS))

# DIR BENCH_LOG NAME: a run's verdict from its exit and the lines of the bench and the wrapper
define d0_verify_slice_verdict
	if [ $$status -ne 0 ] || grep -q '^lockstep: .* differs\|^lockstep: the trace' $(1)/$(2) \
		|| ! grep -q '^lockstep: rb_slice, 9 outputs compared .*at [1-9][0-9]* edges, 0 differ$$' $(1)/$(2) \
		|| ! grep -q '^slice random: ' $(1)/$(2); then \
		grep 'lockstep\|slice random' $(1)/$(2) | head -20; \
		echo "d0 lockstep: slice $(3) failed (simulator exit $$status), log in $(1)/$(2)"; \
		exit 1; \
	fi; \
	echo "d0 lockstep: slice $(3): $$(grep '^slice random' $(1)/$(2) | cut -d' ' -f3-)"
endef

d0-lockstep-slice: $(D0_LOCKSTEP)/sources/rb_slice_lockstep.sv $(PROJECT_DIR)/tests/d0/slice_random_tb.sv
	mkdir -p $(D0_LOCKSTEP)/slice
	cat $(D0_LOCKSTEP)/sources/d0.f $(D0_LOCKSTEP)/sources/c1.f > $(D0_LOCKSTEP)/slice/files.f
	printf '%s\n' $(d0_verify_models) $(D0_LOCKSTEP)/sources/rb_slice_lockstep.sv \
		$(PROJECT_DIR)/tests/d0/slice_random_tb.sv >> $(D0_LOCKSTEP)/slice/files.f
	set -e; for prefix in c1 d0; do \
		cat $(D0_LOCKSTEP)/sources/$$prefix.f > $(D0_LOCKSTEP)/slice/trace_$$prefix.f; \
		printf '%s\n' $(d0_verify_models) $(D0_LOCKSTEP)/sources/rb_slice_trace_$$prefix.sv \
			$(PROJECT_DIR)/tests/d0/slice_random_tb.sv >> $(D0_LOCKSTEP)/slice/trace_$$prefix.f; \
	done
	set -e; cd $(D0_LOCKSTEP)/slice; for mode in $(D0_SLICE_MODES); do for seed in $(D0_SLICE_SEEDS); do \
		arguments="+mode=$$mode +seed=$$seed +cycles=$(D0_SLICE_CYCLES)"; \
		case $$mode in random) extra="$(call d0_verify_mode_args,random)";; *) extra="";; esac; \
		status=0; \
		THREADS=$(D0_SIM_THREADS) $(SIM_RUN) slice_random_tb files.f x_$${mode}_$$seed.log $$extra $$arguments || status=$$?; \
		$(call d0_verify_slice_verdict,.,x_$${mode}_$$seed.log,$$mode seed $$seed from x); \
		status=0; \
		THREADS=$(D0_SIM_THREADS) $(SIM_RUN) slice_random_tb trace_c1.f record_$${mode}_$$seed.log $$extra \
			$(call SIM_RANDOM_START,$$seed,rb_slice) $$arguments +record=trace_$${mode}_$$seed.txt || status=$$?; \
		if [ $$status -ne 0 ] || ! grep -q '^lockstep: rb_slice, 9 outputs recorded at [1-9]' record_$${mode}_$$seed.log; then \
			tail -20 record_$${mode}_$$seed.log; echo "d0 lockstep: c1's record of $$mode seed $$seed failed"; exit 1; \
		fi; \
		status=0; \
		THREADS=$(D0_SIM_THREADS) $(SIM_RUN) slice_random_tb trace_d0.f replay_$${mode}_$$seed.log $$extra \
			$(call SIM_RANDOM_START,$$seed,rb_slice) $$arguments +replay=trace_$${mode}_$$seed.txt || status=$$?; \
		$(call d0_verify_slice_verdict,.,replay_$${mode}_$$seed.log,$$mode seed $$seed from a two-state start); \
		rm -f trace_$${mode}_$$seed.txt; \
	done; done

d0-lockstep: d0-lockstep-bench d0-lockstep-slice
	cat $(D0_CHECKS)/enable_share.txt

# bad input: d0 with the issue register's gate blind to a close alone, which must part
# from c1 in the workload run, first on status_flags
D0_LOCKSTEP_BAD = $(D0_VERIFY)/lockstep_bad

d0-lockstep-bad: $(d0_verify_sources) $(d0_verify_bench) $(PROJECT_DIR)/tests/cases/d0_lockstep_bad/make_rtl.py | $(C1_DIR)/sources.done
	$(call d0_verify_need_rtl,$(D0_RTL))
	rm -rf $(D0_LOCKSTEP_BAD)
	python3 $(PROJECT_DIR)/tests/cases/d0_lockstep_bad/make_rtl.py $(D0_RTL) $(D0_LOCKSTEP_BAD)/rtl
	python3 $(PROJECT_DIR)/scripts/d0_lockstep.py sources $(d0_verify_design) $(D0_LOCKSTEP_BAD)/rtl $(D0_C1_RTL) \
		$(D0_LOCKSTEP_BAD)/sources
	$(call d0_verify_bench_list,$(D0_LOCKSTEP_BAD)/sources,$(D0_LOCKSTEP_BAD)/files.f)
	cd $(PROJECT_DIR) && ! THREADS=$(D0_SIM_THREADS) $(SIM_RUN) monza_rb_tb $(D0_LOCKSTEP_BAD)/files.f $(D0_LOCKSTEP_BAD)/workload.log +test=workload
	grep -q 'lockstep: status_flags differs at edge [0-9]* (t0 + [0-9]*): d0 ' $(D0_LOCKSTEP_BAD)/workload.log
	grep -q '^lockstep: monza_rb, 31 outputs compared at [0-9]* edges, [1-9][0-9]* differ$$' $(D0_LOCKSTEP_BAD)/workload.log
	@echo "d0 lockstep fails on the bad input: $$(grep -o 'lockstep: status_flags differs at .*' $(D0_LOCKSTEP_BAD)/workload.log)"

# proof of d0 against c1's synthesis register by register, with the registers of the list
# cut off both and their outputs driven by shared free inputs. d0's clock gates are read as
# the enables of their flip-flops.
D0_CONE = $(D0_VERIFY)/cone
D0_PROOF_THREADS ?= 4

.PHONY: d0-cone-slice d0-cone-top d0-cone-bad

# The netlists are taken as built (order-only), since d0's top netlist waits on the slice's
# layout, and the proofs run at every call.
d0-cone-slice: | $(D0_DIR)/rb_slice/synth.v $(C1_DIR)/rb_slice/synth.v
	$(call d0_verify_need_rtl,$(D0_RTL))
	rm -rf $(D0_CONE)/rb_slice
	python3 $(PROJECT_DIR)/scripts/d0_cone.py prepare $(C1_DIR)/rb_slice/synth.v $(D0_DIR)/rb_slice/synth.v \
		$(D0_CONE)/rb_slice --narrowed $(D0_NARROWED) > $(D0_CONE).rb_slice.log
	tail -1 $(D0_CONE).rb_slice.log
	THREADS=$(D0_PROOF_THREADS) $(CONE_GATED_RUN) $(D0_CONE)/rb_slice rb_slice

# the top holds no register of the list, so every one is paired; the slices are boxes
d0-cone-top: | $(D0_DIR)/monza_rb/synth.v $(C1_DIR)/monza_rb/synth.v $(C1_DIR)/rb_slice/rb_slice_ss.lib
	rm -rf $(D0_CONE)/monza_rb
	python3 $(PROJECT_DIR)/scripts/d0_cone.py prepare $(C1_DIR)/monza_rb/synth.v $(D0_DIR)/monza_rb/synth.v $(D0_CONE)/monza_rb
	THREADS=$(D0_PROOF_THREADS) $(CONE_GATED_RUN) $(D0_CONE)/monza_rb monza_rb $(C1_DIR)/rb_slice/rb_slice_ss.lib

# bad input: d0 with the bank's forward_older, which is not on the list, changed; its
# synthesis must fail the proof on that register of each bank and on no other
D0_CONE_BAD = $(D0_VERIFY)/cone_bad
d0_verify_slice_files = $(shell python3 -c 'import json, sys; print(" ".join(p.split("/")[-1] for p in json.load(open(sys.argv[1]))["files"]))' \
	$(PROJECT_DIR)/designs/rb_slice_d0.json)

d0-cone-bad: $(d0_verify_sources) | $(C1_DIR)/rb_slice/synth.v
	$(call d0_verify_need_rtl,$(D0_RTL))
	rm -rf $(D0_CONE_BAD)
	python3 $(PROJECT_DIR)/tests/cases/d0_cone_bad/make_rtl.py $(D0_RTL) $(D0_CONE_BAD)/rtl
	mkdir -p $(D0_CONE_BAD)/rb_slice
	cd $(PROJECT_DIR) && STEPPING=d0 THREADS=$(D0_PROOF_THREADS) $(SYNTH_RUN) rb_slice $(D0_CONE_BAD)/rb_slice \
		$(addprefix $(D0_CONE_BAD)/rtl/,$(d0_verify_slice_files)) > $(D0_CONE_BAD)/rb_slice/synth.log 2>&1 \
		|| (tail -20 $(D0_CONE_BAD)/rb_slice/synth.log; false)
	python3 $(PROJECT_DIR)/scripts/d0_cone.py prepare $(C1_DIR)/rb_slice/synth.v $(D0_CONE_BAD)/rb_slice/synth.v \
		$(D0_CONE_BAD)/cone --narrowed $(D0_NARROWED) > $(D0_CONE_BAD)/prepare.log
	status=0; THREADS=$(D0_PROOF_THREADS) $(CONE_GATED_RUN) $(D0_CONE_BAD)/cone rb_slice > $(D0_CONE_BAD)/cone.log 2>&1 \
		|| status=$$?; cat $(D0_CONE_BAD)/cone.log; test $$status -eq 1
	grep -q '^cone_diff: differs: g_bank\[[0-9]\]\.u_bank\.forward_older$$' $(D0_CONE_BAD)/cone.log
	test "$$(sed 's/\[[0-9]*\]/[*]/' $(D0_CONE_BAD)/cone/differs.txt | sort -u)" = 'g_bank[*].u_bank.forward_older'
	@echo "d0 cone fails on the bad input at $$(wc -l < $(D0_CONE_BAD)/cone/differs.txt) points: $$(tr '\n' ' ' < $(D0_CONE_BAD)/cone/differs.txt)"

# bounded proof, with the open formal tools since the equivalence checker has no bounded
# mode: each unit of the slice that holds listed registers, c1's and d0's copies from reset
# on the same free inputs, every output equal at every step (tests/d0/bounded.txt)
D0_BOUNDED = $(D0_VERIFY)/bounded
D0_BOUNDED_CYCLES ?= 32
d0_verify_bounded_inputs = $(D0_NARROWED) $(PROJECT_DIR)/tests/d0/bounded.txt $(PROJECT_DIR)/tests/d0/formal_models.sv \
	$(PROJECT_DIR)/scripts/d0_bounded.py

# SOURCES OUT: the proofs of every unit, one at a time
define d0_verify_bounded
	rm -rf $(2)
	python3 $(PROJECT_DIR)/scripts/d0_bounded.py write $(D0_NARROWED) $(1) $(PROJECT_DIR)/tests/d0/bounded.txt $(2) \
		--models $(PROJECT_DIR)/tests/d0/formal_models.sv --depth $(D0_BOUNDED_CYCLES)
	set -e; for unit in $(2)/*/; do \
		name=$$(basename $$unit); \
		(cd $$unit && sby -f $$name.sby > sby.log 2>&1) || true; \
		grep 'summary\|DONE' $$unit/sby.log | tail -3; \
	done
endef

.PHONY: d0-bounded
d0-bounded: $(D0_LOCKSTEP)/sources/rb_slice_lockstep.sv $(d0_verify_bounded_inputs)
	$(call d0_verify_bounded,$(D0_LOCKSTEP)/sources,$(D0_BOUNDED))
	python3 $(PROJECT_DIR)/scripts/d0_bounded.py verdict $(D0_BOUNDED)

# bad input: the lockstep's bad d0, whose issue gate misses a close alone, must fail the
# bank's bounded proof on one of its outputs
D0_BOUNDED_BAD = $(D0_VERIFY)/bounded_bad

.PHONY: d0-bounded-bad
d0-bounded-bad: $(d0_verify_sources) $(d0_verify_bounded_inputs) $(PROJECT_DIR)/tests/cases/d0_lockstep_bad/make_rtl.py \
		| $(C1_DIR)/sources.done
	$(call d0_verify_need_rtl,$(D0_RTL))
	rm -rf $(D0_BOUNDED_BAD)
	python3 $(PROJECT_DIR)/tests/cases/d0_lockstep_bad/make_rtl.py $(D0_RTL) $(D0_BOUNDED_BAD)/rtl
	python3 $(PROJECT_DIR)/scripts/d0_lockstep.py sources $(d0_verify_design) $(D0_BOUNDED_BAD)/rtl $(D0_C1_RTL) \
		$(D0_BOUNDED_BAD)/sources
	$(call d0_verify_bounded,$(D0_BOUNDED_BAD)/sources,$(D0_BOUNDED_BAD)/proofs)
	! python3 $(PROJECT_DIR)/scripts/d0_bounded.py verdict $(D0_BOUNDED_BAD)/proofs > $(D0_BOUNDED_BAD)/verdict.log 2>&1
	cat $(D0_BOUNDED_BAD)/verdict.log
	grep -q '^d0_bounded: rb_merge_bank: FAIL' $(D0_BOUNDED_BAD)/verdict.log
	grep -q '^d0_bounded: rb_ptr_fifo: PASS' $(D0_BOUNDED_BAD)/verdict.log
	line=$$(sed -n 's/.*failed assertion .*bounded_rb_merge_bank\.sv:\([0-9]*\)\..*/\1/p' $(D0_BOUNDED_BAD)/proofs/rb_merge_bank/sby.log | head -1); \
		test -n "$$line" && echo "d0 bounded fails on the bad input: $$(sed -n "$${line}p" $(D0_BOUNDED_BAD)/proofs/rb_merge_bank/bounded_rb_merge_bank.sv | sed 's/^ *//')"
