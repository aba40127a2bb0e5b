# Harebell-TRK

Harebell-TRK is the tracking engine of a dual-frequency GPS receiver for
survey and timing instruments, implemented in IHP SG13G2 at 120 MHz. It tracks
32 channels, each with an L1 C/A loop and an L1-aided semi-codeless L2 P(Y)
loop, from 2-bit L1 and L2 samples. Four identical channel-group partitions
(`trk_group`, eight channels each) correlate a 256-sample block per channel in
turn, and the top (`harebell_trk`) captures the samples into a ring, replays
each block to the partitions, closes the loops and streams the results to the
host. The block has 10 SRAMs, a cclk trunk of placed buffers and one regional
clock gate for each partition.

![Routed harebell_trk](runs/harebell_trk/harebell_trk_routed.png)

![Routed trk_group](runs/trk_group/trk_group_routed.png)

Release 2.2 is commit 3fe3fa6. It holds the ten SRAMs idle in the scan
test. In release 2.1 the macros' enables, addresses and data came from
scan-loaded flops in shift and capture, so a scan test read and wrote them at
random, lost their contents and left their read data unknown: 352 capture
flops had to be masked, and the logic that drives the macros' pins ended
where no pattern observed it. In release 2.2 each SRAM wrapper takes
`test_mode`, holds its macro's enables low on both ports while it is 1, and
takes its read data from a bypass that XORs the wrapper's own inputs onto the
read-data bits (Harebell-TRK interface, Scan test, SRAM bypass). The
partition gets a `test_mode` input, and functional mode is release 2.1's,
proved so at both levels. The capture simulation now compares every flop with
none masked, and the macros keep their words through a scan test that is
entered and left in the one order the interface gives. Its `make signoff`,
run once from a clean checkout on 2026-12-21 (49 min 50 s), gave
**SIGNOFF PASS** for `trk_group` (30 checks passed) and
`harebell_trk` (31 checks passed, levels included) under the release
bars in func, shift and capture with the lock compared, and every own check
passed (runs 48 and 49 of the run table). The record of sign-off's figures
(`runs/signoff.csv`) was written by the development runs 44 and 47 with
`--record` on the same layouts, since sign-off refuses `--record` under
`--release`, and the release run compared 15 and 16 figures against it.
`signoff/pending` holds no row.

Release 2.1 (commit 173cf30) added the scan test's capture cycle as a timed
mode, `capture`, at both levels, with release 2.0's RTL.

Release 2.0 (commit 6dace8e) is release 1.2's function built from RTL at
both levels. Release 1.2 (commit f33d6f6) corrected the P code of the L2
replica to IS-GPS-200 (Navstar GPS Space Segment / Navigation User
Interfaces), section 3.3.2.2, as a functional ECO on release 1.1's routed
databases, and three targets were missed on its layouts; release 1.1 (commit
30fc5c5) met every target with the wrong code. Release 2.0 merged the ECO's
patches into the RTL, model, testbench and cases, which the lock holds, and
built new databases from them.

The weaknesses that remain are listed under Known limits.

## Earlier releases

| release | commit | what | built by |
|---|---|---|---|
| 1.0 | 6b6b019 | first release | `make signoff` at that commit |
| 1.1 | 30fc5c5 | power recovery: clock gates at the top, gate clusters in the partition (53.0 mW at the workload instead of 64.8 mW) | `make signoff` at that commit |
| 1.2 | f33d6f6 | the P code corrected as a functional ECO on release 1.1's routed databases; three targets missed | `make signoff` at that commit (it rebuilds release 1.1 and applies the ECO; the patches, `eco/eco.mk` and the ECO's scripts in `flow/eco/` stand there) |
| 2.0 | 6dace8e | release 1.2's function built from RTL at both levels, every target met, modes `func` and `shift` | `make signoff` at that commit |
| 2.1 | 173cf30 | scan capture mode `capture` timed at both levels, with release 2.0's RTL | `make signoff` at that commit |

Each builds from a clone at its commit with `build/` linked to an empty
folder. The locked files beside the project are compared by `signoff lock`,
and the lock holds release 2.0's RTL apart from the three SRAM wrappers and
both levels' top files, which release 2.2 changes, with release 2.0's
testbench and cases and release 2.1's limits. An earlier release's sign-off
compares against the lock of its own time only where that lock is put back
beside it.

## What release 2.2 changed

