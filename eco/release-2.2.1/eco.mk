# Release 2.2.1, a metal-only ECO of the routed top of release 2.2: the patched copy and its
# synthesis, the base check, the ECO stage, its sign-off at both grades and the project's checks
# on the ECO top with the partitions. Targets are eco, base-check, base-check-fault, base-list,
# eco-signoff, eco-equiv-2.2, eco-endpoints, eco-checks, eco-spares-fault, eco-handoff, eco-masks,
# eco-drop-in, eco-pictures and drop-in-list.

ECO := eco/release-2.2.1
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_TOP := $(ECO_BUILD)/fde_top
ECO_PATCHES := $(ECO)/rtl.patch $(ECO)/model.patch $(ECO)/bench.patch
ECO_CONFIGS := $(foreach g,$(GRADES),fde_top$(call grade_suffix,$(g)))
ECO_REPORT := $(ECO_TOP)/reports/final.eco.rpt

# The patched copy of RTL, model and bench, the vectors that the patched model writes into
# it (about 9 s; a patch of them would be 1.6 MB), and a design file that names it. The
# workload's vectors, whose activity gives the power, must stay release 2.2's.
$(ECO_SRC)/design.json: design.json $(RTL) $(BENCH) $(wildcard model/*.py) $(ECO_PATCHES) $(ECO)/design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/scenarios.py > $(ECO_BUILD)/scenarios.log
	diff -r tb/vectors/workload $(ECO_SRC)/tb/vectors/workload
	python3 $(ECO)/design.py design.json $(ECO_SRC) > $@

eco-src: $(ECO_SRC)/design.json

# The patched RTL synthesized as the release's top was: the reference of the equivalence proof
ECO_SYNTH_SDC := $(call grade_sdc,fde_top,$(LAYOUT_GRADE))
ECO_SYNTH_LIBS := $(foreach p,$(PARTITIONS),$(VIEWS)/$(p)/$(p).lib)

$(ECO_BUILD)/synth.stamp: $(RTL) $(ECO)/rtl.patch $(ECO_SYNTH_SDC) tools/synth.tcl tools/tools.mk $(TOP_VIEWS) FORCE
	$(call stamp,$(call synth_run,fde_top,$(ECO_BUILD)/synth,$(ECO_SYNTH_LIBS),$(ECO_SRC)/rtl,$(ECO_SYNTH_SDC)))

$(ECO_BUILD)/synth/fde_top.v: $(ECO_BUILD)/synth.stamp | $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	$(call synth_run,fde_top,$(@D),$(ECO_SYNTH_LIBS),$(ECO_SRC)/rtl,$(ECO_SYNTH_SDC)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# The rebuilt layouts of release 2.2 against the committed digests of the release's own
BASE_LIST := $(ECO)/base-2.2.txt
BASE_FILES := $(foreach l,$(LEVELS),$(BUILD)/$(l)/final.def $(BUILD)/$(l)/final.gds)

base-check: $(BASE_FILES)
	python3 checks/layout_digest.py check $(BASE_LIST) $(BUILD)

base-check-fault: $(BASE_FILES)
	tests/faults/base_check.sh $(BASE_LIST) $(BUILD) $(BUILD)/faults/base_check

# The list itself, from a clean build of release 2.2 named by BASE_LABEL
BASE_LABEL := the clean build of release 2.2 (28532cb, tag v2.2)

base-list: $(BASE_FILES)
	python3 checks/layout_digest.py write --label '$(BASE_LABEL)' $(BUILD) $(LEVELS) > $(BASE_LIST)

# The ECO stage on the routed top, once the base check has passed, and its GDS. The chain list
# is the release's, since no flop joins or leaves a chain.
$(ECO_BUILD)/fde_top.stamp: $(BUILD)/fde_top/final.odb $(BUILD)/fde_top/synth/fde_top.sdc flow/eco_metal.tcl \
  flow/common.tcl flow/clock_report.tcl flow/fde_top.tcl $(ECO)/fde_top.tcl $(TOP_VIEWS) FORCE
	$(call stamp,eco fde_top)

$(ECO_TOP)/final.odb: $(ECO_BUILD)/fde_top.stamp $(BASE_FILES)
	python3 checks/layout_digest.py check $(BASE_LIST) $(BUILD)
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	LEVEL=fde_top IN=$(BUILD)/fde_top/final.odb OUT=$@ SDC=$(BUILD)/fde_top/synth/fde_top.sdc BLOCK_VIEWS=$(VIEWS) \
	  EDITS=$(ECO)/fde_top.tcl $(call pnr_run,flow/eco_metal.tcl,$(ECO_TOP)/logs/eco_metal.log) > /dev/null
	cp $(BUILD)/fde_top/reports/scan_chains.txt $(ECO_TOP)/reports/

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb flow/gds.py $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)
	$(call GDS_MERGE,$(ECO_TOP)/final.def,$@,$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)) > $(ECO_TOP)/logs/gds.log 2>&1

eco: $(ECO_TOP)/final.gds $(ECO_BUILD)/synth/fde_top.v $(ECO_SRC)/design.json

# Sign-off of the ECO top at each grade, and the proof against release 2.2's netlist, which
# must differ exactly at the registers that the change feeds
ECO_SIGNOFF_JOBS := 6

eco-signoff: eco
	status=0; \
	for config in $(ECO_CONFIGS); do \
	  signoff run $(ECO)/$$config.toml --out $(ECO_BUILD)/signoff/$$config -j $(ECO_SIGNOFF_JOBS) \
	    > $(ECO_BUILD)/signoff-$$config.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for config in $(ECO_CONFIGS); do tail -1 $(ECO_BUILD)/signoff-$$config.log; done; \
	exit $$status

eco-equiv-2.2: eco
	-signoff run $(ECO)/fde_top.toml --only equiv -D synth=$(BUILD)/fde_top/synth/fde_top.v \
	  --out $(ECO_BUILD)/signoff/fde_top_against_2.2 > $(ECO_BUILD)/equiv_against_2.2.log 2>&1
	python3 $(ECO)/equiv_points.py $(ECO)/equiv-2.2-differences.txt $(ECO_BUILD)/signoff/fde_top_against_2.2
	grep -v 'sticky' $(ECO)/equiv-2.2-differences.txt > $(ECO_BUILD)/equiv-2.2-fault.txt
	if python3 $(ECO)/equiv_points.py $(ECO_BUILD)/equiv-2.2-fault.txt $(ECO_BUILD)/signoff/fde_top_against_2.2 \
	    > $(ECO_BUILD)/equiv-2.2-fault.log; then \
	  echo "FAIL fault: the list without u_regs.sticky[15] passed"; exit 1; \
	else \
	  echo "fault caught: $$(head -1 $(ECO_BUILD)/equiv-2.2-fault.log)"; \
	fi

# Slack at the registers that the ECO feeds, before and after, at each grade
eco-endpoints: eco $(foreach g,$(GRADES),$(call grade_sdc,fde_top,$(g)))
	@mkdir -p $(ECO_BUILD)/endpoints
	@for grade in $(GRADES); do \
	  for top in 2.2:$(BUILD)/fde_top 2.2.1:$(ECO_TOP); do \
	    out=$(ECO_BUILD)/endpoints/$${top%%:*}_$$grade; \
	    LEVEL=fde_top IN=$${top#*:}/final.odb OUT=$$out/endpoints.odb SDC=$(call grade_sdc,fde_top,$$grade) \
	      BLOCK_VIEWS=$(VIEWS) $(call pnr_run,$(ECO)/endpoints.tcl,$$out.log) > /dev/null || exit 1; \
	    grep '^endpoint' $$out.log | sed "s/^/$${top%%:*} $$grade /"; \
	  done; \
	done

# The project's checks on the ECO top with the partitions, as make signoff runs them on a
# release, each reading the ECO top in place of release 2.2's
ECO_CHECK_VARIABLES := TOP_DIR=$(ECO_TOP) TOP_SIGNOFF=$(ECO_BUILD)/signoff RELEASE=$(ECO_BUILD)/release \
  HANDOFF=$(ECO_BUILD)/handoff FLAT=$(ECO_BUILD)/flat SCAN_DIR=$(ECO_BUILD)/scan XRESET_DIR=$(ECO_BUILD)/xreset \
  XRESET_SOURCE=$(ECO_SRC)/rtl POWER_VIEWS_DIR=$(ECO_BUILD)/power-views SPARES_USED_fde_top=$(ECO_REPORT)

eco-checks: eco eco-partition-views
	status=0; \
	for check in $(SIGNOFF_CHECKS) eco-spares-fault eco-masks eco-drop-in; do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) $$check || status=1; \
	done; \
	exit $$status

eco-handoff: eco eco-partition-views
	$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) handoff eco-masks

# The partitions do not change, so the ECO's hand-off holds the views that release 2.2's
# hand-off rules write of them, copied with their dates
eco-partition-views:
	$(MAKE) --no-print-directory $(HANDOFF_PARTITIONS)
	rm -rf $(ECO_BUILD)/handoff/partitions
	mkdir -p $(ECO_BUILD)/handoff
	cp -rp $(HANDOFF)/partitions $(ECO_BUILD)/handoff/

# The spare check must fail on the ECO top when the stage's report names another net for one
# used pin than the layout has
eco-spares-fault: eco
	@mkdir -p $(ECO_BUILD)/faults
	@sed '0,/^  connect spare_registers_aoi0 A1 /s/^\(  connect spare_registers_aoi0 A1\) .*/\1 eco_wrong_net/' \
	  $(ECO_REPORT) > $(ECO_BUILD)/faults/used_wrong_net.rpt
	@if LEVEL=fde_top IN=$(ECO_TOP)/final.odb USED=$(ECO_BUILD)/faults/used_wrong_net.rpt \
	    $(call pnr_run,checks/spares.tcl,$(ECO_BUILD)/faults/used_wrong_net.log) > $(ECO_BUILD)/faults/used_wrong_net.out; then \
	  echo "FAIL fault used_wrong_net: the spare check passed"; exit 1; \
	else \
	  echo "fault used_wrong_net caught: $$(grep -m1 '^FAIL fde_top used' $(ECO_BUILD)/faults/used_wrong_net.out)"; \
	fi

# Pictures of the ECO top: as routed, and the cells that the ECO rewired with the nets that it
# routed again, over the whole top and over the north channel by the register file
ECO_PICTURE_AREA := 110 150 180 209.52

eco-pictures: eco
	$(call PICTURE,$(ECO_TOP)/final.def,$(ECO_TOP)/final.png,$(ECO_TOP)/logs/picture.log)
	ONLY=eco ECO_REPORT=$(ECO_REPORT) \
	  $(call PICTURE,$(ECO_TOP)/final.def,$(ECO_TOP)/final_eco.png,$(ECO_TOP)/logs/picture_eco.log)
	ONLY=eco ECO_REPORT=$(ECO_REPORT) AREA='$(ECO_PICTURE_AREA)' \
	  $(call PICTURE,$(ECO_TOP)/final.def,$(ECO_TOP)/final_eco_registers.png,$(ECO_TOP)/logs/picture_eco_registers.log)

# GDS layers whose shapes differ from release 2.2's: the masks of the revision
eco-masks: $(call final_dir,fde_top)/final.gds $(BUILD)/fde_top/final.gds
	@mkdir -p $(HANDOFF)
	python3 checks/layout_digest.py layers $(BUILD)/fde_top/final.gds $(call final_dir,fde_top)/final.gds > $(HANDOFF)/masks.txt
	@cat $(HANDOFF)/masks.txt

# The top's hand-off LEF and every partition view against release 2.2's, byte for byte
DROP_IN_LIST := $(ECO)/handoff-2.2.sha256

eco-drop-in: $(HANDOFF_LEF) $(HANDOFF_PARTITIONS)
	cd $(HANDOFF) && sha256sum --check --strict $(abspath $(DROP_IN_LIST))

# The list itself, from the hand-off of a build of release 2.2
drop-in-list: $(HANDOFF_LEF) $(HANDOFF_PARTITIONS)
	{ echo "# Generated by make drop-in-list from the hand-off of a build of release 2.2; sha256 of each file"; \
	  cd $(HANDOFF) && sha256sum lef/fde_top.lef $(patsubst $(HANDOFF)/%,%,$(sort $(HANDOFF_PARTITIONS))); } > $(DROP_IN_LIST)

.PHONY: eco-pictures eco-spares-fault eco-endpoints eco-partition-views eco eco-src base-check base-check-fault base-list eco-signoff eco-equiv-2.2 eco-checks eco-handoff eco-masks \
  eco-drop-in drop-in-list
