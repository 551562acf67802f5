# SRAM read data taken only in the cycle after its access, in four states; targets sim-xread and
# sim-xread-fault

XREAD_DIR := $(BUILD)/xread
XREAD_BENCH := $(BENCH) tests/xread/xread_vectors.sv tests/xread/xread_monitor.sv

# A copy of rtl/ in DIR/rtl with each SRAM clocked from clk in every cycle, as before the clock
# gates, so that the memory view makes the read data unknown after each cycle without access.
# Every wrapper must have had its macro on the gated clock. $(call xread_rtl,DIR)
xread_rtl = rm -rf $(1)/rtl && mkdir -p $(1) && cp -r rtl $(1)/ && \
  for wrapper in $(1)/rtl/fde_sram_*.sv; do \
    grep -q -E '\.clk[[:space:]]*\(ram_clk\)' $$wrapper || { echo "$$wrapper: no macro on ram_clk"; exit 1; }; \
    sed -i -E 's/(\.clk[[:space:]]*\()ram_clk\)/\1clk)/' $$wrapper; \
  done

# One run of the bench on the copy in DIR into LOG. The four-state simulator lets the bench go on
# to BENCH PASS after an $error, so a run passes only when it also exits 0.
# $(call xread_one,DIR,ARGS,LOG)
xread_one = { $(call sim_run,fde_tb,$(patsubst rtl/%,$(1)/rtl/%,$(RTL)) $(MODELS) $(XREAD_BENCH),$(2) +period_ns=1) \
  > $(3) 2>&1 && grep -qx 'BENCH PASS' $(3) && ! grep -q 'BENCH FAIL' $(3); }

# Reads and outputs that the monitor checked in LOG, as one line
xread_summary = awk '/^xread: .* reads taken/ { macros++; taken += $$3; idle += $$6; unknown += $$12 } \
  /^xread: .* valid output samples/ { outputs = $$3; bad = $$7 } \
  END { printf "%d macros, %d reads taken, %d after a cycle without access, %d unknown; %d valid outputs, %d unknown\n", \
  macros, taken, idle, unknown, outputs, bad }' $(1)

# design.json's runs and the workload at both grades' clocks, as make sim runs them
sim-xread:
	@$(call xread_rtl,$(XREAD_DIR))
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(XREAD_DIR)/runs.txt
	@for clocks in $(SIM_RATIO_RUNS); do echo "+test=workload $${clocks//,/ }"; done >> $(XREAD_DIR)/runs.txt
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =/.' ',=__'); \
	  log=$(XREAD_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  if $(call xread_one,$(XREAD_DIR),$$args,$$log); then result=pass; else result=FAIL; status=1; fi; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	  printf '%s %s in %.1f s: %s\n' $$result "$$args" $$seconds "$$($(call xread_summary,$$log))"; \
	  [ $$result = pass ] || grep -m3 -E '^(ERROR|FATAL)' $$log; \
	done < $(XREAD_DIR)/runs.txt; \
	grep -h '^xread: .* reads taken' $(XREAD_DIR)/*.log | awk '{ macros[$$2] += $$3 } \
	  END { for (m in macros) { total++; if (macros[m] > 0) read++ } \
	  printf "macros with reads checked: %d of %d\n", read, total }'; \
	exit $$status

# Each patch of tests/xread/faults, applied to the copy, must fail the workload:
# - tap64_late.patch: the accumulator of tap 64 takes its read data one cycle late, after a
#   cycle without access. Behind the gate that data has stayed, so the gated RTL with this patch
#   passes the bench; here it is unknown, and so are the weights of the next update.
XREAD_FAULTS := $(basename $(notdir $(wildcard tests/xread/faults/*.patch)))

sim-xread-fault:
	@status=0; \
	for fault in $(XREAD_FAULTS); do \
	  dir=$(XREAD_DIR)/faults/$$fault; \
	  $(call xread_rtl,$$dir); \
	  patch -s -p1 -d $$dir < tests/xread/faults/$$fault.patch || exit 1; \
	  start=$$(date +%s.%N); \
	  if $(call xread_one,$$dir,+test=workload,$$dir/workload.log); then \
	    echo "FAIL fault $$fault: the workload passed"; status=1; \
	  else \
	    printf '%s caught in %.1f s: %s\n' $$fault $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }') \
	      "$$(grep -m1 -E '^(ERROR|FATAL)' $$dir/workload.log)"; \
	    grep -m1 'tb/fde_tb_sink.sv' $$dir/workload.log; \
	  fi; \
	done; \
	exit $$status

.PHONY: sim-xread sim-xread-fault
