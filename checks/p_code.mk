.PHONY: check-p-code-mutants check-bad-p-code-mutants

P_CODE := build/checks/p_code
P_CODE_PATCHES ?= $(sort $(wildcard tests/cases/mutants/*.patch))
# the P-code run, added where the design file does not list it
P_CODE_RUNS := +test=p_code
# release 1.2's model is release 1.1's, before its model patch
P_CODE_MODEL ?= f33d6f6

# Copies that pass every run, each with its reason. A listed copy that some run
# catches fails the check, so that the list is kept short.
P_CODE_PASSING := \
	"value_gate_header=no run cuts a result short between its L1_INTEG and L1_RATE words while the loop is on" \
	"held_value_no_reset=only the loop filter's write data differs, never while it is valid, so no port changes"

p_code_check = python3 checks/ports/patched.py --out $(1) $(foreach patch,$(2),--patch $(patch)) \
	$(foreach run,$(P_CODE_RUNS),--run $(run)) $(3)

# each broken copy of the P-code patch on the working RTL, the whole bench on
# each, and the model's own test on the unpatched model
check-p-code-mutants:
	@$(call p_code_check,$(P_CODE)/copies,$(P_CODE_PATCHES),--model $(P_CODE_MODEL) --expect-pass $(P_CODE_PASSING))

# an empty patch, which no run can catch, must fail the check
check-bad-p-code-mutants:
	@mkdir -p $(P_CODE)/bad_input && : > $(P_CODE)/bad_input/empty.patch
	@if $(call p_code_check,$(P_CODE)/bad,$(P_CODE)/bad_input/empty.patch) > $(P_CODE)/bad.log; then \
		cat $(P_CODE)/bad.log; echo "the check passed an empty patch"; exit 1; fi
	@grep -E '^FAIL' $(P_CODE)/bad.log; tail -n 1 $(P_CODE)/bad.log
	@grep -q '^FAIL p_code empty: no run fails' $(P_CODE)/bad.log || \
		{ echo "the check failed, but not on the empty patch"; exit 1; }
