# synthesis
SYNTH        = gatesyn
SYNTH_SCRIPT = $(SYNTH) tools/synth.tcl
SYNTH_REF    = $(SYNTH) ref

# place and route, and static timing in the same program
PNR          = laypnr -no_init -no_splash -threads $(THREADS) -exit
STA          = $(PNR)

# simulation
SIM          = poppy sim

# equivalence
EQCHECK        = eqcheck
EQCHECK_SCRIPT = tools/equivalence.sh
