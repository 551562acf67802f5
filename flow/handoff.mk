# Hand-off views of the block for chip integration, written from the final databases of every
# level, and their checks against the signed-off layout. Targets are handoff, handoff-check,
# handoff-check-fault and handoff-readback.

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)-work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

HANDOFF_GDS := $(HANDOFF)/gds/fde_top.gds
HANDOFF_LEF := $(HANDOFF)/lef/fde_top.lef
HANDOFF_LIBS := $(foreach g,$(GRADES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(g)/fde_top_$(c).lib))
HANDOFF_NETLISTS := $(foreach l,$(LEVELS),$(HANDOFF)/netlist/$(l).v)
HANDOFF_SPEFS := $(foreach l,$(LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(l)_$(c).spef))
HANDOFF_SDCS := $(foreach g,$(GRADES),$(foreach l,$(LEVELS),$(foreach m,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(g)/$(l)_$(m).sdc)))
# Each partition's views at each grade: the timing views and abstract as view_files names them,
# and the typical view with power
handoff_partition_views = $(subst $(VIEWS)/,$(HANDOFF)/partitions/$(2)/,$(call view_files,$(1)))
handoff_power_view = $(HANDOFF)/partitions/$(2)/$(1)/$(1)_typical_power.lib
HANDOFF_PARTITIONS := $(foreach g,$(GRADES),$(foreach p,$(PARTITIONS),\
  $(call handoff_partition_views,$(p),$(g)) $(call handoff_power_view,$(p),$(g))))
HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) \
  $(HANDOFF_SDCS) $(HANDOFF_PARTITIONS)
HANDOFF_MANIFEST := $(HANDOFF)/MANIFEST.txt

# A session of the router on one level's final database, with the constraints of the layout's
# grade or of GRADE: $(call handoff_run,LEVEL,SCRIPT,OUT,LOG,VARIABLES,GRADE)
handoff_run = LEVEL=$(1) IN=$(call final_dir,$(1))/final.odb OUT=$(3) \
  SDC=$(call grade_sdc,$(1),$(if $(6),$(6),$(LAYOUT_GRADE))) \
  BLOCK_VIEWS=$(VIEWS) THREADS=$(PNR_THREADS) $(5) $(call pnr_run,$(2),$(HANDOFF_WORK)/logs/$(4).log) > /dev/null

level_inputs = $(call final_dir,$(1))/final.odb $(foreach g,$(GRADES),$(call grade_sdc,$(1),$(g))) flow/common.tcl flow/$(1).tcl \
  $(if $(filter fde_top,$(1)),$(TOP_VIEWS))

.PHONY: handoff handoff-check handoff-check-fault handoff-readback

handoff: $(HANDOFF_MANIFEST)

# Copies of the signed-off files
$(HANDOFF_GDS): $(call final_dir,fde_top)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract of the top
$(HANDOFF_LEF): $(call final_dir,fde_top)/final.odb flow/handoff_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(call handoff_run,fde_top,flow/handoff_abstract.tcl,$@,abstract)

# Netlist of every level, its parasitics at each corner, and its constraints in each mode, timed
# at the slow corner on its parasitics. The sessions write into the work folder, whose reports/
# stays out of the hand-off.
define handoff_level
$(HANDOFF)/netlist/$(1).v: $(call final_dir,$(1))/final.odb
	@mkdir -p $$(@D)
	cp $(call final_dir,$(1))/final.v $$@

$(HANDOFF)/spef/$(1)_%.spef: $(call level_inputs,$(1)) flow/handoff_spef.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	$$(call handoff_run,$(1),flow/handoff_spef.tcl,$(HANDOFF_WORK)/$(1)_$$*.spef,spef_$(1)_$$*,VIEW_CORNER=$$*)
	@mkdir -p $$(@D)
	mv $(HANDOFF_WORK)/$(1)_$$*.spef $$@

endef

$(foreach l,$(LEVELS),$(eval $(call handoff_level,$(l))))

# Constraints of each level at each grade, in each mode
define handoff_sdc
$(HANDOFF)/sdc/$(2)/$(1)_%.sdc: $(call level_inputs,$(1)) $(HANDOFF)/spef/$(1)_slow.spef flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	$$(call handoff_run,$(1),flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)_$$*_$(2).sdc,sdc_$(1)_$$*_$(2),\
	  VIEW_CORNER=slow SIGNOFF_MODE=$$* SPEF=$(HANDOFF)/spef/$(1)_slow.spef,$(2))
	@mkdir -p $$(@D)
	mv $(HANDOFF_WORK)/$(1)_$$*_$(2).sdc $$@
