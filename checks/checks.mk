include tools/checks.mk

.PHONY: checks check-insertion check-skew check-trunk check-sclk check-enables check-gating \
	check-utilization check-clock-cells check-channels check-scan check-reset-x check-flat-timing \
	checks-bad check-bad-clock check-bad-gating check-bad-utilization check-bad-clock-cells check-bad-channels \
	check-bad-scan check-bad-reset-x check-bad-flat-timing check-bad-p-code-mutants check-bad-spare-class

CHECKS := build/checks
CHECKS_LOGS := $(CHECKS)/logs
CHECKS_BAD := $(CHECKS)/bad
CHECKS_TOP_BUILD := build/harebell_trk
CHECKS_PARTITION_BUILD := build/trk_group
CHECKS_CORNERS := slow fast
CHECKS_MODES := func shift capture

# the partition's routed netlist and the parasitics that its views were written from
CHECKS_PARTITION_NETLIST := $(CHECKS_PARTITION_BUILD)/10_eco.v
CHECKS_PARTITION_DEF := $(CHECKS_PARTITION_BUILD)/10_eco.def
checks_partition_spef = $(CHECKS_PARTITION_BUILD)/views/trk_group_$(1).spef

# The top's routed netlist and the parasitics of each corner where they exist.
# Before that its latest database stands in, with its netlist and estimated
# wires written here and taken at both corners.
CHECKS_TOP_DB := $(lastword $(sort $(wildcard $(CHECKS_TOP_BUILD)/[0-9]_*.odb)) $(wildcard $(CHECKS_TOP_BUILD)/10_eco.odb))
CHECKS_TOP_STAGE := $(basename $(notdir $(CHECKS_TOP_DB)))
CHECKS_TOP_DEF := $(lastword $(sort $(wildcard $(CHECKS_TOP_BUILD)/[0-9]_*.def)) $(wildcard $(CHECKS_TOP_BUILD)/10_eco.def))
CHECKS_TOP_ROUTED := $(wildcard $(CHECKS_TOP_BUILD)/10_eco.spef)
CHECKS_TOP_NETLIST := $(if $(CHECKS_TOP_ROUTED),$(CHECKS_TOP_BUILD)/10_eco.v,$(CHECKS)/harebell_trk_$(CHECKS_TOP_STAGE).v)
CHECKS_TOP_WRITTEN := $(if $(CHECKS_TOP_ROUTED),,$(CHECKS_TOP_NETLIST))
checks_top_spef = $(if $(CHECKS_TOP_ROUTED),$(firstword $(wildcard $(CHECKS_TOP_BUILD)/10_eco_$(1).spef) \
	$(CHECKS_TOP_BUILD)/10_eco.spef),$(CHECKS)/harebell_trk_$(CHECKS_TOP_STAGE).spef)
checks_partition_view = $(CHECKS_TOP_BUILD)/abstract/trk_group_$(1).lib
CHECKS_PARTITION_LEF := $(CHECKS_TOP_BUILD)/abstract/trk_group.lef

# The layout's spare flops are a class of their own, named as spares and listed
# by the flow. Every other flop must be a register bit of the RTL. At the top
# the partition's list holds for each copy.
CHECKS_PARTITION_SPARES := $(CHECKS_PARTITION_BUILD)/reports/spares.tsv
CHECKS_TOP_SPARES := $(CHECKS_TOP_BUILD)/reports/spares.tsv
checks_spares = --spares $(if $(filter trk_group,$(1)),$(CHECKS_PARTITION_SPARES),$(CHECKS_TOP_SPARES) \
	--partition-spares $(CHECKS_PARTITION_SPARES))
checks_registers = $(CHECKS)/registers/$(1).txt

# The flow's outputs are read, never made here: a missing one stops the check.
.PHONY: check-inputs
check-inputs:
	@for file in $(CHECKS_PARTITION_NETLIST) $(CHECKS_PARTITION_DEF) $(call checks_partition_spef,slow) $(call checks_partition_spef,fast) \
		$(CHECKS_TOP_DB) $(CHECKS_TOP_DEF) $(CHECKS_PARTITION_LEF) $(call checks_partition_view,slow) $(call checks_partition_view,fast); do \
		test -f $$file || { echo "FAIL checks: $$file is missing, so the checks can't run"; exit 1; }; done
	@mkdir -p $(CHECKS_LOGS) $(CHECKS_BAD)
	@echo "checks: top from $(CHECKS_TOP_NETLIST), partition from $(CHECKS_PARTITION_NETLIST)"

