Release 2.5: channel writes ahead of an enable
==============================================

Release 2.5 mends one fault that release 2.4's hold of configuration grants
brought in, and lays the top out again. This record has the fault's test, the
mend, the runs that decided the layout and the figures against release 2.4.
The release run is in the record "Release run", section Release 2.5.

The fault and its test
----------------------

From release 2.4 ``trk_cmd`` grants no configuration write while a complete
block waits for the partitions. In the state that takes a REG_WRITE's data
word it held the CHAN_ENABLE data word only for a pending disable, so an
enable could be accepted while a CHAN_WRITE accepted before it still waited
for its grant. The sequencer then drove the new mask, the partition
prefetched the channel's old words from its state SRAM and reported idle, the
block started, and the write was granted one cycle after the start. The
channel's first result was that of the word from before the write. The same
holds for a write that waits behind a busy port or a loop filter write.

``+test=writes_then_enable``, part of the run ``handshakes``, disables
channel 0 (partition 0, slot 0) after each of its results, writes 20 - t of
its words, then its last t words (t = 1 to 3, CODE_RATE last) and the
CHAN_ENABLE write at once, pushed from 50 cycles before the next block is
complete to 13 cycles after, over 64 rounds, with two images in turn so that
a word left from the round before shows in the result, beside channel 15.
Run with the simulator (seed 1) on release 2.4's RTL (commit 85ef14a) and on
release 2.5's, with release 2.5's testbench:

=========================== ================================== ==================================
test                        release 2.4's RTL                  release 2.5's RTL
=========================== ================================== ==================================
``writes_then_enable``,     FAIL, 7 rounds: the first result   PASS, 64 rounds, 153 result
P = 4                       matches no candidate, word 13      records over 87 blocks
                            (CODE_RATE) that of the image
                            before
``writes_then_enable``,     FAIL, 7 rounds, the same words     PASS, 64 rounds
P = 3 (package copy)
``handshakes``, P = 4       (not run)                          PASS, 1,205 result records over
                                                               231 blocks, 187,245 cycles
=========================== ================================== ==================================

The seven failing rounds are those with two words before CODE_RATE (t = 2)
whose enable was accepted 0 to 36 cycles after the bench's completion of a
block. All twelve runs of the design's bench passed on release 2.5's RTL
before the layout.

The mend
--------

``trk_cmd`` holds the data word of a REG_WRITE to CHAN_ENABLE, besides for a
pending disable, while a channel write accepted before it is not yet taken by
its partition: while ``chan_request_q`` is set, or while the configuration
port holds the host's write (``last_was_chan_q`` with a ``cfg_valid`` bit;
the port holds one write at a time, since a new one is loaded only when none
waits). The write then reaches its partition at least two cycles before the
sequencer can change the mask, whichever way it waited. Harebell-TRK
interface, Command packets and Channel enable and generation, state the hold
and its outcome, and the plan's Hazards table has the case.

A copy of the mended RTL without the second term (holding on
``chan_request_q`` alone) also passes ``handshakes``, ``cfg_offsets``,
``sparse_masks`` and ``write_phases``: a write already on the port keeps the
partition from reporting idle, and the partition puts a write that lands
after its prefetch into the prefetched set (Harebell-TRK design review, S4).
The bench therefore does not tell the two apart; the term keeps the ordering
literal at the partition's port.

Layout
------

The partition was not laid out again: its RTL and synthesis are unchanged,
and its routed DEF is release 2.3's and 2.4's byte for byte (MD5
``23b1fd68e5ea8ab26cb7c1ac6e8cd239``).

**Run 63, trk_group.** Sign-off with ``--record`` on that layout, with the
new testbench::

    SIGNOFF PASS trk_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

**Run 64, harebell_trk.** The top's synthesis gave 9,044 cells (9,038 in
sign-off's count). The repair stage's functional round started at -0.450 ns
and ended at +0.159 ns of setup with its margin of 0.15 ns::

    eco: func before slow corner setup -0.450 ns, hold 0.187 ns
    eco: func after slow corner setup 0.159 ns, hold 0.278 ns
    eco: func after fast corner setup 2.621 ns, hold 0.121 ns

``make checks`` on this layout failed flat timing alone::

    FAIL flat_timing func slow: setup WNS -0.020 ns, TNS -0.058 ns (u_cmd.error_next_q[31]$_DFFE_PP0P_/D), ...; on the views setup WNS 0.163 ns

