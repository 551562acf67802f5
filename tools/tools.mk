# Tool commands for the Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis of one level: $(call synth_run,LEVEL,OUT_DIR,BLOCK_LIBS)
SYNTH_VT := LVT RVT
synth_run = SYNTH_VT='$(SYNTH_VT)' $(if $(strip $(3)),BLOCK_LIBS='$(strip $(3))') $(SYNTH) tools/synth.tcl $(1) $(2)

# One layout stage: $(call pnr_run,SCRIPT,LOG)
PNR_THREADS := 8
pnr_run = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1)

# Four-state simulation: $(call sim_run,TOP,FILES,PLUSARGS)
sim_run = $(SIM) sim --top $(1) $(2) $(3)

# Equivalence of a netlist with the RTL: $(call equiv_run,JOB,LOG)
equiv_run = $(EQUIV) --config $(1) --log $(2)

# Equivalence of a placed level with the RTL, scan held off:
# $(call equiv_placed,LEVEL,DATABASE,SYNTH_STAGES,OUT_DIR,CLOCKS)
equiv_placed = tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

# Timer warnings of an SDC line that matches nothing, in layout logs: $(call pnr_unmatched_sdc,LOGS)
pnr_unmatched_sdc = grep -H -E 'STA-[0-9]+\] .*(not found|does nothing|there is no clock)' $(1)
