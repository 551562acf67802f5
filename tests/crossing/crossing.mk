# Register crossing of the AHB-Lite slave at both speed grades' clock ratios; targets crossing
# and crossing-faults

BUILD ?= build
CROSSING_DIR := $(BUILD)/crossing
CROSSING_FAULTS := $(CROSSING_DIR)/faults

# clk periods in ps, against hclk at 2.0 ns
CROSSING_CLOCKS := 909 1000
CROSSING_SEEDS := 1 2 3

CROSSING_UNITS := fde_pkg fde_top fde_ahb fde_handshake fde_regs fde_frame fde_framer fde_capture \
  fde_refdelay fde_error fde_err_energy fde_reset_sync fde_sync fde_sram_256x64 fde_clock_gate fde_revision
CROSSING_BENCH := tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv model/cells/TIEHIx1_ASAP7_75t_R.sv \
  model/cells/TIELOx1_ASAP7_75t_R.sv tests/crossing/beam_standin.sv \
  tests/crossing/adapt_standin.sv tests/crossing/crossing_tb.sv
crossing_files = $(foreach u,$(CROSSING_UNITS),$(1)/$(u).sv) $(CROSSING_BENCH)

# One run, true only with its PASS line: $(call crossing_run,RTL_DIR,LOG,CLK_PS,SEED)
crossing_run = { timeout 300 $(call sim_run,crossing_tb,$(call crossing_files,$(1)),+clk_ps=$(3) +seed=$(4)) \
  > $(2) 2>&1 && grep -q '^PASS crossing' $(2) && ! grep -q '^FAIL' $(2); }

crossing:
	@mkdir -p $(CROSSING_DIR)
	@status=0; \
	for clk in $(CROSSING_CLOCKS); do \
	  for seed in $(CROSSING_SEEDS); do \
	    log=$(CROSSING_DIR)/clk$${clk}_seed$${seed}.log; \
	    if $(call crossing_run,rtl,$$log,$$clk,$$seed); then \
	      grep -h '^PASS' $$log; \
	    else \
	      status=1; \
	      grep -h -m1 '^FAIL' $$log || echo "FAIL crossing clk $$clk ps seed $$seed: no verdict in $$log"; \
	    fi; \
	  done; \
	done; \
	exit $$status

# The run must fail on each patch of tests/crossing/faults, applied to a copy of rtl/
crossing-faults:
	@status=0; \
	for patch in tests/crossing/faults/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  dir=$(CROSSING_FAULTS)/$$name; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  cp -r rtl $$dir/; \
	  if ! patch -s -p1 -d $$dir < $$patch; then \
	    echo "FAIL fault $$name: the patch does not apply"; \
	    status=1; \
	    continue; \
	  fi; \
	  caught=""; \
	  for clk in $(CROSSING_CLOCKS); do \
	    log=$$dir/clk$$clk.log; \
	    if ! $(call crossing_run,$$dir/rtl,$$log,$$clk,1); then \
	      caught=$$(grep -h -m1 '^FAIL crossing' $$log); \
	      [ -n "$$caught" ] && break; \
	    fi; \
	  done; \
	  if [ -n "$$caught" ]; then \
	    echo "$$name caught: $$caught"; \
	  else \
	    echo "FAIL fault $$name: the crossing run passed or gave no verdict"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: crossing crossing-faults
