.PHONY: check-p3 check-bad-p3 check-replay-wait check-bad-replay-wait

BENCH_RUNS := build/checks/bench
BENCH_JUDGE := python3 checks/bench_runs.py

# The testbench with the block elaborated at P = 3. capture_reset and p_code are left out:
# capture_reset's pace check and p_code's result overruns need eight slots of 86 beats to keep
# pace with the capture, which they do not.
BENCH_P3_RUNS := workload cfg_offsets write_phases handshakes sparse_masks single_channel coincident \
	rst_midtraffic dump_full regs

# Cycles from a complete block that waits, with no block in replay, to the first beat of its
# replay, read by a probe in the sequencer under the runs with the most command traffic. The
# bound is derived in Harebell-TRK plan, Channel slot and throughput.
REPLAY_WAIT_BOUND := 150
REPLAY_WAIT_RUNS := workload cfg_offsets write_phases handshakes sparse_masks p_code

# $(call bench_runs,NAME,RTL ROOT,SAMPLES_PER_CYCLE,RUNS,EXTRA FILE,JUDGE OPTIONS): every run in
# parallel, each with its own log, then one verdict. A P other than the package's is set in a
# copy of the package.
define bench_runs
folder=$(BENCH_RUNS)/$(1); rm -rf $$folder; mkdir -p $$folder; \
$(BENCH_JUDGE) files --models $(CHECKS_MODELS) --root $(2) $(if $(3),--samples-per-cycle $(3)) $(if $(5),--extra $(5)) \
	--out $$folder/files.f && \
for run in $(4); do ( $(call simulate_bench,$$folder/files.f,$$run,$$folder/$$run.log) ) & done; wait; \
$(BENCH_JUDGE) judge --name $(1) --folder $$folder $(6) $(4)
endef

check-p3: $(CHECKS_MODELS)
	@$(call bench_runs,p3,.,3,$(BENCH_P3_RUNS))

check-replay-wait: $(CHECKS_MODELS)
	@$(call bench_runs,replay_wait,.,,$(REPLAY_WAIT_RUNS),tests/bench/replay_wait_probe.sv,--wait-bound $(REPLAY_WAIT_BOUND))

# a partition with a P of its own, 4, under a top at P = 3
check-bad-p3: $(CHECKS_MODELS)
	@python3 tests/cases/checks/bad_bench.py --break p3 --out $(BENCH_RUNS)/bad_p3_rtl
	$(call checks_expect_failure,$(call bench_runs,bad_p3,$(BENCH_RUNS)/bad_p3_rtl,3,single_channel),$(BENCH_RUNS)/bad_p3.log)

# configuration writes granted while a complete block waits, under back-to-back writes
check-bad-replay-wait: $(CHECKS_MODELS)
	@python3 tests/cases/checks/bad_bench.py --break wait --out $(BENCH_RUNS)/bad_wait_rtl
	$(call checks_expect_failure,$(call bench_runs,bad_replay_wait,$(BENCH_RUNS)/bad_wait_rtl,,handshakes,tests/bench/replay_wait_probe.sv,--wait-bound $(REPLAY_WAIT_BOUND)),$(BENCH_RUNS)/bad_replay_wait.log)
