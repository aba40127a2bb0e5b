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

Release 1.0 is commit 6b6b019. Its `make signoff`, run once from a clean
checkout on 2026-12-20, rebuilt both levels to GDS through the ECO stage and
gave **SIGNOFF PASS** at both under the release bars (`signoff run --release`,
runs `build/signoff/trk_group` and `build/signoff/harebell_trk`, rows 18 and
19 of the run table), and every own check passed. Nothing is pending. The
weaknesses that remain are listed under Known limits below.

## Targets and results

Figures come from the release run (commit 6b6b019, record "Release
run" in runs/), on the routed layouts of the frozen RTL (commit 7d0b88a)
after the ECO stage. "checks" is the project's own `make checks` on those
layouts, flat across both levels with extracted parasitics, and "hand-off"
is `make handoff` on the same databases.

| target | limit | result | source |
|---|---|---|---|
| sign-off, `trk_group` | SIGNOFF PASS | SIGNOFF PASS, release bars, 30 checks | run 18 |
| sign-off, `harebell_trk` | SIGNOFF PASS | SIGNOFF PASS, release bars, 31 checks, levels included | run 19 |
| die outline, top | 5,912,000 um2 (2,641.92 x 2,237.76 um) | 5,911,983 um2 (1.18:1) | runs 18, 19, goals |
| die outline, partition | 1,130,700 um2 (2,151.84 x 525.42 um) | 1,130,620 um2 | run 18, goals |
| setup slack, slow corner, 5 % OCV | 0 ns or more | +0.794 ns (trk_group), +0.219 ns (top) | runs 18, 19 |
| hold slack, slow and fast corners | 0 ns or more | +0.079 ns (trk_group), +0.049 ns (top) | runs 18, 19 |
| cclk insertion, pin to any flop or SRAM | 5.1 ns | 3.53 ns slow, 1.38 ns fast | checks |
| cclk skew within a partition | 0.6 ns | 0.36 ns | checks |
| cclk skew across the block | 0.8 ns | 0.44 ns | checks |
| trunk arrivals at the four regional gates | within 150 ps, both corners | 42 ps slow, 15 ps fast | checks, hand-off trunk plan |
| sclk insertion / skew | 2.7 / 0.5 ns | 1.28 / 0.26 ns | checks |
| regional gate enables at the gate | setup and hold met | setup +5.35 ns, hold +0.85 ns | checks |
| partition flops behind their regional gate | all | all, in each of the four | checks |
| flops behind some clock gate | 85 % | 87.6 % | checks |
| partition utilization | 52 % | 51.9 % | checks |
| channels between partitions | 40 um at most | 37.8 um | checks |
| static IR drop, partition / top | 2.0 / 1.0 % | 0.057 % (0.68 mV) / 0.118 % (1.42 mV) | runs 18, 19 |
| DRC and LVS | no marker | 0 / pass (trk_group), 0 / pass (top) | runs 18, 19 |
| busy share of cclk, sustained workload | 96 % or less | 68.1 % | bench run test=workload |
| swap gap within a block | 4 cycles or less | 4 | bench run test=workload |
| mutants caught, all / control logic | 85 / 70 % | 100 / 90 % (trk_group), 93.3 / 75 % (top) | runs 18, 19 |
| control outputs known after a four-state reset | all | all, RTL and routed netlists of both levels | checks |
| partition cells, synthesis / placed | about 15,000 (est.) | 22,895 / 28,315 | run 18 |
| top's own cells, synthesis / placed | | 8,913 / 12,366 | run 19 |
| block cells, placed (four partitions and the top's own) | about 73,000 (est.) | 125,626 | runs 18, 19 |
| Liberty views against flat timing, slow corner | | within 5 ps on the ports checked | hand-off, record "Hand-off views" |

Placed counts are the final report's, every cell but fill (the kit has no
tap cells), so they include the clock tree, repair buffers, antenna diodes,
scan lockup latches and the ECO stage's cells. Of the partition's 28,315,
2,179 are clock tree buffers and about 3,950 repair buffers. The top's count
leaves out the partitions and SRAMs.

## Known limits

- The cell counts are above the plan's estimates: 22,895 a partition in
  synthesis and 125,626 placed in the whole block, against 15,000 and
  73,000. The plan carries the measured figures.
- At SAMPLES_PER_CYCLE = 3 the replay does not keep pace with the capture
  (run record "First synthesis at full size"), so P is 4, and P = 3 is not
  in the testbench.
- None of the top's own 2,033 flops sits behind a clock gate. The 85 %
  share is met by the partitions' flops alone.
- Mutants: two partition mutants survive. One (`derive_request_run` started
  for any word) only repeats a derivation that writes the values already
  held, which a probe of every run showed, and the specification allows its
  only effect, a later block start. The other removes the reset of a
  register that is always loaded before it is read (record "Surviving
  mutants of the partition"). Seven survive at the top (record "Surviving
  mutants of the top"). Six were probed over every bench run with the mutant
  applied and leave the ports unchanged cycle for cycle: a written mark that
  arrives only after the write-back has read the marks, an old-slot mark
  whose window the closed configuration port covers, the squarer's idle
  term, a redundant term of `pipeline_busy`, the loop filter's even-word
  flag and a lost reset of `grp_idle`. The seventh, partition 3's regional
  gate enable stuck open, changes the timing of `cmd_ready` in a directed
  probe (4 cycles earlier) but not its protocol, which the specification
  allows, so no test of the specification can catch it.
- The four-state reset check samples the control outputs once in reset and
  for 40 cclk cycles after it, and leaves the data buses out.
- A capture cycle in test mode (`test_mode` 1, `scan_en` 0) is no mode of
  the constraints, so the crossings are not timed on tclk with the scan
  enable low.
- The partition's Liberty views carry the 5 % derates in their setup and
  hold arcs and not in their delay arcs. A chip that also derates timing
  checks counts the block's derate twice, which is pessimistic. Only the slow
  views were compared with flat timing, on a few ports of each level.

## RTL freeze

The RTL is frozen at commit 7d0b88a, with the die outline of 2,641.92 x
2,237.76 um and the partition outline of 2,151.84 x 525.42 um, which the
specification's limits now hold as die-area bounds. Later RTL changes need
a reason from a report, a review or a failing test.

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
both verdicts pass. `make handoff` collects the hand-off views of both levels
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
| `checks/` | the own checks of the targets that sign-off does not measure |
| `tools/` | the make include with the tool command lines, the synthesis script |
| `signoff/` | sign-off configurations and the locked limits (no pending list, since nothing is open) |
| `doc/` | the interface specification, the plan and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
