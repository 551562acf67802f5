# Release 1.1: the top with the error-energy readout, made by a functional ECO on the routed
# database of release 1.0.1. rtl/, tb/, model/ and the flow stay as they were, so that the
# start rebuilds exactly. The change is eco/rtl.patch and eco/bench.patch, applied to a copy;
# eco/cones.py finds the cones that it changes and eco/top_eco.tcl brings them into the start.
# Targets: eco-src, eco-synth, fde_top-eco (to GDS).

ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_COPY := rtl tb model design.json
ECO_INPUTS := $(sort $(shell find $(ECO_COPY) -type f))
START := $(BUILD)/fde_top
TOP_LIBS := $(foreach p,$(PARTITIONS),$(VIEWS)/$(p)/$(p).lib)

# The slow-corner cells that synthesis maps to, the SRAMs and the partitions' views, for the
# cones' functions and pin directions
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS := $(foreach vt,LVT RVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(ECO_LIB_DIR)/asap7sc7p5t_$(group))) \
  $(foreach ram,fakeram7_64x28 fakeram7_128x64 fakeram7_256x34 fakeram_256x128 fakeram_256x64,$(ECO_LIB_DIR)/$(ram).lib) \
  $(TOP_LIBS)

.PHONY: eco-src eco-synth fde_top-eco

# Sources of 1.1: a copy with the patches applied, the testbench vectors written by the changed
# model, and the copy's design description with every path from the project's root, as
# sign-off reads it
$(ECO)/src.stamp: $(ECO_INPUTS) $(ECO_PATCHES) FORCE
	$(call stamp,eco sources)

$(ECO)/design.json: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	rm -rf $(ECO_SRC)/tb/vectors
	cd $(ECO_SRC) && python3 model/scenarios.py > ../vectors.log
	python3 eco/design_paths.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

eco-src: $(ECO)/design.json

# Synthesis of the changed RTL, as the start's top was synthesized
$(ECO)/synth.stamp: $(ECO)/src.stamp constraints/fde_top.sdc tools/synth.tcl tools/tools.mk $(TOP_VIEWS) FORCE
	$(call stamp,$(call synth_run,fde_top,$(ECO)/synth,$(TOP_LIBS),$(ECO_SRC)/rtl))

$(ECO)/synth/fde_top.v: $(ECO)/synth.stamp $(ECO)/design.json
	@mkdir -p $(@D)
	$(call synth_run,fde_top,$(@D),$(TOP_LIBS),$(ECO_SRC)/rtl) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp constraints/fde_top.sdc $(@D)/fde_top.sdc

eco-synth: $(ECO)/synth/fde_top.v

# Changed cones, against the start's own synthesized netlist
$(ECO)/cones.tcl: $(ECO)/synth/fde_top.v $(START)/synth/fde_top.v eco/cones.py
	python3 eco/cones.py --old $(START)/synth/fde_top.v --new $(ECO)/synth/fde_top.v \
	  $(addprefix --lib ,$(ECO_LIBS)) --out $@ --report $(ECO)/cones.txt

# The ECO stage on the routed start, then the flow's final stage and the GDS
$(ECO)/eco.stamp: $(START)/final.odb $(ECO)/cones.tcl eco/top_eco.tcl \
    $(START)/synth/fde_top.sdc $(FLOW_SCRIPTS) flow/fde_top.tcl $(TOP_VIEWS) FORCE
	$(call stamp,eco fde_top)

$(ECO)/eco.odb: $(ECO)/eco.stamp
	@mkdir -p $(ECO)/logs
	LEVEL=fde_top IN=$(START)/final.odb OUT=$@ SDC=$(START)/synth/fde_top.sdc BLOCK_VIEWS=$(VIEWS) \
	  FLOW_DIR=flow CONES=$(ECO)/cones.tcl START_CHAINS=$(START)/reports/scan_chains.txt \
	  $(call pnr_run,eco/top_eco.tcl,$(ECO)/logs/eco.log) > /dev/null

$(ECO)/final.stamp: $(ECO)/eco.odb $(START)/synth/fde_top.sdc $(FLOW_SCRIPTS) flow/fde_top.tcl $(TOP_VIEWS) FORCE
	$(call stamp,final fde_top-eco)

$(ECO)/final.odb: $(ECO)/final.stamp
	LEVEL=fde_top IN=$(ECO)/eco.odb OUT=$@ SDC=$(START)/synth/fde_top.sdc BLOCK_VIEWS=$(VIEWS) \
	  $(call pnr_run,flow/final.tcl,$(ECO)/logs/final.log) > /dev/null