endef

$(foreach l,$(LEVELS),$(foreach g,$(GRADES),$(eval $(call handoff_sdc,$(l),$(g)))))

# Timing model of the top at each grade, one session a corner on that corner's parasitics
define handoff_liberty
$(HANDOFF)/lib/$(1)/fde_top_%.lib: $(call level_inputs,fde_top) $(HANDOFF)/spef/fde_top_%.spef flow/handoff_liberty.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	$$(call handoff_run,fde_top,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/fde_top_$$*_$(1).lib,liberty_$$*_$(1),\
	  VIEW_CORNER=$$* SPEF=$(HANDOFF)/spef/fde_top_$$*.spef,$(1))
	@mkdir -p $$(@D)
	mv $(HANDOFF_WORK)/fde_top_$$*_$(1).lib $$@
endef

$(foreach g,$(GRADES),$(eval $(call handoff_liberty,$(g))))

# Abstract and timing views of each partition at each grade, one session a corner as for the
# top's layout. The grade moves a last digit of the fast view's clock pulse width, so each
# grade gets its own.
define handoff_partition
$(call handoff_partition_views,$(1),$(2)) &: $(call level_inputs,$(1)) flow/abstract.tcl
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/partitions/$(2)/$(1) $(HANDOFF)/partitions/$(2)/$(1)
	for corner in slow typical fast; do \
	  out=$(HANDOFF_WORK)/partitions/$(2)/$(1)/$(1)_$$$$corner.lef; \
	  $$(call handoff_run,$(1),flow/abstract.tcl,$$$$out,views_$(1)_$(2)_$$$$corner,VIEW_CORNER=$$$$corner,$(2)) || exit 1; \
	done
	mv $(HANDOFF_WORK)/partitions/$(2)/$(1)/$(1)_slow.lef $(HANDOFF)/partitions/$(2)/$(1)/$(1).lef
	mv $(HANDOFF_WORK)/partitions/$(2)/$(1)/$(1)_slow.lib $(HANDOFF)/partitions/$(2)/$(1)/$(1).lib
	mv $(HANDOFF_WORK)/partitions/$(2)/$(1)/$(1)_typical.lib $(HANDOFF_WORK)/partitions/$(2)/$(1)/$(1)_fast.lib \
	  $(HANDOFF)/partitions/$(2)/$(1)/

# Typical view with the power of the partition's own sign-off run at the grade
$(call handoff_power_view,$(1),$(2)): $(HANDOFF)/partitions/$(2)/$(1)/$(1)_typical.lib flow/power_views.py \
  $(BUILD)/signoff/$(1)$(call grade_suffix,$(2))/report.json signoff/$(1)$(call grade_suffix,$(2)).toml
	python3 flow/power_views.py --timing $$< --run $(BUILD)/signoff/$(1)$(call grade_suffix,$(2)) \
	  --config signoff/$(1)$(call grade_suffix,$(2)).toml --out $$@
endef

$(foreach g,$(GRADES),$(foreach p,$(PARTITIONS),$(eval $(call handoff_partition,$(p),$(g)))))

# Every file with its digest, and the commit it was built from
$(HANDOFF_MANIFEST): $(HANDOFF_FILES) FORCE
	@{ echo "# Generated by make handoff from $(BUILD); sha256 of each file, relative to this folder"; \
	  echo "# commit $$(git rev-parse HEAD)$$([ -n "$$(git status --porcelain)" ] && echo ' dirty')"; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); } > $@.new
	@mv $@.new $@
	@echo "$@: $$(grep -c -v '^#' $@) files, $$(sed -n 2p $@ | cut -c3-)"

# LEF against the final DEF, the Liberty of each corner at a grade and the LEF's signal pins
# against the final netlist, and every copy against its original:
# $(call handoff_match,LEF,TYPICAL_LIB,OPTIONS,GRADE)
handoff_match = python3 checks/views_match.py --lef $(1) --def $(call final_dir,fde_top)/final.def \
  --netlist $(HANDOFF)/netlist/fde_top.v --lib slow=$(HANDOFF)/lib/$(4)/fde_top_slow.lib --lib typical=$(2) \
  --lib fast=$(HANDOFF)/lib/$(4)/fde_top_fast.lib $(3)
