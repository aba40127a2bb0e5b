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

Release 2.1 is commit 173cf30. It adds the scan test's capture cycle as a
timed mode, `capture`, at both levels, beside functional mode `func` and
scan shift `shift`, with release 2.0's RTL and function unchanged. In a
capture cycle `test_mode` is 1, `scan_en` is 0 and one tclk pulse runs
through both root muxes, so every scan flop takes its functional D and every
clock gate follows its functional enable. Release 2.0 timed no such cycle,
and since both of its modes held `scan_en` by case analysis, no mode timed
the scan enable's own net either, though a late fall at a regional gate's
test enable clocks a whole partition on the capture pulse. Release 2.1
times `scan_en` from its port with the scan ports' budget to every scan
flop's enable and every clock gate's test enable, puts capture mode through
the repair stage, sign-off, the own checks and the hand-off, and simulates
capture cycles on each level's routed netlist. Its `make signoff`, run once
from a clean checkout on 2026-12-21 (44 min 31 s), gave **SIGNOFF PASS** for
`trk_group` (30 checks passed) and `harebell_trk` (31
checks passed, levels included) under the release bars in the three modes
with the lock compared, and every own check passed (runs 41 and
42 of the run table). `signoff/pending` holds no row.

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

Each builds from a clone at its commit with `build/` linked to an empty
folder. The locked files beside the project are compared by `signoff lock`,
and the lock holds release 2.0's RTL, testbench and cases with release 2.1's
limits, so an earlier release's sign-off compares against the lock of its own
time only where that lock is put back beside it.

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

Figures come from the release run of release 2.1 (commit 173cf30, runs
41 and 42, record "Release run", section Release 2.1), where
not said otherwise. "checks" is the project's own `make checks`
and the chain trace in the same run, flat across both levels with extracted
parasitics where the target spans them, and "hand-off" is `make handoff` on
the same databases.