The testbench, cases, model and limits are release 2.1's. The RTL of the
three SRAM wrappers, of the partition and of the top changed.

- RTL. Each `trk_sram_*` wrapper takes `test_mode`, which gates the macro's
  memory enables low on both ports and selects the bypass onto the read data
  (82, 50, 52 and 75 input pins onto 32, 32, 32 and 64 bits for the state,
  accumulator, ring and dump buffer). The partition's `test_mode` input sits
  on its east edge with the scan ports. `make check-release-equiv` proves
  release 2.2's RTL equal to release 2.1's at both levels with `test_mode`
  at 0, and the locked testbench passes unchanged.
- Constraints. Case analysis holds `test_mode` in every mode at both levels
  (0 in func, 1 in shift and capture), so the bypass is timed in the test
  modes alone and carries no budget.
- Repair. The ring's bypass joins sclk-tree flops to the ring reader's
  register on the cclk tree, which tclk reaches 1.15 ns later in the test
  modes. The repair stage puts a delay cell on the bypass input of each of
  the ring's 32 read-data muxes before its first test-mode round, since the
  hold repair's own cells after the mux slowed the functional read path.
  Hold padding stays off input ports' nets, where a test-mode round had
  slowed every functional path from one command input. The partition repairs
  setup to 0.1 ns (record "SRAMs isolated in the test modes").
- Own checks. The capture simulation masks no flop and gains a bad input
  with a wrapper input net held constant before its fan-out. `make
  check-contents` writes every word of every macro, runs shift and capture
  and leaves test mode in the interface's order, on the RTL and both routed
  netlists, and reads every word back. An extra bench of the wrappers in test
  mode (`tests/bench/test_mode_tb.sv`, `[[extra_bench]]` at both levels)
  answers mutants in the test-mode logic outside a release, and `make
  check-test-mode-mutants` shows it catching 22 broken copies of that logic.
- Documents. The interface has the bypass table and the order to enter and
  leave the test modes, the plan has a section on release 2.2, the design
  review has rows H1 to H3, and the integration notes give the scan test
  with no masked register and what no pattern tests.

## What release 2.1 changed

The RTL, model, testbench and cases are release 2.0's. The locked limits give
tclk's period and uncertainty to both test modes at both levels and the scan
ports' budgets to both at the top, copied unchanged into `signoff/`.

