# Simulator for the project checks

CHECKS_SIM ?= poppy

# Compile and run TOP from FILES with extra ARGUMENTS: $(call checks_sim,TOP,FILES,ARGUMENTS)
checks_sim = $(CHECKS_SIM) sim --top $(1) --seed 1 --threads 4 $(2) $(3)

# Netlists run without timing, and the harness then names each slice by its flattened generate scope
CHECKS_SIM_NETLIST = -nospecify -D XCHECK_FLAT_NAMES
