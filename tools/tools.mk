# Every command line of the team's tools stands here; the Makefile and the flow's
# scripts name steps, never tools.

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version; $(LAYOUT) --version)

# $(call synthesize,TOP,OUT,SDC,RTL FILES,LOG)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1

# options of the layout tool's own, which the flow's scripts source where given
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT) -exit -no_init -no_splash $(1) > $(2) 2>&1

# equivalence of a netlist with the RTL, its job in the real build folder because
# the checker refuses paths through links; a stitched netlist is compared without
# its scan outputs and with scan_en low
# $(call equivalence_job,TOP,FOLDER,NETLIST,HINTS,RTL FILES,LIBS,CLOCKS,synth|scan,LOG)
equivalence_job = $(SYNTHESIS) ref --top $(1) $(foreach lib,$(6),--lib $(lib)) \
	$(if $(filter scan,$(8)),--remove-port scan_out) --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(5) > $(9) 2>&1 && \
	python3 tools/eqcheck/prepare.py --top $(1) --netlist $(3) --hints $(4) --out $(2) \
	$(foreach lib,$(6),--lib $(lib)) $(foreach clock,$(7),--clock $(clock)) $(if $(filter scan,$(8)),--scan) >> $(9) 2>&1

# $(call prove,FOLDER,LOG)
prove = cd $(1) && $(EQUIVALENCE) --config job.yaml > $(2) 2>&1

include tools/release_equiv.mk
