# Release 1.2: the P-code ECO on release 1.1's routed databases. The patches
# apply to a copy of the frozen RTL, model, testbench and cases; the partition's
# ECO starts from its routed database as make rebuilds it, and the top takes the
# new partition views and repairs what they move.
.PHONY: eco-source eco-partition eco-top eco-layout eco-equiv eco-checks eco-signoff eco-handoff

ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/cases.patch eco/tb.patch
ECO_FROZEN_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.py tests/cases/*.hex))
ECO_PARTITION := $(ECO)/trk_group
ECO_TOP := $(ECO)/harebell_trk
ECO_LOGS := $(ECO)/logs
ECO_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/trk_group.json)
ECO_PARTITION_RTL := $(addprefix $(ECO_SOURCE)/,$(ECO_RTL))
ECO_PARTITION_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# $(call eco_layout,LEVEL,SCRIPT,LOG,SETTINGS): a layout session on an ECO build folder
eco_layout = DESIGN=$(1) BUILD_DIR=$(ECO)/$(1) PARTITION_BUILD=$(ECO_PARTITION) $(4) \
	$(call layout,$(2),$(3)) || { tail -n 30 $(3); exit 1; }

# patched copy: a hunk that fails stops the build
$(ECO)/source.key: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_FROZEN_FILES),eco source)

$(ECO)/source.ok: $(ECO)/source.key
	@echo "eco: patched copy of the RTL, model, testbench and cases"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests $(ECO_LOGS)
	@cp -r rtl tb model $(ECO_SOURCE)/ && cp -r tests/cases $(ECO_SOURCE)/tests/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -F0 --batch --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(abspath $$patch) > $(ECO_LOGS)/patch_$$(basename $$patch .patch).log 2>&1 \
			|| { echo "eco: $$patch does not apply"; cat $(ECO_LOGS)/patch_$$(basename $$patch .patch).log; exit 1; }; \
	done
	@touch $@

eco-source: $(ECO)/source.ok

# the patched RTL by the same synthesis script
$(ECO_PARTITION)/synth.key: $(ECO)/source.ok FORCE
	$(call stamp,$@,$(ECO_PARTITION_RTL) tools/synth.tcl $(wildcard constraints/trk_group/*.sdc),trk_group 4 $(TOOL_VERSIONS))

$(ECO_PARTITION)/synth.v: $(ECO_PARTITION)/synth.key
	@echo "eco: synthesis of the patched partition"
	@$(call synthesize,trk_group,4,$(ECO_PARTITION),constraints/trk_group/func.sdc,$(ECO_PARTITION_RTL),$(ECO_LOGS)/synth.log) \
		|| { tail -n 20 $(ECO_LOGS)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO_LOGS)/synth.log

# registers whose next state or enable differs between the frozen and the patched RTL
$(ECO_PARTITION)/changed.json: $(ECO_PARTITION)/synth.key flow/eco/changed.py
	@echo "eco: changed registers of the partition"
	@for side in frozen patched; do \
		root=$$(test $$side = frozen && echo . || echo $(ECO_SOURCE)); \
		(cd $$root && yosys -q -l $(abspath $(ECO_LOGS))/rtl_$$side.log -p "read_liberty -lib $(lastword $(ECO_PARTITION_LIBS)); \
			read_slang --allow-use-before-declare -G SAMPLES_PER_CYCLE=4 --top trk_group $(ECO_RTL); \
			proc; flatten; opt_clean; write_json $(abspath $(ECO_PARTITION))/rtl_$$side.json") || exit 1; \
	done
	@python3 flow/eco/changed.py --old $(ECO_PARTITION)/rtl_frozen.json --new $(ECO_PARTITION)/rtl_patched.json \
		--top trk_group --out $@

# the cones of those registers, from the patched netlist into the routed database
$(ECO_PARTITION)/patch.tcl: $(ECO_PARTITION)/synth.v $(ECO_PARTITION)/changed.json build/trk_group/10_eco.v flow/eco/patch.py eco/exact_cones.txt
	@python3 flow/eco/patch.py --new $(ECO_PARTITION)/synth.v --routed build/trk_group/10_eco.v \
		--changed $(ECO_PARTITION)/changed.json --exact eco/exact_cones.txt $(foreach lib,$(ECO_PARTITION_LIBS),--lib $(lib)) --out $@

$(ECO_PARTITION)/9_patch.key: $(ECO_PARTITION)/patch.tcl build/trk_group/10_eco.odb FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) $(FLOW_COMMON) flow/eco/apply.tcl,$(TOOL_VERSIONS))

$(ECO_PARTITION)/9_patch.odb: $(ECO_PARTITION)/9_patch.key
	@echo "eco: trk_group patch"
	@$(call eco_layout,trk_group,flow/eco/apply.tcl,$(ECO_LOGS)/trk_group_9_patch.log,ECO_START=build/trk_group/10_eco.odb ECO_PATCH=$(ECO_PARTITION)/patch.tcl)
	@grep -E '^eco:' $(ECO_LOGS)/trk_group_9_patch.log

# repair on the extracted wires, shift mode and then functional mode, at each level
define eco_repair
$(ECO)/$(1)/10_eco.key: $(2) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^) flow/common/setup.tcl flow/$(1)/settings.tcl constraints/$(1)/func.sdc constraints/$(1)/shift.sdc \
		flow/common/report.tcl flow/eco/repair.tcl $$(LAYOUT_HOOKS),$$(TOOL_VERSIONS))

$(ECO)/$(1)/10_eco.odb: $(ECO)/$(1)/10_eco.key
	@echo "eco: $(1) repair"
	@rm -f $(ECO)/$(1)/10_eco_shift.odb $(ECO)/$(1)/10_eco_func.odb
	@$$(call eco_layout,$(1),flow/eco/repair.tcl,$(ECO_LOGS)/$(1)_10_eco_shift.log,ECO_MODE=shift)
	@grep -E '^eco:' $(ECO_LOGS)/$(1)_10_eco_shift.log
	@$$(call eco_layout,$(1),flow/eco/repair.tcl,$(ECO_LOGS)/$(1)_10_eco_func.log,ECO_MODE=func)
	@grep -E '^eco:' $(ECO_LOGS)/$(1)_10_eco_func.log
	@$$(call eco_layout,$(1),flow/eco/repair.tcl,$(ECO_LOGS)/$(1)_10_eco_settle.log,ECO_MODE=settle)
	@grep -E '^eco:' $(ECO_LOGS)/$(1)_10_eco_settle.log

$(ECO)/$(1)/final.ok: $(ECO)/$(1)/10_eco.odb
	@echo "eco: $(1) final"
	@$$(call eco_layout,$(1),flow/$(1)/final.tcl,$(ECO_LOGS)/$(1)_final.log)
	@grep -E '^(wns|tns|worst slack|cells)' $(ECO_LOGS)/$(1)_final.log
	@touch $$@
endef

$(eval $(call eco_repair,trk_group,$(ECO_PARTITION)/9_patch.odb))
$(eval $(call eco_repair,harebell_trk,$(ECO_TOP)/9_patch.odb $(ECO_TOP)/abstract.ok))

$(ECO_PARTITION)/trk_group.gds: $(ECO_PARTITION)/10_eco.odb
	@echo "eco: trk_group gds"
	@$(PYTHON_EXE) flow/common/stream.py --def $(ECO_PARTITION)/10_eco.def --top trk_group \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		--lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
		--gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds --out $@ > $(ECO_LOGS)/trk_group_gds.log 2>&1 \
		|| { tail -n 20 $(ECO_LOGS)/trk_group_gds.log; rm -f $@; exit 1; }

$(ECO_PARTITION)/views.ok: $(ECO_PARTITION)/10_eco.odb
	@for corner in slow typ fast; do \
		echo "eco: trk_group views, $$corner corner"; \
		$(call eco_layout,trk_group,flow/common/views.tcl,$(ECO_LOGS)/trk_group_views_$$corner.log,VIEW_CORNER=$$corner); \
	done
	@touch $@

eco-partition: $(ECO_PARTITION)/final.ok $(ECO_PARTITION)/trk_group.gds $(ECO_PARTITION)/views.ok

# The top starts from its routed database as make rebuilds it, with the new
# partition's views and GDS in place of the old ones.
$(ECO_TOP)/abstract.ok: $(ECO_PARTITION)/views.ok $(ECO_PARTITION)/trk_group.gds
	@mkdir -p $(ECO_TOP)/abstract
	@cp $(ECO_PARTITION)/views/trk_group.lef $(foreach corner,slow typ fast,$(ECO_PARTITION)/views/trk_group_$(corner).lib) \
		$(ECO_PARTITION)/trk_group.gds $(ECO_TOP)/abstract/
	@touch $@

$(ECO_TOP)/9_patch.odb: build/harebell_trk/10_eco.odb
	@mkdir -p $(ECO_TOP)
	@rm -f $(ECO_TOP)/eco_start_cells.txt
	@cp $< $@

$(ECO_TOP)/harebell_trk.gds: $(ECO_TOP)/10_eco.odb $(ECO_TOP)/abstract.ok
	@echo "eco: harebell_trk gds"
	@$(PYTHON_EXE) flow/common/stream.py --def $(ECO_TOP)/10_eco.def --top harebell_trk \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,--lef $(SRAM_DIR)/lef/$(macro).lef) \
		--lef $(ECO_TOP)/abstract/trk_group.lef --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
		$(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,--gds $(SRAM_DIR)/gds/$(macro).gds) \
		--gds $(ECO_TOP)/abstract/trk_group.gds --out $@ > $(ECO_LOGS)/harebell_trk_gds.log 2>&1 \
		|| { tail -n 20 $(ECO_LOGS)/harebell_trk_gds.log; rm -f $@; exit 1; }

eco-top: $(ECO_TOP)/final.ok $(ECO_TOP)/harebell_trk.gds

eco-layout: eco-partition eco-top $(ECO_TOP)/views.ok

# the ECO's netlist proved equal to the patched RTL, scan held off
ECO_EQUIV := $(shell realpath -m $(ECO_PARTITION))/equiv
$(ECO_PARTITION)/equiv.ok: $(ECO_PARTITION)/10_eco.odb
	@echo "eco: equivalence of the ECO's netlist with the patched RTL"
	@rm -rf $(ECO_EQUIV) && mkdir -p $(ECO_EQUIV)/in
	@$(call equivalence_job,trk_group,4,$(ECO_EQUIV),$(ECO_PARTITION)/10_eco.v,$(ECO_PARTITION)/hints,$(ECO_PARTITION_RTL),$(LIBS),cclk,scan,$(ECO_LOGS)/equiv_job.log) \
		|| { tail -n 20 $(ECO_LOGS)/equiv_job.log; exit 1; }
	@$(call prove,$(ECO_EQUIV),$(abspath $(ECO_LOGS))/equiv.log) || { tail -n 5 $(ECO_LOGS)/equiv.log; exit 1; }
	@grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(ECO_LOGS)/equiv.log
	@touch $@

eco-equiv: $(ECO_PARTITION)/equiv.ok

$(ECO_TOP)/views.ok: $(ECO_TOP)/10_eco.odb $(ECO_TOP)/abstract.ok
	@for corner in slow typ fast; do \
		echo "eco: harebell_trk views, $$corner corner"; \
		$(call eco_layout,harebell_trk,flow/common/views.tcl,$(ECO_LOGS)/harebell_trk_views_$$corner.log,VIEW_CORNER=$$corner); \
	done
	@touch $@

# The own checks on the ECO's layouts, the four-state reset run on the patched
# RTL, and the trace of the top's scan chains with their new lengths. A check
# listed in signoff/pending is run and printed but does not stop the target.
ECO_CHECK_SETTINGS := CHECKS=$(ECO)/checks CHECKS_TOP_BUILD=$(ECO_TOP) CHECKS_PARTITION_BUILD=$(ECO_PARTITION) CHECKS_DESIGNS=_eco
eco-checks: eco-layout
	@status=0; \
	for check in check-insertion check-skew check-trunk check-sclk check-enables check-gating check-utilization \
		check-clock-cells check-channels check-scan check-reset-x check-flat-timing; do \
		$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $$check || { \
			if grep -q "^eco/$$check " signoff/pending 2>/dev/null; then echo "eco: $$check fails, listed in signoff/pending"; \
			else echo "eco: $$check fails"; status=1; fi; }; \
	done; \
	echo "eco: harebell_trk scan chains"; \
	DESIGN=harebell_trk BUILD_DIR=$(ECO_TOP) PARTITION_BUILD=$(ECO_PARTITION) $(call layout,flow/harebell_trk/chains.tcl,$(ECO_LOGS)/chains.log); \
	chains=$$?; grep -E '^(PASS|FAIL)' $(ECO_LOGS)/chains.log; test $$chains -eq 0 || status=1; \
	exit $$status

# Both ECO configurations under the release bars, the partition first since the
# top's levels check reads its verdict.
ECO_SIGNOFF_FLAGS ?= --release
eco-signoff: eco-layout
	-signoff run signoff/trk_group_eco.toml -j 6 $(ECO_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/trk_group_eco
	-signoff run signoff/harebell_trk_eco.toml -j 6 $(ECO_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/harebell_trk_eco
	@for level in trk_group_eco harebell_trk_eco; do \
		verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_OUT)/$$level/report.json) || exit 1; \
		echo "$$level: $$verdict"; \
		test "$$verdict" = PASS || status=1; \
	done; exit $${status:-0}

eco-handoff: eco-layout $(ECO_TOP)/views.ok
	$(MAKE) handoff-views HANDOFF_BUILD=$(ECO)
