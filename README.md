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

Release 1.1 is commit 30fc5c5. Its `make signoff`, run once from a clean
checkout on 2026-12-20, rebuilt both levels to GDS through the ECO stage and
gave **SIGNOFF PASS** at both under the release bars (`signoff run --release`,
runs `build/signoff/trk_group` and `build/signoff/harebell_trk`, rows 23 and
24 of the run table), and every own check passed. Nothing is pending. Release
1.1 takes out the power that the clock network and the top's ungated registers
wasted: the partition's gates drive their flops directly, 17 clock gates in the
top's RTL put 1,500 of its 2,036 flops behind a gate, and the block draws
53.0 mW at the workload instead of 64.8 mW. Release 1.0 is commit 6b6b019,
for anyone who needs the earlier block. The weaknesses that remain are listed
under Known limits below.

## Targets and results

Figures come from the release run (commit 30fc5c5, record "Release run" in
runs/), on the routed layouts after the ECO stage. "checks" is the project's
own `make checks` on those layouts, flat across both levels with extracted
parasitics, and "hand-off" is `make handoff` on the same databases.

| target | limit | result | source |
|---|---|---|---|
| sign-off, `trk_group` | SIGNOFF PASS | SIGNOFF PASS, release bars, 29 checks passed, the lock not applicable in the clone (`signoff lock` passes) | run 23 |
| sign-off, `harebell_trk` | SIGNOFF PASS | SIGNOFF PASS, release bars, 30 checks passed, levels included, the lock as above | run 24 |
| block power at the workload, typical corner | 55.0 mW (release 1.1) | 52.99 mW (64.81 at release 1.0) | run 24, goals |
| top's own flops behind a clock gate | 60 % (release 1.1) | 73.7 % (1,500 of 2,036) | checks |
| flops behind some clock gate, block | 85 %, and 95 % for release 1.1 | 96.7 % (15,896 of 16,432) | checks |
| partition clock tree buffers and inverters | 1,000 (release 1.1) | 250 buffers (2,179 at release 1.0) | checks |
| die outline, top | 5,912,000 um2 (2,641.92 x 2,237.76 um), frozen | 5,911,983 um2 (1.18:1), unchanged | runs 23, 24, goals |
| die outline, partition | 1,130,700 um2 at most | 1,098,842 um2 (2,091.36 x 525.42 um) | run 23, goals |
| setup slack, slow corner, 5 % OCV | 0 ns or more | +0.124 ns (trk_group), +0.314 ns (top) | runs 23, 24 |
| hold slack, slow and fast corners | 0 ns or more | +0.088 ns (trk_group), +0.042 ns (top) | runs 23, 24 |
| cclk insertion, pin to any flop or SRAM | 5.1 ns | 4.19 ns slow, 1.64 ns fast | checks |
| cclk skew within a partition | 0.6 ns | 0.48 ns | checks |
| cclk skew across the block | 0.8 ns | 0.55 ns | checks |
| trunk arrivals at the four regional gates | within 150 ps, both corners | 20 ps slow, 8 ps fast | checks, hand-off trunk plan |
| sclk insertion / skew | 2.7 / 0.5 ns | 1.38 / 0.22 ns | checks |
| regional gate enables at the gate | setup and hold met | setup +4.72 ns, hold +1.07 ns | checks |
| partition flops behind their regional gate | all | all, in each of the four | checks |
| partition utilization | 52 % | 51.9 % | checks |
| channels between partitions | 40 um at most | 37.8 um | checks |
| static IR drop, partition / top | 2.0 / 1.0 % | 0.039 % (0.47 mV) / 0.081 % (0.97 mV) | runs 23, 24 |
| DRC and LVS | no marker | 0 / pass (trk_group), 0 / pass (top) | runs 23, 24 |
| busy share of cclk, sustained workload | 96 % or less | 68.1 % | bench run test=workload |
| swap gap within a block | 4 cycles or less | 4 | bench run test=workload |
| ports of the block against release 1.0, cycle by cycle | equal | 33 of 33 runs equal | `make check-ports-release` |
| mutants caught, all / control logic | 85 / 70 % | 100 / 90 % (trk_group), 90 / 75 % (top) | runs 23, 24 |
| control outputs known after a four-state reset | all | all, RTL and routed netlists of both levels | checks |
| partition cells, synthesis / placed | about 15,000 (est.) | 22,895 / 26,489 | run 23 |
| top's own cells, synthesis / placed | | 8,797 / 12,467 | run 24 |
| block cells, placed (four partitions and the top's own) | about 73,000 (est.) | 118,423 | runs 23, 24 |
| Liberty views against flat timing, slow corner | | within 5 ps on the ports checked | hand-off |

Placed counts are the final report's, every cell but fill (the kit has no
tap cells), so they include the clock tree, repair buffers, antenna diodes,
scan lockup latches and the ECO stage's cells. Of the partition's 26,489, 250
are clock tree buffers and about 3,700 repair buffers and hold cells. The
top's count leaves out the partitions and SRAMs.

