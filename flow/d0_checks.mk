clock_gates = python3 $(PROJECT_DIR)/scripts/clock_gates.py
reset_gate_watch = $(PROJECT_DIR)/tests/reset_x_gates.sv

# The reset run also watches every clock gate's enable and the gated flip-flops with a
# reset value, by default in d0's and e0's folders alone, so that the other steppings' logs
# stay as they were. RESET_SIM_GATES = 1 turns it on for any netlist.
RESET_SIM_GATES ?= $(if $(filter d0 e0 f0,$(STEPPING)),1,0)

ifeq ($(RESET_SIM_GATES),1)
$(RESET_SIM_DIR)/slice/gates.sv: $(RESET_SIM_DIR)/slice/slice.v $(PROJECT_DIR)/scripts/clock_gates.py
	$(clock_gates) reset-watch $< --bench reset_x_slice_tb --output $@.part
	mv $@.part $@

$(RESET_SIM_DIR)/top/gates.sv: $(RESET_SIM_DIR)/top/top.v $(RESET_SIM_DIR)/top/slice.v $(PROJECT_DIR)/scripts/clock_gates.py
	$(clock_gates) reset-watch $< --block $(RESET_SIM_DIR)/top/slice.v --bench reset_x_top_tb --output $@.part
	mv $@.part $@

$(RESET_SIM_DIR)/slice/files.f: $(RESET_SIM_DIR)/slice/gates.sv
$(RESET_SIM_DIR)/slice/files.f: reset_sim_sources += $(reset_gate_watch) $(RESET_SIM_DIR)/slice/gates.sv
$(RESET_SIM_DIR)/top/files.f: $(RESET_SIM_DIR)/top/gates.sv
$(RESET_SIM_DIR)/top/files.f: reset_sim_sources += $(reset_gate_watch) $(RESET_SIM_DIR)/top/gates.sv
reset-x-slice reset-x-top: $(reset_gate_watch)
endif

# gate verdicts of d0's two reset runs
.PHONY: d0-reset-x-gates
d0-reset-x-gates: d0-reset-x-slice d0-reset-x-top
	set -e; for run in slice top; do \
		log=$(D0_DIR)/reset_sim/$$run/reset.log; \
		grep '^reset x gates' $$log; \
		grep -q '^reset x gates passed on ' $$log || { echo "reset x gates: no verdict in $$log"; exit 1; }; \
	done

# Bad inputs of the gate watch, each a copy of the slice's netlist: GATE_BAD_ENABLE with its
# ENA on a flip-flop that no reset reaches, and GATE_BAD_FLOP, which has a reset value,
# moved behind GATE_BAD_CLOSED, which stays shut through reset. The netlist as it is must
# pass first.
GATE_BAD_ENABLE ?= g_bank[0].u_bank.u_issue_gate.u_icg
GATE_BAD_CLOSED ?= u_fifo.g_side[5].u_gate.u_icg
GATE_BAD_FLOP ?= g_bank[0].u_bank.close_held[0]$$_DFF_P_
reset_gate_bad = $(RESET_SIM_DIR)/gate_bad

