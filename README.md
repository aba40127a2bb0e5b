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

Release 1.2 is commit f33d6f6. It corrects the P code of the L2 replica to
IS-GPS-200 (Navstar GPS Space Segment / Navigation User Interfaces), section
3.3.2.2, as a functional ECO on release 1.1's routed databases: the start
values of X1A, X1B, X2A and X2B were bit-reversed, and X1B and X2 did not halt
at the X1 and X2 epochs, so the replica left a real satellite's code within
4,092 chips of a channel's start, and again at the first X1 epoch. A new
channel word, P_EPOCH (word 19), carries the counts of the epochs. Release 1.1
(commit 30fc5c5) is the frozen design: its RTL, testbench and cases stand in
the lock, `make` rebuilds its routed DEFs byte for byte, and the ECO starts
from them. Its `make signoff`, run once from a clean checkout on
2026-12-21 (1 h 11 min 33 s), rebuilt release 1.1, applied the ECO at both
levels and gave **SIGNOFF PASS** for both ECO configurations under the release
bars (`trk_group_eco`, 31 checks passed; `harebell_trk_eco`, 32 passed, levels
included; rows 28 and 29 of the run table). Three of the mission's targets,
which the own checks measure on the ECO's layouts, are missed and stand in
`signoff/pending` (partition utilization, cclk skew at the added flops, and
flat hold at one output), so release 1.2 is **not signed off** as a whole; see
Known limits.

Release 1.1 took out the power that the clock network and the top's ungated
registers wasted (53.0 mW at the workload instead of 64.8 mW). Release 1.0 is
commit 6b6b019. The weaknesses that remain are listed under Known limits.

## What the ECO changed

The RTL, model, testbench and case changes stand as patches in `eco/`, which
`make` applies with `patch -p1` to a copy under `build/eco/source/` and stops
if a hunk fails. Word 19 has its own read at turn step 19, its own write-back
at step 12 and its own configuration paths, beside those of words 0 to 18,
which keep their logic; the halts keep the held registers' bits of words 13 to
16 unwritten in the step. The ECO (`flow/eco/`) finds the registers whose next
state or enable differs by comparing the frozen and patched RTL, copies their
cones from the patched netlist into the routed partition (taking nets of the
start database where random patterns show them equal, and cones whose proof
failed once whole), gives the new flops clock gates of their own and new
tree leaves, makes them scan flops in the nearest place of the chains, sweeps
dead cells, places the new cells with every start cell locked, routes only
the touched nets and repairs timing on an extraction that agrees with
sign-off's. The top takes the new partition views and runs the same repair.
Record "Functional ECO of release 1.2" (`runs/eco.rst`).