- Constraints. `constraints/LEVEL/capture.sdc` at both levels holds
  `test_mode` at 1 and nothing else by case analysis (the partition has no
  `test_mode` port, so its capture mode is its shift mode's clocking), runs
  tclk through both root muxes at the top and on the cclk port in the
  partition, and times `scan_en` as an input with the scan ports' 10 ns
  budget from the mean tclk arrival. The other ports take shift mode's
  budgets on tclk. No exception removes a path between the cclk and sclk
  trees, which carry one clock in this mode. `rst_n` is constrained in
  functional mode alone, since `test_mode` blocks it in both test modes, so
  every exception matches paths in its mode (Harebell-TRK plan, Release
  2.1: scan capture mode).
- Sign-off configurations have a `[[mode]]` `capture` at both levels and
  the ports' entries for it, as for shift.
- Views. The partition's timing views leave `scan_en` free, so the top
  times its arcs to the partitions' scan enables and clock gates in capture
  mode (two arcs more a view, the rest unchanged).
- Layout. The partition's routed DEF is byte for byte release 2.0's (run
  38). At the
  top the sclk tree starts behind three buffers past its root mux: with the
  new views the top's layout came out anew, and in the test modes the sclk
  leaves at the port registers lay 1.27 ns from the mean tclk arrival,
  beyond sign-off's 1.2 ns (run 39); with the buffers, 0.83 ns. No delay
  stands at either root mux (Harebell-TRK design review, G3). The number of
  buffers is a setting taken from the routed reading (record "Capture mode
  of release 2.1").
- Repair. The repair stage on the routed database takes a round in capture
  mode between shift and functional mode, reports the scan enable's paths
  with the regional gates' test enables first and the endpoints it pads,
  and reads the result again in every mode at both corners, stopping the
  flow where a later round left a mode failing.
- Own checks. Flat timing runs in the three modes and reports the scan
  enable's worst setup and hold at the regional gates' test enables. `make
  check-capture` simulates capture cycles on each level's routed netlist
  and compares every flop with the RTL (Harebell-TRK own checks, Capture).
- Hand-off. `make handoff` adds each level's capture SDC, written resolved,
  and the clock latencies in capture mode; the integration notes have the
  scan test (Harebell-TRK integration notes, Scan test).

## What release 2.0 changed

The RTL, model, testbench and cases are release 1.2's patched ones (commit
c2acab2 applied the four patches unchanged). Word 19, P_EPOCH, has its own
read at turn step 19, its own write-back at step 12 and its own configuration
paths, and the halts keep the held registers' bits of words 13 to 16
unwritten in the step (Harebell-TRK plan, Release 2.0). The ECO's machinery
left main (commit 2c368eb), and the broken copies of the patch that its tests
were seen to fail on are now inputs of `make check-p-code-mutants`
(`tests/cases/mutants/`). The bench runs `p_code` at both levels again.

In layout:

- The partition outline follows the synthesis: 435,768 um2 of cells with scan
  flops, grown by 0.063 and at 52 %, gives 2,132.64 x 525.42 um
  (1,120,532 um2, within the bound of 1,130,700 um2). The placed partition
  fills 51.9 %. The die is unchanged, and the top's logic strip beside the
  partitions is 41.28 um narrower.
- The clock structure is release 1.1's: the new word's flops sit behind the
  gates that synthesis infers for them, placed in clusters like the rest, and
  the tree is built once (241 buffers).
- Each of the top's scan outputs is the AND of its chain's end with
  `test_mode`, behind a buffer, so that it stays low in functional mode as
  in the RTL (the first build ended a chain on a data flop that loads unknown
  SRAM data after reset, and the four-state reset check failed).
- The repair stage on the routed database extracts with the technology LEF's
  cut resistances. The top's blanket setup margin of 0.35 ns goes; the top
  repairs to 0.15 ns of setup and 0.12 ns of hold margin, the measured
  differences between the stage's views-based timing and flat timing on the
  command inputs (record "Release 2.0 from RTL").

## Targets and results

Figures come from the release run of release 2.2 (commit 3fe3fa6, runs
48 and 49, record "Release run", section Release 2.2), where not said
otherwise. "checks" is the project's own `make checks` and the chain trace in
the same run, flat across both levels with extracted parasitics where the
target spans them, and "hand-off" is `make handoff` on the same databases.

| target | limit | result | source |
|---|---|---|---|
| sign-off, `trk_group` | SIGNOFF PASS | SIGNOFF PASS, release bars, 30 checks passed, modes func, shift and capture, lock compared | release run |
| sign-off, `harebell_trk` | SIGNOFF PASS | SIGNOFF PASS, release bars, 31 checks passed, modes func, shift and capture, levels and lock included | release run |
| each level's netlist against its RTL | proved equal | proved (equiv, rtl) | release run |
| RTL against release 2.1's with `test_mode` at 0 | equal | equal at both levels, both ways (657 and 1,141 compare points) | checks |
| block power at the workload, typical corner | 55.0 mW (release 1.1) | 52.51 mW (53.28 at release 2.1, 53.23 at release 2.0) | release run, goals |
| top's own flops behind a clock gate | 60 % (release 1.1) | 73.7 % (1,500 of 2,036) | checks |
| flops behind some clock gate, block | 85 %, and 95 % for release 1.1 | 96.8 % (16,156 of 16,692) | checks |
| partition flops behind their regional gate | all | all, in each of the four | checks |
| partition clock tree buffers and inverters | 1,000 (release 1.1) | 240 buffers | checks |
| die outline, top / partition | 5,912,000 / 1,130,700 um2 at most | 5,911,983 um2 (unchanged) / 1,123,306 um2 (2,137.92 x 525.42 um) | release run, goals |
| partition utilization | 52 % (own band 50.9 to 53.1 %) | 51.8 % | checks |
| channels between partitions | 40 um at most | 37.8 um | checks |
| setup slack, slow corner, 5 % OCV, every mode | 0 ns or more | +0.145 ns (trk_group), +0.236 ns (top), both in func | release run |
| hold slack, every mode and corner | 0 ns or more | +0.087 ns (trk_group), +0.116 ns (top), both at the fast corner | release run |
| capture mode, setup / hold, trk_group | 0 ns or more | +22.255 ns slow / +0.087 ns fast | release run |
| capture mode, setup / hold, top | 0 ns or more | +16.270 ns slow / +0.116 ns fast | release run |
| SRAM read and enable paths, func, slow corner | the repair stage's margins (0.1 ns partition, 0.15 ns top) | read: ring +0.662 ns (+0.894 at release 2.1), dump buffer +0.551 ns, state +1.945 ns, accumulator +1.634 ns; enables +3.606 ns or more | `make macro-paths`, record "SRAMs isolated in the test modes" |
| ring's bypass in capture mode, setup / hold | 0 ns or more | +38.133 ns slow / +0.128 ns fast (hold -0.426 / -0.157 ns before the repair stage) | `make macro-paths` |
| test modes, port registers within 3 % of tclk of its mean arrival | 1.2 ns | top 0.710 ns in shift, 0.711 ns in capture; partition 0.095 ns (slow corner) | release run |
| flat timing across the hierarchy, three modes, both corners | 0 ns or more | setup +0.067 ns (func, slow), hold +0.090 ns (shift and capture, fast) | checks |
| flat timing in capture mode | 0 ns or more | setup +16.269 / +18.375 ns, hold +0.117 / +0.090 ns (slow / fast) | checks |
| `scan_en` at the regional gates' test enables, flat, capture mode | setup and hold met | setup +20.908 / +26.398 ns, hold +3.824 / +1.455 ns (slow / fast) | checks |
| `scan_en` at every scan and test enable, flat, capture mode | setup and hold met | setup +18.585 / +25.735 ns, hold +0.772 / +0.145 ns (slow / fast) | checks |
| capture cycles on each level's routed netlist against the RTL | no mismatch, no masked flop | 0 mismatches, 0 unknown, 0 masked: 3,664 flops compared in the partition and 16,692 in the block, 8 patterns each | checks |
| SRAM contents through a scan test, in the interface's order | every word unchanged | 12,288 words in 10 macros on the RTL and on the top's routed netlist, 2,048 in 2 macros on the partition's, all unchanged; without the reset in the exit 291, 80 and 60 words change | checks, `make check-bad-contents` |
| cclk insertion, pin to any flop or SRAM | 5.1 ns | 4.33 ns slow, 1.76 ns fast | checks |
| cclk skew within a partition | 0.6 ns | 0.406 ns slow, 0.166 ns fast | checks |
| cclk skew across the block | 0.8 ns | 0.554 ns slow, 0.241 ns fast | checks |
| trunk arrivals at the four regional gates | within 150 ps, both corners | 42 ps slow, 18 ps fast | checks |
| sclk insertion / skew | 2.7 / 0.5 ns | 1.54 / 0.25 ns slow, 0.69 / 0.11 ns fast | checks |
| regional gate enables at the gate | setup and hold met | setup +4.61 ns, hold +1.15 ns (worst of both corners) | checks |
| static IR drop, partition / top | 2.0 / 1.0 % | 0.034 % (0.41 mV) / 0.097 % (1.16 mV) | release run |
| DRC and LVS | no marker | 0 markers / pass at both levels; the kit's main deck (its extra rules, 862 in all, in runs 44 and 47 on the same layouts, 0 markers) | release run |
| busy share of cclk, sustained workload | 96 % or less | 68.1 % | bench run test=workload |
| swap gap within a block | 4 cycles or less | 4 | bench run test=workload |
| scan shift through every chain | every chain shifts | 2 partition chains of 1,832 flops, 8 block chains of 2,086 and 2,087 shifts | checks |
| control outputs known after a four-state reset | all | all, RTL and routed netlists of both levels | checks |
| mutants caught, all / control logic | 85 / 70 % | 96.7 / 90 % (trk_group), 90.0 / 80 % (top) | release run |
| coverage, lines / branches | 90 / 90 % | 98.3 / 97.6 % (trk_group), 98.7 / 98.0 % (top) | release run |
| partition cells, synthesis / placed | about 15,000 (est.) | 23,701 / 27,301 | release run |
| top's own cells, synthesis / placed | | 9,044 / 12,682 | release run |

Placed counts are the final report's, every cell but fill (the kit has no
tap cells), so they include the clock tree, repair buffers, antenna diodes
and scan lockup latches. The top's count leaves out the partitions and SRAMs.

