# the simulator's command lines for the project's own checks

# $(call simulate_four_state,FILE LIST,TOP,LOG): netlists run with their specify
# blocks off, the cells' timing coming from the delays that the models carry
simulate_four_state = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 -nospecify --threads 4 > $(3) 2>&1

# $(call reference_rtl,TOP,LIBS,RTL FILES,JSON,LOG): the RTL written flat as one
# module, as JSON and as Verilog beside it, from which the capture check lists
# the RTL's registers
reference_rtl = $(SYNTHESIS) ref --top $(1) --threads 4 $(foreach lib,$(2),--lib $(lib)) --json $(4) -o $(basename $(4)).v $(3) > $(5) 2>&1

# $(call simulate_bench,FILE LIST,RUN,LOG): one run of the testbench
simulate_bench = $(SIMULATOR) sim -f $(1) --top harebell_trk_tb --seed 1 --threads 1 -nospecify \
	+test=$(2) +period_ns=8.333 > $(3) 2>&1
