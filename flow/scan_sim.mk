PROJECT_DIR ?= $(abspath .)
BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
SIM_RUN ?= $(PROJECT_DIR)/tools/simulate.sh

SCAN_SIM_NETLIST ?= $(BUILD_DIR)/rb_slice/6_final.v
SCAN_SIM_DIR ?= $(BUILD_DIR)/scan_sim
SCAN_SIM_BITS ?= 64
SCAN_SIM_SEED ?= 1
SCAN_SIM_THREADS ?= 4
SCAN_SIM_ARGS ?=

# the kit models its combinational cells in RVT only; the sequential ones are the project's
scan_cell_models = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
scan_sim_sources = $(PROJECT_DIR)/tests/cells/asap7_sequential.sv \
	$(wildcard $(PROJECT_DIR)/macros/fakeregfile_*.sv) \
	$(PROJECT_DIR)/tests/scan_shift_tb.sv

.PHONY: scan-sim-slice FORCE

# restage when the netlist's path changes, not only its time
$(SCAN_SIM_DIR)/netlist.path: FORCE
	mkdir -p $(SCAN_SIM_DIR)
	echo $(abspath $(SCAN_SIM_NETLIST)) | cmp -s - $@ || echo $(abspath $(SCAN_SIM_NETLIST)) > $@

# the LVT and SLVT combinational cells take the RVT models, which behave alike
$(SCAN_SIM_DIR)/netlist.v: $(SCAN_SIM_NETLIST) $(SCAN_SIM_DIR)/netlist.path
	perl -pe 's/^(\s*)(?!SDF|DFF|ICG)(\w+)_ASAP7_75t_(?:L|SL)(?=\s)/$$1$$2_ASAP7_75t_R/' $< > $@.part
	mv $@.part $@

$(SCAN_SIM_DIR)/chains.f: $(SCAN_SIM_NETLIST) $(SCAN_SIM_DIR)/netlist.path $(PROJECT_DIR)/scripts/scan_chains.py
	python3 $(PROJECT_DIR)/scripts/scan_chains.py $< --plusargs $@.part --list $(SCAN_SIM_DIR)/chains.txt
	mv $@.part $@

$(SCAN_SIM_DIR)/files.f: $(SCAN_SIM_DIR)/netlist.path
	printf '%s\n' $(scan_cell_models) $(scan_sim_sources) $(SCAN_SIM_DIR)/netlist.v > $@

# the bench's own verdict counts only with four chain lines and a clean exit
scan-sim-slice: $(SCAN_SIM_DIR)/netlist.v $(SCAN_SIM_DIR)/chains.f $(SCAN_SIM_DIR)/files.f $(scan_sim_sources)
	cd $(SCAN_SIM_DIR) && THREADS=$(SCAN_SIM_THREADS) $(SIM_RUN) scan_shift_tb files.f shift.log \
		--seed $(SCAN_SIM_SEED) +bits=$(SCAN_SIM_BITS) $(SCAN_SIM_ARGS) -f chains.f; \
		status=$$?; \
		grep '^scan chain' $(SCAN_SIM_DIR)/shift.log; \
		if [ $$status -ne 0 ] || [ $$(grep -c '^scan chain [0-3]: .* ok$$' $(SCAN_SIM_DIR)/shift.log) -ne 4 ] \
			|| ! grep -q '^scan shift passed on 4 chains' $(SCAN_SIM_DIR)/shift.log; then \
			grep -v '^scan chain' $(SCAN_SIM_DIR)/shift.log | tail -20; \
			echo "scan shift failed (simulator exit $$status), log in $(SCAN_SIM_DIR)/shift.log"; \
			exit 1; \
		fi
