.PHONY: check-ports-release check-bad-ports-release check-ports-patch

PORTS := build/checks/ports
PORTS_STATES := 0 1 2
PORTS_BAD_CHANGE ?= configuration-gate
# the P-code run, added where the design file does not list it
PORTS_RUNS := +test=p_code

# $(call ports_simulate,FOLDER): both copies built, and every run of the
# testbench on each in every start state
define ports_simulate
@checks/ports/build.sh $(1) release
@checks/ports/build.sh $(1) current
@python3 checks/ports/run.py $(1) --states $(PORTS_STATES) $(foreach run,$(PORTS_RUNS),--run $(run))
endef

ports_compare = python3 checks/ports/compare.py $(1) --states $(PORTS_STATES) $(foreach run,$(PORTS_RUNS),--run $(run))

# release 1.2 against the working RTL
check-ports-release:
	@rm -rf $(PORTS)/working
	@python3 checks/ports/copies.py --out $(PORTS)/working
	$(call ports_simulate,$(PORTS)/working)
	@$(call ports_compare,$(PORTS)/working)

# release 1.2 against a copy of the working RTL with one term dropped from a
# clock gate's enable, which must fail on a difference
check-bad-ports-release:
	@rm -rf $(PORTS)/bad
	@python3 checks/ports/copies.py --out $(PORTS)/bad
	@python3 tests/cases/checks/bad_ports.py $(PORTS_BAD_CHANGE) --copy $(PORTS)/bad/current
	$(call ports_simulate,$(PORTS)/bad)
	@if $(call ports_compare,$(PORTS)/bad) > $(PORTS)/bad/compare.log; then \
		cat $(PORTS)/bad/compare.log; echo "the check passed a broken copy ($(PORTS_BAD_CHANGE))"; exit 1; fi
	@grep -E '^FAIL' $(PORTS)/bad/compare.log; tail -n 1 $(PORTS)/bad/compare.log
	@grep -q 'cycles differ after the first reset' $(PORTS)/bad/compare.log || \
		{ echo "the check failed, but on no difference between the copies"; exit 1; }

# Release 1.2 against the working RTL with PORTS_PATCH applied (patch -p1), for
# a change that no run of the testbench fails on: a surviving mutant or a broken
# copy. It fails where the ports differ.
PORTS_PATCH ?=
PORTS_PROBE := $(PORTS)/patch/$(basename $(notdir $(PORTS_PATCH)))

check-ports-patch:
	@test -f "$(PORTS_PATCH)" || { echo "check-ports-patch needs PORTS_PATCH, a patch of the RTL"; exit 1; }
	@rm -rf $(PORTS_PROBE)
	@python3 checks/ports/copies.py --out $(PORTS_PROBE)
	@patch -p1 -F0 --batch --no-backup-if-mismatch -d $(PORTS_PROBE)/current -i $(abspath $(PORTS_PATCH)) \
		|| { echo "$(PORTS_PATCH) does not apply"; exit 1; }
	$(call ports_simulate,$(PORTS_PROBE))
	@$(call ports_compare,$(PORTS_PROBE))