## Power

The block's power at the workload, by the sign-off runs of release 1.0 (runs
18 and 19), release 1.1 (runs 23 and 24), release 1.2 (runs 28 and 29),
release 2.0 (runs 36 and 37), release 2.1 (runs 41 and 42) and release 2.2
(runs 48 and 49), with each partition counted by its own run.
The record "Power at the workload" has the tables by cell group of releases
1.0 and 1.1, written by `checks/power_table.py`; the groups of releases 1.2
to 2.2 were not tabled.

| part | release 1.0 (mW) | release 1.1 (mW) | release 1.2 (mW) | release 2.0 (mW) | release 2.1 (mW) | release 2.2 (mW) |
|---|---|---|---|---|---|---|
| one partition | 11.66 | 10.36 | 10.68 | 10.43 | 10.43 | 10.27 |
| of it, clock network | 4.58 | 3.20 | 3.35 | 3.17 | 3.17 | 3.04 |
| of it, sequential cells | | | 4.95 | 4.96 | 4.96 | 4.94 |
| top's own cells and SRAMs | 18.15 | 11.56 | 11.57 | 11.50 | 11.55 | 11.45 |
| block | 64.81 | 52.99 | 54.30 | 53.23 | 53.28 | 52.51 |

Release 2.0's partition draws 0.25 mW less than release 1.2's ECO partition,
whose copied cones and their repair it does not carry, and 0.07 mW more than
release 1.1's, for the new word's flops and logic. Release 2.1's partition is release 2.0's
layout; the top's own cells draw 0.05 mW more than release 2.0's in their
new layout, which also has the three buffers ahead of the sclk tree (the
difference was not split by cell group). Release 2.2's layouts are new at
both levels. The bypass's XOR trees were expected to add about 0.3 mW, but
the partition's clock network came out 0.13 mW lower in its new layout (240
tree buffers against 241) and the block 0.77 mW lower in all; the
difference was not split further.

