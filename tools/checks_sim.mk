# Simulator for the project checks

CHECKS_SIM ?= poppy

# Compile and run TOP from FILES with extra ARGUMENTS: $(call checks_sim,TOP,FILES,ARGUMENTS)
checks_sim = $(CHECKS_SIM) sim --top $(1) --seed 1 --threads 4 $(2) $(3)