| target | limit | result | source |
|---|---|---|---|
| sign-off, `trk_group` | SIGNOFF PASS | SIGNOFF PASS, release bars, 30 checks passed, modes func, shift and capture, lock compared | release run |
| sign-off, `harebell_trk` | SIGNOFF PASS | SIGNOFF PASS, release bars, 31 checks passed, modes func, shift and capture, levels and lock included | release run |
| each level's netlist against its RTL | proved equal | proved (equiv, rtl) | release run |
| block power at the workload, typical corner | 55.0 mW (release 1.1) | 53.28 mW (53.23 at release 2.0, 54.30 at release 1.2, 52.99 at release 1.1) | release run, goals |
| top's own flops behind a clock gate | 60 % (release 1.1) | 73.7 % (1,500 of 2,036) | checks |
| flops behind some clock gate, block | 85 %, and 95 % for release 1.1 | 96.8 % (16,156 of 16,692) | checks |
| partition flops behind their regional gate | all | all, in each of the four | checks |
| partition clock tree buffers and inverters | 1,000 (release 1.1) | 241 buffers | checks |
| die outline, top / partition | 5,912,000 / 1,130,700 um2 at most | 5,911,983 um2 (unchanged) / 1,120,532 um2 (2,132.64 x 525.42 um) | release run, goals |
| partition utilization | 52 % (own band 50.9 to 53.1 %) | 51.9 % | checks |
| channels between partitions | 40 um at most | 37.8 um | checks |
| setup slack, slow corner, 5 % OCV, every mode | 0 ns or more | +0.145 ns (trk_group), +0.210 ns (top), both in func | release run |
| hold slack, every mode and corner | 0 ns or more | +0.096 ns (trk_group), +0.114 ns (top), both at the fast corner | release run |
| capture mode, setup / hold, trk_group | 0 ns or more | +23.343 ns slow / +0.096 ns fast (the repair stage read +23.310 / +0.096 ns and repaired nothing) | release run |
| capture mode, setup / hold, top | 0 ns or more | +16.528 ns slow / +0.114 ns fast (at the repair stage hold +0.088 ns fast before its capture round, +0.121 ns after) | release run |
| test modes, port registers within 3 % of tclk of its mean arrival | 1.2 ns | top 0.833 ns in shift, 0.839 ns in capture; partition 0.109 ns (slow corner) | release run |
| flat timing across the hierarchy, three modes, both corners | 0 ns or more | setup +0.098 ns (func, slow), hold +0.080 ns (shift and capture, fast) | checks |
| flat timing in capture mode | 0 ns or more | setup +16.528 / +18.471 ns, hold +0.142 / +0.080 ns (slow / fast) | checks |
| `scan_en` at the regional gates' test enables, flat, capture mode | setup and hold met | setup +20.047 / +26.085 ns, hold +3.541 / +1.377 ns (slow / fast); the repair stage read setup +20.308 ns slow and hold +1.367 ns fast before its capture round, +20.153 / +1.418 ns after | checks |
| `scan_en` at every scan and test enable, flat, capture mode | setup and hold met | setup +18.513 / +25.604 ns, hold +0.547 / +0.101 ns (slow / fast) | checks |
| capture cycles on each level's routed netlist against the RTL | no mismatch | 0 mismatches: 3,600 flops compared in the partition and 16,340 in the block, 8 patterns each, with the 64 and 352 flops beside the SRAM read ports masked | checks |
| cclk insertion, pin to any flop or SRAM | 5.1 ns | 4.25 ns slow, 1.76 ns fast | checks |
| cclk skew within a partition | 0.6 ns | 0.420 ns slow, 0.174 ns fast | checks |
| cclk skew across the block | 0.8 ns | 0.465 ns slow, 0.272 ns fast | checks |
| trunk arrivals at the four regional gates | within 150 ps, both corners | 11 ps slow, 7 ps fast | checks |
| sclk insertion / skew | 2.7 / 0.5 ns | 1.59 / 0.27 ns slow, 0.71 / 0.12 ns fast | checks |
| regional gate enables at the gate | setup and hold met | setup +4.47 ns, hold +1.17 ns (worst of both corners) | checks |
| static IR drop, partition / top | 2.0 / 1.0 % | 0.038 % (0.46 mV) / 0.092 % (1.10 mV) | release run |
| DRC and LVS | no marker | 0 markers / pass at both levels; the kit's main deck of 590 rules (its extra rules, 862 in all, in runs 38 and 40 on the same layouts, 0 markers) | release run |
| busy share of cclk, sustained workload | 96 % or less | 68.1 % | bench run test=workload |
| swap gap within a block | 4 cycles or less | 4 | bench run test=workload |
| scan shift through every chain | every chain shifts | 2 partition chains of 1,832 flops, 8 block chains of 2,086 and 2,087 shifts | checks |
| control outputs known after a four-state reset | all | all, RTL and routed netlists of both levels | checks |
| mutants caught, all / control logic | 85 / 70 % | 96.7 / 90 % (trk_group), 93.3 / 80 % (top) | release run |
| coverage, lines / branches | 90 / 90 % | 98.3 / 97.8 % (trk_group), 98.7 / 98.4 % (top) | release run |
| partition cells, synthesis / placed | about 15,000 (est.) | 23,619 / 27,215 | release run |
| top's own cells, synthesis / placed | | 8,780 / 12,188 | release run |

Placed counts are the final report's, every cell but fill (the kit has no
tap cells), so they include the clock tree, repair buffers, antenna diodes
and scan lockup latches. The top's count leaves out the partitions and SRAMs.

## Power

The block's power at the workload, by the sign-off runs of release 1.0 (runs
18 and 19), release 1.1 (runs 23 and 24), release 1.2 (runs 28 and 29),
release 2.0 (runs 36 and 37) and release 2.1 (runs 41 and
42), with each partition counted by its own run.
The record "Power at the workload" has the tables by cell group of releases
1.0 and 1.1, written by `checks/power_table.py`; the groups of releases 1.2
to 2.1 were not tabled.

