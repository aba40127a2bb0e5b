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

Both levels give **SIGNOFF PASS** from the machine's `signoff` command:
`trk_group` in run `build/signoff/trk_group` on commit 7efa180 and
`harebell_trk` in run `build/signoff/harebell_trk` on commit 1f43140, each
recorded in `runs/signoff.csv`. The project's own checks (`make checks`) pass
on the same layouts, and no item is pending. The weaknesses that remain
are listed under Known limits below.

## Targets and results

Layout figures come from the routed layouts of the frozen RTL (commit
7d0b88a) with the partition at 52 % utilization, the layouts that the two
sign-off runs judged. "checks" is the project's
own `make checks` on those layouts, flat across both levels with extracted
parasitics. The sign-off runs are named by their output folder under
`build/signoff/`.

| target | limit | result | source |
|---|---|---|---|
| sign-off, `trk_group` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run `trk_group` |
| sign-off, `harebell_trk` | SIGNOFF PASS | SIGNOFF PASS, 30 checks, levels included | run `harebell_trk` |
| setup slack, slow corner, 5 % OCV | 0 ns or more | +0.794 ns (trk_group), +0.256 ns (top) | sign-off runs |
| hold slack, slow and fast corners | 0 ns or more | +0.079 ns (trk_group), +0.051 ns (top) | sign-off runs |
| cclk insertion, pin to any flop or SRAM | 5.1 ns | 3.55 ns slow, 1.38 ns fast | checks |
| cclk skew within a partition | 0.6 ns | 0.36 ns | checks |
| cclk skew across the block | 0.8 ns | 0.42 ns | checks |
| trunk arrivals at the four regional gates | within 150 ps, both corners | 37 ps slow, 13 ps fast | checks; table in Harebell-TRK plan, Trunk |
| sclk insertion / skew | 2.7 / 0.5 ns | 1.28 / 0.25 ns | checks |
| regional gate enables at the gate | setup and hold met | setup +5.36 ns, hold +0.85 ns | checks |
| partition flops behind their regional gate | all | all, in each of the four | checks |
| flops behind some clock gate | 85 % | 87.6 % | checks |
| partition utilization | 52 % | 51.9 % | checks |
| channels between partitions | 40 um at most | 37.8 um | checks |
| static IR drop, partition / top | 2.0 / 1.0 % | 0.057 % (0.68 mV) / 0.109 % (1.31 mV) | sign-off runs |
| DRC and LVS | no marker | 0 / pass (trk_group), 0 / pass (top) | sign-off runs |
| busy share of cclk, sustained workload | 96 % or less | 68.1 % | bench run test=workload |
| swap gap within a block | 4 cycles or less | 4 | bench run test=workload |
| die outline | about 1.2:1 | 2,641.92 x 2,237.76 um (1.18:1) | top floorplan |
| partition cells (synthesis) | about 15,000 (est.) | 22,877 | run record "First synthesis at full size" |
| block cells (synthesis) | about 73,000 (est.) | 100,457 | run record "First synthesis at full size" |

## Known limits

- The cell counts are above the plan's estimates (22,877 a partition and
  100,457 in all, against 15,000 and 73,000), and the plan now carries the
  measured figures.
- At SAMPLES_PER_CYCLE = 3 the replay does not keep pace with the capture
  (run record "First synthesis at full size"), so P is 4, and P = 3 is not in the testbench.
- Mutants: the testbench catches 28 of 30 and 15 of 20 in control logic at
  the top, 28 of 30 and 16 of 20 at the partition. Of the survivors, the
  regional gate enable stuck open, two written-mark mutants that only act
  while the configuration port is closed, a redundant term of
  `pipeline_busy`, the squarer's idle term, the loop filter's even-word flag
  and a lost reset of `grp_idle` were probed and showed no effect at the
  ports. Four at the partition (`run_written[9]`, the bus-gap logic,
  `derive_request_run`, `run_config` for word 5) could be reached by a
  further test that has not been written.
- The four-state reset run with the partition's netlist checks only the
  top's outputs, so it says little about that netlist.
- None of the top's own 2,033 flops sits behind a clock gate. The 85 %
  share is met by the partitions' flops alone.
- In shift mode the twelve synchronizer first stages of the top keep hold
  through two fixed delay cells each, which must be checked again after any
  change of the partition's clock tree.
- `make signoff` has not been run end to end as one command from a clean
  checkout. Each of its steps has, and both layouts were rebuilt from a clean
  clone with the same results (the top's routed DEF was identical).

## RTL freeze

The RTL is frozen at commit 7d0b88a, with the die outline above
(5.912 mm2) and the partition outline of 2,151.84 x 525.42 um. Later RTL
changes need a reason from a report, a review or a failing test.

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

`make signoff` rebuilds both levels to GDS, runs the sign-off of each and the
own checks (`checks/README.rst`), and fails unless both verdicts pass.
`make handoff` collects the hand-off views of both levels (GDS, LEF, Liberty
at three corners, netlist, SPEF, SDC) and the trunk latencies in
`build/handoff/`. Single stages run as `make DESIGN=trk_group synth`, and so
on through `floorplan`, `scan`, `pdn`, `place`, `stitch`, `timed-place`,
`cts`, `groute`, `route`, `final`, `gds` and `views`, likewise for
`DESIGN=harebell_trk`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`grp_` partition, `trk_` top) |
| `tb/` | the self-checking testbench and the four-state reset bench |
| `model/` | the reference model in Python |
| `tests/cases/` | generated test inputs with their generator, and the own checks' bad inputs |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | the layout scripts, one a stage, and the floorplan checks |
| `checks/` | the own checks of the targets that sign-off does not measure |
| `tools/` | the make include with the tool command lines, the synthesis script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the interface specification, the plan and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
