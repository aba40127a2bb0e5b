Release 2.4: functional fixes
=============================

Release 2.4 mends four faults of the RTL that driving the block at its ports
against Harebell-TRK interface and the requirements brought out, and lays the
block out again. These are the tests that show each fault, the decisions that
the sign-off's own rules forced, the runs that decided the layout and the
targets against release 2.3. The release run is in the record "Release run",
section Release 2.4.

The faults and their tests
--------------------------

1. At P = 3 the top instantiated the partitions without passing
   SAMPLES_PER_CYCLE, so each ``trk_group`` elaborated at its default of 4
   (64 beats of four lanes) under a ring reader that sent 86 beats of three,
   and every correlation sum counted 344 samples a slot. The hardened flow
   set P on each level's synthesis separately and so never showed it.
2. ``trk_sequencer`` drove a new mask as soon as no block was active and
   ``trk_cmd`` cleared the pending disable in that cycle, while a partition
   takes a mask only once its pipeline, the window squaring included, has
   drained. A held enable could then restore the bit before the partition
   had seen it cleared, and the channel kept its generation and open sums.
3. A partition drops ``grp_idle`` while a configuration write is in flight,
   and the arbiter granted the next write as soon as the last was taken, so
   a stream of CHAN_WRITEs spread over the partitions held every block back
   until the ring overflowed.
4. ``trk_group`` read ``run_state`` and connected ``state_keep`` before
   declaring them.

Each test was run with the simulator on release 2.3's RTL (commit 94c3fbe)
and on release 2.4's, with release 2.4's testbench; item 4 with Yosys's
``read_slang`` on the top's file list:

========================= ================================== ==================================
test                      release 2.3's RTL                  release 2.4's RTL
========================= ================================== ==================================
``+test=enable_pairs``    FAIL, generation 12 sends a second PASS, 86 pairs, 105 result records
                          result, which matches no           over 91 blocks
                          candidate (68 mismatches)
``+test=command_stream``  FAIL, BLOCK_COUNT 0 after 619      PASS, 12 of 13 blocks replayed at
                          writes with 13 blocks complete,    the stream's end after 1,041
                          8 of 14 at the end                 writes, all 14 at the end,
                                                             OVERRUN_COUNT 0
``single_channel`` at     FAIL, channel 0's first result     PASS, 264 result records
P = 3                     matches no candidate               (352 with ``alone_writes``)
``read_slang``            2 errors: ``run_state`` and        elaborates (only the kit's cells
                          ``state_keep`` used before their   and macros unknown)
                          declaration
========================= ================================== ==================================

``enable_pairs`` sends the two CHAN_ENABLE writes 0 to 85 cycles after a
block's last sample, to channel 21 with carrier and code standing still,
beside channel 22 whose two-chip windows close to the end of each block, so
that partition 2 is still squaring after the replay. With channel 21 alone,
as the fault was first seen, no window of the still channel closes and
release 2.3 passed; with channel 21 moving, its words after a re-enable are
whatever its last write-back left, which the model cannot know, and both
RTLs failed on the model. ``command_stream`` writes channels that are off and
the stored words 20 to 31 of any channel, back to back for twelve block
times, with 16 channels running.

Why P is set in a package
-------------------------

Passing the parameter down, as the fault's description suggests, made the
sums right, but sign-off refused it at both levels::

    FAIL  design       13 of 14 items passed, 3 s
        fail bench/parameters: 1 overrides of the design's parameters: tb/harebell_trk_tb.sv:62 harebell_trk #
        fail bench/parameters: 4 overrides of the design's parameters: rtl/harebell_trk.sv:396 trk_group #, ...
    ERROR mutants      0 of 1 items passed, 64 s
        error run: the bench does not build: %Error-PINNOTFOUND: rtl/harebell_trk.sv:397:6: Parameter not found: 'SAMPLES_PER_CYCLE'

