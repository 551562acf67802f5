# The bench against an SRAM clock gate that opens late; target sim-gate-fault

GATING_DIR := $(BUILD)/gating

# tests/gating/gate_late.patch on a copy of rtl/: the gate of beam 0's output memory takes the
# chip enable one cycle late, so each access gets its clock edge a cycle after its cycle, when
# the chip enable is usually off again. Writes are lost and reads are left unknown.
GATE_LATE_DIR := $(GATING_DIR)/gate_late

$(GATE_LATE_DIR)/obj/Vfde_tb: $(RTL) $(MODELS) $(BENCH) tests/gating/gate_late.patch
	rm -rf $(GATE_LATE_DIR)
	mkdir -p $(GATE_LATE_DIR)
	cp -r rtl $(GATE_LATE_DIR)/
	patch -s -p1 -d $(GATE_LATE_DIR) < tests/gating/gate_late.patch
	$(call sim_build,$(GATE_LATE_DIR),$(patsubst rtl/%,$(GATE_LATE_DIR)/rtl/%,$(RTL)))

# The workload must fail on that copy
sim-gate-fault: $(GATE_LATE_DIR)/obj/Vfde_tb
	@start=$$(date +%s.%N); \
	if $(call sim_one,$(GATE_LATE_DIR),+test=workload,$(GATE_LATE_DIR)/workload.log); then \
	  echo "FAIL fault gate_late: the workload passed"; exit 1; \
	fi; \
	printf 'gate_late caught in %.1f s: %s\n' $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }') \
	  "$$(grep -m1 -E 'Error' $(GATE_LATE_DIR)/workload.log)"

.PHONY: sim-gate-fault
