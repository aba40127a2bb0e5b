# The checks that run at every landing, in this order: the lock, the model's
# own test, the bench at P = 3 and the replay's wait under command traffic, the
# bench with its coverage and mutants at both levels, the
# partition's flow through timing-driven placement with its floorplan check,
# early sign-off and equivalence, and the top's synthesis with its early sign-off.
.PHONY: ci ci-function ci-partition ci-top

CI_OUT := build/ci

ci: ci-function ci-partition ci-top
	@echo "ci: every check passed"

ci-function:
	signoff lock
	python3 -m model.selftest
	python3 -m model.selftest --inject prn1-delay > $(CI_OUT).inject.log 2>&1; test $$? -ne 0
	$(MAKE) check-p3 check-replay-wait
	signoff run signoff/harebell_trk.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/harebell_trk_function
	signoff run signoff/trk_group.toml --only lock,design,coverage,mutants -j 8 --out $(CI_OUT)/trk_group_function

ci-partition:
	$(MAKE) DESIGN=trk_group ci-flow check-bad-case

ci-top:
	$(MAKE) DESIGN=harebell_trk synth
	signoff run signoff/harebell_trk.toml --early build/harebell_trk/synth.v --out $(CI_OUT)/harebell_trk_early