## Power

The block's power at the workload, by the sign-off runs of release 1.0 (runs
18 and 19) and release 1.1 (runs 23 and 24), with each partition counted by
its own run. The record "Power at the workload" has the tables by cell group,
written by `checks/power_table.py`, and the candidates.

| part | release 1.0 (mW) | release 1.1 (mW) |
|---|---|---|
| one partition | 11.66 | 10.36 |
| of it, clock tree, gates and inverters | 4.58 | 3.20 |
| of it, scan flops | 4.94 | 4.89 |
| top's own cells and SRAMs | 18.15 | 11.56 |
| of it, scan flops | 9.68 | 4.53 |
| of it, clock trunk, tree and gates | 4.68 | 3.18 |
| block | 64.81 | 52.99 |

## Known limits

- The cell counts are above the plan's estimates: 22,895 a partition in
  synthesis and 118,423 placed in the whole block, against 15,000 and
  73,000. The plan carries the measured figures.
- At SAMPLES_PER_CYCLE = 3 the replay does not keep pace with the capture
  (run record "First synthesis at full size"), so P is 4, and P = 3 is not
  in the testbench.
- 536 of the top's flops stay on the ungated clock: the synchronizers, the
  capture logic, the regional enable flops, registers whose enable comes from
  a partition output or a synchronizer, and small or busy groups (record
  "Clock gates of the top").
- The loop filter's value gate is enabled by a header word too, so that a
  header clears ``rate_addend_q``. No run of the testbench needs that clear
  (the register was zero at all 3,450 headers), so neither the testbench nor
  the port comparison with release 1.0 notices that term missing.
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
  never reset, which by a reading of the RTL has no effect at the ports, as
  a write set is used only once all its words are written. It was not probed
  by simulation (record "Clock gates of the top"). Sign-off refuses a
  pending row for a survivor while the mutants check passes.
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
long side to hold 52 % within its bound, with the die unchanged.

## Building and testing

The flow needs the IHP SG13G2 kit (`$PDK_ROOT`), the flow platform
(`$FLOW_HOME`), the team's synthesis, layout, simulation and equivalence
tools (versions and the step that each runs are in `tools/README.rst`),
KLayout, Verilator, OpenROAD and the `signoff` command, which is the
project's sign-off and is needed to run its checks.

The test command, which CI runs through `.ci/run`, is

    make ci

It compares the locked limits, runs the reference model's own test, the
testbench with its coverage and mutants at both levels, the partition's flow through
timing-driven global placement with its floorplan check, early sign-off and
equivalence with the RTL, and the top's synthesis with its early sign-off.
It took about 17 minutes on a clean clone.

`make signoff` rebuilds both levels to GDS, runs the sign-off of each under
the release bars and the own checks (`checks/README.rst`), and fails unless
both verdicts pass. `make check-ports-release` runs every testbench run on
release 1.0's RTL and on the working RTL in Verilator and compares the
block's ports and partition boundary cycle by cycle (it needs the history
back to commit 6b6b019). `make handoff` collects the hand-off views of both levels
in `build/handoff/`: GDS, LEF, the routed netlist with and without
physical-only cells, Liberty and SPEF at three corners, SDC of both modes
written resolved, the clock latencies of cclk, sclk and tclk, the trunk plan,
a check of each slow Liberty view against flat timing and a manifest
(Harebell-TRK integration notes, Hand-off views). Single stages run as
`make DESIGN=trk_group synth`, and so on through `floorplan`, `scan`, `pdn`,
`place`, `stitch`, `timed-place`, `cts`, `groute`, `route`, `eco`, `final`,
`gds` and `views`, likewise for `DESIGN=harebell_trk`. The `eco` stage
repairs the routed database on extracted wires, shift mode first and then
functional mode, placing only new and resized cells and routing only their
nets again (record "ECO stage on the routed database").

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`grp_` partition, `trk_` top) |
| `tb/` | the self-checking testbench and the four-state reset bench |
| `model/` | the reference model in Python |
| `tests/cases/` | generated test inputs with their generator, and the own checks' bad inputs |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | the layout scripts, one a stage, the hand-off sessions and the floorplan checks |
| `checks/` | the own checks of the targets that sign-off does not measure, the power table and the port comparison with release 1.0 |
| `tools/` | the make include with the tool command lines, the synthesis script |
| `signoff/` | sign-off configurations and the locked limits (no pending list, since nothing is open) |
| `doc/` | the interface specification, the plan and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
