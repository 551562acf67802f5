# Hand-off of the portrait derivative for chip integration, written from the final databases of
# every level, and its checks against the signed-off layout. Targets are handoff, handoff-check,
# handoff-check-fault, handoff-readback, power-views, power-views-fault, supply-pins and
# supply-pins-fault.

# Each speed grade is handed off in a folder of its own, from the same layouts, by
# make ... HANDOFF_GRADE=GRADE (the first of GRADES when not given). Files that do not depend
# on the grade (GDS, LEF, netlists, parasitics) are written again in each folder, so that each
# stands alone.
HANDOFF_GRADE := $(firstword $(GRADES))
HANDOFF_SUFFIX := $(call grade_suffix,$(HANDOFF_GRADE))
grade_name_1g0 := 1.0 GHz
grade_name_1g1 := 1.1 GHz
handoff_folder_1g0 := portrait
handoff_folder_1g1 := portrait-1g1

# Release 2.x's hand-off has the same module and macro names, so this one is kept apart by its
# folder and by the product line that opens every view it writes
HANDOFF_PRODUCT := Kadina-FDE portrait derivative, release 3.1, speed grade $(grade_name_$(HANDOFF_GRADE))
HANDOFF := $(BUILD)/handoff/$(handoff_folder_$(HANDOFF_GRADE))
HANDOFF_WORK := $(HANDOFF)-work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