## Known limits

- The end of the GPS week is not implemented: a channel that crosses it must
  be disabled and acquired again with the new week's states, as the
  specification says. The host's start states of the specification hold for
  PRN 1 to 37 at the start of a week.
- No bench run cuts a result short between its L1_INTEG and L1_RATE words
  while the loop is on, so the value gate's header term (it clears
  `rate_addend_q`) is exercised by nothing, and a copy without it passes the
  bench (`value_gate_header`, listed in `make check-p-code-mutants`). The
  part `loop_cut` of the run `p_code` comes closest (it cuts results after
  words 9 and 12); an analysis of the result reader's timing and about
  100,000 randomized schedules found no way to cut between words 11 and 12.
- Mutant survivors. At the top (27 of 30, 16 of 20): the bypass of
  partition 0's accumulator wrapper with bit 0 stuck at 1 (mutant 15), new in
  release 2.2, since the design's bench never raises `test_mode`; the extra
  bench of the wrappers catches it in its run `test=accumulator_stop`
  (`signoff run ... --only design,bench,coverage,mutants` with the extra
  bench counted, 28 of 30; record "SRAMs isolated in the test modes").
  Then, as at release 2.1: `held_value_q` of the
  loop filter never reset, which changes no port in any run from all-0,
  all-1 and random start states, only the loop's write data while it is not
  valid (`held_value_no_reset`, listed); a bit of `turn_written` inverted on
  a write in the turnover; and four control mutants probed at release 1.0
  (record "Surviving mutants of the top"), which leave the ports unchanged.
  In the partition (29 of 30, 18 of 20): `derive_request_run` started for any
  word, which only repeats a derivation that writes the values already held;
  `u_p_gen.step_q` never reset, which is always loaded before it is read;
  and bit 19 of `turn_written` inverted, the twin of the top's for the new
  word, whose marks are read only by the write-back at turn step 12, before
  any configuration write can land in the turnover (ports and partition
  boundary equal in all 36 runs, record "Tests of the P code on release
  2.0's RTL"). Sign-off refuses a pending row for a survivor while the
  mutants check passes.
- Flat timing across the hierarchy passes with small margins (setup +0.067
  ns at `u_cmd.error_next_q[28]`, hold +0.090 ns at `u_cmd.loop_gains_q[31]`).
  The command ports' budgets count from the mean cclk arrival, which flat
  timing takes over the partitions' flops as well and the top's sign-off over
  the top's own registers, so the two read the paths from `cmd_data` about
  0.1 ns apart; the top's repair margins (0.15 ns setup, 0.12 ns hold) come
  from that one measured difference.
- The cell counts are above the plan's estimates: 23,701 a partition in
  synthesis and 27,301 placed, against 15,000. The plan carries the measured
  figures.
- At SAMPLES_PER_CYCLE = 3 the replay does not keep pace with the capture
  (run record "First synthesis at full size"), so P is 4, and P = 3 is not
  in the testbench.
- 536 of the top's flops stay on the ungated clock: the synchronizers, the
  capture logic, the regional enable flops, registers whose enable comes from
  a partition output or a synchronizer, and small or busy groups (record
  "Clock gates of the top").
- Sign-off's equivalence of the partition's RTL with its netlist rests 152 of
  11,647 compare points on 20,000 random cycles instead of a proof
  (`u_ca_gen.carry_q[3]`, `u_carrier.l1_index[10]`, `u_carrier.l1_index[11]`
  and 149 more).
- Sign-off's DRC ran the kit's main deck at both levels in the release run
  but not its extra rules (a release of over 10,000 cells); the development
  runs 44 and 47 ran all 862 rules with no marker on the same layouts.
  Density was not checked at either level.
- The four-state reset check samples the control outputs once in reset and
  for 40 cclk cycles after it, and leaves the data buses out.
- Some logic at the SRAMs is tested by no scan pattern: the gates that hold
  the macros' enables low, the branches that serve a macro pin alone (the
  hold cells on the dump buffer's `A_DIN` among them) and the macro input of
  each read-data mux. The bypass reads the wrappers' inputs ahead of them,
  and in the test modes the good netlist ignores those pins as a faulty one
  would (Harebell-TRK design review, H2). The macros' BIST ports are unused
  and there is no memory test.
- The SRAMs keep their words through a scan test only in the order of
  Harebell-TRK interface, Scan test. `make check-contents` shows that order
  without delays: it does not measure how long the asynchronous resets take
  to settle with the clocks stopped (the bench waits 200 ns), and it
  compares the words after 200 idle cycles with no traffic. At the top its
  bad case finds changed words in three of its four sessions, depending on
  the scan-loaded reset synchronizers.
- The extra bench of the SRAM wrappers (`tests/bench/test_mode_tb.sv`) runs
  on the RTL alone and, in six of its seven runs, leaves test mode without
  the reset, since after a reset no port shows a ring, dump or accumulator
  word written before it; only its run `contents` uses the interface's
  order. Its exit cycles are constants taken from the RTL's pipelines. Some
  bypass inputs never take both values in the words it checks (the dump
  buffer's write data bits 8 to 10; the ring's write enable, read-address
  bits 7 and 8, and the write-address bits XORed into read-data bits 17 and
  18, always 0, and 10 to 15, always 1; the state wrapper's write enable,
  read enable, read-address bit 4 and mask), so a mutant stuck on one of
  them may survive it.
- `make check-release-equiv` lowers one side of each proof to gate cells
  with Yosys's plain `techmap` before the equivalence checker, which is
  trusted and not proved, turns the references' few x constants into 0 on
  that side, leaves registers unpaired, and at the top turns the checker's
  rule on clock control off for the three clocks. The partitions are black
  boxes at the top, covered by the partition's own proof.
- There is no launch-on-capture (at-speed) mode, since the specification
  gives no clock for one: the capture cycle runs at tclk's 25 MHz, and
  transition faults are not tested.
- The capture simulation runs without delays and one capture edge a
  pattern, holds the SRAMs' outputs unknown, and catches its broken chain
  order (two neighbouring flops swapped) by 4 mismatches, 14 at release 2.1,
  a small margin. Its held wrapper net is caught by 3 mismatches. Timing of the capture cycle rests on sign-off
  and flat timing.
- The three buffers that start the top's sclk tree past its root mux are a
  setting taken from the routed reading, since the clock tree stage reads
  tclk's route to the mux about 1 ns later than the routed extraction; a
  new top layout needs the port registers' spread read again (release 2.2's
  new layout read 0.71 ns against the bound of 1.2 ns).
