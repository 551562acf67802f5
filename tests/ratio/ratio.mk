# The top-level bench at both speed grades' clock ratios; targets sim-ratio and sim-ratio-faults

RATIO_DIR := $(BUILD)/ratio

# The workload at each grade's clocks (SIM_RATIO_RUNS), on the RTL
sim-ratio: $(BUILD)/sim/obj/Vfde_tb
	@mkdir -p $(RATIO_DIR)
	@status=0; \
	for clocks in $(SIM_RATIO_RUNS); do \
	  args="+test=workload $${clocks//,/ }"; \
	  log=$(RATIO_DIR)/workload_$${clocks//[,+=]/_}.log; \
	  if $(call sim_one,$(BUILD)/sim,$$args,$$log); then \
	    echo "pass $$args: $$(grep -h '^timed register writes' $$log)"; \
	  else \
	    echo "FAIL $$args: $$(grep -h -m1 -E 'Error|BENCH FAIL' $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each case must fail, with the message given:
# - clock ratios that the bench refuses: hclk at 2.5 clk periods (outside the specification's
#   2.0 to 2.2), and clk at 0.909 ns with hclk at twice that, whose edges meet on the 1 ps grid
# - tests/crossing/faults/request_one_stage.patch on a copy of rtl/, caught by the workload at
#   clk 0.909 ns (an access with five wait states); at 1.0 ns this fault passes the workload
# - tests/ratio/faults/no_edge_refusal.patch on a copy of the bench, which takes the ratio whose
#   edges meet: the bench's own watch on the two clocks' edges then fails the run
# - tests/ratio/faults/reset_length.patch, which never waits the extra hclk period before a
#   release: with hclk at 1.99 ns (40 ns is not a whole number of its periods) the reset run's
#   rst_n comes out shorter than 40 ns, and the bench's guard fails it
# - tests/ratio/faults/edge_margin.patch, which asks for 60% of a clk period clear of every
#   edge, which no time has: the bench's guard fails the run at the first reset
# - the step run at clk 0.909 ns: its vectors were written for hclk at two clk periods, and its
#   back-to-back table writes fall behind the cycles that the vectors allow
RATIO_FAULT_RTL := $(RATIO_DIR)/faults/request_one_stage

$(RATIO_FAULT_RTL)/obj/Vfde_tb: $(RTL) $(MODELS) $(BENCH) tests/crossing/faults/request_one_stage.patch
	rm -rf $(RATIO_FAULT_RTL)
	mkdir -p $(RATIO_FAULT_RTL)
	cp -r rtl $(RATIO_FAULT_RTL)/
	patch -s -p1 -d $(RATIO_FAULT_RTL) < tests/crossing/faults/request_one_stage.patch
	$(call sim_build,$(RATIO_FAULT_RTL),$(patsubst rtl/%,$(RATIO_FAULT_RTL)/rtl/%,$(RTL)))

# A copy of the bench for each patch of tests/ratio/faults, built into RATIO_DIR/faults/NAME
RATIO_BENCH_FAULTS := $(basename $(notdir $(wildcard tests/ratio/faults/*.patch)))
ratio_bench_fault = $(RATIO_DIR)/faults/$(1)/obj/Vfde_tb

define ratio_bench_fault_rule
$(call ratio_bench_fault,$(1)): $(RTL) $(MODELS) $(BENCH) tests/ratio/faults/$(1).patch
	rm -rf $(RATIO_DIR)/faults/$(1)
	mkdir -p $(RATIO_DIR)/faults/$(1)
	cp -r tb $(RATIO_DIR)/faults/$(1)/
	patch -s -p1 -d $(RATIO_DIR)/faults/$(1) < tests/ratio/faults/$(1).patch
	$$(call sim_build,$(RATIO_DIR)/faults/$(1),$(RTL),$(patsubst tb/%,$(RATIO_DIR)/faults/$(1)/tb/%,$(BENCH)))
endef
$(foreach f,$(RATIO_BENCH_FAULTS),$(eval $(call ratio_bench_fault_rule,$(f))))

ratio_fault = \
  if $(call sim_one,$(1),$(2),$(RATIO_DIR)/faults/$(3).log); then \
    echo "FAIL fault $(3): the run passed"; status=1; \
  elif grep -q -E '$(4)' $(RATIO_DIR)/faults/$(3).log; then \
    echo "$(3) caught: $$(grep -h -m1 -E '$(4)' $(RATIO_DIR)/faults/$(3).log)"; \
  else \
    echo "FAIL fault $(3): the run failed without the expected message"; status=1; \
  fi

sim-ratio-faults: $(BUILD)/sim/obj/Vfde_tb $(RATIO_FAULT_RTL)/obj/Vfde_tb \
  $(foreach f,$(RATIO_BENCH_FAULTS),$(call ratio_bench_fault,$(f)))
	@mkdir -p $(RATIO_DIR)/faults
	@status=0; \
	$(call ratio_fault,$(BUILD)/sim,+test=workload +period_ns=0.8 +hclk_period_ns=2.0,ratio_2.5,hclk at 2.000 ns is 2.5000 clk periods); \
	$(call ratio_fault,$(BUILD)/sim,+test=workload +period_ns=0.909,edges_meet,would share edges); \
	$(call ratio_fault,$(RATIO_DIR)/faults/no_edge_refusal,+test=workload +period_ns=0.909,edges_watched,clk and hclk share an edge); \
	$(call ratio_fault,$(RATIO_DIR)/faults/reset_length,+test=reset +period_ns=0.96 +hclk_period_ns=1.99,reset_short,shorter than 40.0 ns); \
	$(call ratio_fault,$(RATIO_DIR)/faults/edge_margin,+test=workload +period_ns=0.909 +hclk_period_ns=2.0,edges_never_clear,no time clear of the edges); \
	$(call ratio_fault,$(RATIO_FAULT_RTL),+test=workload +period_ns=0.909 +hclk_period_ns=2.0,request_one_stage,after 5 wait cycles); \
	$(call ratio_fault,$(BUILD)/sim,+test=step +period_ns=0.909 +hclk_period_ns=2.0,step_write_lag,later than the 76 cycles); \
	exit $$status

# Every run of design.json at the 1.1 GHz grade's clocks. It fails today on step and energy,
# whose vectors were written for hclk at two clk periods (tb/README.rst), so it is not in CI.
sim-ratio-probe: $(BUILD)/sim/obj/Vfde_tb
	@mkdir -p $(RATIO_DIR)/probe
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | cut -d' ' -f1-3 | tr -d '+' | tr ' =/' ',=_'); \
	  log=$(RATIO_DIR)/probe/$$name.log; \
	  if $(call sim_one,$(BUILD)/sim,$$args +period_ns=0.909 +hclk_period_ns=2.0,$$log); then \
	    echo "pass $$args"; \
	  else \
	    echo "FAIL $$args: $$(grep -h -m1 -E 'Error|BENCH FAIL' $$log | cut -c1-200)"; status=1; \
	  fi; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	exit $$status

.PHONY: sim-ratio sim-ratio-faults sim-ratio-probe
