PROJECT_DIR ?= $(abspath .)
BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
SIM_RUN ?= $(PROJECT_DIR)/tools/simulate.sh

SCAN_SIM_NETLIST ?= $(BUILD_DIR)/rb_slice/6_final.v
SCAN_SIM_ORDER ?= $(BUILD_DIR)/rb_slice/scan_chains.txt
SCAN_SIM_DIR ?= $(BUILD_DIR)/scan_sim
SCAN_SIM_BITS ?= 64
SCAN_SIM_SEED ?= 1
SCAN_SIM_THREADS ?= 4
SCAN_SIM_ARGS ?=

SCAN_SIM_TOP_NETLIST ?= $(BUILD_DIR)/monza_rb/6_final.v
SCAN_SIM_SLICE_NETLIST ?= $(BUILD_DIR)/rb_slice/6_final.v
SCAN_SIM_TOP_ORDER ?= $(BUILD_DIR)/monza_rb/scan_chains.txt
SCAN_SIM_SLICE_ORDER ?= $(BUILD_DIR)/rb_slice/scan_chains.txt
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

# scan shift run and verdict: DIR BENCH CHAIN_ARGS LOG CHAINS. The bench's own verdict
# counts only with an ok line from every chain and a clean exit.
define scan_run
cd $(1) && THREADS=$(SCAN_SIM_THREADS) $(SIM_RUN) $(2) files.f $(4) \
	--seed $(SCAN_SIM_SEED) +bits=$(SCAN_SIM_BITS) $(SCAN_SIM_ARGS) -f $(3); \
	status=$$?; \
	grep '^scan chain' $(1)/$(4); \
	if [ $$status -ne 0 ] || [ $$(grep -c '^scan chain [0-9]*: .* ok$$' $(1)/$(4)) -ne $(5) ] \
		|| ! grep -q '^scan shift passed on $(5) chains' $(1)/$(4); then \
		grep -v '^scan chain' $(1)/$(4) | tail -20; \
		echo "scan shift failed (simulator exit $$status), log in $(1)/$(4)"; \
		exit 1; \
	fi
endef

# scan shift of the slice
$(eval $(call staged_netlist,$(SCAN_SIM_DIR)/netlist.v,$(SCAN_SIM_NETLIST)))

$(SCAN_SIM_DIR)/chains.f: $(SCAN_SIM_DIR)/netlist.v $(SCAN_SIM_ORDER) $(PROJECT_DIR)/scripts/scan_chains.py
	python3 $(PROJECT_DIR)/scripts/scan_chains.py $< --chains 4 --order $(SCAN_SIM_ORDER) \
		--plusargs $@.part --list $(SCAN_SIM_DIR)/chains.txt
	mv $@.part $@

$(SCAN_SIM_DIR)/files.f: $(SCAN_SIM_DIR)/netlist.v.path
	printf '%s\n' $(scan_sim_sources) $(SCAN_SIM_DIR)/netlist.v > $@

scan-sim-slice: $(SCAN_SIM_DIR)/netlist.v $(SCAN_SIM_DIR)/chains.f $(SCAN_SIM_DIR)/files.f $(scan_sim_sources)
	$(call scan_run,$(SCAN_SIM_DIR),scan_shift_tb,chains.f,shift.log,4)

# scan shift of the top. Chain 4n + j runs through chain j of u_slice<n> alone, and
# chains 32 to 35 through the top's own flip-flops.
scan_sim_slices = $(foreach n,0 1 2 3 4 5 6 7,u_slice$(n))

$(eval $(call staged_netlist,$(SCAN_SIM_TOP_DIR)/top.v,$(SCAN_SIM_TOP_NETLIST)))
$(eval $(call staged_netlist,$(SCAN_SIM_TOP_DIR)/slice.v,$(SCAN_SIM_SLICE_NETLIST)))