| ECO figure (sign-off's frozen comparison with the start) | `trk_group` | `harebell_trk` |
|---|---|---|
| cells added | 2,690 (2,124 by the patch: 2,002 copied, 65 flops, 27 gates, 30 clock, reset and test-enable buffers; 566 by the repair) | 1 (a hold buffer) |
| cells removed | 1,148 (swept, each listed in `signoff/trk_group_eco.toml`) | 0 |
| cells of the start resized | 0 | 0 |
| cells of the start moved | 0 | 0 |
| nets routed again | 5,545 | 2 |
| scan chains | two of 1,799 and 1,865 flops (65 flops added) | eight, through the partitions |
| utilization | 54.0 % (51.9 %) | |

The ECO's netlist is proved equal to the patched RTL by sign-off's
equivalence check, and the top's logic is unchanged.

## Targets and results

Figures come from the release run of release 1.2 (commit f33d6f6, record
"Release run" in runs/), on the ECO's routed layouts. "checks" is the
project's own `make eco-checks` on those layouts, flat across both levels
with extracted parasitics, and "hand-off" is `make handoff` on the same
databases. Release 1.1's figures, for comparison, are in runs/release.rst.

| target | limit | result | source |
|---|---|---|---|
| sign-off, `trk_group_eco` | SIGNOFF PASS | SIGNOFF PASS, release bars, 31 checks passed, lock compared | release run |
| sign-off, `harebell_trk_eco` | SIGNOFF PASS | SIGNOFF PASS, release bars, 32 checks passed, levels and lock included | release run |
| ECO: no start cell moved, both levels | 0 (goal) | 0 and 0 | release run, goals |
| ECO: partition cells added / removed | 5,200 / 2,200 at most (twice the plan's estimate) | 2,690 / 1,148 | release run, goals |
| ECO: top's logic, ports, pins, outline, placement, clock tree | kept | kept; 1 hold buffer added | release run, frozen |
| ECO netlist against the patched RTL | proved equal | proved (equiv) | release run |
| block power at the workload, typical corner | 55.0 mW (release 1.1) | 54.30 mW (52.99 at release 1.1) | release run, goals |
| top's own flops behind a clock gate | 60 % (release 1.1) | 73.7 % (1,500 of 2,036) | checks |
| flops behind some clock gate, block | 85 %, and 95 % for release 1.1 | 96.8 % (16,156 of 16,692) | checks |
| partition clock tree buffers and inverters | 1,000 (release 1.1) | 250 buffers | checks |
| die outline, top / partition | 5,912,000 / 1,130,700 um2 at most, frozen | unchanged: 5,911,983 / 1,098,842 um2 | release run, goals |
| setup slack, slow corner, 5 % OCV | 0 ns or more | +0.171 ns (trk_group), +0.314 ns (top) | release run |
| hold slack, every corner | 0 ns or more | +0.056 ns (trk_group), +0.042 ns (top) | release run |
| flat timing across the hierarchy, both modes and corners | 0 ns or more | setup met; hold -0.013 ns at `meas_data[61]` (slow, functional mode), **missed** | checks |
| cclk insertion, pin to any flop or SRAM | 5.1 ns | 4.59 ns slow, 1.81 ns fast | checks |
| cclk skew within a partition | 0.6 ns | 0.776 ns slow, at the ECO's added flops, **missed** (0.30 ns fast) | checks |
| cclk skew across the block | 0.8 ns | 0.907 ns slow, **missed** (0.32 ns fast) | checks |
| trunk arrivals at the four regional gates | within 150 ps, both corners | 23 ps slow, 11 ps fast | checks |
| sclk insertion / skew | 2.7 / 0.5 ns | 1.43 / 0.24 ns | checks |
| regional gate enables at the gate | setup and hold met | setup +4.69 ns, hold +1.09 ns | checks |
| partition flops behind their regional gate | all | all, in each of the four | checks |
| partition utilization | 52 % (own band 50.9 to 53.1 %) | 54.0 %, **missed** (51.9 % at release 1.1) | checks |
| channels between partitions | 40 um at most | 37.8 um | checks |
| static IR drop, partition / top | 2.0 / 1.0 % | 0.040 % (0.48 mV) / 0.081 % (0.98 mV) | release run |
| DRC and LVS | no marker | 0 markers / pass (trk_group_eco), 0 / pass (top); the kit's main deck of 590 rules | release run |
| busy share of cclk, sustained workload | 96 % or less | 68.1 % | bench run test=workload |
| swap gap within a block | 4 cycles or less | 4 | bench run test=workload |
| scan chains through the ECO layouts | every chain shifts | 2 partition chains (1,799 and 1,865 flops), 8 block chains | checks |
| mutants caught, all / control logic | 85 / 70 % | 96.7 / 90 % (trk_group_eco), 93.3 / 80 % (top) | release run |
| control outputs known after a four-state reset | all | all, patched RTL and routed netlists of both levels | checks |
| partition cells, synthesis / placed | about 15,000 (est.) | 23,619 / 28,031 | release run |
| top's own cells, synthesis / placed | | 8,797 / 12,468 | release run |

Placed counts are the final report's, every cell but fill (the kit has no
tap cells), so they include the clock tree, repair buffers, antenna diodes,
scan lockup latches and the ECO's cells. The top's count leaves out the
partitions and SRAMs.

## Power

The block's power at the workload, by the sign-off runs of release 1.0 (runs
18 and 19), release 1.1 (runs 23 and 24) and release 1.2 (runs 28 and 29),
with each partition counted by its own run. The record "Power at the
workload" has the tables by cell group of releases 1.0 and 1.1, written by
`checks/power_table.py`; release 1.2's groups were not tabled.