.PHONY: reset-x-gate-bad
reset-x-gate-bad: $(RESET_SIM_DIR)/slice/slice.v $(reset_sim_sources) $(reset_gate_watch) $(PROJECT_DIR)/scripts/clock_gates.py
	mkdir -p $(reset_gate_bad)/good $(reset_gate_bad)/enable $(reset_gate_bad)/clock
	cp $< $(reset_gate_bad)/good/slice.v
	$(clock_gates) break $< --gate '$(GATE_BAD_ENABLE)' --fault enable --output $(reset_gate_bad)/enable/slice.v
	$(clock_gates) break $< --gate '$(GATE_BAD_CLOSED)' --fault clock --flop '$(GATE_BAD_FLOP)' \
		--output $(reset_gate_bad)/clock/slice.v
	set -e; for copy in good enable clock; do \
		$(clock_gates) reset-watch $(reset_gate_bad)/$$copy/slice.v --bench reset_x_slice_tb \
			--output $(reset_gate_bad)/$$copy/gates.sv; \
		printf '%s\n' $(reset_sim_sources) $(reset_gate_watch) $(reset_gate_bad)/$$copy/gates.sv \
			$(reset_gate_bad)/$$copy/slice.v > $(reset_gate_bad)/$$copy/files.f; \
	done
	$(call reset_x_run,$(reset_gate_bad)/good,reset_x_slice_tb,reset.log,8)
	grep -q '^reset x gates passed on ' $(reset_gate_bad)/good/reset.log
	! ( $(call reset_x_run,$(reset_gate_bad)/enable,reset_x_slice_tb,reset.log,8) )
	grep -F 'reset x gates: enable of $(GATE_BAD_ENABLE) unknown in ' $(reset_gate_bad)/enable/reset.log | grep -q 'FAIL$$'
	grep -q '^reset x gates: .*, 1 unknown after reset$$' $(reset_gate_bad)/enable/reset.log
	! ( $(call reset_x_run,$(reset_gate_bad)/clock,reset_x_slice_tb,reset.log,8) )
	grep -qF 'reset x gates: $(GATE_BAD_FLOP) behind $(GATE_BAD_CLOSED) took its reset value at no clean edge of the gated clock FAIL' \
		$(reset_gate_bad)/clock/reset.log
	@echo "reset x gates passes on the netlist and fails on both bad copies"

# a copy of the slice with GATE_BAD_SHIFT's SE tied low, which must fail on the chains
# through its flip-flops and on no other, where the netlist as it is passes
GATE_BAD_SHIFT ?= u_fifo.g_side[5].u_gate.u_icg
scan_gate_bad = $(SCAN_SIM_DIR)/gate_bad

.PHONY: scan-sim-gate-bad
scan-sim-gate-bad: $(SCAN_SIM_DIR)/netlist.v $(SCAN_SIM_DIR)/chains.f $(SCAN_SIM_DIR)/files.f $(scan_sim_sources) \
		$(PROJECT_DIR)/scripts/clock_gates.py
	mkdir -p $(scan_gate_bad)/good
	cp $(SCAN_SIM_DIR)/files.f $(scan_gate_bad)/good/files.f
	$(call scan_run,$(scan_gate_bad)/good,scan_shift_tb,$(SCAN_SIM_DIR)/chains.f,shift.log,4)
	$(clock_gates) break $< --gate '$(GATE_BAD_SHIFT)' --fault scan-enable --output $(scan_gate_bad)/netlist.v \
		--list $(SCAN_SIM_DIR)/chains.txt --expect $(scan_gate_bad)/expected.txt
	sed 's|$(SCAN_SIM_DIR)/netlist.v$$|$(scan_gate_bad)/netlist.v|' $(SCAN_SIM_DIR)/files.f > $(scan_gate_bad)/files.f
	! cmp -s $(SCAN_SIM_DIR)/files.f $(scan_gate_bad)/files.f
	! ( $(call scan_run,$(scan_gate_bad),scan_shift_tb,$(SCAN_SIM_DIR)/chains.f,shift.log,4) )
	grep '^scan chain [0-9]*: .* FAIL$$' $(scan_gate_bad)/shift.log | cut -d: -f1 | diff $(scan_gate_bad)/expected.txt -
	grep -q "scan shift failed on $$(wc -l < $(scan_gate_bad)/expected.txt) of 4 chains" $(scan_gate_bad)/shift.log
	@echo "scan shift passes on the netlist and fails on the chains through $(GATE_BAD_SHIFT) alone"