The path runs from ``cmd_data[28]`` through the opcode decode and the enable
of ERROR_COUNT's next value, which synthesis folds into the increment, to
``u_cmd.error_next_q[31]``. The command ports' budgets count from the mean
cclk arrival, which flat timing takes over the partitions' flops as well and
the repair stage over the top's registers; on this layout the two read that
path 0.183 ns apart, against the 0.10 ns measured on release 1.2's layouts
for which the margin was set.

**Run 65, harebell_trk.** The repair stage's setup margin at the top is
0.25 ns. The functional round added 324 cells and resized 86 for setup (355
and 93 in all, 7 s) and ended at +0.217 ns; 13,385 cells, 239,911 um2::

    eco: func after slow corner setup 0.217 ns, hold 0.278 ns
    eco: func after fast corner setup 2.671 ns, hold 0.121 ns

Flat timing then read +0.038 ns on the same path. Sign-off with
``--record``::

    SIGNOFF PASS harebell_trk: 30 passed; not applicable: frozen, rebuilt, faults, record

``make checks`` (19 min 17 s) passed every own check on the layouts of runs
63 and 65, and ``make checks-bad`` (14 min 16 s) failed every broken input.

The replay's wait
-----------------

``make check-replay-wait`` on release 2.5's RTL:

======================= =============== ==============
run                     blocks measured longest wait
======================= =============== ==============
``workload``            12              22
``cfg_offsets``         19              16
``write_phases``        10              2
``handshakes``          230             64
``sparse_masks``        20              34
``p_code``              117             41
======================= =============== ==============

The longest wait, 64 cycles, is in ``writes_then_enable``, where a block that
waits has the mask change and the newly enabled channel's prefetch ahead of
it, as the plan's chain of 112 cycles allows; the bound is 150 cycles.

Mutants
-------

Sign-off drew the same mutants as at release 2.4, none in the new logic, and
the survivors are release 2.4's: at the top 12 and 27 (and 15, caught by the
extra bench) and the control mutants 90, 92, 97 and 107, 90.0 / 80 % by the
design's bench; in the partition 3, 90 and 104, 96.7 / 90 %.

Before and after
----------------

Release 2.4 is its release run (runs 61 and 62), release 2.5 the runs 63
and 65 and ``make checks`` on the same layouts. Slacks in ns, slow / fast
where two are given.

================================ ======================= =======================
figure                           release 2.4             release 2.5
================================ ======================= =======================
partition routed DEF, MD5        ``23b1fd68...``         the same
top setup / hold, every mode     +0.331 / +0.107         +0.272 / +0.115
top capture setup / hold         +15.036 / +0.107        +15.742 / +0.115
partition setup / hold           +0.284 / +0.095         +0.284 / +0.095
flat func setup / hold           +0.174 / +0.096         +0.038 / +0.089
flat shift and capture setup     +14.845 / +18.234       +15.738 / +18.208
flat shift and capture hold      +0.190 / +0.089         +0.116 / +0.078
ring read path, func slow        +0.498                  +0.671
test-mode port spread, top       0.704 / 0.746 (shift /  0.699 / 0.756
                                 capture)
cclk insertion, block skew       4.33, 0.500 (slow)      4.36, 0.601 (slow)
trunk spread                     36 / 18 ps              55 / 26 ps
top synthesis, placed cells      9,034, 12,966           9,038, 13,385
top cell area                    236,086 um2             239,911 um2
power, partition / block         10.54 / 53.75 mW        10.54 / 53.66 mW
IR drop, top                     0.088 %                 0.092 %
busy share, workload             67.7 %                  67.7 %
longest replay wait              41 cycles               64 cycles
mutants, top, all / control      90.0 / 80 %             90.0 / 80 %
coverage, top, lines / branches  98.7 / 98.2 %           98.7 / 98.2 %
================================ ======================= =======================

The top's power at the workload fell by 0.09 mW with the new layout despite
its 419 more cells; the difference was not split by cell group.

Not run or weak
---------------

- The bench does not distinguish the hold's second term (a host write on the
  configuration port) from the first alone, above.
- The interface gives no bound on how long the CHAN_ENABLE data word is
  held; it follows the waiting write's grant and its partition's port.
- ``writes_then_enable`` enables channel 0 alone, in partition 0, beside one
  running channel, with no loop filter writes in flight; the other ways a
  write can wait are covered by the mend's reasoning, not by a test of
  their own.
- Flat func setup is thinner than at release 2.4 (+0.038 against +0.174 ns),
  on a command-port path whose budget counts from the mean cclk arrival.
- The cclk skew across the block is 0.601 ns at the slow corner (0.500 at
  release 2.4), within its 0.8 ns limit.
- P = 3 is simulated only.
- No metal-only change was tried: the top was laid out again, and the spare
  cells stay unused.