HANDOFF_GDS := $(HANDOFF)/gds/fde_top.gds
HANDOFF_LEF := $(HANDOFF)/lef/fde_top.lef
HANDOFF_LIBS := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/lib/fde_top_$(c).lib)
HANDOFF_NETLISTS := $(foreach l,$(LEVELS),$(HANDOFF)/netlist/$(l).v)
HANDOFF_SPEFS := $(foreach l,$(LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(l)_$(c).spef))
HANDOFF_SDCS := $(foreach l,$(LEVELS),$(foreach m,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(l)_$(m).sdc))
# Each partition's timing views and abstract as view_files names them, and the typical view with
# power
handoff_partition_views = $(subst $(VIEWS)/,$(HANDOFF)/partitions/,$(call view_files,$(1)))
handoff_power_view = $(HANDOFF)/partitions/$(1)/$(1)_typical_power.lib
HANDOFF_PARTITIONS := $(foreach p,$(PARTITIONS),$(call handoff_partition_views,$(p)) $(call handoff_power_view,$(p)))
# West pin order, port budgets and the reference model. The model reads its constants from
# ../rtl/fde_pkg.sv, so the package goes beside it.
HANDOFF_PIN_ORDER := $(HANDOFF)/west_pin_order.txt
HANDOFF_BUDGETS := $(HANDOFF)/budgets.txt
HANDOFF_CONFIGS := $(foreach l,$(LEVELS),signoff/$(l)$(HANDOFF_SUFFIX).toml)
MODEL_SOURCES := $(sort $(wildcard model/*.py)) model/README.rst rtl/fde_pkg.sv
HANDOFF_MODEL := $(addprefix $(HANDOFF)/,$(MODEL_SOURCES))
HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) \
  $(HANDOFF_SDCS) $(HANDOFF_PARTITIONS) $(HANDOFF_PIN_ORDER) $(HANDOFF_BUDGETS) $(HANDOFF_MODEL)
HANDOFF_MANIFEST := $(HANDOFF)/MANIFEST.txt

# The product line in the comment syntax of the format that FILE's name ends in, and a copy of a
# file behind it: $(call product_line,FILE), $(call product_copy,FROM,VIEW)
product_line = $(if $(filter %.lib,$(1)),/* $(HANDOFF_PRODUCT) */,$(if $(filter %.spef %.v,$(1)),// $(HANDOFF_PRODUCT),# $(HANDOFF_PRODUCT)))
product_copy = { echo '$(call product_line,$(2))'; cat $(1); } > $(2)
# A view written into the work folder, moved into the hand-off: $(call product_move,WORK_FILE,VIEW)
product_move = $(call product_copy,$(1),$(2)) && rm $(1)

# A session of the router on one level's final database with the constraints of the hand-off
# grade: $(call handoff_run,LEVEL,SCRIPT,OUT,LOG,VARIABLES)
handoff_run = LEVEL=$(1) IN=$(call final_dir,$(1))/final.odb OUT=$(3) SDC=$(call grade_sdc,$(1),$(HANDOFF_GRADE)) \
  BLOCK_VIEWS=$(VIEWS) THREADS=$(PNR_THREADS) $(5) $(call pnr_run,$(2),$(HANDOFF_WORK)/logs/$(4).log) > /dev/null

level_inputs = $(call final_dir,$(1))/final.odb $(call grade_sdc,$(1),$(HANDOFF_GRADE)) flow/common.tcl flow/$(1).tcl \
  $(if $(filter fde_top,$(1)),$(TOP_VIEWS))

.PHONY: handoff handoff-check handoff-check-fault handoff-readback

handoff: $(HANDOFF_MANIFEST)

# Copies of the signed-off GDS and of the committed files
$(HANDOFF_GDS): $(call final_dir,fde_top)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PIN_ORDER): flow/west_pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_MODEL): $(HANDOFF)/%: %
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BUDGETS): flow/handoff_budgets.py $(HANDOFF_CONFIGS) $(wildcard signoff/*$(HANDOFF_SUFFIX).limits.toml)
	python3 flow/handoff_budgets.py --product '$(HANDOFF_PRODUCT)' --out $@ $(HANDOFF_CONFIGS)

# Abstract of the top
$(HANDOFF_LEF): $(call final_dir,fde_top)/final.odb flow/handoff_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(call handoff_run,fde_top,flow/handoff_abstract.tcl,$(HANDOFF_WORK)/fde_top.lef,abstract)
	$(call product_move,$(HANDOFF_WORK)/fde_top.lef,$@)

# Netlist of every level, its parasitics at each corner, and its constraints in each mode, timed
# at the slow corner on its parasitics. The sessions write into the work folder, whose reports/
# stays out of the hand-off.
define handoff_level
$(HANDOFF)/netlist/$(1).v: $(call final_dir,$(1))/final.odb
	@mkdir -p $$(@D)
	$(call product_copy,$(call final_dir,$(1))/final.v,$(HANDOFF)/netlist/$(1).v)

$(HANDOFF)/spef/$(1)_%.spef: $(call level_inputs,$(1)) flow/handoff_spef.tcl
	@mkdir -p $(HANDOFF_WORK)/logs $$(@D)
	$$(call handoff_run,$(1),flow/handoff_spef.tcl,$(HANDOFF_WORK)/$(1)_$$*.spef,spef_$(1)_$$*,VIEW_CORNER=$$*)
	$$(call product_move,$(HANDOFF_WORK)/$(1)_$$*.spef,$(HANDOFF)/spef/$(1)_$$*.spef)

$(HANDOFF)/sdc/$(1)_%.sdc: $(call level_inputs,$(1)) $(HANDOFF)/spef/$(1)_slow.spef flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)/logs $$(@D)
	$$(call handoff_run,$(1),flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)_$$*.sdc,sdc_$(1)_$$*,\
	  VIEW_CORNER=slow SIGNOFF_MODE=$$* SPEF=$(HANDOFF)/spef/$(1)_slow.spef)
	$$(call product_move,$(HANDOFF_WORK)/$(1)_$$*.sdc,$(HANDOFF)/sdc/$(1)_$$*.sdc)

endef

$(foreach l,$(LEVELS),$(eval $(call handoff_level,$(l))))

# Timing model of the top, one session a corner on that corner's parasitics
$(HANDOFF)/lib/fde_top_%.lib: $(call level_inputs,fde_top) $(HANDOFF)/spef/fde_top_%.spef flow/handoff_liberty.tcl
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/lib $(@D)
	$(call handoff_run,fde_top,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/lib/fde_top_$*.lib,liberty_$*,\
	  VIEW_CORNER=$* SPEF=$(HANDOFF)/spef/fde_top_$*.spef)
	$(call product_move,$(HANDOFF_WORK)/lib/fde_top_$*.lib,$@)

# Abstract and timing views of each partition at the hand-off grade, one session a corner as for
# the top's layout, whose views in build/views are written at the layout grade
define handoff_partition
$(call handoff_partition_views,$(1)) &: $(call level_inputs,$(1)) flow/abstract.tcl flow/abstract_supply.py signoff/$(1).feeds.toml
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/partitions/$(1) $(HANDOFF)/partitions/$(1)
	for corner in slow typical fast; do \
	  out=$(HANDOFF_WORK)/partitions/$(1)/$(1)_$$$$corner.lef; \
	  $$(call handoff_run,$(1),flow/abstract.tcl,$$$$out,views_$(1)_$$$$corner,VIEW_CORNER=$$$$corner) || exit 1; \
	done
	$$(call product_move,$(HANDOFF_WORK)/partitions/$(1)/$(1)_slow.lef,$(HANDOFF)/partitions/$(1)/$(1).lef)
	$$(call product_move,$(HANDOFF_WORK)/partitions/$(1)/$(1)_slow.lib,$(HANDOFF)/partitions/$(1)/$(1).lib)
	$$(call product_move,$(HANDOFF_WORK)/partitions/$(1)/$(1)_typical.lib,$(HANDOFF)/partitions/$(1)/$(1)_typical.lib)
	$$(call product_move,$(HANDOFF_WORK)/partitions/$(1)/$(1)_fast.lib,$(HANDOFF)/partitions/$(1)/$(1)_fast.lib)

# Typical view with the power of the partition's own sign-off run
$(call handoff_power_view,$(1)): $(HANDOFF)/partitions/$(1)/$(1)_typical.lib flow/power_views.py \
  $(BUILD)/signoff/$(1)$(HANDOFF_SUFFIX)/report.json signoff/$(1)$(HANDOFF_SUFFIX).toml
	python3 flow/power_views.py --timing $$< --run $(BUILD)/signoff/$(1)$(HANDOFF_SUFFIX) \
	  --config signoff/$(1)$(HANDOFF_SUFFIX).toml --product '$(HANDOFF_PRODUCT)' --out $$@
endef

$(foreach p,$(PARTITIONS),$(eval $(call handoff_partition,$(p))))

# Every file with its digest, and the commit it was built from
$(HANDOFF_MANIFEST): $(HANDOFF_FILES) FORCE
	@{ echo "# $(HANDOFF_PRODUCT)"; \
	  echo "# Generated by make handoff from $(BUILD); sha256 of each file, relative to this folder"; \
	  echo "# commit $$(git rev-parse HEAD)$$([ -n "$$(git status --porcelain)" ] && echo ' dirty')"; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); } > $@.new
	@mv $@.new $@
	@echo "$@: $$(grep -c -v '^#' $@) files, $$(sed -n 3p $@ | cut -c3-)"

# The top's LEF against the final DEF, each corner's Liberty and the LEF's signal pins against
# the final netlist, and every view's product line. LIBS are the slow, typical and fast views.
# $(call handoff_top_match,LEF,NETLIST,LIBS,OPTIONS)
handoff_top_match = python3 checks/views_match.py --product '$(HANDOFF_PRODUCT)' --lef $(1) \
  --def $(call final_dir,fde_top)/final.def --netlist $(2) $(addprefix --lib ,$(join $(addsuffix =,$(HANDOFF_CORNERS)),$(3))) $(4)
# Copies: the GDS and the committed files byte for byte, each netlist after its product line,
# and the budgets as generated again from the configurations. SPEF and SDC are checked for their
# product line.
HANDOFF_BUDGETS_AGAIN := $(HANDOFF_WORK)/budgets.txt
handoff_copies = --same $(HANDOFF_GDS)=$(call final_dir,fde_top)/final.gds \
  $(foreach l,$(LEVELS),--same-body $(HANDOFF)/netlist/$(l).v=$(call final_dir,$(l))/final.v) \
  $(addprefix --view ,$(HANDOFF_SPEFS) $(HANDOFF_SDCS)) \
  --same $(HANDOFF_PIN_ORDER)=flow/west_pin_order.txt --same $(HANDOFF_BUDGETS)=$(HANDOFF_BUDGETS_AGAIN) \
  $(foreach f,$(MODEL_SOURCES),--same $(HANDOFF)/$(f)=$(f))

# A partition's views, written at the hand-off grade, checked as the top's against its own final
# DEF and netlist. Its LEF must equal build/views' after the product line. Its Liberty views,
# the power view included, must hold the arcs and pin capacitances of build/views', which the
# top's layout and sign-off read at the layout grade, with every table within 1 ps. The grades'
# constraints differ in clock figures alone, which move at most a last digit of a pulse width.
# $(call handoff_partition_match,PARTITION,FAST_LIB)
handoff_partition_dir = $(HANDOFF)/partitions/$(1)/$(1)
handoff_partition_match = python3 checks/views_match.py --product '$(HANDOFF_PRODUCT)' --supply-sites \
  --lef $(call handoff_partition_dir,$(1)).lef --def $(call final_dir,$(1))/final.def --netlist $(HANDOFF)/netlist/$(1).v \
  --lib slow=$(call handoff_partition_dir,$(1)).lib --lib typical=$(call handoff_partition_dir,$(1))_typical.lib \
  --lib fast=$(2) --same-body $(call handoff_partition_dir,$(1)).lef=$(VIEWS)/$(1)/$(1).lef \
  --same-arcs $(call handoff_partition_dir,$(1)).lib=$(VIEWS)/$(1)/$(1).lib \
  --same-arcs $(call handoff_partition_dir,$(1))_typical.lib=$(VIEWS)/$(1)/$(1)_typical.lib \
  --same-arcs $(2)=$(VIEWS)/$(1)/$(1)_fast.lib \
  --same-arcs $(call handoff_power_view,$(1))=$(VIEWS)/$(1)/$(1)_typical.lib --tolerance-ps 1

HANDOFF_CHECK_INPUTS := $(HANDOFF_FILES) $(FINAL_DATABASES) $(TOP_VIEWS) $(HANDOFF_CONFIGS)

handoff-check: $(HANDOFF_CHECK_INPUTS)
	@mkdir -p $(HANDOFF_WORK)
	@python3 flow/handoff_budgets.py --product '$(HANDOFF_PRODUCT)' --out $(HANDOFF_BUDGETS_AGAIN) $(HANDOFF_CONFIGS)
	@status=0; \
	echo "== fde_top"; \
	$(call handoff_top_match,$(HANDOFF_LEF),$(HANDOFF)/netlist/fde_top.v,$(HANDOFF_LIBS),$(handoff_copies)) || status=1; \
	$(foreach p,$(PARTITIONS),echo "== $(p)"; \
	  $(call handoff_partition_match,$(p),$(call handoff_partition_dir,$(p))_fast.lib) || status=1;) \
	exit $$status

# The check must fail on a LEF with one pin moved by 144 nm, on a Liberty with one pin's
# direction flipped, on a missing Liberty, on a Liberty without its product line, on a netlist
# with one cell changed behind its product line, on a beam Liberty with one delay 5 ps longer
# than build/views' and on budgets with one figure changed
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
HANDOFF_FAULT_NAMES := moved flipped missing unnamed netlist arc budgets

handoff-check-fault: $(HANDOFF_CHECK_INPUTS)
	@mkdir -p $(HANDOFF_FAULTS)
	@python3 flow/handoff_budgets.py --product '$(HANDOFF_PRODUCT)' --out $(HANDOFF_BUDGETS_AGAIN) $(HANDOFF_CONFIGS)
	@awk '/^  PIN / && !pin { pin = $$2 } pin && !moved && $$1 == "RECT" { $$2 += 0.144; $$4 += 0.144; moved = 1 } \
	  { print }' $(HANDOFF_LEF) > $(HANDOFF_FAULTS)/moved.lef
	@sed '0,/direction : input;/s//direction : output;/' $(HANDOFF)/lib/fde_top_typical.lib > $(HANDOFF_FAULTS)/flipped.lib
	@sed 1d $(HANDOFF)/lib/fde_top_slow.lib > $(HANDOFF_FAULTS)/unnamed.lib
	@sed '0,/ BUFx2_ASAP7_75t_R /s// BUFx4_ASAP7_75t_R /' $(HANDOFF)/netlist/fde_top.v > $(HANDOFF_FAULTS)/changed.v
	@awk '/cell_rise\(/ && !done { found = 1 } found && match($$0, /values\("[-0-9.]+/) { \
	  $$0 = substr($$0, 1, RSTART + 7) (substr($$0, RSTART + 8, RLENGTH - 8) + 5) substr($$0, RSTART + RLENGTH); \
	  found = 0; done = 1 } { print }' $(call handoff_partition_dir,fde_beam)_fast.lib > $(HANDOFF_FAULTS)/arc.lib
	@sed '0,/0 0.35/s//0 0.4/' $(HANDOFF_BUDGETS) > $(HANDOFF_FAULTS)/budgets.txt
	@status=0; \
	for fault in $(HANDOFF_FAULT_NAMES); do \
	  lef=$(HANDOFF_LEF); netlist=$(HANDOFF)/netlist/fde_top.v; options=""; \
	  slow=$(HANDOFF)/lib/fde_top_slow.lib; typical=$(HANDOFF)/lib/fde_top_typical.lib; fast=$(HANDOFF)/lib/fde_top_fast.lib; \
	  case $$fault in \
	    moved) lef=$(HANDOFF_FAULTS)/moved.lef ;; \
	    flipped) typical=$(HANDOFF_FAULTS)/flipped.lib ;; \
	    missing) typical=$(HANDOFF_FAULTS)/missing.lib ;; \
	    unnamed) slow=$(HANDOFF_FAULTS)/unnamed.lib ;; \
	    netlist) netlist=$(HANDOFF_FAULTS)/changed.v; options="--same-body $$netlist=$(call final_dir,fde_top)/final.v" ;; \
	    budgets) options="--same $(HANDOFF_FAULTS)/budgets.txt=$(HANDOFF_BUDGETS_AGAIN)" ;; \
	  esac; \
	  if { if [ $$fault = arc ]; then $(call handoff_partition_match,fde_beam,$(HANDOFF_FAULTS)/arc.lib); \
	       else $(call handoff_top_match,$$lef,$$netlist,$$slow $$typical $$fast,$$options); fi; } \
	      > $(HANDOFF_FAULTS)/$$fault.log; then \
	    echo "FAIL fault $$fault: the check passed"; status=1; \
	  else \
	    echo "fault $$fault caught: $$(grep -m1 '^FAIL' $(HANDOFF_FAULTS)/$$fault.log)"; \
	  fi; \
	done; \
	exit $$status

# The top's LEF and each corner's Liberty read alone, with a wrapper that instantiates the top
# and the sample clock at the grade's period, and the reference model's own tests run from the
# hand-off
grade_period_1g0 := 1000
grade_period_1g1 := 909

handoff-readback: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_MODEL)
	@mkdir -p $(HANDOFF_WORK)/readback
	@for corner in $(HANDOFF_CORNERS); do \
	  LEF=$(HANDOFF_LEF) LIB=$(HANDOFF)/lib/fde_top_$$corner.lib VIEW_CORNER=$$corner \
	    CLK_PERIOD=$(grade_period_$(HANDOFF_GRADE)) WRAPPER=$(HANDOFF_WORK)/readback/fde_wrapper_$$corner.v \
	    $(call pnr_run,checks/read_views.tcl,$(HANDOFF_WORK)/readback/$$corner.log) > /dev/null \
	    || { tail -3 $(HANDOFF_WORK)/readback/$$corner.log; exit 1; }; \
	  grep '^read-back' $(HANDOFF_WORK)/readback/$$corner.log; \
	done
	@PYTHONDONTWRITEBYTECODE=1 python3 $(HANDOFF)/model/test_model.py > $(HANDOFF_WORK)/readback/model.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/readback/model.log; exit 1; }
	@echo "read-back model: $$(grep -E '^Ran ' $(HANDOFF_WORK)/readback/model.log), $$(tail -1 $(HANDOFF_WORK)/readback/model.log)"

# Power of the top at TT with the partitions' power views, the hand-off's netlist, typical
# parasitics and constraints, and the activity of the top's own workload run in sign-off. It
# must come within 5% of the block's Liberty power, which is sign-off's figure less the SRAM
# estimates of its drop analysis: $(call power_analysis,POWER_VIEWS,OUT_DIR,ACTIVITY)
POWER_VIEWS_DIR := $(BUILD)/power-views/$(HANDOFF_GRADE)
POWER_TOP_RUN := $(call signoff_dir,fde_top$(HANDOFF_SUFFIX))
power_analysis = mkdir -p $(2) && \
  FLOW_HOME=$(FLOW_HOME) POWER_VIEWS="$(1)" NETLIST=$(HANDOFF)/netlist/fde_top.v \
  SPEF=$(HANDOFF)/spef/fde_top_typical.spef SDC=$(HANDOFF)/sdc/fde_top_func.sdc ACTIVITY=$(3) OUT_DIR=$(2) \
  sta -no_splash -threads 4 -exit checks/power_views.tcl > $(2)/sta.log 2>&1 \
  && python3 checks/power_views.py $(2) $(POWER_TOP_RUN) $(foreach p,$(PARTITIONS),$(BUILD)/signoff/$(p)$(HANDOFF_SUFFIX))
POWER_VIEWS := $(foreach p,$(PARTITIONS),$(call handoff_power_view,$(p)))
POWER_ACTIVITY := $(POWER_TOP_RUN)/activity/activity.tcl
POWER_VIEWS_INPUTS := $(HANDOFF_PARTITIONS) $(HANDOFF)/netlist/fde_top.v $(HANDOFF)/spef/fde_top_typical.spef \
  $(HANDOFF)/sdc/fde_top_func.sdc

.PHONY: power-views power-views-fault

power-views: $(POWER_VIEWS_INPUTS)
	@{ $(call power_analysis,$(POWER_VIEWS),$(POWER_VIEWS_DIR),$(POWER_ACTIVITY)); } \
	  || { grep -h -E '^Error|FAIL' $(POWER_VIEWS_DIR)/sta.log; exit 1; }

# The check must fail on a beam view whose energy per cycle is halved, and on a missing activity
# file
POWER_VIEWS_FAULTS := $(POWER_VIEWS_DIR)/faults

power-views-fault: $(POWER_VIEWS_INPUTS)
	@mkdir -p $(POWER_VIEWS_FAULTS)
	@awk '/rise_power\(scalar\)/ { found = 1 } found && /values\(/ { split($$0, parts, "\""); \
	  $$0 = parts[1] "\"" parts[2] / 2 "\"" parts[3]; found = 0 } { print }' \
	  $(call handoff_power_view,fde_beam) > $(POWER_VIEWS_FAULTS)/fde_beam_halved.lib
	@status=0; \
	for fault in halved missing; do \
	  views='$(POWER_VIEWS)'; activity=$(POWER_ACTIVITY); \
	  case $$fault in \
	    halved) views="$(POWER_VIEWS_FAULTS)/fde_beam_halved.lib $(call handoff_power_view,fde_adapt)" ;; \
	    missing) activity=$(POWER_VIEWS_FAULTS)/missing.tcl ;; \
	  esac; \
	  if { $(call power_analysis,$$views,$(POWER_VIEWS_FAULTS)/$$fault,$$activity); } \
	      > $(POWER_VIEWS_FAULTS)/$$fault.log; then \
	    echo "FAIL fault $$fault: the check passed"; status=1; \
	  else \
	    echo "fault $$fault caught: $$(grep -h -m1 -E '^Error|^FAIL' $(POWER_VIEWS_FAULTS)/$$fault.log \
	      $(POWER_VIEWS_FAULTS)/$$fault/sta.log)"; \
	  fi; \
	done; \
	exit $$status

# The top's supply pins, where the chip lands its grid, against release 3.0's abstract; and the
# check failing on a copy with one M9 strap moved by 0.5 um
SUPPLY_REFERENCE := signoff/fde_top-3.0.supply.txt

.PHONY: supply-pins supply-pins-fault

supply-pins: $(HANDOFF_LEF) $(SUPPLY_REFERENCE)
	@python3 checks/supply_pins.py check $(HANDOFF_LEF) $(SUPPLY_REFERENCE)

supply-pins-fault: $(HANDOFF_LEF) $(SUPPLY_REFERENCE)
	@mkdir -p $(HANDOFF_WORK)/faults
	@awk '/^  PIN VDD$$/ { pin = 1 } pin && /^ *RECT / && !moved { $$2 += 0.5; $$4 += 0.5; moved = 1 } { print }' \
	  $(HANDOFF_LEF) > $(HANDOFF_WORK)/faults/strap_moved.lef
	@if python3 checks/supply_pins.py check $(HANDOFF_WORK)/faults/strap_moved.lef $(SUPPLY_REFERENCE) \
	    > $(HANDOFF_WORK)/faults/strap_moved.log; then \
	  echo "FAIL fault strap moved: the check passed"; exit 1; \
	else \
	  echo "fault strap moved caught: $$(grep -m1 '^FAIL' $(HANDOFF_WORK)/faults/strap_moved.log)"; \
	fi
