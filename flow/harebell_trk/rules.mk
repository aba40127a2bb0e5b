# The top reads the partition as an abstract and a timing view for each corner.
PARTITION := trk_group
PARTITION_BUILD ?= build/$(PARTITION)
ABSTRACT := $(BUILD)/abstract
PARTITION_LAYOUT = $(lastword $(sort $(wildcard $(PARTITION_BUILD)/[0-9]_*.odb)))
export PARTITION_BUILD

# scripts that the top's stages source besides the common ones
FLOW_COMMON += flow/$(DESIGN)/partition.tcl flow/$(DESIGN)/clocks.tcl

.PHONY: abstract check-placed check-placed-bad-case

VIEW_CORNERS := slow typ fast
ROUTED_VIEWS := $(PARTITION_BUILD)/views
ROUTED_FILES := $(ROUTED_VIEWS)/$(PARTITION).lef $(foreach corner,$(VIEW_CORNERS),$(ROUTED_VIEWS)/$(PARTITION)_$(corner).lib) \
	$(PARTITION_BUILD)/$(PARTITION).gds

# The routed partition's own views and GDS are copied whole, so that the top
# reads one consistent set while the partition is worked on. Before they exist,
# an abstract and timing views are written from its latest layout, and the top
# has no partition GDS.
ifeq ($(words $(wildcard $(ROUTED_FILES))),$(words $(ROUTED_FILES)))
$(ABSTRACT)/views.key: FORCE
	$(call stamp,$@,$(ROUTED_FILES),routed views)

$(ABSTRACT)/$(PARTITION).lef $(foreach corner,$(VIEW_CORNERS),$(ABSTRACT)/$(PARTITION)_$(corner).lib) &: $(ABSTRACT)/views.key
	@echo "$(DESIGN): routed views of $(PARTITION) from $(ROUTED_VIEWS)"
	@cp $(ROUTED_FILES) $(ABSTRACT)/
