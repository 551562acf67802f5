# Synthesis, layout, views and sign-off of every level; targets are STAGE-LEVEL, LEVEL, lint, sim, early,
# signoff, scan-shift, xreset, xreset-netlist, check-floorplan and ci

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
VIEWS := $(BUILD)/views
PARTITIONS := fde_beam fde_adapt
LEVELS := $(PARTITIONS) fde_top

# The release's top is release 1.0.1's routed top changed by a functional ECO
# (eco/eco.mk); the checks and views read each level's final layout from final_dir, and
# those that read every level at once from the links in RELEASE
ECO := $(BUILD)/fde_top-eco
RELEASE := $(BUILD)/release
final_dir = $(if $(filter fde_top,$(1)),$(ECO),$(BUILD)/$(1))
RELEASE_LAYOUTS := $(foreach l,$(LEVELS),$(call final_dir,$(l))/final.odb) $(RELEASE)/levels.stamp
SIGNOFF_CONFIGS := fde_beam fde_adapt fde_top-eco

include flow/feeds.mk
STAGES := floorplan pdn place_global place_detail cts route eco final

# Stages source each other's procedures and the scan scripts, so each depends on all of them
# and on its own level's settings. Views, pictures, hand-off and feed-site scripts read
# finished databases only.
FLOW_SCRIPTS := $(filter-out flow/fde_%.tcl flow/abstract.tcl flow/picture.tcl flow/handoff%.tcl flow/feed_sites.tcl,\
  $(sort $(wildcard flow/*.tcl)))

RTL_PACKAGES := rtl/fde_pkg.sv $(filter-out rtl/fde_pkg.sv,$(wildcard rtl/*_pkg.sv))
RTL := $(RTL_PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH := $(filter-out $(MODELS),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))

# Views of a hardened partition, as the top's layout and sign-off read them
view_files = $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).lib $(VIEWS)/$(1)/$(1)_typical.lib $(VIEWS)/$(1)/$(1)_fast.lib
TOP_VIEWS := $(foreach p,$(PARTITIONS),$(call view_files,$(p)))

.PHONY: all lint sim early signoff clean FORCE $(LEVELS)

all: $(LEVELS)

FORCE:

# A stage reruns when the content of its inputs or its command changes, not
# their dates: its stamp holds a hash of both and is rewritten only when that
# hash moves.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(subst ',,$(strip $(1)))'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis at the slow corner; the top waits for the partitions' views and reads their timing
define synth_level
$(BUILD)/$(1)/synth.stamp: $(RTL) constraints/$(1).sdc tools/synth.tcl tools/tools.mk $(if $(filter fde_top,$(1)),$(TOP_VIEWS)) FORCE
	$$(call stamp,$$(call synth_run,$(1),$(BUILD)/$(1)/synth,$(2)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $$(@D)
	$$(call synth_run,$(1),$$(@D),$(2)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	cp constraints/$(1).sdc $$(@D)/$(1).sdc

$(BUILD)/$(1)/synth/$(1).sdc: $(BUILD)/$(1)/synth/$(1).v ;

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
.PHONY: synth-$(1)
endef

$(foreach l,$(PARTITIONS),$(eval $(call synth_level,$(l),)))
$(eval $(call synth_level,fde_top,$(foreach p,$(PARTITIONS),$(VIEWS)/$(p)/$(p).lib)))

# Layout stages: flow/STAGE.tcl reads IN and writes OUT (.odb, with a .def
# beside it); flow/common.tcl and flow/LEVEL.tcl hold the shared and the
# level's settings.
define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(3) $(BUILD)/$(1)/synth/$(1).sdc $(FLOW_SCRIPTS) flow/$(1).tcl $(if $(filter fde_top,$(1)),$(TOP_VIEWS)) FORCE
	$$(call stamp,$(2) $(1) $(3))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) IN=$(3) OUT=$$@ SDC=$(BUILD)/$(1)/synth/$(1).sdc BLOCK_VIEWS=$(VIEWS) \
	  $$(call pnr_run,flow/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log) > /dev/null

$(2)-$(1): $(BUILD)/$(1)/$(2).odb
.PHONY: $(2)-$(1)
endef

# Each stage reads the one before it
after_pdn := floorplan
after_place_global := pdn
after_place_detail := place_global
after_cts := place_detail
after_route := cts
after_eco := route
after_final := eco
stage_input = $(if $(after_$(2)),$(BUILD)/$(1)/$(after_$(2)).odb,$(BUILD)/$(1)/synth/$(1).v)

$(foreach l,$(LEVELS),$(foreach s,$(STAGES),$(eval $(call layout_stage,$(l),$(s),$(call stage_input,$(l),$(s))))))

$(foreach l,$(LEVELS),$(eval place-$(l): place_detail-$(l)))
$(foreach l,$(LEVELS),$(eval .PHONY: place-$(l)))

# GDS: the kit's cells and SRAMs (and the partitions at the top) merged into
# the final DEF by KLayout
GDS_MERGE = klayout -zz -rd def=$(1) -rd out=$(2) -rd views=$(VIEWS) -rd blocks='$(3)' -r flow/gds.py

define gds_level
$(BUILD)/$(1)/gds.stamp: $(BUILD)/$(1)/final.odb flow/gds.py $(if $(filter fde_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)) FORCE
	$$(call stamp,gds $(1))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.stamp
	$$(call GDS_MERGE,$(BUILD)/$(1)/final.def,$$@,$(if $(filter fde_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds))) \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1

gds-$(1): $(BUILD)/$(1)/final.gds
$(1): gds-$(1)
.PHONY: gds-$(1)
endef

$(foreach l,$(LEVELS),$(eval $(call gds_level,$(l))))

include eco/eco.mk

# Partition views for the top: flow/abstract.tcl writes OUT as LEF and the
# timing model beside it, in one session for each corner
define views_level
$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/final.odb flow/abstract.tcl flow/common.tcl flow/$(1).tcl FORCE
	$$(call stamp,views $(1))

$(call view_files,$(1)) &: $(BUILD)/$(1)/views.stamp
	@mkdir -p $(VIEWS)/$(1)
	for corner in slow typical fast; do \
	  out=$(VIEWS)/$(1)/$(1)_$$$$corner.lef; \
	  [ $$$$corner = slow ] && out=$(VIEWS)/$(1)/$(1).lef; \
	  LEVEL=$(1) IN=$(BUILD)/$(1)/final.odb OUT=$$$$out SDC=$(BUILD)/$(1)/synth/$(1).sdc VIEW_CORNER=$$$$corner \
	    $$(call pnr_run,flow/abstract.tcl,$(BUILD)/$(1)/logs/abstract_$$$$corner.log) > /dev/null || exit 1; \
	done

views-$(1): $(call view_files,$(1))
$(1): views-$(1)
.PHONY: views-$(1)
endef

$(foreach p,$(PARTITIONS),$(eval $(call views_level,$(p))))

# RTL lint, and the testbench on the RTL in Verilator as sign-off runs it
lint:
	verilator --lint-only --timing --top-module fde_top $(RTL) $(MODELS)

sim:
	@mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --Mdir $(BUILD)/sim/obj --top-module fde_tb $(RTL) $(MODELS) $(BENCH) > $(BUILD)/sim/build.log
	status=0; \
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BUILD)/sim/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	  $(BUILD)/sim/obj/Vfde_tb $$args +period_ns=1 > "$(BUILD)/sim/$$name.log" 2>&1; \
	  if grep -qx 'BENCH PASS' "$(BUILD)/sim/$$name.log" && ! grep -q 'BENCH FAIL' "$(BUILD)/sim/$$name.log"; then echo "pass $$args"; else echo "FAIL $$args"; status=1; fi; \
	done < $(BUILD)/sim/runs.txt; \
	exit $$status

# Simulation into LOG with its verdict lines shown, in a recipe that sets and returns status:
# $(call sim_verdict,LOG,COMMAND)
sim_verdict = echo "== $(basename $(notdir $(1)))"; \
  $(2) > $(1) 2>&1 || status=1; \
  grep -i -E '^(FAIL|xreset: [0-9]|scan shift:)|error' $(1) | head -30

FINAL_DATABASES := $(foreach l,$(LEVELS),$(call final_dir,$(l))/final.odb)
SRAM_MODELS := $(filter tb/models/fakeram%,$(MODELS))
$(foreach l,$(LEVELS),$(eval NETLIST_$(l) := $(call final_dir,$(l))/final.v))
$(foreach l,$(LEVELS),$(eval SCAN_LIST_$(l) := $(call final_dir,$(l))/reports/scan_chains.txt))

# The kit's cell models, and each netlist without its fill and tap cells, into DIR:
# $(call netlist_inputs,DIR)
netlist_inputs = mkdir -p $(1) && { python3 tests/netlist/prepare.py cells $(1)/cells.v \
  $(foreach l,$(LEVELS),&& python3 tests/netlist/prepare.py netlist $(NETLIST_$(l)) $(1)/$(l).v); } > /dev/null

# Scan shift through every chain of the assembled final netlists, each partition's chains
# through the top's scan ports
SCAN_DIR := $(BUILD)/scan

scan-shift: $(FINAL_DATABASES)
	@$(call netlist_inputs,$(SCAN_DIR))
	@python3 tests/scan/scan_chains.py $(SCAN_DIR)/scan_chains.sv \
	  $(foreach l,fde_top fde_beam fde_adapt,$(SCAN_LIST_$(l)) $(NETLIST_$(l)))
	@status=0; \
	$(call sim_verdict,$(SCAN_DIR)/scan_shift.log,$(call sim_netlist_run,scan_tb,$(SCAN_DIR)/scan_chains.sv \
	  tests/scan/scan_tb.sv $(foreach l,$(LEVELS),$(SCAN_DIR)/$(l).v) $(SCAN_DIR)/cells.v $(SRAM_MODELS),,x)); \
	exit $$status

# The scan shift must fail on a beam chain list with two flops swapped, and on a beam netlist
# with one flop's scan input rewired
SCAN_FAULTS := $(SCAN_DIR)/faults

scan-shift-faults: $(FINAL_DATABASES)
	@mkdir -p $(SCAN_FAULTS)
	@python3 tests/scan/faults.py swap $(SCAN_LIST_fde_beam) $(SCAN_FAULTS)/swapped.txt
	@python3 tests/scan/faults.py rewire $(SCAN_LIST_fde_beam) $(NETLIST_fde_beam) $(SCAN_FAULTS)/rewired.v
	@status=0; \
	for fault in swap:SCAN_LIST_fde_beam=$(SCAN_FAULTS)/swapped.txt rewire:NETLIST_fde_beam=$(SCAN_FAULTS)/rewired.v; do \
	  name=$${fault%%:*}; \
	  if $(MAKE) --no-print-directory $(addprefix -o ,$(FINAL_DATABASES)) scan-shift \
	      SCAN_DIR=$(SCAN_FAULTS)/$$name $${fault#*:} > $(SCAN_FAULTS)/$$name.log 2>&1; then \
	    echo "FAIL fault $$name: the scan shift passed"; status=1; \
	  else \
	    echo "fault $$name caught: $$(grep -E '^scan shift: [0-9]+ passed' $(SCAN_FAULTS)/$$name/scan_shift.log)"; \
	  fi; \
	done; \
	exit $$status

# Four-state run from an unknown state through both resets at their minimum lengths: the RTL,
# and with the final netlists
XRESET_DIR := $(BUILD)/xreset
XRESET_SOURCE := $(ECO_SRC)/rtl
XRESET_RTL = $$(ls $(XRESET_SOURCE)/*_pkg.sv) $$(ls $(XRESET_SOURCE)/*.sv | grep -v _pkg.sv)
XRESET_BENCH := tb/fde_tb_ahb.sv tests/xreset/xreset_tb.sv

xreset: $(ECO)/design.json
	@mkdir -p $(XRESET_DIR)
	@status=0; \
	$(call sim_verdict,$(XRESET_DIR)/rtl.log,$(call sim_run,xreset_tb,$(XRESET_RTL) $(MODELS) $(XRESET_BENCH),)); \
	exit $$status

# Each partition's netlist in the RTL top, then every level's netlist from unknown, all-ones
# and random flops; the memories start unknown in every run
xreset_netlist = $(call sim_verdict,$(XRESET_DIR)/$(1).log,$(call sim_netlist_run,xreset_tb,$(2) \
  $(XRESET_DIR)/cells.v $(SRAM_MODELS) $(XRESET_BENCH),,$(3)))

xreset-netlist: $(FINAL_DATABASES) $(ECO)/design.json
	@$(call netlist_inputs,$(XRESET_DIR))
	@status=0; \
	$(call xreset_netlist,beam_netlist,$$(echo $(XRESET_RTL) | tr ' ' '\n' | grep -v '/fde_beam.sv$$$$') $(XRESET_DIR)/fde_beam.v,x); \
	$(call xreset_netlist,adapt_netlist,$$(echo $(XRESET_RTL) | tr ' ' '\n' | grep -v '/fde_adapt.sv$$$$') $(XRESET_DIR)/fde_adapt.v,x); \
	$(call xreset_netlist,netlist,rtl/fde_pkg.sv $(foreach l,$(LEVELS),$(XRESET_DIR)/$(l).v),x); \
	$(call xreset_netlist,netlist_ones,rtl/fde_pkg.sv $(foreach l,$(LEVELS),$(XRESET_DIR)/$(l).v),1); \
	$(call xreset_netlist,netlist_random,rtl/fde_pkg.sv $(foreach l,$(LEVELS),$(XRESET_DIR)/$(l).v),random:1); \
	exit $$status

# The reset run must fail on each patch of tests/cases/xreset_*.patch, applied to a copy of rtl/
XRESET_FAULTS := $(XRESET_DIR)/faults

xreset-faults:
	@status=0; \
	for patch in tests/cases/xreset_*.patch; do \
	  name=$$(basename $$patch .patch); \
	  rm -rf $(XRESET_FAULTS)/$$name; \
	  mkdir -p $(XRESET_FAULTS)/$$name; \
	  cp -r rtl $(XRESET_FAULTS)/$$name/; \
	  patch -s -p1 -d $(XRESET_FAULTS)/$$name < $$patch || exit 1; \
	  if $(MAKE) --no-print-directory xreset XRESET_DIR=$(XRESET_FAULTS)/$$name \
	      XRESET_SOURCE=$(XRESET_FAULTS)/$$name/rtl > $(XRESET_FAULTS)/$$name.log 2>&1; then \
	    echo "FAIL $$name: the reset run passed"; status=1; \
	  else \
	    echo "$$name caught: $$(grep -E '^xreset: .*unknown' $(XRESET_FAULTS)/$$name/rtl.log)"; \
	  fi; \
	done; \
	exit $$status

.PHONY: scan-shift scan-shift-faults xreset xreset-netlist xreset-faults

# Each level's constraints held to its limits before layout, on the global
# placement where there is one and else on the synthesized netlist
early: $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth/$(l).v)
	status=0; \
	for level in $(LEVELS); do \
	  design=$(BUILD)/$$level/place_global.def; \
	  [ -f $$design ] || design=$(BUILD)/$$level/synth/$$level.v; \
	  signoff run signoff/$$level.toml --early $$design || status=1; \
	done; \
	exit $$status

# Every level to GDS, then sign-off of each, partitions first since the top
# needs their verdicts, then the project's own checks: flat timing, level limits, scan shift,
# four-state reset, the floorplan rules, and the hand-off views against the final layout
SIGNOFF_CHECKS := flat-timing level-limits scan-shift xreset xreset-netlist check-floorplan check-floorplan-fde_top-eco \
  handoff-check handoff-readback

# SLVT share and hold-buffer share of each routed level, and the check shown failing once
level-limits: $(RELEASE_LAYOUTS)
	python3 checks/level_limits.py $(RELEASE)

level-limits-fault: $(RELEASE_LAYOUTS)
	tests/faults/level_limits.sh $(RELEASE)

.PHONY: level-limits level-limits-fault

signoff: $(PARTITIONS) fde_top-eco $(RELEASE_LAYOUTS)
	status=0; \
	$(MAKE) --no-print-directory feed-sites-check || status=1; \
	$(MAKE) --no-print-directory eco-frozen-check || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml || status=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Floorplan and scan rules on each level's placed database, and each rule shown failing
# once on a damaged copy
CHECK_STAGE := place_detail
CHECK_LEVELS := $(LEVELS)

define check_floorplan_level
check-floorplan-$(1): $(BUILD)/$(1)/$(CHECK_STAGE).odb
	LEVEL=$(1) IN=$$< $$(call pnr_run,checks/floorplan.tcl,$(BUILD)/$(1)/logs/check_floorplan.log) \
	  | grep -v -E '^(read |generated-by)'

.PHONY: check-floorplan-$(1)
endef

$(foreach l,$(LEVELS),$(eval $(call check_floorplan_level,$(l))))

check-floorplan: $(foreach l,$(CHECK_LEVELS),check-floorplan-$(l))

check-floorplan-faults: $(foreach l,$(LEVELS),$(BUILD)/$(l)/$(CHECK_STAGE).odb)
	ROUTER='$(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)' UNMATCHED_SDC="$(call pnr_unmatched_sdc,)" \
	  BUILD=$(BUILD) STAGE=$(CHECK_STAGE) tests/faults/run.sh

# Flat timing of every level's final netlist and parasitics, each level alone beside it, and
# the sample clock over both levels, held to the specification's limits:
# $(call flat_run,SCOPE,LAYOUT_DIR,OUT_DIR)
FLAT := $(BUILD)/flat
flat_run = mkdir -p $(3) && SCOPE=$(1) LAYOUT=$(2) OUT=$(3) BLOCK_VIEWS=$(VIEWS) \
  $(call pnr_run,checks/flat_timing.tcl,$(3)/$(1).log) > /dev/null

flat-timing: $(RELEASE_LAYOUTS) $(TOP_VIEWS)
	@for scope in $(LEVELS) flat; do \
	  $(call flat_run,$$scope,$(RELEASE),$(FLAT)) || { tail -3 $(FLAT)/$$scope.log; exit 1; }; \
	done
	@python3 checks/flat_limits.py $(FLAT)

# The check must fail on a missing SPEF, on one that annotates next to nothing (its first net
# alone, since the reader wants one) and on a limit that the clean figures miss
FLAT_FAULTS := $(FLAT)/faults

flat-timing-fault: $(RELEASE_LAYOUTS)
	@rm -rf $(FLAT_FAULTS)
	@$(call flat_run,flat,$(RELEASE),$(FLAT_FAULTS)/clean) || { tail -3 $(FLAT_FAULTS)/clean/flat.log; exit 1; }
	@status=0; \
	for fault in missing empty; do \
	  for level in $(LEVELS); do \
	    mkdir -p $(FLAT_FAULTS)/$$fault/$$level; \
	    ln -s $(abspath $(RELEASE))/$$level/final.v $(abspath $(RELEASE))/$$level/final.spef $(FLAT_FAULTS)/$$fault/$$level; \
	  done; \
	  rm $(FLAT_FAULTS)/$$fault/fde_adapt/final.spef; \
	  [ $$fault = empty ] && awk '/^\*D_NET/ && ++nets > 1 {exit} {print}' $(RELEASE)/fde_adapt/final.spef \
	    > $(FLAT_FAULTS)/$$fault/fde_adapt/final.spef; \
	  if $(call flat_run,flat,$(FLAT_FAULTS)/$$fault,$(FLAT_FAULTS)/$$fault); then \
	    echo "FAIL fault $$fault: the check passed"; status=1; \
	  else \
	    echo "fault $$fault caught: $$(grep -h 'FLAT FAIL' $(FLAT_FAULTS)/$$fault/flat.log)"; \
	  fi; \
	done; \
	if python3 checks/flat_limits.py $(FLAT_FAULTS)/clean --limit clock_skew_ps=1 > $(FLAT_FAULTS)/limit.log; then \
	  echo "FAIL fault limit: the check passed"; status=1; \
	else \
	  echo "fault limit caught: $$(grep -m1 '^FAIL' $(FLAT_FAULTS)/limit.log)"; \
	fi; \
	exit $$status

.PHONY: flat-timing flat-timing-fault

# CI: the sign-off command's lock, design, bench and mutants checks (CI_MUTANTS=0 leaves the
# mutants out), the layout of every level through detailed placement, the proof of the
# beam's placed netlist against the RTL, each level's constraints held to its limits, and
# the floorplan and scan rules with each rule shown failing once. In CI the top is placed on views written from the
# partitions' placement, which serve its floorplan, pins and chains but not its timing.
CI_DIR := $(BUILD)/ci
CI_VIEWS := $(CI_DIR)/views
CI_JOBS := 4
CI_MUTANTS := 1
CI_PARTS := ci-signoff ci-layout ci-equiv ci-early ci-floorplan
comma := ,
ci_checks := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)
ci_top := VIEWS=$(CI_VIEWS) $(addprefix -o ,$(subst $(VIEWS)/,$(CI_VIEWS)/,$(TOP_VIEWS)))

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; : > $(CI_DIR)/times.txt; \
	for part in $(CI_PARTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory THREADS=$(CI_JOBS) PNR_THREADS=$(CI_JOBS) $(ci_top) $$part; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$result $$part in $$(($$(date +%s) - start)) s" >> $(CI_DIR)/times.txt; \
	done; \
	cat $(CI_DIR)/times.txt; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-signoff: $(ECO)/design.json
	signoff run signoff/fde_top-eco.toml --only $(ci_checks) --out $(CI_DIR)/signoff/fde_top-eco -j $(CI_JOBS)

# Layout, failing also on an SDC line that matches nothing (grep exits 1 when it finds none)
ci-layout:
	$(MAKE) $(foreach p,$(PARTITIONS),$(CHECK_STAGE)-$(p))
	$(call pnr_unmatched_sdc,$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/logs/*.log)); [ $$? -eq 1 ]
	@mkdir -p $(CI_DIR)/logs
	for level in $(PARTITIONS); do \
	  for corner in slow typical fast; do \
	    out=$(CI_VIEWS)/$$level/$${level}_$$corner.lef; \
	    [ $$corner = slow ] && out=$(CI_VIEWS)/$$level/$$level.lef; \
	    LEVEL=$$level IN=$(BUILD)/$$level/$(CHECK_STAGE).odb OUT=$$out SDC=$(BUILD)/$$level/synth/$$level.sdc \
	      VIEW_CORNER=$$corner $(call pnr_run,checks/placed_views.tcl,$(CI_DIR)/logs/views_$${level}_$$corner.log) \
	      > /dev/null || exit 1; \
	  done; \
	done
	$(MAKE) $(ci_top) $(CHECK_STAGE)-fde_top
	$(call pnr_unmatched_sdc,$(BUILD)/fde_top/logs/*.log); [ $$? -eq 1 ]

ci-equiv: $(BUILD)/fde_beam/$(CHECK_STAGE).odb
	$(call equiv_placed,fde_beam,$<,$(BUILD)/fde_beam/synth/stages,$(CI_DIR)/equiv/fde_beam,clk)

# The partitions on their placement, the top on its netlist, since the top's sign-off
# configuration reads the partitions' final views
ci-early: $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(CHECK_STAGE).odb) $(ECO)/synth/fde_top.v
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  design=$(BUILD)/$$config/$(CHECK_STAGE).def; \
	  [ $$config = fde_top-eco ] && design=$(ECO)/synth/fde_top.v; \
	  signoff run signoff/$$config.toml --early $$design --out $(CI_DIR)/signoff/$$config.early -j $(CI_JOBS) || status=1; \
	done; \
	exit $$status

ci-floorplan:
	$(MAKE) -k $(ci_top) check-floorplan
	$(MAKE) $(ci_top) check-floorplan-faults

.PHONY: check-floorplan check-floorplan-faults ci $(CI_PARTS)

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) views sim) $(ECO) $(RELEASE)

# Hand-off views of the block
include flow/handoff.mk

# Layout picture of each level as routed, drawn by OpenROAD from the final DEF
PICTURE = QT_QPA_PLATFORM=offscreen IN=$(1) OUT=$(2) BLOCK_VIEWS=$(VIEWS) \
  openroad -exit -no_init -no_splash flow/picture.tcl > $(3) 2>&1

pictures: $(RELEASE_LAYOUTS)
	for level in $(LEVELS); do \
	  $(call PICTURE,$(RELEASE)/$$level/final.def,$(RELEASE)/$$level/final.png,$(RELEASE)/$$level/logs/picture.log) || exit 1; \
	done

.PHONY: pictures
