.PHONY: check-spares check-bad-spares

# Each level's routed database and the flow's list beside it are read, never
# made here.
SPARES_PARTITION_BUILD ?= build/trk_group
SPARES_TOP_BUILD ?= build/harebell_trk
SPARES_OUT ?= $(CHECKS)/spares
SPARES_BAD ?= $(CHECKS_BAD)/spares
SPARES_LEVELS := trk_group harebell_trk

spares_build = $(if $(filter trk_group,$(1)),$(SPARES_PARTITION_BUILD),$(SPARES_TOP_BUILD))

# $(call spares_session,LEVEL,DATABASE,LOG): the check of one database against
# its level's list
spares_session = CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_LIST=$(call spares_build,$(1))/reports/spares.tsv \
	CHECK_PLACE_LOG=$(call spares_build,$(1))/logs/4_place.log $(call layout,flow/check/spares.tcl,$(3))

# $(call spares_verdicts,LEVEL,LOG): a session that stops without a verdict
# fails with the end of its log
define spares_verdicts
$(call spares_session,$(1),$(call spares_build,$(1))/10_eco.odb,$(2)); code=$$?; \
	grep -E '^(PASS|FAIL)' $(2); \
	if [ $$code -ne 0 ] && ! grep -q '^FAIL' $(2); then \
		tail -n 20 $(2); echo "FAIL spares $(1): the session ended with status $$code"; fi; \
	[ $$code -eq 0 ] || status=1;
endef

# both levels are judged, whichever fails
check-spares:
	@mkdir -p $(SPARES_OUT)
	@status=0; \
	$(foreach level,$(SPARES_LEVELS),$(call spares_verdicts,$(level),$(SPARES_OUT)/$(level).log)) \
	exit $$status

# $(call spares_bad_copy,LEVEL,FAULT): a copy of the level's database with one
# cluster broken, the cluster's name written beside it
define spares_bad_copy
@CHECK_DB=$(call spares_build,$(1))/10_eco.odb CHECK_LIST=$(call spares_build,$(1))/reports/spares.tsv BAD_KIND=$(2) \
	BAD_DB=$(SPARES_BAD)/$(1)_$(2).odb $(call layout,flow/check/spares_bad.tcl,$(SPARES_BAD)/$(1)_$(2)_copy.log) \
	|| { tail -n 20 $(SPARES_BAD)/$(1)_$(2)_copy.log; exit 1; }
@grep '^spares_bad:' $(SPARES_BAD)/$(1)_$(2)_copy.log
@sed -n 's/^spares_bad: [a-z ]*\(spare_r[0-9]*_c[0-9]*\).*/\1/p' $(SPARES_BAD)/$(1)_$(2)_copy.log > $(SPARES_BAD)/$(1)_$(2).cluster
@test -s $(SPARES_BAD)/$(1)_$(2).cluster || { echo "the copy names no broken cluster"; exit 1; }
endef

# $(call spares_expect_failure,LEVEL,FAULT,PATTERN): the check must fail on the
# copy, and a FAIL line must match the pattern, in which $${cluster} names the
# broken cluster
define spares_expect_failure
$(call spares_bad_copy,$(1),$(2))
$(call checks_expect_failure,$(call spares_session,$(1),$(SPARES_BAD)/$(1)_$(2).odb,$(SPARES_BAD)/$(1)_$(2)_session.log) || \
	{ grep -E '^(PASS|FAIL)' $(SPARES_BAD)/$(1)_$(2)_session.log; exit 1; },$(SPARES_BAD)/$(1)_$(2).log)
@cluster=$$(cat $(SPARES_BAD)/$(1)_$(2).cluster); \
	grep -q "^FAIL spares $(1) $(3)" $(SPARES_BAD)/$(1)_$(2).log || \
	{ echo "the check failed, but without the expected line on $$cluster"; exit 1; }
endef

# One cluster removed whole from each level, and in the partition a spare
# output that drives a logic input and a tie with nine loads.
check-bad-spares:
	@mkdir -p $(SPARES_BAD)
	$(call spares_expect_failure,trk_group,missing,clusters: .*$${cluster} .all 19 cells absent)
	$(call spares_expect_failure,harebell_trk,missing,clusters: .*$${cluster} .all 19 cells absent)
	$(call spares_expect_failure,trk_group,output,outputs: .*$${cluster}_nand0 drives)
	$(call spares_expect_failure,trk_group,tie,ties: .*$${cluster}_tie[a-z0-9]* drives 9 loads)
