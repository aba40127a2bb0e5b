# Harebell-TRK

Harebell-TRK is the tracking engine of a dual-frequency GPS receiver for
survey and timing instruments, implemented in IHP SG13G2 at 120 MHz. It tracks
32 channels, each with an L1 C/A loop and an L1-aided semi-codeless L2 P(Y)
loop, from 2-bit L1 and L2 samples. Four identical channel-group partitions
(`trk_group`, eight channels each) correlate a 256-sample block per channel in
turn, and the top (`harebell_trk`) captures the samples into a ring, replays
each block to the partitions, closes the loops and streams the results to the
host. The block has 10 SRAMs, a planned cclk trunk and one regional clock gate
for each partition.

The design is **not signed off**. The open items are listed in
`signoff/pending` and in the table below.

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| cclk period (slow corner, 5 % OCV) | 8.333 ns | placed, ideal clocks: +0.757 ns (trk_group), +0.328 ns (top) | runs/first_synthesis.rst, commit 50680ce |
| busy share of cclk at P = 4 | 96 % or less | 68.1 % | bench run test=workload, commit cd62a48 |
| swap gap within a block | 4 cycles or less | 4 | bench run test=workload, commit cd62a48 |
| partition cells | about 15,000 (est.) | 22,877 | runs/first_synthesis.rst |
| block cells | about 73,000 (est.) | 100,457 | runs/first_synthesis.rst |
| partition utilization | 52 % | not yet measured after routing | |
| cclk insertion | 5.1 ns or less | not yet measured | |
| cclk skew, partition / block | 0.6 / 0.8 ns | not yet measured | |
| trunk arrivals at the four gates | within 150 ps, both corners | not yet measured | |
| sclk insertion / skew | 2.7 / 0.5 ns | not yet measured | |
| flops behind their regional gate / behind any gate | all / 85 % | not yet measured | |
| static IR drop, partition / top | 2.0 / 1.0 % | not yet measured | |
| sign-off | SIGNOFF PASS at both levels | not yet run whole | |

## Building and testing

The flow needs the IHP SG13G2 kit (`$PDK_ROOT`), the flow platform
(`$FLOW_HOME`), the team's synthesis, layout, simulation and equivalence
tools (versions and the step each runs are in `tools/README.rst`), KLayout,
Verilator, OpenROAD and the `signoff` command, which is the project's
sign-off and is needed to run the checks.

The test command, which CI runs through `.ci/run`, is

    make ci

It compares the locked limits, runs the reference model's own test, the
testbench and its mutants at both levels, the partition's flow through
timing-driven global placement with its floorplan check, early sign-off and
equivalence with the RTL, and the top's synthesis with its early sign-off.

Single stages run as `make DESIGN=trk_group synth|floorplan|scan|pdn|place|stitch|timed-place`
and likewise for `DESIGN=harebell_trk`. Databases and reports go to `build/`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`grp_` partition, `trk_` top) |
| `tb/` | the self-checking testbench and the four-state reset bench |
| `model/` | the reference model in Python |
| `tests/cases/` | generated test inputs and their generator |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | the layout scripts, one a stage, and the floorplan checks |
| `tools/` | the make include with the tool command lines, the synthesis script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the interface specification, the plan and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
