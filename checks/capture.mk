.PHONY: check-capture check-bad-capture capture-inputs

# capture cycles on each level's netlist against the RTL of the same level
CAPTURE_PATTERNS := 8
CAPTURE_SEED := 1
CAPTURE_TIMEOUT := 900
CAPTURE_PARTITION := $(CHECKS)/capture_trk_group
CAPTURE_TOP := $(CHECKS)/capture_harebell_trk

capture_design = $(shell python3 -c 'import json, sys; print(" ".join($(2)))' designs/$(1).json)
capture_rtl = $(call capture_design,$(1),json.load(open(sys.argv[1]))["files"])
CAPTURE_MACROS = $(call capture_design,harebell_trk,[macro for macro in json.load(open(sys.argv[1]))["macros"] if macro.startswith("RM_")])
CAPTURE_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(CAPTURE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# $(call capture_order,LEVEL,NETLISTS,FOLDER): the chains in shift order
capture_order = mkdir -p $(3) && python3 checks/scan/chains.py order --top $(1) --out $(3)/order.tsv $(2) > $(3)/order.log || \
	{ sed -n 's/^FAIL scan_order: /FAIL capture $(1): /p' $(3)/order.log; exit 1; }

# $(call capture_reference,LEVEL,FOLDER): the RTL's registers
capture_reference = $(call reference_rtl,$(1),$(CAPTURE_LIBS),$(call capture_rtl,$(1)),$(2)/reference.json,$(2)/reference.log) || \
	{ echo "FAIL capture $(1): the RTL could not be read"; tail -n 5 $(2)/reference.log; exit 1; }

# $(call capture_prepare,LEVEL,NETLISTS,FOLDER,ORDER[,SPARE LIST ARGUMENTS]): patterns,
# mask and benches
capture_prepare = python3 checks/capture/capture.py prepare --level $(1) --top $(1) --reference $(3)/reference --order $(4) \
	$(or $(5),$(call checks_spares,$(1))) \
	--models $(CHECKS_MODELS) --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) --netlist $(2) \
	--rtl $(call capture_rtl,$(1)) --out $(3) > $(3)/prepare.log || { grep '^FAIL' $(3)/prepare.log || tail -n 5 $(3)/prepare.log; exit 1; }

# $(call capture_run,FOLDER,START): the netlist, the RTL and the verdict, with the
# seconds since START, or since the simulations began where none is given
capture_run = run_start=$$(date +%s); timeout $(CAPTURE_TIMEOUT) $(call simulate_four_state,$(1)/netlist.f,capture_tb,$(1)/netlist.log); netlist=$$?; \
	timeout $(CAPTURE_TIMEOUT) $(call simulate_four_state,$(1)/rtl.f,capture_tb,$(1)/rtl.log); rtl=$$?; \
	python3 checks/capture/capture.py judge --folder $(1) --netlist-status $$netlist --rtl-status $$rtl \
		--seconds $$(( $$(date +%s) - $(or $(2),$$run_start) ))

# $(call capture_level,LEVEL,NETLISTS,FOLDER)
capture_level = ( start=$$(date +%s); echo "checks: capture of $(1), $(2)"; \
	$(call capture_order,$(1),$(2),$(3)) && $(call capture_reference,$(1),$(3)) && \
	$(call capture_prepare,$(1),$(2),$(3),$(3)/order.tsv) && $(call capture_run,$(3),$$start) )

# The netlists are read, never made: a prerequisite on the files themselves would
# let make run the flow's stages behind them.
capture-inputs:
	@for file in $(CHECKS_PARTITION_NETLIST) $(CHECKS_TOP_NETLIST); do \
		test -f $$file || { echo "FAIL capture: $$file is missing, so the check can't run"; exit 1; }; done

# both levels run, whatever the first gives
check-capture: $(CHECKS_MODELS) capture-inputs
	@$(call capture_level,trk_group,$(CHECKS_PARTITION_NETLIST),$(CAPTURE_PARTITION)); partition=$$?; \
	$(call capture_level,harebell_trk,$(CHECKS_PARTITION_NETLIST) $(CHECKS_TOP_NETLIST),$(CAPTURE_TOP)); top=$$?; \
	echo "capture reports: $(CAPTURE_PARTITION)/capture.rpt, $(CAPTURE_TOP)/capture.rpt"; \
	[ $$partition -eq 0 ] && [ $$top -eq 0 ]

# The partition with one register started from the complement of its load in
# the RTL alone, with two flops of a chain swapped in the order file, and with
# an input net of the state SRAM's wrapper held constant in the netlist. The
# first must fail on that register, the third at the SRAM's read register.
# That net is taken before its fan-out to the macro and the bypass, because in
# test mode a fault on a branch that serves the macro alone is invisible. It
# is held at 0, and at 1 where 0 gives no mismatch.
CAPTURE_BAD_START := $(CHECKS_BAD)/capture_start
CAPTURE_BAD_ORDER := $(CHECKS_BAD)/capture_order
CAPTURE_BAD_HELD := $(CHECKS_BAD)/capture_held
CAPTURE_BAD_REGISTER := in_data
CAPTURE_BAD_MACRO := u_state_sram.u_macro
CAPTURE_READ_REGISTERS := u_slot_ctrl\.(state|acc)_capture
CAPTURE_BAD_CASES := python3 tests/cases/checks/bad_capture.py