# the gated flip-flops on each chain of both levels' last shift runs, and every gate's SE
.PHONY: scan-sim-gates
scan-sim-gates: $(SCAN_SIM_DIR)/chains.f $(SCAN_SIM_TOP_DIR)/chains.f
	set -e; for run in $(SCAN_SIM_DIR):netlist.v:4 $(SCAN_SIM_TOP_DIR):top.v:36; do \
		dir=$${run%%:*}; count=$${run##*:}; netlist=$${run#*:}; netlist=$$dir/$${netlist%:*}; \
		test $$dir/shift.log -nt $$netlist || { echo "scan gates: no shift run newer than $$netlist"; exit 1; }; \
		grep -q "^scan shift passed on $$count chains" $$dir/shift.log \
			|| { echo "scan gates: $$dir/shift.log did not pass"; exit 1; }; \
	done
	$(clock_gates) chains $(SCAN_SIM_DIR)/netlist.v --list $(SCAN_SIM_DIR)/chains.txt --at-least 1
	$(clock_gates) chains $(SCAN_SIM_TOP_DIR)/top.v --block $(SCAN_SIM_TOP_DIR)/slice.v \
		--list $(SCAN_SIM_TOP_DIR)/chains.txt --at-least 1

# every clock gate model opens on SE, and a copy whose SE is left out must fail
clock_gate_model = $(BUILD_DIR)/checks/clock_gate_model
clock_gate_sources = $(PROJECT_DIR)/tests/cells/asap7_sequential.sv $(PROJECT_DIR)/tests/clock_gate_tb.sv

.PHONY: clock-gate-model
clock-gate-model: $(clock_gate_sources)
	mkdir -p $(clock_gate_model)/bad
	printf '%s\n' $(clock_gate_sources) > $(clock_gate_model)/files.f
	cd $(clock_gate_model) && THREADS=1 $(SIM_RUN) clock_gate_tb files.f model.log || { cat model.log; exit 1; }
	grep '^clock gate model' $(clock_gate_model)/model.log | tail -1
	grep -q '^clock gate model passed on 30 cells$$' $(clock_gate_model)/model.log
	sed 's/enable <= ENA | SE;/enable <= ENA;/' $< > $(clock_gate_model)/bad/cells.sv
	! cmp -s $< $(clock_gate_model)/bad/cells.sv
	printf '%s\n' $(clock_gate_model)/bad/cells.sv $(PROJECT_DIR)/tests/clock_gate_tb.sv > $(clock_gate_model)/bad/files.f
	! ( cd $(clock_gate_model)/bad && THREADS=1 $(SIM_RUN) clock_gate_tb files.f model.log )
	grep -q '^clock gate model: ICGx1_ASAP7_75t_L: SE high, ENA low gives 0, not 1$$' $(clock_gate_model)/bad/model.log
	grep -q '^clock gate model: ICGx1_ASAP7_75t_L: .* FAIL$$' $(clock_gate_model)/bad/model.log

# d0's own, on its routed netlists
.PHONY: d0-scan-sim-gates d0-reset-x-gate-bad d0-scan-sim-gate-bad d0-gate-checks
d0-scan-sim-gates: d0-scan-sim-slice d0-scan-sim-top
	$(d0) scan-sim-gates

d0-reset-x-gate-bad: d0-final-slice
	$(d0) reset-x-gate-bad

d0-scan-sim-gate-bad: d0-final-slice
	$(d0) scan-sim-gate-bad

d0-gate-checks: d0-reset-x-gates d0-scan-sim-gates d0-reset-x-gate-bad d0-scan-sim-gate-bad clock-gate-model

# the same bad inputs on a stand-in of the slice with one gate, for CI, which has no layout
gate_bad_case = $(PROJECT_DIR)/tests/cases/d0_gate_bad
gate_bad_build = $(BUILD_DIR)/checks/d0_gate_bad

.PHONY: d0-gate-bad-cases
d0-gate-bad-cases:
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
		RESET_SIM_DIR=$(gate_bad_build)/reset_sim RESET_SIM_SLICE_NETLIST=$(gate_bad_case)/rb_slice.v \
		SCAN_SIM_DIR=$(gate_bad_build)/scan_sim SCAN_SIM_NETLIST=$(gate_bad_case)/rb_slice.v \
		SCAN_SIM_ORDER=$(gate_bad_case)/scan_chains.txt GATE_BAD_ENABLE='u_fifo.g_side[0].u_gate.u_icg' \
		GATE_BAD_CLOSED='u_fifo.g_side[0].u_gate.u_icg' GATE_BAD_FLOP='u_fifo.held_q$$$$_DFF_P_' \
		GATE_BAD_SHIFT='u_fifo.g_side[0].u_gate.u_icg' reset-x-gate-bad scan-sim-gate-bad