# The partitions' views of the layout grade are those that the top's layout and sign-off read,
# and their abstract is the same at every grade
handoff_copies = --same $(HANDOFF_GDS)=$(call final_dir,fde_top)/final.gds \
  $(foreach l,$(LEVELS),--same $(HANDOFF)/netlist/$(l).v=$(call final_dir,$(l))/final.v) \
  $(foreach f,$(TOP_VIEWS),--same $(subst $(VIEWS)/,$(HANDOFF)/partitions/$(LAYOUT_GRADE)/,$(f))=$(f)) \
  $(foreach g,$(filter-out $(LAYOUT_GRADE),$(GRADES)),$(foreach p,$(PARTITIONS),\
    --same $(HANDOFF)/partitions/$(g)/$(p)/$(p).lef=$(VIEWS)/$(p)/$(p).lef))

handoff-check: $(HANDOFF_FILES) $(call final_dir,fde_top)/final.odb
	@status=0; \
	$(foreach g,$(GRADES),echo "== grade $(g)"; \
	  $(call handoff_match,$(HANDOFF_LEF),$(HANDOFF)/lib/$(g)/fde_top_typical.lib,$(handoff_copies),$(g)) || status=1;) \
	exit $$status

# The check must fail on a LEF with one pin moved by 144 nm, on a Liberty with one pin's
# direction flipped, and on a missing Liberty
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults

handoff-check-fault: $(HANDOFF_FILES) $(call final_dir,fde_top)/final.odb
	@mkdir -p $(HANDOFF_FAULTS)
	@awk '/^  PIN / && !pin { pin = $$2 } pin && !moved && $$1 == "RECT" { $$2 += 0.144; $$4 += 0.144; moved = 1 } \
	  { print }' $(HANDOFF_LEF) > $(HANDOFF_FAULTS)/moved.lef
	@sed '0,/direction : input;/s//direction : output;/' $(HANDOFF)/lib/$(LAYOUT_GRADE)/fde_top_typical.lib > $(HANDOFF_FAULTS)/flipped.lib
	@status=0; \
	for fault in moved flipped missing; do \
	  lef=$(HANDOFF_LEF); typical=$(HANDOFF)/lib/$(LAYOUT_GRADE)/fde_top_typical.lib; \
	  case $$fault in \
	    moved) lef=$(HANDOFF_FAULTS)/moved.lef ;; \
	    flipped) typical=$(HANDOFF_FAULTS)/flipped.lib ;; \
	    missing) typical=$(HANDOFF_FAULTS)/missing.lib ;; \
	  esac; \
	  if $(call handoff_match,$$lef,$$typical,,$(LAYOUT_GRADE)) > $(HANDOFF_FAULTS)/$$fault.log; then \
	    echo "FAIL fault $$fault: the check passed"; status=1; \
	  else \
	    echo "fault $$fault caught: $$(grep -m1 '^FAIL' $(HANDOFF_FAULTS)/$$fault.log)"; \
	  fi; \
	done; \
	exit $$status

# The top's LEF and each corner's Liberty of each grade read alone, with a wrapper that
# instantiates the top
grade_period_1g0 := 1000
grade_period_1g1 := 909