| part | release 1.0 (mW) | release 1.1 (mW) | release 1.2 (mW) |
|---|---|---|---|
| one partition | 11.66 | 10.36 | 10.68 |
| of it, clock network | 4.58 | 3.20 | 3.35 |
| of it, sequential cells | | | 4.95 |
| top's own cells and SRAMs | 18.15 | 11.56 | 11.57 |
| block | 64.81 | 52.99 | 54.30 |

The ECO adds 0.32 mW a partition, from the 65 added flops, their gates and the
copied logic, and stays under the goal of 55.0 mW.

## Known limits

- Release 1.2 is not signed off as a whole: three of the mission's targets,
  measured by the own checks on the ECO's layouts, are missed and stand in
  `signoff/pending` with their figures. The partition's utilization is 54.0 %
  against the band of 50.9 to 53.1 %: the ECO copies the cones of 357
  changed register bits from the patched netlist, which replace routed logic
  that the start database holds in another form, and repairs them (five
  methods of choosing the cones, record "Functional ECO of release 1.2"). The
  cclk skew is 0.776 ns in a partition and 0.907 ns across the block at the
  slow corner, at the added flops, whose gates take their clock from a buffer
  beside the nearest leaf with room, as most of the tree is full (four
  connections tried; sign-off's clock checks pass). Flat timing across
  the hierarchy reads hold at the output `meas_data[61]` at -0.013 ns
  (slow corner, +0.033 ns at release 1.1), where the top's own views read
  +0.189 ns; it was not repaired.
- The end of the GPS week is not implemented: a channel that crosses it must
  be disabled and acquired again with the new week's states, as the
  specification says. The host's start states of the specification hold for
  PRN 1 to 37 at the start of a week.
- The ECO takes nets of the start database in place of copies where random
  patterns find them equal, and relies on the equivalence proof to reject a
  wrong choice. The registers listed in `eco/exact_cones.txt`, whose proof
  failed once, are copied whole; the list is not derived anew by the flow.
- No bench run cuts a result short between its L1_INTEG and L1_RATE words
  while the loop is on, so the value gate's header term (it clears
  `rate_addend_q`) is exercised by nothing, and a copy without it passes the
  bench. The run `loop_cut` comes closest (it cuts results after words 9 and
  12); an analysis of the result reader's timing and about 100,000
  randomized schedules found no way to cut between words 11 and 12.
- `u_loop_filter.held_value_q` never reset, the top's surviving mutant,
  changes no port in any run in all-0, all-1 and random start states (probe
  against release 1.1 and release 1.0); only the internal write data
  differs, never while it is valid.
- The cell counts are above the plan's estimates: 23,619 a partition in
  synthesis and 28,031 placed after the ECO, against 15,000. The plan
  carries the measured figures.
- At SAMPLES_PER_CYCLE = 3 the replay does not keep pace with the capture
  (run record "First synthesis at full size"), so P is 4, and P = 3 is not
  in the testbench.
- 536 of the top's flops stay on the ungated clock: the synchronizers, the
  capture logic, the regional enable flops, registers whose enable comes from
  a partition output or a synchronizer, and small or busy groups (record
  "Clock gates of the top").
