# SRAM chip-enable duty on the workload, counted by probes bound into the SRAM wrappers;
# target sram-duty

DUTY_DIR := $(BUILD)/duty
DUTY_PROBE := tests/duty/sram_duty_pkg.sv tests/duty/sram_duty.sv tests/duty/sram_duty_init.sv \
  tests/duty/sram_duty_bind.sv

$(DUTY_DIR)/obj/Vfde_tb: $(RTL) $(MODELS) $(BENCH) $(DUTY_PROBE)
	$(call sim_build,$(DUTY_DIR),$(RTL) $(DUTY_PROBE))

# The workload as the power runs of both grades run it, with the grade's clock in GHz and the
# block's power at TT on the workload in release 2.0.1, in mW
DUTY_RUNS := 1g0:+period_ns=1.0,+hclk_period_ns=2.0:1.0:245.8 1g1:+period_ns=0.909,+hclk_period_ns=2.0:1.1:269.2

sram-duty: $(DUTY_DIR)/obj/Vfde_tb tests/duty/duty_table.py
	@status=0; \
	for run in $(DUTY_RUNS); do \
	  IFS=: read -r grade clocks clock_ghz block_mw <<< "$$run"; \
	  args="+test=workload $${clocks//,/ }"; \
	  if $(call sim_one,$(DUTY_DIR),$$args,$(DUTY_DIR)/workload_$$grade.log) && \
	    python3 tests/duty/duty_table.py $(DUTY_DIR)/workload_$$grade.log $$clock_ghz $$block_mw > $(DUTY_DIR)/sram_duty_$$grade.txt; then \
	    echo "pass $$args: $(DUTY_DIR)/sram_duty_$$grade.txt"; \
	  else \
	    echo "FAIL $$args: $(DUTY_DIR)/workload_$$grade.log"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: sram-duty
