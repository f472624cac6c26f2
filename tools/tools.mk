# synthesis
SYNTH        = gatesyn
SYNTH_SCRIPT = $(SYNTH) tools/synth.tcl
SYNTH_REF    = $(SYNTH) ref

# place and route, and static timing in the same program
PNR          = laypnr -no_init -no_splash -threads $(THREADS) -exit
STA          = $(PNR)

# settings of the layout stages that only this router has
PNR_SETTINGS = tools/layout.tcl

# simulation
SIM          = poppy sim

# the project's own simulations: one thread, the cell models' timing off,
# and the top module named last
SIM_CHECK    = $(SIM) --threads 1 --build-threads 1
SIM_NETLIST  = -nospecify
SIM_TOP      = --top

# the bench built once as a program, through the simulator's Verilator
# interface, for runs at many seeds
SIM_BUILD    = poppy verilate

# equivalence
EQCHECK        = eqcheck
EQUIVALENCE    = tools/equivalence.sh