# $(call checks_layout,SCRIPT,LOG): a session of the layout tool, its log's end
# shown when it fails
checks_layout = BUILD_DIR=$(CHECKS_TOP_BUILD) $(call layout,$(1),$(2)) || { tail -n 20 $(2); exit 1; }

# $(call checks_verdicts,SCRIPT,LOG): a session that judges, its verdicts shown
checks_verdicts = BUILD_DIR=$(CHECKS_TOP_BUILD) $(call layout,$(1),$(2)); \
	status=$$?; grep -E '^(PASS|FAIL)' $(2) || tail -n 20 $(2); exit $$status

# flat sessions, each at one corner
checks_flat_inputs = CHECK_CORNER=$(2) CHECK_TOP_NETLIST=$(1) CHECK_TOP_SPEF=$(call checks_top_spef,$(2)) \
	CHECK_PARTITION_NETLIST=$(3) CHECK_PARTITION_SPEF=$(call checks_partition_spef,$(2))

# the RTL's register bits of each level, from the RTL written flat
$(CHECKS)/registers/%.txt: designs/%.json $(wildcard rtl/*.sv) checks/capture/capture.py
	@mkdir -p $(basename $@)
	@$(call reference_rtl,$*,$(CAPTURE_LIBS),$(call capture_rtl,$*),$(basename $@)/reference.json,$(basename $@)/reference.log) || \
		{ echo "FAIL registers $*: the RTL could not be read"; tail -n 5 $(basename $@)/reference.log; exit 1; }
	@python3 checks/capture/capture.py registers --level $* --reference $(basename $@)/reference --out $@ || \
		{ echo "FAIL registers $*: the RTL's registers could not be listed"; rm -f $@; exit 1; }

$(CHECKS)/harebell_trk_%.v: check-inputs
	@CHECK_DB=$(CHECKS_TOP_BUILD)/$*.odb CHECK_NETLIST=$@ CHECK_SPEF=$(CHECKS)/harebell_trk_$*.spef $(call checks_layout,checks/write_netlist.tcl,$(CHECKS_LOGS)/netlist_$*.log)

checks: check-insertion check-skew check-trunk check-sclk check-enables check-gating \
	check-utilization check-clock-cells check-channels check-scan check-reset-x check-flat-timing check-capture \
	check-release-equiv check-contents check-test-mode-mutants check-spares check-p3 check-replay-wait

checks-bad: check-bad-clock check-bad-gating check-bad-utilization check-bad-clock-cells check-bad-channels \
	check-bad-scan check-bad-reset-x check-bad-flat-timing check-bad-capture check-bad-p-code-mutants \
	check-bad-release-equiv check-bad-contents check-bad-test-mode-mutants check-bad-spare-class check-bad-spares \
	check-bad-p3 check-bad-replay-wait

# clock trees: insertion, skew, trunk, sclk and regional enables
CHECKS_CLOCK_FIGURES := $(foreach corner,$(CHECKS_CORNERS),$(CHECKS)/clock_$(corner).tsv)

$(CHECKS)/clock_%.tsv: $(CHECKS_TOP_WRITTEN) check-inputs
	@echo "checks: clock trees, $* corner"
	@CHECK_OUT=$@ $(call checks_flat_inputs,$(CHECKS_TOP_NETLIST),$*,$(CHECKS_PARTITION_NETLIST)) \
		$(call checks_layout,checks/clock_tree.tcl,$(CHECKS_LOGS)/clock_$*.log)

check-insertion: $(CHECKS_CLOCK_FIGURES)
	@python3 checks/clock_report.py insertion $^

check-skew: $(CHECKS_CLOCK_FIGURES)
	@python3 checks/clock_report.py skew $^

check-trunk: $(CHECKS_CLOCK_FIGURES)
	@python3 checks/clock_report.py trunk $^ --table $(CHECKS)/trunk.rst
	@cat $(CHECKS)/trunk.rst

check-sclk: $(CHECKS_CLOCK_FIGURES)
	@python3 checks/clock_report.py sclk $^

check-enables: $(CHECKS_CLOCK_FIGURES)
	@python3 checks/clock_report.py enables $^

# clock gating
checks_gating_classes = CHECK_SPARES=$(CHECKS_TOP_SPARES) CHECK_PARTITION_SPARES=$(CHECKS_PARTITION_SPARES) \
	CHECK_REGISTERS=$(call checks_registers,harebell_trk)

check-gating: $(CHECKS_TOP_WRITTEN) check-inputs $(call checks_registers,harebell_trk)
	@$(call checks_flat_inputs,$(CHECKS_TOP_NETLIST),slow,$(CHECKS_PARTITION_NETLIST)) $(checks_gating_classes) \
		$(call checks_verdicts,checks/gating.tcl,$(CHECKS_LOGS)/gating.log)

# floorplan figures
check-utilization: check-inputs
	@CHECK_DEF=$(CHECKS_PARTITION_DEF) $(call checks_verdicts,checks/utilization.tcl,$(CHECKS_LOGS)/utilization.log)

# the partition's clock tree
check-clock-cells: check-inputs
	@CHECK_DEF=$(CHECKS_PARTITION_DEF) $(call checks_verdicts,checks/clock_cells.tcl,$(CHECKS_LOGS)/clock_cells.log)

check-channels: check-inputs
	@CHECK_DEF=$(CHECKS_TOP_DEF) CHECK_PARTITION_LEF=$(CHECKS_PARTITION_LEF) \
		$(call checks_verdicts,checks/channels.tcl,$(CHECKS_LOGS)/channels.log)

# scan shift through every chain of each level's netlist
CHECKS_MODELS := $(CHECKS)/models/models.f

$(CHECKS_MODELS): checks/sim_files.py
	@python3 checks/sim_files.py models --out $(dir $@)

# $(call checks_scan_prepare,LEVEL,TOP MODULE,NETLISTS,FOLDER,DEFINES[,SPARE LIST ARGUMENTS]):
# the chains' lengths by structure, the flops' classes, and the file list
define checks_scan_prepare
@mkdir -p $(4)
@echo "checks: scan shift of $(1), $(3)"
@python3 checks/scan/chains.py prepare --top $(2) $(or $(6),$(call checks_spares,$(1))) --registers $(call checks_registers,$(1)) \
	--out $(4)/chains.f $(3) > $(4)/chains.log || { echo "FAIL scan_chain $(1): the chains could not be traced"; tail -n 5 $(4)/chains.log; exit 1; }
@printf '%s\n' "-f $(CHECKS_MODELS)" $(5) $(3) checks/scan/scan_shift_tb.sv "-f $(4)/chains.f" > $(4)/files.f
endef

# $(call checks_scan_run,LEVEL,FOLDER)
checks_scan_run = $(call simulate_four_state,$(2)/files.f,scan_shift_tb,$(2)/sim.log); \
	python3 checks/scan/chains.py judge --level $(1) --summary $(2)/chains.f.total --log $(2)/sim.log

check-scan: $(CHECKS_MODELS) $(CHECKS_TOP_WRITTEN) check-inputs $(call checks_registers,trk_group) $(call checks_registers,harebell_trk)
	$(call checks_scan_prepare,trk_group,trk_group,$(CHECKS_PARTITION_NETLIST),$(CHECKS)/scan_trk_group,)
	@$(call checks_scan_run,trk_group,$(CHECKS)/scan_trk_group)
	$(call checks_scan_prepare,harebell_trk,harebell_trk,$(CHECKS_PARTITION_NETLIST) $(CHECKS_TOP_NETLIST),$(CHECKS)/scan_harebell_trk,+define+SCAN_TOP)
	@$(call checks_scan_run,harebell_trk,$(CHECKS)/scan_harebell_trk)

# four-state reset on the RTL, with the partition's netlist in the top's RTL, and
# on both netlists, each run judging the top's outputs and those of the four
# partition copies
# $(call checks_reset_x,LEVEL,FILE LIST ARGUMENTS)
define checks_reset_x
@mkdir -p $(CHECKS)/reset_x
@python3 checks/sim_files.py reset --level $(1) --models $(CHECKS_MODELS) $(2) $(call checks_reset_x_classes,$(1)) \
	--out $(CHECKS)/reset_x/$(1).f
@$(call checks_reset_x_run,$(1),$(CHECKS)/reset_x/$(1).f,$(CHECKS)/reset_x/$(1).log)
endef

# $(call checks_reset_x_run,LEVEL,FILE LIST,LOG): the bench gives one verdict for
# each level and exits 0 whatever it finds, so both PASS lines are needed as well
checks_reset_x_run = timeout 900 $(call simulate_four_state,$(2),reset_x_tb,$(3)); status=$$?; \
	verdicts=$$(grep -c '^BENCH \(PASS\|FAIL\) ' $(3)); \
	if [ $$status -eq 0 ] && [ $$verdicts -eq 2 ]; then \
		sed -n 's/^BENCH \(PASS\|FAIL\) /\1 reset_x $(1) /p' $(3); \
		! grep -q '^BENCH FAIL ' $(3); \
	else \
		[ $$status -eq 124 ] && ending="timed out after 900 s" || ending="ended with status $$status"; \
		echo "FAIL reset_x $(1): the simulation $$ending, with $$verdicts of 2 verdicts"; \
		grep -m 5 -iE 'error|fatal' $(3) || tail -n 5 $(3); exit 1; \
	fi

# the netlists' flops are classed against the RTL of the level they stand for
checks_reset_x_level = $(if $(filter partition,$(1)),trk_group,harebell_trk)
checks_reset_x_classes = $(if $(filter rtl,$(1)),,$(call checks_spares,$(call checks_reset_x_level,$(1))) \
	--registers $(call checks_registers,$(call checks_reset_x_level,$(1))))

check-reset-x: $(CHECKS_MODELS) $(CHECKS_TOP_WRITTEN) check-inputs $(call checks_registers,trk_group) $(call checks_registers,harebell_trk)
	$(call checks_reset_x,rtl,)
	$(call checks_reset_x,partition,--partition-netlist $(CHECKS_PARTITION_NETLIST))
	$(call checks_reset_x,top,--partition-netlist $(CHECKS_PARTITION_NETLIST) --top-netlist $(CHECKS_TOP_NETLIST))

# flat timing against the top's timing through the partitions' views
CHECKS_TIMING_RUNS := $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(mode)_$(corner)))

$(CHECKS)/timing/flat_%.tsv: $(CHECKS_TOP_WRITTEN) check-inputs
	@echo "checks: flat timing, $(subst _, mode ,$*) corner"
	@mkdir -p $(dir $@)
	@CHECK_SIDE=flat CHECK_MODE=$(firstword $(subst _, ,$*)) CHECK_OUT=$@ CHECK_REPORTS=$(dir $@) \
		$(call checks_flat_inputs,$(CHECKS_TOP_NETLIST),$(lastword $(subst _, ,$*)),$(CHECKS_PARTITION_NETLIST)) \
		$(call checks_layout,checks/timing.tcl,$(CHECKS_LOGS)/timing_flat_$*.log)

$(CHECKS)/timing/views_%.tsv: $(CHECKS_TOP_WRITTEN) check-inputs
	@echo "checks: timing on the views, $(subst _, mode ,$*) corner"
	@mkdir -p $(dir $@)
	@CHECK_SIDE=views CHECK_MODE=$(firstword $(subst _, ,$*)) CHECK_CORNER=$(lastword $(subst _, ,$*)) \
		CHECK_OUT=$@ CHECK_REPORTS=$(dir $@) CHECK_TOP_DB=$(CHECKS_TOP_DB) \
		CHECK_TOP_SPEF=$(call checks_top_spef,$(lastword $(subst _, ,$*))) \
		CHECK_PARTITION_VIEW=$(call checks_partition_view,$(lastword $(subst _, ,$*))) \
		$(call checks_layout,checks/timing.tcl,$(CHECKS_LOGS)/timing_views_$*.log)

check-flat-timing: $(foreach run,$(CHECKS_TIMING_RUNS),$(CHECKS)/timing/flat_$(run).tsv $(CHECKS)/timing/views_$(run).tsv)
	@python3 checks/timing_report.py $^
	@echo "worst paths: $(CHECKS)/timing/flat_*_setup.rpt and flat_*_hold.rpt"

# broken copies of the inputs, each of which its check must fail on
CHECKS_BAD_INPUTS := python3 tests/cases/checks/bad_inputs.py

# $(call checks_expect_failure,COMMAND,LOG): the command must fail, and its FAIL lines
# are shown
define checks_expect_failure
@if ( $(1) ) > $(2) 2>&1; then cat $(2); echo "the check passed a broken input"; exit 1; fi
@grep -E '^FAIL' $(2) || { tail -n 20 $(2); echo "the check failed without a verdict"; exit 1; }
endef

$(CHECKS_BAD)/top_clock.v $(CHECKS_BAD)/top_gating.v: $(CHECKS_BAD)/top_%.v: $(CHECKS_TOP_WRITTEN) check-inputs
	@$(CHECKS_BAD_INPUTS) $(if $(filter clock,$*),top-clock,gating) --top $(CHECKS_TOP_NETLIST) --partition $(CHECKS_PARTITION_NETLIST) --out $@

$(CHECKS_BAD)/partition_clock.v: check-inputs
	@$(CHECKS_BAD_INPUTS) partition-clock --partition $(CHECKS_PARTITION_NETLIST) --out $@

$(CHECKS_BAD)/partition_scan.v: check-inputs
	@$(CHECKS_BAD_INPUTS) scan --partition $(CHECKS_PARTITION_NETLIST) --out $@

$(CHECKS_BAD)/clock_%.tsv: $(CHECKS_BAD)/top_clock.v $(CHECKS_BAD)/partition_clock.v
	@echo "checks: clock trees of the broken netlists, $* corner"
	@CHECK_OUT=$@ $(call checks_flat_inputs,$(CHECKS_BAD)/top_clock.v,$*,$(CHECKS_BAD)/partition_clock.v) \
		$(call checks_layout,checks/clock_tree.tcl,$(CHECKS_LOGS)/bad_clock_$*.log)

check-bad-clock: $(CHECKS_BAD)/clock_slow.tsv $(CHECKS_BAD)/clock_fast.tsv
	$(call checks_expect_failure,python3 checks/clock_report.py insertion $^,$(CHECKS_BAD)/insertion.log)
	$(call checks_expect_failure,python3 checks/clock_report.py skew $^,$(CHECKS_BAD)/skew.log)
	$(call checks_expect_failure,python3 checks/clock_report.py trunk $^,$(CHECKS_BAD)/trunk.log)
	$(call checks_expect_failure,python3 checks/clock_report.py sclk $^,$(CHECKS_BAD)/sclk.log)
	$(call checks_expect_failure,python3 checks/clock_report.py enables $^,$(CHECKS_BAD)/enables.log)

check-bad-gating: $(CHECKS_BAD)/top_gating.v $(call checks_registers,harebell_trk)
	$(call checks_expect_failure,$(call checks_flat_inputs,$<,slow,$(CHECKS_PARTITION_NETLIST)) $(checks_gating_classes) \
		BUILD_DIR=$(CHECKS_TOP_BUILD) $(call layout,checks/gating.tcl,$(CHECKS_BAD)/gating_session.log) || \
		{ grep -E '^(PASS|FAIL)' $(CHECKS_BAD)/gating_session.log; exit 1; },$(CHECKS_BAD)/gating.log)

check-bad-utilization: check-inputs
	@$(CHECKS_BAD_INPUTS) utilization --partition-def $(CHECKS_PARTITION_DEF) --out $(CHECKS_BAD)/partition.def
	$(call checks_expect_failure,CHECK_DEF=$(CHECKS_BAD)/partition.def BUILD_DIR=$(CHECKS_TOP_BUILD) \
		$(call layout,checks/utilization.tcl,$(CHECKS_BAD)/utilization_session.log) || \
		{ grep -E '^(PASS|FAIL)' $(CHECKS_BAD)/utilization_session.log; exit 1; },$(CHECKS_BAD)/utilization.log)

check-bad-clock-cells: check-inputs
	@$(CHECKS_BAD_INPUTS) clock-cells --partition-def $(CHECKS_PARTITION_DEF) --out $(CHECKS_BAD)/partition_clock_cells.def
	$(call checks_expect_failure,CHECK_DEF=$(CHECKS_BAD)/partition_clock_cells.def BUILD_DIR=$(CHECKS_TOP_BUILD) \
		$(call layout,checks/clock_cells.tcl,$(CHECKS_BAD)/clock_cells_session.log) || \
		{ grep -E '^(PASS|FAIL)' $(CHECKS_BAD)/clock_cells_session.log; exit 1; },$(CHECKS_BAD)/clock_cells.log)

check-bad-channels: check-inputs
	@$(CHECKS_BAD_INPUTS) channels --top-def $(CHECKS_TOP_DEF) --out $(CHECKS_BAD)/top.def
	$(call checks_expect_failure,CHECK_DEF=$(CHECKS_BAD)/top.def CHECK_PARTITION_LEF=$(CHECKS_PARTITION_LEF) BUILD_DIR=$(CHECKS_TOP_BUILD) \
		$(call layout,checks/channels.tcl,$(CHECKS_BAD)/channels_session.log) || \
		{ grep -E '^(PASS|FAIL)' $(CHECKS_BAD)/channels_session.log; exit 1; },$(CHECKS_BAD)/channels.log)

check-bad-scan: $(CHECKS_MODELS) $(CHECKS_BAD)/partition_scan.v $(call checks_registers,trk_group)
	$(call checks_scan_prepare,trk_group,trk_group,$(CHECKS_BAD)/partition_scan.v,$(CHECKS_BAD)/scan_trk_group,)
	$(call checks_expect_failure,$(call checks_scan_run,trk_group,$(CHECKS_BAD)/scan_trk_group),$(CHECKS_BAD)/scan.log)

# The broken partition netlist runs in the top's RTL, and the broken top netlist
# around the good partition. Each failure must name the broken output.
# $(call checks_reset_x_bad,LEVEL,BROKEN OUTPUT,FILE LIST ARGUMENTS)
define checks_reset_x_bad
@python3 checks/sim_files.py reset --level $(1) --models $(CHECKS_MODELS) $(3) $(call checks_reset_x_classes,$(1)) \
	--out $(CHECKS_BAD)/reset_$(1).f
$(call checks_expect_failure,$(call checks_reset_x_run,$(1),$(CHECKS_BAD)/reset_$(1).f,$(CHECKS_BAD)/reset_$(1)_sim.log),$(CHECKS_BAD)/reset_x_$(1).log)
@grep -q '^FAIL.*[ .]$(2) unknown' $(CHECKS_BAD)/reset_x_$(1).log || { echo "the check failed, but not on $(2)"; exit 1; }
endef

check-bad-reset-x: $(CHECKS_MODELS) $(CHECKS_TOP_WRITTEN) check-inputs $(call checks_registers,trk_group) \
	$(call checks_registers,harebell_trk)
	@python3 checks/sim_files.py reset --level rtl --models $(CHECKS_MODELS) --out $(CHECKS_BAD)/reset_rtl_good.f
	@$(CHECKS_BAD_INPUTS) reset --rtl rtl/trk_dump.sv --list $(CHECKS_BAD)/reset_rtl_good.f --out-list $(CHECKS_BAD)/reset_rtl.f \
		--out $(CHECKS_BAD)/trk_dump.sv
	$(call checks_expect_failure,$(call checks_reset_x_run,rtl,$(CHECKS_BAD)/reset_rtl.f,$(CHECKS_BAD)/reset_rtl_sim.log),$(CHECKS_BAD)/reset_x_rtl.log)
	@grep -q '^FAIL.* meas_valid unknown' $(CHECKS_BAD)/reset_x_rtl.log || { echo "the check failed, but not on meas_valid"; exit 1; }
	@$(CHECKS_BAD_INPUTS) reset-netlist --netlist $(CHECKS_PARTITION_NETLIST) --module trk_group --port grp_idle \
		--out $(CHECKS_BAD)/reset_partition.v
	$(call checks_reset_x_bad,partition,grp_idle,--partition-netlist $(CHECKS_BAD)/reset_partition.v)
	@$(CHECKS_BAD_INPUTS) reset-netlist --netlist $(CHECKS_TOP_NETLIST) --module harebell_trk --port meas_valid \
		--out $(CHECKS_BAD)/reset_top.v
	$(call checks_reset_x_bad,top,meas_valid,--partition-netlist $(CHECKS_PARTITION_NETLIST) --top-netlist $(CHECKS_BAD)/reset_top.v)

CHECKS_BAD_TIMING := $(foreach run,$(CHECKS_TIMING_RUNS),$(CHECKS_BAD)/timing/flat_$(run).tsv)

$(CHECKS_BAD)/timing/flat_%.tsv: $(CHECKS_BAD)/top_clock.v
	@echo "checks: flat timing of the broken top, $(subst _, mode ,$*) corner"
	@mkdir -p $(dir $@)
	@CHECK_SIDE=flat CHECK_MODE=$(firstword $(subst _, ,$*)) CHECK_OUT=$@ CHECK_REPORTS=$(dir $@) \
		$(call checks_flat_inputs,$(CHECKS_BAD)/top_clock.v,$(lastword $(subst _, ,$*)),$(CHECKS_PARTITION_NETLIST)) \
		$(call checks_layout,checks/timing.tcl,$(CHECKS_LOGS)/bad_timing_flat_$*.log)

check-bad-flat-timing: $(CHECKS_BAD_TIMING) $(foreach run,$(CHECKS_TIMING_RUNS),$(CHECKS)/timing/views_$(run).tsv)
	$(call checks_expect_failure,python3 checks/timing_report.py $^,$(CHECKS_BAD)/flat_timing.log)
	@grep -q '^FAIL flat_timing scan_en slow' $(CHECKS_BAD)/flat_timing.log || { echo "the check failed, but not on the scan enable"; exit 1; }
# The spare class is narrow: one spare flop of the partition renamed to a name
# of no class, and the partition's list without one spare flop, must each fail
# the scan, gating, capture and reset checks, naming that flop. A cluster's gate
# opened by its tie-high cell must fail the gating and capture checks, and a
# spare flop cut out of its chain the scan check.
CHECKS_BAD_SPARES := $(CHECKS_BAD)/spare_class

# $(call checks_spare_named,LOG,CASE): the failure names the case's flop
define checks_spare_named
@flop=$$(cat $(CHECKS_BAD_SPARES)/$(2).flop); grep -E '^FAIL' $(1) | grep -qF "$$flop" || \
	{ echo "the check failed, but not on $$flop"; exit 1; }
endef

# $(call checks_bad_spare_...,CASE,PARTITION NETLIST,PARTITION SPARE LIST)
define checks_bad_spare_scan
$(call checks_scan_prepare,trk_group,trk_group,$(2),$(CHECKS_BAD_SPARES)/scan_$(1),,--spares $(3))
$(call checks_expect_failure,$(call checks_scan_run,trk_group,$(CHECKS_BAD_SPARES)/scan_$(1)),$(CHECKS_BAD_SPARES)/scan_$(1).log)
$(call checks_spare_named,$(CHECKS_BAD_SPARES)/scan_$(1).log,$(1))
endef

define checks_bad_spare_gating
@echo "checks: gating, $(1)"
$(call checks_expect_failure,$(call checks_flat_inputs,$(CHECKS_TOP_NETLIST),slow,$(2)) $(checks_gating_classes) \
	CHECK_PARTITION_SPARES=$(3) BUILD_DIR=$(CHECKS_TOP_BUILD) \
	$(call layout,checks/gating.tcl,$(CHECKS_BAD_SPARES)/gating_$(1)_session.log) || \
	{ grep -E '^(PASS|FAIL)' $(CHECKS_BAD_SPARES)/gating_$(1)_session.log; exit 1; },$(CHECKS_BAD_SPARES)/gating_$(1).log)
$(call checks_spare_named,$(CHECKS_BAD_SPARES)/gating_$(1).log,$(1))
endef

define checks_bad_spare_capture
@echo "checks: capture of the partition, $(1)"
$(call checks_expect_failure,$(call capture_order,trk_group,$(2),$(CHECKS_BAD_SPARES)/capture_$(1)) && \
	$(call capture_reference,trk_group,$(CHECKS_BAD_SPARES)/capture_$(1)) && \
	$(call capture_prepare,trk_group,$(2),$(CHECKS_BAD_SPARES)/capture_$(1),$(CHECKS_BAD_SPARES)/capture_$(1)/order.tsv,\
	--spares $(3)) && $(call capture_run,$(CHECKS_BAD_SPARES)/capture_$(1)),$(CHECKS_BAD_SPARES)/capture_$(1).log)
$(call checks_spare_named,$(CHECKS_BAD_SPARES)/capture_$(1).log,$(1))
endef

define checks_bad_spare_reset
@echo "checks: four-state reset with the partition's netlist, $(1)"
$(call checks_expect_failure,python3 checks/sim_files.py reset --level partition --models $(CHECKS_MODELS) \
	--partition-netlist $(2) --spares $(3) --registers $(call checks_registers,trk_group) \
	--out $(CHECKS_BAD_SPARES)/reset_$(1).f || exit 1; $(call checks_reset_x_run,partition,$(CHECKS_BAD_SPARES)/reset_$(1).f,\
	$(CHECKS_BAD_SPARES)/reset_$(1)_sim.log),$(CHECKS_BAD_SPARES)/reset_$(1).log)
$(call checks_spare_named,$(CHECKS_BAD_SPARES)/reset_$(1).log,$(1))
endef

check-bad-spare-class: $(CHECKS_MODELS) $(CHECKS_TOP_WRITTEN) check-inputs capture-inputs \
	$(call checks_registers,trk_group) $(call checks_registers,harebell_trk)
	@mkdir -p $(CHECKS_BAD_SPARES)
	@$(CHECKS_BAD_INPUTS) spare-class --netlist $(CHECKS_PARTITION_NETLIST) --spares $(CHECKS_PARTITION_SPARES) \
		--out $(CHECKS_BAD_SPARES)/renamed.v --flop-out $(CHECKS_BAD_SPARES)/renamed.flop
	$(call checks_bad_spare_scan,renamed,$(CHECKS_BAD_SPARES)/renamed.v,$(CHECKS_PARTITION_SPARES))
	$(call checks_bad_spare_gating,renamed,$(CHECKS_BAD_SPARES)/renamed.v,$(CHECKS_PARTITION_SPARES))
	$(call checks_bad_spare_capture,renamed,$(CHECKS_BAD_SPARES)/renamed.v,$(CHECKS_PARTITION_SPARES))
	$(call checks_bad_spare_reset,renamed,$(CHECKS_BAD_SPARES)/renamed.v,$(CHECKS_PARTITION_SPARES))
	@$(CHECKS_BAD_INPUTS) spare-list --spares $(CHECKS_PARTITION_SPARES) --out $(CHECKS_BAD_SPARES)/unlisted.tsv \
		--flop-out $(CHECKS_BAD_SPARES)/unlisted.flop
	$(call checks_bad_spare_scan,unlisted,$(CHECKS_PARTITION_NETLIST),$(CHECKS_BAD_SPARES)/unlisted.tsv)
	$(call checks_bad_spare_gating,unlisted,$(CHECKS_PARTITION_NETLIST),$(CHECKS_BAD_SPARES)/unlisted.tsv)
	$(call checks_bad_spare_capture,unlisted,$(CHECKS_PARTITION_NETLIST),$(CHECKS_BAD_SPARES)/unlisted.tsv)
	$(call checks_bad_spare_reset,unlisted,$(CHECKS_PARTITION_NETLIST),$(CHECKS_BAD_SPARES)/unlisted.tsv)
	@$(CHECKS_BAD_INPUTS) spare-gate --netlist $(CHECKS_PARTITION_NETLIST) --module trk_group --spares $(CHECKS_PARTITION_SPARES) \
		--out $(CHECKS_BAD_SPARES)/opened.v --flop-out $(CHECKS_BAD_SPARES)/opened.flop
	$(call checks_bad_spare_gating,opened,$(CHECKS_BAD_SPARES)/opened.v,$(CHECKS_PARTITION_SPARES))
	$(call checks_bad_spare_capture,opened,$(CHECKS_BAD_SPARES)/opened.v,$(CHECKS_PARTITION_SPARES))
	@$(CHECKS_BAD_INPUTS) spare-chain --netlist $(CHECKS_PARTITION_NETLIST) --module trk_group --spares $(CHECKS_PARTITION_SPARES) \
		--out $(CHECKS_BAD_SPARES)/unstitched.v --flop-out $(CHECKS_BAD_SPARES)/unstitched.flop
	$(call checks_bad_spare_scan,unstitched,$(CHECKS_BAD_SPARES)/unstitched.v,$(CHECKS_PARTITION_SPARES))

include checks/capture.mk