else
$(ABSTRACT)/views.key: FORCE
	$(call stamp,$@,$(PARTITION_LAYOUT) $(FLOW_COMMON) flow/$(DESIGN)/abstract.tcl $(wildcard constraints/$(PARTITION)/*.sdc),$(PARTITION_LAYOUT) $(TOOL_VERSIONS))

$(ABSTRACT)/$(PARTITION).lef $(foreach corner,$(VIEW_CORNERS),$(ABSTRACT)/$(PARTITION)_$(corner).lib) &: $(ABSTRACT)/views.key
	@rm -f $(ABSTRACT)/$(PARTITION).gds
	@for corner in $(VIEW_CORNERS); do \
		echo "$(DESIGN): abstract, $$corner corner"; \
		VIEW_CORNER=$$corner $(call layout,flow/$(DESIGN)/abstract.tcl,$(LOGS)/abstract_$$corner.log) \
			|| { tail -n 30 $(LOGS)/abstract_$$corner.log; exit 1; }; \
	done
endif

abstract: $(ABSTRACT)/$(PARTITION).lef

# The views are rewritten only when the partition's layout changes, so their
# dates can stand in for their content here.
PARTITION_VIEWS := $(ABSTRACT)/$(PARTITION).lef $(ABSTRACT)/$(PARTITION)_slow.lib
$(BUILD)/synth.v: $(ABSTRACT)/$(PARTITION)_slow.lib
$(BUILD)/1_floorplan.odb: $(PARTITION_VIEWS) flow/$(DESIGN)/partition.tcl
$(BUILD)/4_place.odb: $(PARTITION_VIEWS) flow/$(DESIGN)/partition.tcl

# floorplan targets on the placed top
$(BUILD)/check_placed.key: $(BUILD)/4_place.odb FORCE
	$(call stamp,$@,$(BUILD)/4_place.def $(FLOW_COMMON) flow/$(DESIGN)/check.tcl signoff/$(DESIGN).limits.toml,$(TOOL_VERSIONS))

$(BUILD)/check_placed.ok: $(BUILD)/check_placed.key
	@echo "$(DESIGN): floorplan check"
	@CHECK_DEF=$(BUILD)/4_place.def $(call layout,flow/$(DESIGN)/check.tcl,$(LOGS)/check_placed.log); \
		status=$$?; grep -E '^(PASS|FAIL)' $(LOGS)/check_placed.log; exit $$status
	@touch $@

check-placed: $(BUILD)/check_placed.ok

# The check must reject a placement with a cell in the keep-out, the ring turned
# away from the logic, a partition unmirrored, a channel too wide and a sample pin
# on the south edge.
check-placed-bad-case: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/bad
	@CHECK_DEF=$(BUILD)/4_place.def BAD_DEF=$(BUILD)/bad/4_place.def \
		$(call layout,flow/$(DESIGN)/bad_case.tcl,$(BUILD)/bad/bad_case.log) || { tail -n 20 $(BUILD)/bad/bad_case.log; exit 1; }
	@if CHECK_DEF=$(BUILD)/bad/4_place.def $(call layout,flow/$(DESIGN)/check.tcl,$(BUILD)/bad/check.log); then \
		echo "the floorplan check passed a bad placement"; exit 1; fi
	@for item in keepout partition_orients channels macro pins; do \
		grep -q "^FAIL $$item:" $(BUILD)/bad/check.log || { echo "the floorplan check missed the fault in $$item"; exit 1; }; done
	@grep -E '^FAIL' $(BUILD)/bad/check.log

# The top's chains run through the partitions, with lockup latches where they
# leave a partition or the sclk domain, so its stitch replaces the common one.
$(BUILD)/5_stitch.key: $(BUILD)/4_place.odb FORCE
	$(call stamp,$@,$< $(FLOW_COMMON) $(SDC_FILES) flow/$(DESIGN)/partition.tcl flow/$(DESIGN)/stitch.tcl,$(TOOL_VERSIONS))

$(BUILD)/5_stitch.odb: $(BUILD)/5_stitch.key
	$(call run,$(call layout,flow/$(DESIGN)/stitch.tcl,$(LOGS)/5_stitch.log),5_stitch)
	@grep -E '^stitch:' $(LOGS)/5_stitch.log

# The top's GDS takes the partition's own GDS, copied with its views, beside the
# cells' and the SRAMs'. The partition's copy of a cell that the top also uses
# adds the same shapes to it a second time.
PARTITION_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_SRAMS := $(filter-out $(PARTITION) $(PARTITION_MACROS),$(MACROS))
$(BUILD)/gds.key: $(BUILD)/10_eco.def FORCE
	$(call stamp,$@,$< $(ABSTRACT)/$(PARTITION).gds flow/common/stream.py,$(MACROS))

$(BUILD)/$(DESIGN).gds: $(BUILD)/gds.key
	@echo "$(DESIGN): gds"
	@$(PYTHON_EXE) flow/common/stream.py --def $(BUILD)/10_eco.def --top $(DESIGN) \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(TOP_SRAMS),--lef $(SRAM_DIR)/lef/$(macro).lef) \
		--lef $(ABSTRACT)/$(PARTITION).lef \
		--gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_SRAMS),--gds $(SRAM_DIR)/gds/$(macro).gds) \
		--gds $(ABSTRACT)/$(PARTITION).gds \
		--out $@ > $(LOGS)/gds.log 2>&1 || { tail -n 20 $(LOGS)/gds.log; rm -f $@; exit 1; }
	@cat $(LOGS)/gds.log

# Each scan chain of the routed top is traced from its input port through its
# partition and lockup latches to its output port.
.PHONY: check-chains check-chains-bad-case
check-chains: $(BUILD)/10_eco.odb
	@echo "$(DESIGN): scan chains"
	@$(call layout,flow/$(DESIGN)/chains.tcl,$(LOGS)/chains.log); status=$$?; grep -E '^(PASS|FAIL)' $(LOGS)/chains.log; exit $$status

# The trace must reject a chain whose top flops take the partition's scan output
# past the lockup latch.
check-chains-bad-case: $(BUILD)/10_eco.odb
	@mkdir -p $(BUILD)/bad
	@if CHAIN_FAULT=1 $(call layout,flow/$(DESIGN)/chains.tcl,$(BUILD)/bad/chains.log); then \
		echo "the chain trace passed a chain without its lockup latch"; exit 1; fi
	@grep -E '^FAIL' $(BUILD)/bad/chains.log

# the routed top with its partitions' abstracts
.PHONY: picture-top
picture-top: $(BUILD)/10_eco.def
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/$(DESIGN)/picture.tcl > $(LOGS)/picture_top.log 2>&1