$(SCAN_SIM_TOP_DIR)/chains.f: $(SCAN_SIM_TOP_DIR)/top.v $(SCAN_SIM_TOP_DIR)/slice.v $(SCAN_SIM_TOP_ORDER) \
		$(SCAN_SIM_SLICE_ORDER) $(PROJECT_DIR)/scripts/scan_chains.py
	python3 $(PROJECT_DIR)/scripts/scan_chains.py $(SCAN_SIM_TOP_DIR)/top.v --chains 36 --order $(SCAN_SIM_TOP_ORDER) \
		--block $(SCAN_SIM_TOP_DIR)/slice.v --block-order $(SCAN_SIM_SLICE_ORDER) --instances $(scan_sim_slices) \
		--plusargs $@.part --list $(SCAN_SIM_TOP_DIR)/chains.txt
	mv $@.part $@

$(SCAN_SIM_TOP_DIR)/files.f: $(SCAN_SIM_TOP_DIR)/top.v.path $(SCAN_SIM_TOP_DIR)/slice.v.path
	printf '%s\n' $(scan_sim_top_sources) $(SCAN_SIM_TOP_DIR)/slice.v $(SCAN_SIM_TOP_DIR)/top.v > $@

scan-sim-top: $(SCAN_SIM_TOP_DIR)/top.v $(SCAN_SIM_TOP_DIR)/slice.v $(SCAN_SIM_TOP_DIR)/chains.f \
		$(SCAN_SIM_TOP_DIR)/files.f $(scan_sim_top_sources)
	$(call scan_run,$(SCAN_SIM_TOP_DIR),scan_shift_top_tb,chains.f,shift.log,36)

# bad inputs, each of which must fail on the broken chain alone: the top's chain 34
# declared one flop short, and a copy of the top with u_slice4's scan_in[1] tied low,
# which is chain 17
scan_sim_top_bad = $(SCAN_SIM_TOP_DIR)/bad

scan-sim-top-bad: $(SCAN_SIM_TOP_DIR)/top.v $(SCAN_SIM_TOP_DIR)/slice.v $(SCAN_SIM_TOP_DIR)/chains.f \
		$(SCAN_SIM_TOP_DIR)/files.f $(scan_sim_top_sources)
	mkdir -p $(scan_sim_top_bad)/short $(scan_sim_top_bad)/link
	perl -pe 's/^\+length34=(\d+)$$/"+length34=" . ($$1 - 1)/e' $(SCAN_SIM_TOP_DIR)/chains.f > $(scan_sim_top_bad)/short/chains.f
	! cmp -s $(SCAN_SIM_TOP_DIR)/chains.f $(scan_sim_top_bad)/short/chains.f
	cp $(SCAN_SIM_TOP_DIR)/files.f $(scan_sim_top_bad)/short/files.f
	! ( $(call scan_run,$(scan_sim_top_bad)/short,scan_shift_top_tb,chains.f,shift.log,36) )
	grep -q '^scan chain 34: length [0-9]* .* FAIL$$' $(scan_sim_top_bad)/short/shift.log
	test $$(grep -c '^scan chain .* FAIL$$' $(scan_sim_top_bad)/short/shift.log) -eq 1
	perl -0777 -pe '$$count = s/(\bu_slice4\s*\(.*?\.scan_in\(\{?(?:[^,)]+,\s*){2})([^,)}]+)/$${1}1'"'"'b0/s; \
		die "no scan_in[1] link into u_slice4\n" unless $$count == 1' \
		$(SCAN_SIM_TOP_DIR)/top.v > $(scan_sim_top_bad)/link/top.v
	sed 's|$(SCAN_SIM_TOP_DIR)/top.v$$|$(scan_sim_top_bad)/link/top.v|' $(SCAN_SIM_TOP_DIR)/files.f > $(scan_sim_top_bad)/link/files.f
	! ( $(call scan_run,$(scan_sim_top_bad)/link,scan_shift_top_tb,$(SCAN_SIM_TOP_DIR)/chains.f,shift.log,36) )
	grep -q '^scan chain 17: .* FAIL$$' $(scan_sim_top_bad)/link/shift.log
	test $$(grep -c '^scan chain .* FAIL$$' $(scan_sim_top_bad)/link/shift.log) -eq 1
	@echo "scan shift of the top fails on both bad inputs"
