.PHONY: check-ports-release check-bad-ports-release

PORTS := build/checks/ports
PORTS_STATES := 0 1 2
PORTS_BAD_CHANGE ?= configuration-gate

# $(call ports_simulate,FOLDER): both copies built, and every run of the
# testbench on each in every start state
define ports_simulate
@checks/ports/build.sh $(1) release
@checks/ports/build.sh $(1) current
@python3 checks/ports/run.py $(1) --states $(PORTS_STATES)
endef

# release 1.0 against the working RTL
check-ports-release:
	@rm -rf $(PORTS)/working
	@python3 checks/ports/copies.py --out $(PORTS)/working
	$(call ports_simulate,$(PORTS)/working)
	@python3 checks/ports/compare.py $(PORTS)/working --states $(PORTS_STATES)

# release 1.0 against a copy of the working RTL with one term dropped from a
# clock gate's enable, which must fail on a difference
check-bad-ports-release:
	@rm -rf $(PORTS)/bad
	@python3 checks/ports/copies.py --out $(PORTS)/bad
	@python3 tests/cases/checks/bad_ports.py $(PORTS_BAD_CHANGE) --copy $(PORTS)/bad/current
	$(call ports_simulate,$(PORTS)/bad)
	@if python3 checks/ports/compare.py $(PORTS)/bad --states $(PORTS_STATES) > $(PORTS)/bad/compare.log; then \
		cat $(PORTS)/bad/compare.log; echo "the check passed a broken copy ($(PORTS_BAD_CHANGE))"; exit 1; fi
	@grep -E '^FAIL' $(PORTS)/bad/compare.log; tail -n 1 $(PORTS)/bad/compare.log
	@grep -q 'cycles differ after the first reset' $(PORTS)/bad/compare.log || \
		{ echo "the check failed, but on no difference between the copies"; exit 1; }
