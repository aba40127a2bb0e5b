include tools/tools.mk

DESIGN ?= trk_group
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs

design_key = $(shell python3 -c 'import json, sys; print(" ".join($(1)))' designs/$(DESIGN).json)
RTL_FILES ?= $(call design_key,json.load(open(sys.argv[1]))["files"])
MACROS := $(call design_key,json.load(open(sys.argv[1]))["macros"])
CLOCKS := $(call design_key,[clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]])
LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SDC := constraints/$(DESIGN)/func.sdc
SDC_FILES := $(wildcard constraints/$(DESIGN)/*.sdc)
FLOW_COMMON := flow/common/setup.tcl flow/$(DESIGN)/settings.tcl
# a level whose rules.mk has its own scan stitch and GDS skips the common ones
OWN_RULES := $(wildcard flow/$(DESIGN)/rules.mk)

export DESIGN
export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan scan pdn place stitch timed-place check early ci-flow picture \
	cts groute route eco final gds views layout picture-routed picture-spares equiv equiv-placed check-bad-case clean-build FORCE
.DELETE_ON_ERROR:

all: ci-flow

# A stage is redone when the content of its inputs changes, not their dates: each
# stage has a key file holding the hashes of its inputs and settings, rewritten
# only when they differ.
define stamp
@mkdir -p $(dir $(1)) $(LOGS)
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# run a stage and show the end of its log when it fails
define run
@echo "$(DESIGN): $(2)"
@$(1) || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
endef

# synthesis
$(BUILD)/synth.key: FORCE
	$(call stamp,$@,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(DESIGN) $(RTL_FILES) $(TOOL_VERSIONS))

$(BUILD)/synth.v: $(BUILD)/synth.key
	$(call run,$(call synthesize,$(DESIGN),$(BUILD),$(SDC),$(RTL_FILES),$(LOGS)/synth.log),synth)
	@grep -E '^(cells|registers|area|worst slack) ' $(LOGS)/synth.log

# floorplan with macros and pins
$(BUILD)/1_floorplan.key: $(BUILD)/synth.v FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/$(DESIGN)/floorplan.tcl,$(TOOL_VERSIONS))

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.key
	$(call run,$(call layout,flow/$(DESIGN)/floorplan.tcl,$(LOGS)/1_floorplan.log),1_floorplan)

# flops to scan flops
$(BUILD)/2_scan.key: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/common/scan_swap.tcl,$(TOOL_VERSIONS))

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.key
	$(call run,$(call layout,flow/common/scan_swap.tcl,$(LOGS)/2_scan.log),2_scan)

# power grid
$(BUILD)/3_pdn.key: $(BUILD)/2_scan.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/$(DESIGN)/pdn.tcl,$(TOOL_VERSIONS))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.key
	$(call run,$(call layout,flow/$(DESIGN)/pdn.tcl,$(LOGS)/3_pdn.log),3_pdn)

# first global placement, by wire length
$(BUILD)/4_place.key: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(SDC_FILES) flow/$(DESIGN)/place.tcl flow/common/spares.tcl,$(TOOL_VERSIONS))

$(BUILD)/4_place.odb: $(BUILD)/4_place.key
	$(call run,$(call layout,flow/$(DESIGN)/place.tcl,$(LOGS)/4_place.log),4_place)

# scan chains by location
ifeq ($(OWN_RULES),)
$(BUILD)/5_stitch.key: $(BUILD)/4_place.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/common/scan_stitch.tcl,$(TOOL_VERSIONS))

$(BUILD)/5_stitch.odb: $(BUILD)/5_stitch.key
	$(call run,$(call layout,flow/common/scan_stitch.tcl,$(LOGS)/5_stitch.log),5_stitch)
endif

# timing-driven global placement, constraint checks, reports, DEF and netlist
$(BUILD)/6_place.key: $(BUILD)/5_stitch.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(SDC_FILES) flow/common/report.tcl flow/$(DESIGN)/timed_place.tcl,$(TOOL_VERSIONS))

$(BUILD)/6_place.odb: $(BUILD)/6_place.key
	$(call run,$(call layout,flow/$(DESIGN)/timed_place.tcl,$(LOGS)/6_place.log),6_place)
	@grep -E '^(wns|tns|worst slack)' $(LOGS)/6_place.log

$(BUILD)/6_place.def: $(BUILD)/6_place.odb

# clock tree, then setup and hold repair against the built tree
$(BUILD)/7_cts.key: $(BUILD)/6_place.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(SDC_FILES) flow/common/report.tcl flow/$(DESIGN)/cts.tcl,$(TOOL_VERSIONS))

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.key
	$(call run,$(call layout,flow/$(DESIGN)/cts.tcl,$(LOGS)/7_cts.log),7_cts)
	@grep -E '^(wns|tns|worst slack)' $(LOGS)/7_cts.log

# input diodes, global route, repair on the routes and antenna repair
$(BUILD)/8_groute.key: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(SDC_FILES) flow/common/report.tcl flow/$(DESIGN)/groute.tcl,$(TOOL_VERSIONS))

$(BUILD)/8_groute.odb: $(BUILD)/8_groute.key
	$(call run,$(call layout,flow/$(DESIGN)/groute.tcl,$(LOGS)/8_groute.log),8_groute)
	@grep -E '^(wns|tns|worst slack)|GRT-9010|GRT-9011' $(LOGS)/8_groute.log | tail -n 6

# detailed route and fill; the database, DEF and netlist are written before any
# extraction
$(BUILD)/9_route.key: $(BUILD)/8_groute.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/$(DESIGN)/route.tcl,$(TOOL_VERSIONS))

$(BUILD)/9_route.odb: $(BUILD)/9_route.key
	$(call run,$(call layout,flow/$(DESIGN)/route.tcl,$(LOGS)/9_route.log),9_route)

$(BUILD)/9_route.def $(BUILD)/9_route.v: $(BUILD)/9_route.odb

# Repair on the routed database with extracted wires, a round for each mode:
# shift, capture, then functional. Only new and resized cells move, and only
# their nets are routed again. The result is then read in every mode, so that no
# round leaves another mode missing. Outside the release, a margin may be given
# for a trial.
ECO_HOLD_MARGIN ?=
ECO_MODES := shift capture func
$(BUILD)/10_eco.key: $(BUILD)/9_route.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(SDC_FILES) flow/common/report.tcl flow/common/eco.tcl flow/common/modes.tcl $(LAYOUT_HOOKS),$(ECO_HOLD_MARGIN) $(TOOL_VERSIONS))

$(BUILD)/10_eco.odb: $(BUILD)/10_eco.key
	@rm -f $(foreach mode,$(filter-out func,$(ECO_MODES)),$(BUILD)/10_eco_$(mode).odb)
	$(foreach mode,$(ECO_MODES),$(call eco_round,$(mode)))
	$(foreach mode,$(ECO_MODES),$(call eco_modes,$(mode)))

define eco_round
$(call run,ECO_MODE=$(1) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(call layout,flow/common/eco.tcl,$(LOGS)/10_eco_$(1).log),10_eco_$(1))
@grep -E '^eco:' $(LOGS)/10_eco_$(1).log

endef

define eco_modes
$(call run,ECO_MODE=$(1) $(call layout,flow/common/modes.tcl,$(LOGS)/10_eco_modes_$(1).log),10_eco_modes_$(1))
@grep -E '^modes:' $(LOGS)/10_eco_modes_$(1).log

endef

# The read-back must stop on the routed database before repair, which misses
# hold in shift mode at the top.
.PHONY: eco-modes-bad
eco-modes-bad: $(BUILD)/10_eco.odb
	@if ECO_MODE=shift MODES_STAGE=9_route MODES_PARASITICS=eco/10_eco_shift_before \
		$(call layout,flow/common/modes.tcl,$(LOGS)/modes_bad.log); then \
		echo "the read-back passed the unrepaired database"; exit 1; fi
	@grep -E '^(modes:|FLOW-ERROR)' $(LOGS)/modes_bad.log

$(BUILD)/10_eco.def $(BUILD)/10_eco.v: $(BUILD)/10_eco.odb

# The macros' read and enable paths in functional mode, read from the routed
# database (never made here), and with MACRO_BYPASS=1 the ring's bypass in
# capture mode before the repair stage and after it
MACRO_BYPASS ?= 0
.PHONY: macro-paths
macro-paths:
	@for stage in 10_eco $(if $(filter 1,$(MACRO_BYPASS)),9_route); do \
		test -f $(BUILD)/$$stage.odb || { echo "macro-paths: $(BUILD)/$$stage.odb is missing"; exit 1; }; done
	@MACRO_STAGE=10_eco MACRO_PARASITICS=eco/10_eco_after MACRO_BYPASS=$(MACRO_BYPASS) MACRO_OUT=$(BUILD)/reports/macro_paths.tsv \
		$(call layout,flow/check/macro_paths.tcl,$(LOGS)/macro_paths.log) || { tail -n 20 $(LOGS)/macro_paths.log; exit 1; }
	@if [ "$(MACRO_BYPASS)" = 1 ]; then \
		MACRO_STAGE=9_route MACRO_PARASITICS=eco/10_eco_shift_before MACRO_BYPASS=1 MACRO_OUT=$(BUILD)/reports/macro_paths_before_repair.tsv \
			$(call layout,flow/check/macro_paths.tcl,$(LOGS)/macro_paths_before_repair.log) || { tail -n 20 $(LOGS)/macro_paths_before_repair.log; exit 1; }; \
		cat $(BUILD)/reports/macro_paths_before_repair.tsv; fi
	@cat $(BUILD)/reports/macro_paths.tsv

# timing on the extracted routes
$(BUILD)/final.key: $(BUILD)/10_eco.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(SDC_FILES) flow/common/report.tcl flow/$(DESIGN)/final.tcl,$(TOOL_VERSIONS))

$(BUILD)/reports/final_setup.rpt: $(BUILD)/final.key
	$(call run,$(call layout,flow/$(DESIGN)/final.tcl,$(LOGS)/final.log),final)
	@grep -E '^(wns|tns|worst slack|cells)' $(LOGS)/final.log

# GDS: the routed DEF with the drawn cells and SRAMs, streamed by KLayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ifeq ($(OWN_RULES),)
$(BUILD)/gds.key: $(BUILD)/10_eco.def FORCE
	$(call stamp,$@,$< flow/common/stream.py,$(MACROS))

$(BUILD)/$(DESIGN).gds: $(BUILD)/gds.key
	@echo "$(DESIGN): gds"
	@$(PYTHON_EXE) flow/common/stream.py --def $(BUILD)/10_eco.def --top $(DESIGN) \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef) \
		--gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),--gds $(SRAM_DIR)/gds/$(macro).gds) \
		--out $@ > $(LOGS)/gds.log 2>&1 || { tail -n 20 $(LOGS)/gds.log; rm -f $@; exit 1; }
endif

# views for the level above: abstract, netlist, and Liberty and SPEF for each
# corner, each corner in a session of its own
VIEW_CORNERS := slow typ fast
$(BUILD)/views.key: $(BUILD)/10_eco.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(SDC_FILES) flow/common/views.tcl,$(VIEW_CORNERS) $(TOOL_VERSIONS))

$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views.key
	@for corner in $(VIEW_CORNERS); do \
		echo "$(DESIGN): views, $$corner corner"; \
		VIEW_CORNER=$$corner $(call layout,flow/common/views.tcl,$(LOGS)/views_$$corner.log) \
			|| { tail -n 30 $(LOGS)/views_$$corner.log; exit 1; }; \
	done

# floorplan and scan targets on the placed design
$(BUILD)/check.key: $(BUILD)/6_place.def FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) flow/check/floorplan.tcl,$(TOOL_VERSIONS))

$(BUILD)/check.ok: $(BUILD)/check.key
	@echo "$(DESIGN): floorplan check"
	@CHECK_DEF=$(BUILD)/6_place.def $(call layout,flow/check/floorplan.tcl,$(LOGS)/check.log); \
		status=$$?; grep -E '^(PASS|FAIL)' $(LOGS)/check.log; exit $$status
	@touch $@

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
stitch: $(BUILD)/5_stitch.odb
timed-place: $(BUILD)/6_place.odb
check: $(BUILD)/check.ok
cts: $(BUILD)/7_cts.odb
groute: $(BUILD)/8_groute.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/10_eco.odb
final: $(BUILD)/reports/final_setup.rpt
gds: $(BUILD)/$(DESIGN).gds
views: $(BUILD)/views/$(DESIGN).lef
layout: final gds views

# constraints and taps of the placed design against the specification's limits
early: $(BUILD)/6_place.def
	signoff run signoff/$(DESIGN).toml --early $<

ci-flow: check early equiv-placed

# equivalence with the RTL, of the synthesized netlist and of the placed one with
# its scan chains, in the build folder's real path
EQUIV := $(shell realpath -m $(BUILD))/equiv

define equivalence
@echo "$(DESIGN): equivalence of $(2)"
@rm -rf $(EQUIV)/$(1) && mkdir -p $(EQUIV)/$(1)/in
@$(call equivalence_job,$(DESIGN),$(EQUIV)/$(1),$(2),$(BUILD)/hints,$(RTL_FILES),$(LIBS),$(CLOCKS),$(3),$(LOGS)/equiv_$(1)_job.log) \
	|| { tail -n 20 $(LOGS)/equiv_$(1)_job.log; exit 1; }
@$(call prove,$(EQUIV)/$(1),$(abspath $(LOGS))/equiv_$(1).log) || { tail -n 5 $(LOGS)/equiv_$(1).log; exit 1; }
@grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(LOGS)/equiv_$(1).log
endef

$(BUILD)/equiv_synth.ok: $(BUILD)/synth.v
	$(call equivalence,synth,$<,synth)
	@touch $@

$(BUILD)/equiv_placed.ok: $(BUILD)/6_place.odb
	$(call equivalence,placed,$(BUILD)/6_place.v,scan)
	@touch $@

equiv: $(BUILD)/equiv_synth.ok
equiv-placed: $(BUILD)/equiv_placed.ok

# The check must reject a placement whose SRAM is turned away from the logic and
# whose clock pin has left the east edge.
check-bad-case: $(BUILD)/6_place.def
	@mkdir -p $(BUILD)/bad
	python3 flow/check/bad_case.py $< $(BUILD)/bad/6_place.def
	@if CHECK_DEF=$(BUILD)/bad/6_place.def $(call layout,flow/check/floorplan.tcl,$(BUILD)/bad/check.log); then \
		echo "the floorplan check passed a bad placement"; exit 1; fi
	@grep -E '^FAIL' $(BUILD)/bad/check.log

picture: $(BUILD)/6_place.def
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > $(LOGS)/picture.log 2>&1

picture-routed: $(BUILD)/10_eco.def
	PICTURE_STAGE=10_eco QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > $(LOGS)/picture_routed.log 2>&1

# the routed layout with its spare clusters marked, and at the top the
# partitions' clusters as well
picture-spares: $(BUILD)/$(DESIGN).gds
	$(PYTHON_EXE) flow/common/spare_picture.py --gds $< --def $(BUILD)/10_eco.def \
		$(if $(OWN_RULES),--partition-def $(PARTITION_BUILD)/10_eco.def) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --out $(BUILD)/spares.png

clean-build:
	rm -rf $(BUILD)

# stages and checks of a level's own
-include flow/$(DESIGN)/rules.mk

# the checks of every landing
include ci.mk
include checks/checks.mk
include checks/spares.mk
include checks/ports/ports.mk
include checks/p_code.mk
include checks/test_mode.mk
include checks/contents.mk
include checks/release_equiv.mk
include checks/bench.mk
include release.mk
