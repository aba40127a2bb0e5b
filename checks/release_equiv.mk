.PHONY: check-release-equiv check-bad-release-equiv

# Release 2.2's RTL against release 2.1's with test_mode held at 0, at both
# levels and both ways: every output bit, and every input pin of the SRAM
# macros, which are black boxes. The top keeps its partitions as black boxes
# too, compared at their input pins, and the partition's proof covers their
# inside.
RELEASE_EQUIV := $(shell realpath -m build)/release_equiv
RELEASE_EQUIV_BASE := 173cf30
RELEASE_EQUIV_OLD := $(RELEASE_EQUIV)/release21
RELEASE_EQUIV_BAD := $(RELEASE_EQUIV)/bad
# The top's RTL has differed from release 2.1's in function since release 2.4 (the mask
# handshake and the grants held while a block waits), so the partition alone is compared.
RELEASE_EQUIV_LEVELS := trk_group
RELEASE_EQUIV_HELD := test_mode=0
RELEASE_EQUIV_SCRIPT := python3 checks/release_equiv/release.py

release_equiv_design = $(shell python3 -c 'import json, sys; print(" ".join($(2)))' designs/$(1).json)
release_equiv_macros = $(call release_equiv_design,$(1),json.load(open(sys.argv[1]))["macros"])
release_equiv_boxes = $(filter-out RM_%,$(call release_equiv_macros,$(1)))
release_equiv_clocks = $(call release_equiv_design,$(1),[clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]])
release_equiv_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(filter RM_%,$(call release_equiv_macros,$(1))),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Release 2.1 has no test_mode: the partition gets an input that nothing reads,
# so that the pin is compared with a constant rather than left out. The port
# stands where release 2.2 has it, because black boxes pair only with their
# pins in the same order.
RELEASE_EQUIV_ALIGN_trk_group := --unused-input test_mode --before scan_en

# release 2.1's design files from git
release_equiv_base = $(RELEASE_EQUIV_SCRIPT) base --commit $(RELEASE_EQUIV_BASE) --release 2.1 \
	$(foreach level,$(RELEASE_EQUIV_LEVELS),--design designs/$(level).json) --out $(RELEASE_EQUIV_OLD)

# $(call release_equiv_step,LEVEL,COMMAND,WHAT,LOG): a step before the proofs,
# whose failure ends the level
release_equiv_step = { $(2) || { echo "FAIL release_equiv $(1): $(3) failed"; tail -n 5 $(4); exit 1; }; }

# $(call release_equiv_reference,LEVEL,ROOT,REFERENCE): the RTL of one release
release_equiv_reference = $(call release_equiv_step,$(1),$(call release_reference,$(1),$(call release_equiv_libs,$(1)),$(call release_equiv_boxes,$(1)),$$($(RELEASE_EQUIV_SCRIPT) files --root $(2) --design designs/$(1).json),$(3),$(basename $(3)).log),reading the RTL in $(2),$(basename $(3)).log)

# $(call release_equiv_lower,LEVEL,REFERENCE,FOLDER): one side lowered as the candidate
release_equiv_lower = $(call release_equiv_step,$(1),$(call release_lower,$(1),$(call release_equiv_libs,$(1)),$(2),$(3)/in/candidate.v,$(3)/lower.log),lowering $(2),$(3)/lower.log)

# $(call release_equiv_inputs,GOLDEN REFERENCE,CANDIDATE BOXES,FOLDER)
release_equiv_inputs = cp $(1) $(3)/in/golden.v && cp $(1).boxes $(3)/in/golden.v.boxes && cp $(2) $(3)/in/candidate.v.boxes

# $(call release_equiv_level,LEVEL,RELEASE 2.2 ROOT,FOLDER): both references,
# each lowered for the other's golden, and a proof each way. In against21
# release 2.1 is the golden, in against22 release 2.2.
define release_equiv_level
( folder=$(3)/$(1); rm -rf $$folder; mkdir -p $$folder/against21/in $$folder/against22/in; \
	echo "release_equiv: $(1), release 2.2 from $(2)"; \
	$(call release_equiv_reference,$(1),$(RELEASE_EQUIV_OLD),$$folder/release21.v) && \
	$(call release_equiv_reference,$(1),$(2),$$folder/release22.v) && \
	$(RELEASE_EQUIV_SCRIPT) align --reference $$folder/release21.v --out $$folder/release21_aligned.v $(RELEASE_EQUIV_ALIGN_$(1)) && \
	$(call release_equiv_lower,$(1),$$folder/release22.v,$$folder/against21) && \
	$(call release_equiv_lower,$(1),$$folder/release21_aligned.v,$$folder/against22) && \
	$(call release_equiv_inputs,$$folder/release21_aligned.v,$$folder/release22.v.boxes,$$folder/against21) && \
	$(call release_equiv_inputs,$$folder/release22.v,$$folder/release21_aligned.v.boxes,$$folder/against22) || exit 1; \
	for side in against21 against22; do \
		$(call release_job,$$folder/$$side,$(1),$(call release_equiv_libs,$(1)),$(call release_equiv_clocks,$(1)),$(RELEASE_EQUIV_HELD)); \
		$(call release_prove,$$folder/$$side,$$folder/$$side/proof.log); \
	done; \
	$(RELEASE_EQUIV_SCRIPT) judge --level $(1) --folder $$folder --held $(RELEASE_EQUIV_HELD) \
		$(foreach box,$(call release_equiv_macros,$(1)),--box $(box)) )
endef

# $(call release_equiv_run,RELEASE 2.2 ROOT,FOLDER): both levels, whatever the
# first gives
release_equiv_run = status=0; \
	$(foreach level,$(RELEASE_EQUIV_LEVELS),$(call release_equiv_level,$(level),$(1),$(2)) || status=1;) \
	echo "release_equiv logs: $(foreach level,$(RELEASE_EQUIV_LEVELS),$(2)/$(level))"; \
	exit $$status

check-release-equiv:
	@start=$$(date +%s); $(release_equiv_base) || exit 1; \
	( $(call release_equiv_run,$(CURDIR),$(RELEASE_EQUIV)) ); status=$$?; \
	echo "release_equiv: $$(( $$(date +%s) - start )) s"; exit $$status

# Release 2.2 with the state and accumulator wrappers' read-data select
# inverted, which reads the bypass in functional mode. The partition must fail
# on a difference.
check-bad-release-equiv:
	@$(release_equiv_base)
	@python3 tests/cases/checks/bad_release_equiv.py $(foreach level,$(RELEASE_EQUIV_LEVELS),--design designs/$(level).json) \
		--out $(RELEASE_EQUIV_BAD)/release22
	$(call checks_expect_failure,$(call release_equiv_run,$(RELEASE_EQUIV_BAD)/release22,$(RELEASE_EQUIV_BAD)),$(RELEASE_EQUIV_BAD)/check.log)
	@grep -q '^FAIL release_equiv trk_group: release 2.2 against 2.1: not equal' $(RELEASE_EQUIV_BAD)/check.log || \
		{ echo "the check failed, but not on a difference in the partition"; exit 1; }
