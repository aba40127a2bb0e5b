# the simulator's command lines for the project's own checks

# $(call simulate_four_state,FILE LIST,TOP,LOG): netlists run with their specify
# blocks off, the cells' timing coming from the delays that the models carry
simulate_four_state = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 -nospecify --threads 4 > $(3) 2>&1
