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

SCAN_SIM_TOP_NETLIST ?= $(BUILD_DIR)/monza_rb/6_final.v
SCAN_SIM_SLICE_NETLIST ?= $(BUILD_DIR)/rb_slice/6_final.v
SCAN_SIM_TOP_DIR ?= $(BUILD_DIR)/scan_sim_top

# the kit models its combinational cells in RVT only; the sequential ones are the project's
scan_cell_models = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) \
	$(PROJECT_DIR)/tests/cells/asap7_sequential.sv \
	$(wildcard $(PROJECT_DIR)/macros/fakeregfile_*.sv)
scan_sim_sources = $(scan_cell_models) $(PROJECT_DIR)/tests/scan_shift_tb.sv
scan_sim_top_sources = $(scan_cell_models) $(PROJECT_DIR)/tests/scan_shift_top_tb.sv

.PHONY: scan-sim-slice scan-sim-top scan-sim-top-bad FORCE

# netlist staging: STAGED SOURCE. The copy is remade when the source's path changes, not
# only its time. The LVT and SLVT combinational cells take the RVT models, which behave
# alike.
define staged_netlist
$(1).path: FORCE
	mkdir -p $$(@D)
	echo $$(abspath $(2)) | cmp -s - $$@ || echo $$(abspath $(2)) > $$@

$(1): $(2) $(1).path
	perl -pe 's/^(\s*)(?!SDF|DFF|ICG)(\w+)_ASAP7_75t_(?:L|SL)(?=\s)/$$$$1$$$$2_ASAP7_75t_R/' $$< > $$@.part
	mv $$@.part $$@
endef

# scan shift of the slice
$(eval $(call staged_netlist,$(SCAN_SIM_DIR)/netlist.v,$(SCAN_SIM_NETLIST)))

$(SCAN_SIM_DIR)/chains.f: $(SCAN_SIM_DIR)/netlist.v $(PROJECT_DIR)/scripts/scan_chains.py
	python3 $(PROJECT_DIR)/scripts/scan_chains.py $< --plusargs $@.part --list $(SCAN_SIM_DIR)/chains.txt
	mv $@.part $@

$(SCAN_SIM_DIR)/files.f: $(SCAN_SIM_DIR)/netlist.v.path
	printf '%s\n' $(scan_sim_sources) $(SCAN_SIM_DIR)/netlist.v > $@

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

# scan shift of the top, through the slices' chains
$(eval $(call staged_netlist,$(SCAN_SIM_TOP_DIR)/top.v,$(SCAN_SIM_TOP_NETLIST)))
$(eval $(call staged_netlist,$(SCAN_SIM_TOP_DIR)/slice.v,$(SCAN_SIM_SLICE_NETLIST)))

$(SCAN_SIM_TOP_DIR)/chains.f: $(SCAN_SIM_TOP_DIR)/top.v $(SCAN_SIM_TOP_DIR)/slice.v $(PROJECT_DIR)/scripts/scan_chains.py
	python3 $(PROJECT_DIR)/scripts/scan_chains.py $(SCAN_SIM_TOP_DIR)/top.v --block $(SCAN_SIM_TOP_DIR)/slice.v \
		--plusargs $@.part --list $(SCAN_SIM_TOP_DIR)/chains.txt
	mv $@.part $@

$(SCAN_SIM_TOP_DIR)/files.f: $(SCAN_SIM_TOP_DIR)/top.v.path $(SCAN_SIM_TOP_DIR)/slice.v.path
	printf '%s\n' $(scan_sim_top_sources) $(SCAN_SIM_TOP_DIR)/slice.v $(SCAN_SIM_TOP_DIR)/top.v > $@

# scan shift run and verdict: DIR CHAIN_ARGS LOG
define scan_top_run
cd $(1) && THREADS=$(SCAN_SIM_THREADS) $(SIM_RUN) scan_shift_top_tb files.f $(3) \
	--seed $(SCAN_SIM_SEED) +bits=$(SCAN_SIM_BITS) $(SCAN_SIM_ARGS) -f $(2); \
	status=$$?; \
	grep '^scan chain' $(1)/$(3); \
	if [ $$status -ne 0 ] || [ $$(grep -c '^scan chain [0-3]: .* ok$$' $(1)/$(3)) -ne 4 ] \
		|| ! grep -q '^scan shift passed on 4 chains' $(1)/$(3); then \
		grep -v '^scan chain' $(1)/$(3) | tail -20; \
		echo "scan shift failed (simulator exit $$status), log in $(1)/$(3)"; \
		exit 1; \
	fi
endef

scan-sim-top: $(SCAN_SIM_TOP_DIR)/top.v $(SCAN_SIM_TOP_DIR)/slice.v $(SCAN_SIM_TOP_DIR)/chains.f \
		$(SCAN_SIM_TOP_DIR)/files.f $(scan_sim_top_sources)
	$(call scan_top_run,$(SCAN_SIM_TOP_DIR),chains.f,shift.log)

# bad inputs, each of which must fail: chain 2 declared one flop short, and a copy of the
# top in which the link from u_slice3 into u_slice4 on chain 1 is tied low
scan_sim_top_bad = $(SCAN_SIM_TOP_DIR)/bad

scan-sim-top-bad: $(SCAN_SIM_TOP_DIR)/top.v $(SCAN_SIM_TOP_DIR)/slice.v $(SCAN_SIM_TOP_DIR)/chains.f \
		$(SCAN_SIM_TOP_DIR)/files.f $(scan_sim_top_sources)
	mkdir -p $(scan_sim_top_bad)/short $(scan_sim_top_bad)/link
	perl -pe 's/^\+length2=(\d+)$$/"+length2=" . ($$1 - 1)/e' $(SCAN_SIM_TOP_DIR)/chains.f > $(scan_sim_top_bad)/short/chains.f
	! cmp -s $(SCAN_SIM_TOP_DIR)/chains.f $(scan_sim_top_bad)/short/chains.f
	cp $(SCAN_SIM_TOP_DIR)/files.f $(scan_sim_top_bad)/short/files.f
	! ( $(call scan_top_run,$(scan_sim_top_bad)/short,chains.f,shift.log) )
	grep -q '^scan chain 2: length [0-9]* .* FAIL$$' $(scan_sim_top_bad)/short/shift.log
	perl -0777 -pe '$$count = s/(\bu_slice4\s*\(.*?\.scan_in\(\{?(?:[^,)]+,\s*){2})([^,)}]+)/$${1}1'"'"'b0/s; \
		die "no scan_in[1] link into u_slice4\n" unless $$count == 1' \
		$(SCAN_SIM_TOP_DIR)/top.v > $(scan_sim_top_bad)/link/top.v
	sed 's|$(SCAN_SIM_TOP_DIR)/top.v$$|$(scan_sim_top_bad)/link/top.v|' $(SCAN_SIM_TOP_DIR)/files.f > $(scan_sim_top_bad)/link/files.f
	! ( $(call scan_top_run,$(scan_sim_top_bad)/link,$(SCAN_SIM_TOP_DIR)/chains.f,shift.log) )
	grep -q '^scan chain 1: .* FAIL$$' $(scan_sim_top_bad)/link/shift.log
	@echo "scan shift of the top fails on both bad inputs"