The partition's bench is the top's testbench with the top's RTL around the
partition, and its mutants replace ``trk_group`` with a flat copy that has no
parameters. P is therefore a constant of the package ``trk_pkg``, which the
top and ``trk_group`` import, so the two cannot disagree and nothing
overrides a parameter. Synthesis and the equivalence references no longer set
it, and ``make check-p3`` elaborates a copy of the package at 3. The
partition's synthesized netlist and its routed DEF are release 2.3's byte for
byte (MD5 ``23b1fd68e5ea8ab26cb7c1ac6e8cd239``).

Runs whose stimulus leaned on the old timing
--------------------------------------------

With the fixes in place two parts of the bench failed on release 2.4's RTL
without a fault of the design:

- ``loop_cut`` (in ``p_code``) filled the ring by writing words 20 to 31 of
  an empty partition's channel for 4,000 cycles, which held every block back
  through fault 3: ``no result overrun in the replay of the stored blocks``.
  It now runs cclk 64 times slower for the same time, so the ring fills with
  no command traffic, and its three wake-up writes move from 142, 155 and 168
  to 202, 215 and 228 cycles after the hold, where the second part overruns
  again. A probe bound into the loop filter for this run alone showed the
  results cut after words 9, 4, 3, 3 and 3 in the first part and 12 and 7 in
  the second, against 9 and 12 before; no cut falls between words 11 and 12.
- ``check_write_blocks`` (in ``cfg_offsets`` and ``p_code``) required a
  host write to be used in the first block complete after its acceptance:
  ``a write accepted at cycle 15587 waited for block 17, block 16 was
  complete after it``. A complete block that waits now takes no new write
  until it starts, so a write accepted just before a block completes can
  miss that block's slot. The interface's rule is the first or the second
  slot of the channel after acceptance, and the check now allows the second
  block complete after the write.

The replay's wait
-----------------

``make check-replay-wait`` binds a probe into the sequencer that counts the
cycles from a complete block that waits with no block in replay to its
first beat, in the six runs with the most command traffic:

======================= =============== ==============
run                     blocks measured longest wait
======================= =============== ==============
``workload``            12              22
``cfg_offsets``         19              16
``write_phases``        10              2
``handshakes``          143             40
``sparse_masks``        20              32
``p_code``              117             41
======================= =============== ==============

The interface states 150 cycles from the block's completion in the ring,
derived in Harebell-TRK plan, Channel slot and throughput. The copy of the
RTL that grants writes while a block waits gives 9,064 cycles in
``handshakes`` and fails the check.

Mutants
-------

On release 2.4's RTL the top's mutant 17 survived the design's bench::

    survivor 17 (all): rtl/grp_chan_sets.sv:78: u_group3.u_slot_ctrl.config_word_q[2] stuck at 1
    in 'config_word == 5'(w)', in the logic of u_group3.u_sets.g_state[15].run_config

With it a write of P_FRAC also lands in P_COUNT1's running register. The
held grants move the bench's writes away from the cycles between blocks,
where a write to a channel alone in its partition goes straight into its
running set. ``alone_writes``, now part of ``single_channel``, writes 18
words in turn to channels 3, 9, 18 and 28, each alone in its partition with
two-chip windows, 500 cycles after a block is complete. A first version
wrote 300 cycles after the block, where the last of four slots was still
running, and caught mutant 17 alone but not within ``single_channel``: a
wrong P_COUNT1 changes the P code only at a reload, and whether one fell in
the next block depended on the random P_FRAC value. P_FRAC is now written
last, with its low fields near a P period's end as the chip counts would
be. Run on sign-off's mutated RTL, mutant 17 fails ``alone_writes`` and
``single_channel`` (channel 28, result 20), and the working RTL passes both.
With it the top's score is release 2.3's again, 90.0 / 80 % by the design's
bench, and the partition's 96.7 / 90 %.

Layout
------

