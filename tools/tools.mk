# Tool commands for the Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis of one level against the constraints in SDC, from RTL_DIR when given:
# $(call synth_run,LEVEL,OUT_DIR,BLOCK_LIBS,RTL_DIR,SDC)
SYNTH_VT := LVT RVT
synth_run = SYNTH_VT='$(SYNTH_VT)' SDC_FILE='$(strip $(5))' $(if $(strip $(3)),BLOCK_LIBS='$(strip $(3))') \
  $(if $(strip $(4)),RTL_DIR='$(strip $(4))') $(SYNTH) tools/synth.tcl $(1) $(2)

# One layout stage: $(call pnr_run,SCRIPT,LOG)
PNR_THREADS := 8
pnr_run = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1)

# Four-state simulation: $(call sim_run,TOP,FILES,PLUSARGS)
SIM_THREADS := 4
SIM_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps
sim_run = $(SIM) sim $(SIM_OPTIONS) --top $(1) $(2) $(3)

# The same with netlists in the kit's cell models, their specify blocks left out. START gives the
# flops' state at time 0: x, 0, 1 or random:SEED. $(call sim_netlist_run,TOP,FILES,PLUSARGS,START)
sim_netlist_run = $(SIM) sim $(SIM_OPTIONS) -nospecify $(if $(filter-out x,$(4)),-initreg $(4)) --top $(1) $(2) $(3)

# Equivalence of a netlist with the RTL: $(call equiv_run,JOB,LOG)
equiv_run = $(EQUIV) --config $(1) --log $(2)

# Equivalence of a placed level with the RTL, scan held off:
# $(call equiv_placed,LEVEL,DATABASE,SYNTH_STAGES,OUT_DIR,CLOCKS)
equiv_placed = tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

# Timer warnings of an SDC line that matches nothing, in layout logs: $(call pnr_unmatched_sdc,LOGS)
pnr_unmatched_sdc = grep -H -E 'STA-[0-9]+\] .*(not found|does nothing|there is no clock)' $(1)
