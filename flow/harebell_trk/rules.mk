# The top reads the partition as an abstract and a timing view for each corner,
# written from the partition's latest layout.
PARTITION := trk_group
PARTITION_BUILD ?= build/$(PARTITION)
ABSTRACT := $(BUILD)/abstract
PARTITION_LAYOUT = $(lastword $(sort $(wildcard $(PARTITION_BUILD)/[0-9]_*.odb)))
export PARTITION_BUILD

.PHONY: abstract check-placed check-placed-bad-case

$(ABSTRACT)/views.key: FORCE
	$(call stamp,$@,$(PARTITION_LAYOUT) $(FLOW_COMMON) flow/$(DESIGN)/abstract.tcl $(wildcard constraints/$(PARTITION)/*.sdc),$(PARTITION_LAYOUT) $(TOOL_VERSIONS))

VIEW_CORNERS := slow typ fast
$(ABSTRACT)/$(PARTITION).lef $(foreach corner,$(VIEW_CORNERS),$(ABSTRACT)/$(PARTITION)_$(corner).lib) &: $(ABSTRACT)/views.key
	@for corner in $(VIEW_CORNERS); do \
		echo "$(DESIGN): abstract, $$corner corner"; \
		VIEW_CORNER=$$corner $(call layout,flow/$(DESIGN)/abstract.tcl,$(LOGS)/abstract_$$corner.log) \
			|| { tail -n 30 $(LOGS)/abstract_$$corner.log; exit 1; }; \
	done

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