Synthesis of the top gave 9,040 cells (9,065 at release 2.3). Its layout
came out anew, and the repair stage's functional round started from -0.125
ns of setup at the slow corner, on the command port's read path, and ended
at +0.258 ns with one cell resized and 25 hold cells::

    eco: func before slow corner setup -0.125 ns, hold 0.188 ns
    eco: func after slow corner setup 0.258 ns, hold 0.253 ns
    eco: func after fast corner setup 2.708 ns, hold 0.121 ns

The shift round added 124 cells, the 32 delay cells on the ring's bypass
inputs and 92 hold cells (shift hold -0.709 / -0.290 ns before), and the
capture round one. The partition was not laid out again: its synthesis repeats
release 2.3's netlist, so every later stage was up to date.

**Runs 59 and 60, trk_group and harebell_trk.** Sign-off with ``--record``
on these layouts::

    SIGNOFF PASS trk_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS harebell_trk: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs judged the bench, coverage and mutants on the testbench before
``alone_writes`` took its final form (in run 60 mutant 17 survived, 86.7 /
80 %). ``signoff run --only design,bench,coverage,mutants --record`` on each
level renewed those figures with the final testbench: 96.7 / 90 % mutants and
98.3 / 97.8 % coverage in the partition, 90.0 / 80 % and 98.7 / 98.2 % at the
top.

Before and after
----------------

Release 2.3 is its release run (runs 57 and 58), release 2.4 the runs 59 and
60 and ``make checks`` on the same layouts. Slacks in ns, slow / fast where
two are given.

================================ ======================= =======================
figure                           release 2.3             release 2.4
================================ ======================= =======================
partition routed DEF, MD5        ``23b1fd68...``         the same
top setup / hold, every mode     +0.139 / +0.117         +0.331 / +0.107
top capture setup / hold         +15.732 / +0.118        +15.036 / +0.107
partition setup / hold           +0.284 / +0.095         +0.284 / +0.095
flat func setup / hold           +0.029 / +0.074         +0.174 / +0.096
flat shift and capture setup     +15.730 / +18.204       +14.845 / +18.234
flat shift and capture hold      +0.136 / +0.121         +0.190 / +0.089
ring read path, func slow        +0.226                  +0.498
test-mode port spread, top       0.796 / 0.805 (shift /  0.704 / 0.746
                                 capture)
cclk insertion, block skew       4.39, 0.540 (slow)      4.33, 0.500 (slow)
trunk spread                     49 / 20 ps              36 / 18 ps
top synthesis, placed cells      9,065, 12,918           9,034, 12,966
top cell area                    235,957 um2             236,086 um2
power, partition / block         10.55 / 53.67 mW        10.54 / 53.75 mW
IR drop, top                     0.100 %                 0.088 %
busy share, workload             68.1 %                  67.7 %
mutants, top, all / control      90.0 / 80 %             90.0 / 80 %
coverage, top, lines / branches  98.7 / 98.0 %           98.7 / 98.2 %
================================ ======================= =======================

The partition's figures repeat release 2.3's because its layout is the same;
its power at the workload moves with the bench's activity. Every own check
passed on these layouts (``make checks``, 18 min 5 s beside run 59), and
``make checks-bad`` failed every broken input (13 min 14 s).

Not run or weak
---------------

- The bound of 150 cycles is derived from the partition's step counts and
  checked on the bench's runs, not proved. The bench's longest wait is 41
  cycles.
- ``loop_cut`` now slows cclk to fill the ring, a clocking that the
  interface does not describe, since command traffic can no longer hold the
  replay. ``check_write_blocks`` allows one more block than before.
- ``enable_pairs`` uses a still channel beside a moving one, since the model
  cannot know a moving channel's words after a re-enable with no write.
- At P = 3 ``capture_reset`` and ``p_code`` are not run: the first's pace
  check fails, as the plan expects, and the second's overruns need P = 4's
  pace.
- ``make check-release-equiv`` compares the partition alone with release
  2.1; the top's function differs by the fixes. ``make check-ports-release``
  was not run.
- No metal-only change was tried: the top was laid out again, and the spare
  cells stay unused.
