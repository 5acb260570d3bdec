# Simulator for the power-cycle and scan shift runs

SIMS_SIM ?= poppy
SIMS_THREADS ?= 4

# Compile and run TOP from FILES with extra ARGUMENTS: $(call sims_sim,TOP,FILES,ARGUMENTS)
sims_sim = $(SIMS_SIM) sim --top $(1) --seed 1 --threads $(SIMS_THREADS) --timescale 1ns/1ps $(2) $(3)

# Netlists run without cell timing; DEFINES are macro names: $(call sims_netlist,DEFINES)
sims_netlist = -nospecify $(addprefix -D ,$(1))

# Include folder for a generated header: $(call sims_incdir,DIR)
sims_incdir = -I $(1)