- Mutants: two partition mutants survive. One (`derive_request_run` started
  for any word) only repeats a derivation that writes the values already
  held, which a probe of every run showed, and the specification allows its
  only effect, a later block start. The other removes the reset of a
  register that is always loaded before it is read (record "Surviving
  mutants of the partition"). Eight survive at the top. Six of them were
  probed at release 1.0 over every bench run with the mutant applied and
  leave the ports unchanged cycle for cycle, and a seventh, partition 3's
  regional gate enable stuck open, changes only the timing of `cmd_ready`,
  which the specification allows (record "Surviving mutants of the top").
  The eighth is new with the top's gates: `held_value_q` of the loop filter
  never reset (above). Sign-off refuses a pending row for a survivor while
  the mutants check passes.
- Sign-off's equivalence of the partition's RTL with its netlist rests 157 of
  11,452 compare points on 20,000 random cycles instead of a proof
  (`u_ca_gen.carry_q[3]`, `u_carrier.l1_index[10]`, `u_carrier.l1_index[11]`
  and 154 more). Synthesis that leaves out the rewrites hardest to prove gave
  the same count, so the settings were not changed.
- Sign-off's DRC ran the kit's main deck at both levels, but not its extra
  rules in the release run (a release of over 10,000 cells), and density was
  not checked at either level.
- The four-state reset check samples the control outputs once in reset and
  for 40 cclk cycles after it, and leaves the data buses out.
- A capture cycle in test mode (`test_mode` 1, `scan_en` 0) is no mode of
  the constraints, so the crossings are not timed on tclk with the scan
  enable low.
- The partition's Liberty views carry the 5 % derates in their setup and
  hold arcs and not in their delay arcs. A chip that also derates timing
  checks counts the block's derate twice, which is pessimistic. Only the slow
  views were compared with flat timing, on a few ports of each level.
- The ports are compared with release 1.0 only at each rising edge of cclk,
  in Verilator, at four samples a cycle and in functional mode.

## RTL freeze

The RTL was frozen at commit 7d0b88a, with the die outline of 2,641.92 x
2,237.76 um and the partition outline of 2,151.84 x 525.42 um, which the
specification's limits hold as die-area bounds. Later RTL changes need a
reason from a report, a review or a failing test. Release 1.1 changed the
top's RTL for the power report of release 1.0 (the clock gates, reviewed as
Harebell-TRK design review, C1 to C3), and the partition narrowed along its
long side to hold 52 % within its bound, with the die unchanged. Release
1.2 leaves the frozen RTL as it is (the lock now holds it) and corrects the P
code by the patch in `eco/` and the ECO on the routed databases.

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
sign-off and equivalence with the RTL, the top's synthesis with its early
sign-off, and, on release 1.2's patched copy, the model's own test and the
ECO configuration's bench. It took 21 min 47 s on a clean clone of f33d6f6 with an empty HOME, beside a release run on the same machine.

`make signoff` rebuilds release 1.1 from the frozen files to its routed
databases, applies the ECO at both levels (`make eco-layout`), runs the sign-off
of both ECO configurations under the release bars (`make eco-signoff`) and
every own check on the ECO's layouts (`make eco-checks`, `checks/README.rst`),
and fails unless both verdicts pass and every check that `signoff/pending`
does not list passes. `make signoff-frozen` runs release 1.1's own sign-off on
the frozen design. `make handoff` collects the hand-off views of the ECO's
layouts in `build/handoff/`: GDS, LEF, the routed netlist with and without
physical-only cells, Liberty and SPEF at three corners, SDC of both modes
written resolved, the clock latencies of cclk, sclk and tclk, the trunk plan,
a check of each slow Liberty view against flat timing and a manifest
(Harebell-TRK integration notes, Hand-off views). `make
check-ports-release` runs every testbench run on release 1.0's RTL and on the
frozen RTL in Verilator and compares the block's ports and partition boundary
cycle by cycle (it needs the history back to commit 6b6b019). Single stages
of the frozen flow run as `make DESIGN=trk_group synth`, and so on through
`floorplan`, `scan`, `pdn`, `place`, `stitch`, `timed-place`, `cts`,
`groute`, `route`, `eco`, `final`, `gds` and `views`, likewise for
`DESIGN=harebell_trk`; the ECO's own steps are `eco-source`,
`eco-partition`, `eco-top` and `eco-equiv` (`eco/eco.mk`).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`grp_` partition, `trk_` top) |
| `tb/` | the self-checking testbench and the four-state reset bench |
| `model/` | the reference model in Python |
| `tests/cases/` | generated test inputs with their generator, and the own checks' bad inputs |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | the layout scripts, one a stage, the ECO's scripts (`flow/eco/`), the hand-off sessions and the floorplan checks |
| `checks/` | the own checks of the targets that sign-off does not measure, the power table and the port comparison with release 1.0 |
| `tools/` | the make include with the tool command lines, the synthesis script |
| `signoff/` | sign-off configurations of both releases, the locked limits, and the pending list of release 1.2's missed targets |
| `eco/` | release 1.2's patches of the RTL, model, testbench and cases, the ECO's make include, and the registers whose cones are copied whole |
| `doc/` | the interface specification, the plan and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