- The partition's Liberty views carry the 5 % derates in their setup and
  hold arcs and not in their delay arcs. A chip that also derates timing
  checks counts the block's derate twice, which is pessimistic. Only the slow
  views were compared with flat timing, on a few ports of each level.
- `make check-ports-release` compares the ports with release 1.2's patched
  RTL, which is the working RTL, so it shows nothing until the RTL changes
  again; it compares only at each rising edge of cclk, in Verilator, at four
  samples a cycle and in functional mode.

## RTL freeze

The RTL was frozen at commit 7d0b88a, with the die outline of 2,641.92 x
2,237.76 um and the partition outline of 2,151.84 x 525.42 um, which the
specification's limits hold as die-area bounds. Later RTL changes need a
reason from a report, a review or a failing test. Release 1.1 changed the
top's RTL for the power report of release 1.0 (the clock gates, reviewed as
Harebell-TRK design review, C1 to C3), and the partition narrowed along its
long side to hold 52 % within its bound, with the die unchanged. Release 2.0
takes release 1.2's correction of the P code into the RTL (reviewed as E1 to
E5), and the partition widens along its long side to 2,132.64 um for the new
netlist. Release 2.2 changes the SRAM wrappers and both levels' top files for
the scan test (reviewed as H1 to H3), and the partition widens to
2,137.92 um.