$(ECO)/gds.stamp: $(ECO)/final.odb flow/gds.py $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds) FORCE
	$(call stamp,gds fde_top-eco)

$(ECO)/final.gds: $(ECO)/gds.stamp
	$(call GDS_MERGE,$(ECO)/final.def,$@,$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)) > $(ECO)/logs/gds.log 2>&1

fde_top-eco: $(ECO)/final.gds

# The release's layouts side by side, one folder a level, for the checks that read them all
$(RELEASE)/levels.stamp: eco/eco.mk
	@mkdir -p $(RELEASE)/signoff
	ln -sfn ../fde_beam $(RELEASE)/fde_beam
	ln -sfn ../fde_adapt $(RELEASE)/fde_adapt
	ln -sfn ../fde_top-eco $(RELEASE)/fde_top
	ln -sfn ../../signoff/fde_beam $(RELEASE)/signoff/fde_beam
	ln -sfn ../../signoff/fde_adapt $(RELEASE)/signoff/fde_adapt
	ln -sfn ../../signoff/fde_top-eco $(RELEASE)/signoff/fde_top
	ln -sfn ../flat $(RELEASE)/flat
	touch $@

# The frozen table of the top's sign-off lists the start cells that the ECO removed. It is
# committed, written by eco-frozen, and eco-frozen-check fails where the ECO now removes others.
FROZEN_TABLE := signoff/fde_top-eco.frozen.toml
frozen_table = python3 eco/frozen.py $(ECO)/reports/eco.eco.rpt build/fde_top/final.def

eco-frozen: $(ECO)/eco.odb
	$(frozen_table) > $(FROZEN_TABLE)

eco-frozen-check: $(ECO)/eco.odb
	@if $(frozen_table) | diff -q - $(FROZEN_TABLE) > /dev/null; then \
	  echo "PASS frozen table: $(FROZEN_TABLE) lists the cells that the ECO removes"; \
	else \
	  echo "FAIL frozen table: $(FROZEN_TABLE) differs from the ECO's report, run make eco-frozen"; exit 1; \
	fi

.PHONY: eco-frozen eco-frozen-check

# The table check must fail on a committed table that has lost one of the removed cells
eco-frozen-check-fault: $(ECO)/eco.odb
	@mkdir -p $(ECO)/fault
	@sed '0,/^  "/{/^  "/d}' $(FROZEN_TABLE) > $(ECO)/fault/frozen.toml
	@if $(MAKE) --no-print-directory $(addprefix -o ,$(ECO)/eco.odb) eco-frozen-check FROZEN_TABLE=$(ECO)/fault/frozen.toml \
	    > $(ECO)/fault/check.log 2>&1; then \
	  echo "FAIL fault dropped cell: the check passed"; exit 1; \
	else \
	  echo "fault dropped cell caught: $$(grep -m1 '^FAIL' $(ECO)/fault/check.log)"; \
	fi

.PHONY: eco-frozen-check-fault

# The floorplan and scan rules on the release's top as routed, which has the new chain
check-floorplan-fde_top-eco: $(ECO)/final.odb
	LEVEL=fde_top IN=$< $(call pnr_run,checks/floorplan.tcl,$(ECO)/logs/check_floorplan.log) \
	  | grep -v -E '^(read |generated-by)'

.PHONY: check-floorplan-fde_top-eco

# The 1.1 testbench on the 1.1 RTL in Verilator, run by run, as make sim runs the start's
ECO_DESIGN_FILES = $$(python3 -c 'import json; d = json.load(open("$(ECO)/design.json")); \
  print(" ".join(d["files"]))') $(ECO_SRC)/tb/models/*.sv \
  $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["bench"]["files"]))')

eco-sim: $(ECO)/design.json
	@mkdir -p $(ECO)/sim
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --Mdir $(ECO)/sim/obj --top-module fde_tb \
	  $(ECO_DESIGN_FILES) > $(ECO)/sim/build.log
	status=0; \
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO)/design.json"))["bench"]["plusargs"]))' > $(ECO)/sim/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | cut -d' ' -f1-3 | tr -d '+' | tr ' =/' ',=_'); \
	  $(ECO)/sim/obj/Vfde_tb $$args +period_ns=1 > "$(ECO)/sim/$$name.log" 2>&1; \
	  if grep -qx 'BENCH PASS' "$(ECO)/sim/$$name.log" && ! grep -q 'BENCH FAIL' "$(ECO)/sim/$$name.log"; then \
	    echo "pass $${args%% +vectors=*}"; else echo "FAIL $${args%% +vectors=*}"; status=1; fi; \
	done < $(ECO)/sim/runs.txt; \
	exit $$status

.PHONY: eco-sim
