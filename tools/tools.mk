# synthesis
SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# place and route
PNR           = laypnr
PNR_FLAGS     = -exit -no_init -no_splash -threads $(THREADS)
PNR_RUN       = $(PNR) $(PNR_FLAGS)

# simulation
SIM           = poppy
SIM_FLAGS     = sim
SIM_RUN       = $(SIM) $(SIM_FLAGS)

# equivalence
EQUIV         = eqcheck
EQUIV_FLAGS   = --threads $(THREADS)
EQUIV_RUN     = $(EQUIV) $(EQUIV_FLAGS)

# equivalence of a netlist to the RTL
EQUIV_CHECK   = tools/equiv.sh

# a bench on a netlist, with the kit's cell models
SIM_NETLIST   = tools/sim_netlist.sh

# one bench run on RTL with a dump of the design
SIM_VCD       = tools/sim_vcd.sh