## Building and testing

The flow needs the IHP SG13G2 kit (`$PDK_ROOT`), the flow platform
(`$FLOW_HOME`), the team's synthesis, layout, simulation and equivalence
tools (versions and the step that each runs are in `tools/README.rst`),
KLayout, Verilator, OpenROAD and the `signoff` command, which is the
project's sign-off and is needed to run its checks.

The test command, which CI runs through `.ci/run`, is

    make ci

It compares the locked limits, runs the reference model's own test, the
testbench with its coverage and mutants at both levels, the partition's flow
through timing-driven global placement with its floorplan check, early
sign-off and equivalence with the RTL, and the top's synthesis with its early
sign-off. It took 15 min 14 s on a clean clone of 3fe3fa6 with an empty
HOME, its first 8 minutes beside the hand-off of the release run and the own
checks' bad cases.

`make signoff` builds both levels from RTL to their routed databases, GDS and
views, runs the sign-off of both under the release bars (the partition first,
since the top's levels check reads its verdict), every own check on the
routed layouts (`make checks`, `checks/README.rst`) and the trace of the
top's scan chains, and fails unless both verdicts pass and every check
passes. `make handoff` collects the hand-off views of the same layouts in
`build/handoff/`: GDS, LEF, the routed netlist with and without
physical-only cells, Liberty and SPEF at three corners, SDC of the three
modes written resolved, the clock latencies of cclk, sclk and tclk (tclk in
shift and capture mode), the trunk plan
with the measured latency at each regional gate, a check of each slow
Liberty view against flat timing and a manifest (Harebell-TRK integration
notes, Hand-off views). `make check-capture` simulates capture cycles on
each level's routed netlist against the RTL and `make check-bad-capture`
shows it failing on its broken inputs. `make check-contents` writes every
SRAM word, runs a scan test and reads the words back on the RTL and both
routed netlists, `make check-release-equiv` proves the RTL equal to release
2.1's with `test_mode` at 0, and each has a `check-bad-` twin that must fail.
`make check-test-mode-mutants` runs the extra bench of the SRAM wrappers in
test mode on 22 broken copies of their test-mode logic, and `make
DESIGN=LEVEL macro-paths` reads the SRAMs' read and enable paths from the
routed database. `make check-p-code-mutants` runs the whole bench on
each broken copy of the P-code change in `tests/cases/mutants/`, and `make
check-ports-release` runs every testbench run on release 1.2's patched RTL
and on the working RTL in Verilator and compares the block's ports and
partition boundary cycle by cycle (it needs the history back to commit
f33d6f6). Single stages run as `make DESIGN=trk_group synth`, and so on
through `floorplan`, `scan`, `pdn`, `place`, `stitch`, `timed-place`, `cts`,
`groute`, `route`, `eco`, `final`, `gds` and `views`, likewise for
`DESIGN=harebell_trk`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`grp_` partition, `trk_` top) |
| `tb/` | the self-checking testbench and the four-state reset bench |
| `model/` | the reference model in Python |
| `tests/cases/` | generated test inputs with their generator, the own checks' bad inputs and the broken copies of the P-code change |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | the layout scripts, one a stage, the hand-off sessions and the floorplan checks |
| `checks/` | the own checks of the targets that sign-off does not measure, the power table, the tests of the P-code change and the port comparison with release 1.2 |
| `tools/` | the make include with the tool command lines, the synthesis script |
| `signoff/` | sign-off configurations of both levels and the locked limits |
| `doc/` | the interface specification, the plan, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
