# Metal-only ECO trial on the routed beam and top of release 2.2. It is not released and
# stays out of make signoff. Targets are eco-trial and eco-trial-signoff.

TRIAL := eco/trial-2.2
TRIAL_BUILD := $(BUILD)/eco-trial
TRIAL_SRC := $(TRIAL_BUILD)/src
TRIAL_LEVELS := fde_beam fde_top

# The top's revision step as RTL and bench: patched copies, and a design file that names them
$(TRIAL_SRC)/design.json: design.json $(RTL) $(BENCH) $(TRIAL)/revision.patch $(TRIAL)/bench.patch
	rm -rf $(TRIAL_SRC)
	mkdir -p $(TRIAL_SRC)/tb
	cp -r rtl $(TRIAL_SRC)/
	cp tb/*.sv $(TRIAL_SRC)/tb/
	patch -s -p1 -d $(TRIAL_SRC) < $(TRIAL)/revision.patch
	patch -s -p1 -d $(TRIAL_SRC) < $(TRIAL)/bench.patch
	python3 $(TRIAL)/design.py design.json $(TRIAL_SRC) > $@

# The patched RTL synthesized as the release's top was
$(TRIAL_BUILD)/synth/fde_top.v: $(TRIAL_SRC)/design.json $(call grade_sdc,fde_top,$(LAYOUT_GRADE)) tools/synth.tcl
	@mkdir -p $(@D)
	$(call synth_run,fde_top,$(@D),$(foreach p,$(PARTITIONS),$(VIEWS)/$(p)/$(p).lib),$(TRIAL_SRC)/rtl,$(call grade_sdc,fde_top,$(LAYOUT_GRADE))) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# The ECO stage on each level's final database, and its GDS
define trial_level
$(TRIAL_BUILD)/$(1)/final.odb: $(call final_dir,$(1))/final.odb flow/eco_metal.tcl flow/common.tcl flow/$(1).tcl $(TRIAL)/$(1).tcl $(TRIAL)/inverter_pair.tcl
	@mkdir -p $(TRIAL_BUILD)/$(1)/logs
	LEVEL=$(1) IN=$$< OUT=$$@ SDC=$(BUILD)/$(1)/synth/$(1).sdc BLOCK_VIEWS=$(VIEWS) EDITS=$(TRIAL)/$(1).tcl \
	  $$(call pnr_run,flow/eco_metal.tcl,$(TRIAL_BUILD)/$(1)/logs/eco_metal.log) > /dev/null

$(TRIAL_BUILD)/$(1)/final.gds: $(TRIAL_BUILD)/$(1)/final.odb flow/gds.py
	$$(call GDS_MERGE,$(TRIAL_BUILD)/$(1)/final.def,$$@,$(if $(filter fde_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds))) \
	  > $(TRIAL_BUILD)/$(1)/logs/gds.log 2>&1
endef

$(foreach l,$(TRIAL_LEVELS),$(eval $(call trial_level,$(l))))

eco-trial: $(foreach l,$(TRIAL_LEVELS),$(TRIAL_BUILD)/$(l)/final.gds) $(TRIAL_BUILD)/synth/fde_top.v

# Each level's sign-off of the trial, and the top's equivalence against the unchanged
# synthesized netlist, which must name the revision bit's register
eco-trial-signoff: eco-trial
	status=0; \
	for level in $(TRIAL_LEVELS); do \
	  signoff run $(TRIAL)/$$level.toml --out $(TRIAL_BUILD)/signoff/$$level || status=1; \
	done; \
	signoff run $(TRIAL)/fde_top.toml --only equiv -D synth=$(BUILD)/fde_top/synth/fde_top.v \
	  --out $(TRIAL_BUILD)/signoff/fde_top_unchanged || status=1; \
	exit $$status

.PHONY: eco-trial eco-trial-signoff