handoff-readback: $(HANDOFF_LEF) $(HANDOFF_LIBS)
	@mkdir -p $(HANDOFF_WORK)/readback
	@for grade in $(GRADES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    period=$$( [ $$grade = 1g0 ] && echo $(grade_period_1g0) || echo $(grade_period_1g1) ); \
	    LEF=$(HANDOFF_LEF) LIB=$(HANDOFF)/lib/$$grade/fde_top_$$corner.lib VIEW_CORNER=$$corner CLK_PERIOD=$$period \
	      WRAPPER=$(HANDOFF_WORK)/readback/fde_wrapper_$${grade}_$$corner.v \
	      $(call pnr_run,checks/read_views.tcl,$(HANDOFF_WORK)/readback/$${grade}_$$corner.log) > /dev/null \
	      || { tail -3 $(HANDOFF_WORK)/readback/$${grade}_$$corner.log; exit 1; }; \
	    echo "$$grade $$(grep '^read-back' $(HANDOFF_WORK)/readback/$${grade}_$$corner.log)"; \
	  done; \
	done

# Power of the top at TT at each grade, with the partitions' power views, the hand-off's
# netlist, typical parasitics and constraints, and the activity of the top's own workload run
# in sign-off. It must come within 5% of the block's Liberty power, which is sign-off's
# figure less the SRAM estimates of its drop analysis:
# $(call power_analysis,GRADE,POWER_VIEWS,OUT_DIR,ACTIVITY)
POWER_VIEWS_DIR := $(BUILD)/power-views
power_top_run = $(call signoff_dir,fde_top$(call grade_suffix,$(1)))
power_analysis = mkdir -p $(3) && \
  FLOW_HOME=$(FLOW_HOME) POWER_VIEWS="$(2)" NETLIST=$(HANDOFF)/netlist/fde_top.v \
  SPEF=$(HANDOFF)/spef/fde_top_typical.spef SDC=$(HANDOFF)/sdc/$(1)/fde_top_func.sdc ACTIVITY=$(4) OUT_DIR=$(3) \
  sta -no_splash -threads 4 -exit checks/power_views.tcl > $(3)/sta.log 2>&1 \
  && python3 checks/power_views.py $(3) $(call power_top_run,$(1)) \
    $(foreach p,$(PARTITIONS),$(BUILD)/signoff/$(p)$(call grade_suffix,$(1)))
power_views_of = $(foreach p,$(PARTITIONS),$(call handoff_power_view,$(p),$(1)))
power_activity = $(call power_top_run,$(1))/activity/activity.tcl

.PHONY: power-views power-views-fault

power-views: $(HANDOFF_PARTITIONS) $(HANDOFF)/netlist/fde_top.v $(HANDOFF)/spef/fde_top_typical.spef \
  $(foreach g,$(GRADES),$(HANDOFF)/sdc/$(g)/fde_top_func.sdc)
	@status=0; \
	$(foreach g,$(GRADES),echo "== grade $(g)"; \
	  { $(call power_analysis,$(g),$(call power_views_of,$(g)),$(POWER_VIEWS_DIR)/$(g),$(call power_activity,$(g))); } \
	  || { grep -h -E '^Error|FAIL' $(POWER_VIEWS_DIR)/$(g)/sta.log; status=1; };) \
	exit $$status

# The check must fail on a beam view whose energy per cycle is halved, and on a missing activity
# file
POWER_VIEWS_FAULTS := $(POWER_VIEWS_DIR)/faults

power-views-fault: $(HANDOFF_PARTITIONS) $(HANDOFF)/netlist/fde_top.v $(HANDOFF)/spef/fde_top_typical.spef \
  $(HANDOFF)/sdc/$(LAYOUT_GRADE)/fde_top_func.sdc
	@mkdir -p $(POWER_VIEWS_FAULTS)
	@awk '/rise_power\(scalar\)/ { found = 1 } found && /values\(/ { split($$0, parts, "\""); \
	  $$0 = parts[1] "\"" parts[2] / 2 "\"" parts[3]; found = 0 } { print }' \
	  $(call handoff_power_view,fde_beam,$(LAYOUT_GRADE)) > $(POWER_VIEWS_FAULTS)/fde_beam_halved.lib
	@status=0; \
	for fault in halved missing; do \
	  views='$(call power_views_of,$(LAYOUT_GRADE))'; activity=$(call power_activity,$(LAYOUT_GRADE)); \
	  case $$fault in \
	    halved) views="$(POWER_VIEWS_FAULTS)/fde_beam_halved.lib $(call handoff_power_view,fde_adapt,$(LAYOUT_GRADE))" ;; \
	    missing) activity=$(POWER_VIEWS_FAULTS)/missing.tcl ;; \
	  esac; \
	  if { $(call power_analysis,$(LAYOUT_GRADE),$$views,$(POWER_VIEWS_FAULTS)/$$fault,$$activity); } \
	      > $(POWER_VIEWS_FAULTS)/$$fault.log; then \
	    echo "FAIL fault $$fault: the check passed"; status=1; \
	  else \
	    echo "fault $$fault caught: $$(grep -h -m1 -E '^Error|^FAIL' $(POWER_VIEWS_FAULTS)/$$fault.log \
	      $(POWER_VIEWS_FAULTS)/$$fault/sta.log)"; \
	  fi; \
	done; \
	exit $$status
