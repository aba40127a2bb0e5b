.PHONY: check-test-mode-mutants check-bad-test-mode-mutants

TEST_MODE ?= build/checks/test_mode

test_mode_check = python3 tests/cases/mutants/test_mode.py --out $(1) $(2)

# broken copies of the SRAM wrappers' test-mode logic (bypass selects, enable
# gates, bypass inputs), each of which some run of the extra bench must fail,
# and the working RTL, which every run must pass
check-test-mode-mutants:
	@$(call test_mode_check,$(TEST_MODE)/copies)

# a copy with no change, which no run can catch, must fail the check
check-bad-test-mode-mutants:
	@mkdir -p $(TEST_MODE)
	@if $(call test_mode_check,$(TEST_MODE)/bad,--copy working --unchanged) > $(TEST_MODE)/bad.log 2>&1; then \
		cat $(TEST_MODE)/bad.log; echo "the check passed a copy with no change"; exit 1; fi
	@grep -E '^FAIL' $(TEST_MODE)/bad.log; tail -n 1 $(TEST_MODE)/bad.log
	@grep -q '^FAIL test_mode unchanged: no run fails' $(TEST_MODE)/bad.log || \
		{ echo "the check failed, but not on the copy with no change"; exit 1; }