check-bad-capture: $(CHECKS_MODELS) capture-inputs
	@mkdir -p $(CHECKS_BAD)
	@echo "checks: capture of the partition, $(CAPTURE_BAD_REGISTER) started wrong in the RTL"
	@$(call capture_order,trk_group,$(CHECKS_PARTITION_NETLIST),$(CAPTURE_BAD_START)) && \
		$(call capture_reference,trk_group,$(CAPTURE_BAD_START)) && \
		$(call capture_prepare,trk_group,$(CHECKS_PARTITION_NETLIST),$(CAPTURE_BAD_START),$(CAPTURE_BAD_START)/order.tsv) && \
		$(CAPTURE_BAD_CASES) start --folder $(CAPTURE_BAD_START) --register $(CAPTURE_BAD_REGISTER)
	$(call checks_expect_failure,$(call capture_run,$(CAPTURE_BAD_START)),$(CAPTURE_BAD_START)/check.log)
	@grep -q '^FAIL.* $(CAPTURE_BAD_REGISTER)\[' $(CAPTURE_BAD_START)/check.log || \
		{ echo "the check failed, but not on $(CAPTURE_BAD_REGISTER)"; exit 1; }
	@echo "checks: capture of the partition, two flops swapped in the chain order"
	@$(call capture_order,trk_group,$(CHECKS_PARTITION_NETLIST),$(CAPTURE_BAD_ORDER)) && \
		$(call capture_reference,trk_group,$(CAPTURE_BAD_ORDER)) && \
		$(call capture_prepare,trk_group,$(CHECKS_PARTITION_NETLIST),$(CAPTURE_BAD_ORDER),$(CAPTURE_BAD_ORDER)/order.tsv) && \
		$(CAPTURE_BAD_CASES) swap --folder $(CAPTURE_BAD_ORDER) --out $(CAPTURE_BAD_ORDER)/order_swapped.tsv
	$(call checks_expect_failure,$(call capture_prepare,trk_group,$(CHECKS_PARTITION_NETLIST),$(CAPTURE_BAD_ORDER),\
		$(CAPTURE_BAD_ORDER)/order_swapped.tsv) && $(call capture_run,$(CAPTURE_BAD_ORDER)),$(CAPTURE_BAD_ORDER)/check.log)
	@echo "checks: capture of the partition, an input net of $(CAPTURE_BAD_MACRO) held before its fan-out to the bypass"
	@$(call capture_order,trk_group,$(CHECKS_PARTITION_NETLIST),$(CAPTURE_BAD_HELD)/good) && \
		$(call capture_reference,trk_group,$(CAPTURE_BAD_HELD))
	@for value in 0 1; do \
		$(CAPTURE_BAD_CASES) hold --reference $(CAPTURE_BAD_HELD)/reference --netlist $(CHECKS_PARTITION_NETLIST) \
			--top trk_group --macro $(CAPTURE_BAD_MACRO) --value $$value --out $(CAPTURE_BAD_HELD)/trk_group_held.v || exit 1; \
		$(call capture_order,trk_group,$(CAPTURE_BAD_HELD)/trk_group_held.v,$(CAPTURE_BAD_HELD)) && \
			cmp -s $(CAPTURE_BAD_HELD)/order.tsv $(CAPTURE_BAD_HELD)/good/order.tsv || \
			{ echo "the held net changes the chains"; exit 1; }; \
		$(call capture_prepare,trk_group,$(CAPTURE_BAD_HELD)/trk_group_held.v,$(CAPTURE_BAD_HELD),$(CAPTURE_BAD_HELD)/order.tsv); \
		rm -f $(CAPTURE_BAD_HELD)/capture.rpt; \
		if ( $(call capture_run,$(CAPTURE_BAD_HELD)) ) > $(CAPTURE_BAD_HELD)/check_$$value.log 2>&1; then \
			cat $(CAPTURE_BAD_HELD)/check_$$value.log; continue; fi; \
		grep -E '^FAIL' $(CAPTURE_BAD_HELD)/check_$$value.log || \
			{ tail -n 20 $(CAPTURE_BAD_HELD)/check_$$value.log; echo "the check failed without a verdict"; exit 1; }; \
		at_read=$$(grep -cE '^pattern [0-9]+  $(CAPTURE_READ_REGISTERS)\[' $(CAPTURE_BAD_HELD)/capture.rpt); \
		[ $$at_read -gt 0 ] || { echo "the check failed, but with no mismatch at the read register"; exit 1; }; \
		echo "held at $$value: $$at_read mismatches at the read register"; exit 0; \
	done; echo "the check passed the netlist with the net held at 0 and at 1"; exit 1
