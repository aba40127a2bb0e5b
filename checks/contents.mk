.PHONY: check-contents check-bad-contents contents-inputs

# known words in every macro kept through shift and capture, on the RTL and on
# each level's routed netlist
CONTENTS_SESSIONS := 4
CONTENTS_PATTERNS := 4
CONTENTS_CAPTURES := 2
# the RTL has no chains, so its loads take about as many cycles as the top's
CONTENTS_RTL_SHIFTS := 2100
CONTENTS_TIMEOUT := 600

contents_netlists = $(if $(filter partition,$(1)),--partition-netlist $(CHECKS_PARTITION_NETLIST)) \
	$(if $(filter top,$(1)),--partition-netlist $(CHECKS_PARTITION_NETLIST) --top-netlist $(CHECKS_TOP_NETLIST))

# $(call contents_level,LEVEL,FOLDER,EXTRA): the bench made for the level, run
# and judged, with the seconds from start to verdict
contents_level = ( start=$$(date +%s); echo "checks: SRAM contents through a scan test, $(1)"; mkdir -p $(2) && \
	{ python3 checks/contents/contents.py prepare --level $(1) --models $(CHECKS_MODELS) $(call contents_netlists,$(1)) \
		--shifts $(CONTENTS_RTL_SHIFTS) --sessions $(CONTENTS_SESSIONS) --captures $(CONTENTS_CAPTURES) --patterns $(CONTENTS_PATTERNS) $(3) \
		--out $(2) > $(2)/prepare.log || { grep '^FAIL' $(2)/prepare.log || tail -n 5 $(2)/prepare.log; exit 1; }; } && \
	{ timeout $(CONTENTS_TIMEOUT) $(call simulate_four_state,$(2)/files.f,contents_tb,$(2)/sim.log); status=$$?; \
	python3 checks/contents/contents.py judge --level $(1) --folder $(2) --log $(2)/sim.log --status $$status \
		--timeout $(CONTENTS_TIMEOUT) --seconds $$(( $$(date +%s) - start )); } )

contents-inputs:
	@for file in $(CHECKS_PARTITION_NETLIST) $(CHECKS_TOP_NETLIST); do \
		test -f $$file || { echo "FAIL contents: $$file is missing, so the check can't run"; exit 1; }; done

# every level runs, whatever the one before gives
check-contents: $(CHECKS_MODELS) contents-inputs
	@$(call contents_level,rtl,$(CHECKS)/contents_rtl,); rtl=$$?; \
	$(call contents_level,partition,$(CHECKS)/contents_partition,); partition=$$?; \
	$(call contents_level,top,$(CHECKS)/contents_top,); top=$$?; \
	echo "contents reports: $(CHECKS)/contents_{rtl,partition,top}/contents.rpt"; \
	[ $$rtl -eq 0 ] && [ $$partition -eq 0 ] && [ $$top -eq 0 ]

# Leaving test mode without the reset must change words at every level, since
# the enable registers keep their scan-loaded values into functional mode.
# $(call contents_bad,LEVEL)
define contents_bad
$(call checks_expect_failure,$(call contents_level,$(1),$(CHECKS_BAD)/contents_$(1),--no-reset),$(CHECKS_BAD)/contents_$(1).log)
@grep -q '^FAIL contents $(1): [1-9][0-9]* of [0-9]* words changed' $(CHECKS_BAD)/contents_$(1).log || \
	{ echo "the check failed, but not on changed words"; exit 1; }
endef

check-bad-contents: $(CHECKS_MODELS) contents-inputs
	@mkdir -p $(CHECKS_BAD)
	$(call contents_bad,rtl)
	$(call contents_bad,partition)
	$(call contents_bad,top)