| part | release 1.0 (mW) | release 1.1 (mW) | release 1.2 (mW) | release 2.0 (mW) | release 2.1 (mW) |
|---|---|---|---|---|---|
| one partition | 11.66 | 10.36 | 10.68 | 10.43 | 10.43 |
| of it, clock network | 4.58 | 3.20 | 3.35 | 3.17 | 3.17 |
| of it, sequential cells | | | 4.95 | 4.96 | 4.96 |
| top's own cells and SRAMs | 18.15 | 11.56 | 11.57 | 11.50 | 11.55 |
| block | 64.81 | 52.99 | 54.30 | 53.23 | 53.28 |

Release 2.0's partition draws 0.25 mW less than release 1.2's ECO partition,
whose copied cones and their repair it does not carry, and 0.07 mW more than
release 1.1's, for the new word's flops and logic. Release 2.1's partition is release 2.0's
layout; the top's own cells draw 0.05 mW more than release 2.0's in their
new layout, which also has the three buffers ahead of the sclk tree (the
difference was not split by cell group).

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
- Mutant survivors. At the top (28 of 30, 16 of 20): `held_value_q` of the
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
- Flat timing across the hierarchy passes with small margins (setup +0.098
  ns at `u_cmd.error_next_q[31]`, hold +0.080 ns at `u_cmd.chan_enable[16]`).
  The command ports' budgets count from the mean cclk arrival, which flat
  timing takes over the partitions' flops as well and the top's sign-off over
  the top's own registers, so the two read the paths from `cmd_data` about
  0.1 ns apart; the top's repair margins (0.15 ns setup, 0.12 ns hold) come
  from that one measured difference.
- The cell counts are above the plan's estimates: 23,619 a partition in
  synthesis and 27,215 placed, against 15,000. The plan carries the measured
  figures.
- At SAMPLES_PER_CYCLE = 3 the replay does not keep pace with the capture
  (run record "First synthesis at full size"), so P is 4, and P = 3 is not
  in the testbench.
- 536 of the top's flops stay on the ungated clock: the synchronizers, the
  capture logic, the regional enable flops, registers whose enable comes from
  a partition output or a synchronizer, and small or busy groups (record
  "Clock gates of the top").
- Sign-off's equivalence of the partition's RTL with its netlist rests 160 of
  11,647 compare points on 20,000 random cycles instead of a proof
  (`u_ca_gen.carry_q[3]`, `u_carrier.l1_index[10]`, `u_carrier.l1_index[11]`
  and 157 more); 64 random runs found no difference.
- Sign-off's DRC ran the kit's main deck at both levels in the release run
  but not its extra rules (a release of over 10,000 cells); the development
  runs 31 and 35 ran all 862 rules with no marker on layouts whose DEFs are
  byte for byte the release run's. Density was not checked at either level.
- The four-state reset check samples the control outputs once in reset and
  for 40 cclk cycles after it, and leaves the data buses out.
- The SRAMs are not held idle in the test modes: their enables and
  addresses come from scan-loaded flops, so a scan test reads and writes
  them at random (a two-port macro may see a read and a write of one
  address in a cycle), their contents are lost and their read data are
  unknown. The 64 flops beside the read ports in each partition and 352 in
  the block must be masked in the expected values (Harebell-TRK integration
  notes, Scan test). Holding the macros idle needs an RTL change, which
  release 2.1 leaves out.
- There is no launch-on-capture (at-speed) mode, since the specification
  gives no clock for one: the capture cycle runs at tclk's 25 MHz, and
  transition faults are not tested.
- The capture simulation runs without delays and one capture edge a
  pattern, holds the SRAMs' outputs unknown, and catches its broken chain
  order (two neighbouring flops swapped) by 14 mismatches in 3 of its 8
  patterns, a small margin. Timing of the capture cycle rests on sign-off
  and flat timing.
- The three buffers that start the top's sclk tree past its root mux are a
  setting taken from the routed reading, since the clock tree stage reads
  tclk's route to the mux about 1 ns later than the routed extraction; a
  new top layout needs the port registers' spread read again.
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
netlist.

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
sign-off. It took 15 min 44 s on a clean clone of 173cf30 with an empty
HOME, beside the hand-off of the release run.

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
shows it failing on its broken inputs. `make check-p-code-mutants` runs the whole bench on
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
