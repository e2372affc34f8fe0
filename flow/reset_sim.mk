ifndef staged_netlist
$(error flow/reset_sim.mk takes its staging and cell models from flow/scan_sim.mk, which must be included first)
endif

RESET_SIM_SLICE_NETLIST ?= $(BUILD_DIR)/rb_slice/6_final.v
RESET_SIM_TOP_NETLIST ?= $(BUILD_DIR)/monza_rb/6_final.v
RESET_SIM_DIR ?= $(BUILD_DIR)/reset_sim
RESET_SIM_HOLD ?= 8
RESET_SIM_CYCLES ?= 400
RESET_SIM_THREADS ?= 4
RESET_SIM_ARGS ?=

reset_sim_sources = $(scan_cell_models) $(PROJECT_DIR)/tests/reset_x_tb.sv

.PHONY: reset-x-slice reset-x-top reset-x-bad

# reset run and verdict: DIR BENCH LOG OUTPUTS, with an ok line from every output
define reset_x_run
cd $(1) && THREADS=$(RESET_SIM_THREADS) $(SIM_RUN) $(2) files.f $(3) \
	+hold=$(RESET_SIM_HOLD) +cycles=$(RESET_SIM_CYCLES) $(RESET_SIM_ARGS); \
	status=$$?; \
	grep '^reset x' $(1)/$(3); \
	if [ $$status -ne 0 ] || [ $$(grep -c '^reset x: .* ok$$' $(1)/$(3)) -ne $(4) ] \
		|| ! grep -q '^reset x passed on $(4) outputs' $(1)/$(3); then \
		grep -v '^reset x' $(1)/$(3) | tail -20; \
		echo "reset x failed (simulator exit $$status), log in $(1)/$(3)"; \
		exit 1; \
	fi
endef

# slice
$(eval $(call staged_netlist,$(RESET_SIM_DIR)/slice/slice.v,$(RESET_SIM_SLICE_NETLIST)))

$(RESET_SIM_DIR)/slice/files.f: $(RESET_SIM_DIR)/slice/slice.v.path
	printf '%s\n' $(reset_sim_sources) $(RESET_SIM_DIR)/slice/slice.v > $@

reset-x-slice: $(RESET_SIM_DIR)/slice/slice.v $(RESET_SIM_DIR)/slice/files.f $(reset_sim_sources)
	$(call reset_x_run,$(RESET_SIM_DIR)/slice,reset_x_slice_tb,reset.log,8)

# top, with every slice instance taken from the slice's netlist
$(eval $(call staged_netlist,$(RESET_SIM_DIR)/top/top.v,$(RESET_SIM_TOP_NETLIST)))
$(eval $(call staged_netlist,$(RESET_SIM_DIR)/top/slice.v,$(RESET_SIM_SLICE_NETLIST)))

$(RESET_SIM_DIR)/top/files.f: $(RESET_SIM_DIR)/top/top.v.path $(RESET_SIM_DIR)/top/slice.v.path
	printf '%s\n' $(reset_sim_sources) $(RESET_SIM_DIR)/top/slice.v $(RESET_SIM_DIR)/top/top.v > $@

reset-x-top: $(RESET_SIM_DIR)/top/top.v $(RESET_SIM_DIR)/top/slice.v $(RESET_SIM_DIR)/top/files.f $(reset_sim_sources)
	$(call reset_x_run,$(RESET_SIM_DIR)/top,reset_x_top_tb,reset.log,30)

# the named flop takes its own QN as D, so no reset value can reach it. The copy fails
# unless exactly one flop of that name is found.
drop_reset = perl -0777 -pe 'BEGIN { $$flop = quotemeta shift } \
	$$count = s{(?<=\s)(\\?$$flop\s*\(.*?\);)}{my $$cell = $$1; my ($$qn) = $$cell =~ /\.QN\(([^)]*)\)/; \
		$$cell =~ s/\.D\([^)]*\)/.D($$qn)/; $$cell}gse; \
	die "$$count flops named $$flop\n" unless $$count == 1'

# bad inputs, each of which must fail on the one output that the lost reset reaches
# (status_stray of the slice, status_flags[3] of the top)
reset_sim_bad = $(RESET_SIM_DIR)/bad

reset-x-bad: $(RESET_SIM_DIR)/slice/slice.v $(RESET_SIM_DIR)/top/top.v $(RESET_SIM_DIR)/top/slice.v $(reset_sim_sources)
	mkdir -p $(reset_sim_bad)/slice $(reset_sim_bad)/top
	$(drop_reset) 'status_stray$$_DFF_P_' $(RESET_SIM_DIR)/slice/slice.v > $(reset_sim_bad)/slice/slice.v
	printf '%s\n' $(reset_sim_sources) $(reset_sim_bad)/slice/slice.v > $(reset_sim_bad)/slice/files.f
	! ( $(call reset_x_run,$(reset_sim_bad)/slice,reset_x_slice_tb,reset.log,8) )
	grep -q '^reset x: status_stray: .* FAIL$$' $(reset_sim_bad)/slice/reset.log
	test $$(grep -c 'FAIL$$' $(reset_sim_bad)/slice/reset.log) -eq 1
	$(drop_reset) 'u_ingress.flags_q[3]$$_DFF_P_' $(RESET_SIM_DIR)/top/top.v > $(reset_sim_bad)/top/top.v
	printf '%s\n' $(reset_sim_sources) $(RESET_SIM_DIR)/top/slice.v $(reset_sim_bad)/top/top.v > $(reset_sim_bad)/top/files.f
	! ( $(call reset_x_run,$(reset_sim_bad)/top,reset_x_top_tb,reset.log,30) )
	grep -q '^reset x: status_flags: .* FAIL$$' $(reset_sim_bad)/top/reset.log
	test $$(grep -c 'FAIL$$' $(reset_sim_bad)/top/reset.log) -eq 1
	@echo "reset x fails on both bad inputs"
