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

![harebell_trk with its spare clusters](runs/harebell_trk/harebell_trk_spares.png)

![trk_group with its spare clusters](runs/trk_group/trk_group_spares.png)

The routed layouts without markers are `runs/harebell_trk/harebell_trk_routed.png`
and `runs/trk_group/trk_group_routed.png`.

Release 2.5 is commit 10ac346. It mends one fault of release 2.4's RTL: a CHAN_ENABLE written
right after a channel's words could overtake the last CHAN_WRITE while a
complete block waited, so the channel ran its first block with an old word.
The command port now holds a CHAN_ENABLE data word until every channel write
accepted before it has been taken by its partition, so no mask change reaches
the partitions ahead of such a write. The testbench's `writes_then_enable`
fails on release 2.4's RTL at P = 4 and at P = 3 and passes on release 2.5's.
The partition's layout is release 2.3's and 2.4's, byte for byte, and the top
was laid out again, with the repair stage's setup margin at 0.25 ns. Its
`make signoff`, run once from a clean checkout on 2026-12-22 and 23 (1 h 21
min 14 s, beside CI), gave **SIGNOFF PASS** for `trk_group` (30 checks
passed) and `harebell_trk` (31 checks passed, levels included) under the
release bars in func, shift and capture with the lock compared, and every own
check passed (runs 66 and 67 of the run table, record "Release run", section
Release 2.5). The record of sign-off's figures (`runs/signoff.csv`) was
written by the development runs 63 and 65 with `--record` on the same
layouts, since sign-off refuses `--record` under `--release`, and the
release run compared 17 and 18 items against it (record "Release 2.5:
channel writes ahead of an enable"). `signoff/pending` holds no row. No metal-only
change was made, and the spare cells stay unused.

Release 2.4 (commit 85ef14a) mended four faults of the RTL. The sample width
P is set once, in the package `trk_pkg`, for the top and every partition. The
sequencer changes the partitions' mask only between blocks and only once every
partition has taken the one before, so a disable followed at once by an
enable always advances the channel's generation. No configuration write is
granted while a complete block waits for the partitions, so command traffic
can no longer hold the replay back, and a block's first beat follows its
completion in the ring within 150 cclk cycles. `trk_group` declares every
signal before its first use.

Release 2.3 (commit 94c3fbe) added clusters of spare cells to the base layers
of both levels, for later metal-only changes: 23 clusters of 19 cells in each
partition and 20 at the top, with no row site farther than 138.0 um or 144.0
um from a cluster.

Release 2.2 (commit 3fe3fa6) holds the ten SRAMs idle in the scan test:
each SRAM wrapper takes `test_mode`, holds its macro's enables low and takes
its read data from a bypass of its own inputs, so the capture simulation
compares every flop with none masked and the macros keep their words through
a scan test entered and left in the interface's order.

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
| 2.2 | 3fe3fa6 | SRAMs idle and bypassed in the test modes, no flop masked in the capture simulation | `make signoff` at that commit |
| 2.3 | 94c3fbe | spare cell clusters in the base layers of both levels | `make signoff` at that commit |
| 2.4 | 85ef14a | four RTL faults mended: P in a package, the mask handshake, no grants while a block waits, declarations; the top laid out again | `make signoff` at that commit |

Each builds from a clone at its commit with `build/` linked to an empty
folder. The locked files beside the project are compared by `signoff lock`.
From release 2.4 the lock no longer holds `harebell_trk`, `trk_cmd`,
`trk_sequencer`, `trk_group`, `grp_slot_ctrl` and the testbench, which the
fixes could change, and still holds the other RTL, the cases and the limits. An
earlier release's sign-off compares against the lock of its own time only
where that lock is put back beside it.

## What release 2.5 changed

The limits, cases, model and the partition are release 2.4's. `trk_cmd`, the
testbench, the top's repair margin, its layout and the documents changed
(record "Release 2.5: channel writes ahead of an enable").

- RTL. `trk_cmd` holds the data word of a REG_WRITE to CHAN_ENABLE, besides
  for a pending disable, while a channel write accepted before it waits for
  its grant (`chan_request_q`) or is on the configuration port
  (`last_was_chan_q` with a `cfg_valid` bit), whether it waits behind a
  complete block, a busy port or a loop filter write.
- Testbench. `writes_then_enable`, part of `handshakes`, disables channel 0
  after each result, writes its words and then its last one to three words
  (CODE_RATE last) and the enable at once, from 50 cycles before a block is
  complete to 13 after, over 64 rounds with two images in turn. Release
  2.4's RTL fails it in 7 rounds at P = 4 and at P = 3.
- Layout. The top's synthesis gives 9,044 cells. The repair stage repairs the
  top's setup to a margin of 0.25 ns instead of 0.15 ns: on the first layout
  (run 64) flat timing read the path from `cmd_data[28]` to
  `u_cmd.error_next_q[31]` 0.183 ns below the repair stage, and failed at
  -0.020 ns.
- Documents. The interface's Command packets, Channel enable and generation
  and Outcomes state the hold and its outcome, and the plan's Hazards table
  has the case. Channel enable and generation also names the case where a
  change made between blocks waits for a block that starts as the
  partitions take an earlier mask.

## What release 2.4 changed

The limits and cases are release 2.3's. The RTL, testbench, own checks,
synthesis and equivalence steps, the top's layout and the documents changed
(record "Release 2.4: functional fixes").

- RTL. `rtl/trk_pkg.sv` holds SAMPLES_PER_CYCLE, which `harebell_trk` and
  `trk_group` import; neither has the parameter any more, since sign-off's
  bench refuses a parameter override of the partition. `trk_sequencer`
  loads a new mask only while no block is active and no earlier mask is
  being delivered, and counts a mask as delivered once its settle time is
  over and every partition reports `grp_idle`; `trk_cmd` clears a pending
  disable only when the partitions hold the enable register's value, so
  STATUS bit 2 stays 1 until then. `trk_cmd` grants no new configuration
  write, of the host or of the loop filter, while the sequencer reports a
  complete block waiting with no block in replay. `trk_group` declares
  `run_state` and `state_keep` before their first use.
- Testbench. The run `handshakes` takes `reassign`'s place in both design
  files and runs it with `enable_pairs` (86 pairs of CHAN_ENABLE writes, a
  disable and at once an enable, 0 to 85 cycles after a block's last sample,
  while the partition is still squaring windows) and `command_stream`
  (CHAN_WRITEs back to back for twelve block times with 16 channels running;
  every block replayed, none discarded). `single_channel` gains
  `alone_writes`, every engine and fixed word written between blocks into
  the running set of a channel alone in its partition. `loop_cut` fills the
  ring by running cclk 64 times slower instead of with writes, which no
  longer hold the replay, and the write check allows a write to be used in
  the second block complete after it, the interface's first or second slot.
- Own checks. `make check-p3` runs ten of the twelve runs with P at 3 in a
  copy of the package, and `make check-replay-wait` holds the longest wait of
  a complete block for its first beat to 150 cycles under the six runs with
  the most command traffic (41 cycles); both run in CI as well, and each has
  a `check-bad-` twin on a broken copy of the RTL. `make
  check-release-equiv` compares the partition alone with release 2.1.
- Flow. Synthesis and the equivalence references no longer take
  SAMPLES_PER_CYCLE, and the make variable is gone: another P is set in the
  package. The partition's netlist and layout repeat release 2.3's; the
  top's synthesis gives 9,040 cells, and its layout is new.
- Documents. The interface states when the first sample of a block is taken,
  when a block is complete in the ring and how long it may wait, when the
  ring is full, when BLOCK_COUNT advances, when the loop filter reads its
  registers, when an integration with a lowered N closes, what a pending
  disable holds and what STATUS bit 0 shows, and the mask handshake. The
  plan derives the 150-cycle bound, and the design review's S3 and S5 carry
  the handshake.

## What release 2.3 changed

The RTL, testbench, cases, model and limits are release 2.2's. The flow,
constraints, own checks, hand-off and documents changed.

- Spare clusters. The first placement of each level creates clusters of two
  `sg13g2_inv_2`, one `sg13g2_buf_4`, two `sg13g2_nand2_2`, two
  `sg13g2_nor2_2`, one `sg13g2_a21oi_1`, one `sg13g2_o21ai_1`, one
  `sg13g2_xor2_1`, one `sg13g2_mux2_1`, one `sg13g2_dlygate4sd3_1`, two scan
  flops `sg13g2_sdfrbpq_1` behind one `sg13g2_slgcp_1`, and two each of
  `sg13g2_tiehi` and `sg13g2_tielo` with at most 8 loads (19 cells, 326.6
  um2), named `spare_r<R>_c<C>_<cell>`. The grid is derived from the rows
  less the macros with their halos, the keep-out and, at the top, the
  channels between partitions, at a reach of 145 um a grid cell
  (`flow/common/spares.tcl`). The clusters are fixed in place, and their
  logic, delay and tie cells are dont_touch. Inputs are tied and outputs
  unconnected, except the flops' scan path.
- Clock and scan. The spare flops are clocked through their own gate from
  the level's cclk tree, behind the regional gate in a partition. The gate's
  enable and test enable are both on `scan_en`, not the enable tied low that
  the plan first gave, because sign-off's timer reads a gate with a
  constant-0 enable as closed in every mode and left the spares' shift paths
  untimed (run 50). The spares end the chains (23 a partition chain, 5 a
  top chain), each partition chain now ends in an AND with `test_mode` as
  the top's do, the partition's views keep those arcs with `test_mode`
  free, and the top's functional constraints hold the partitions' scan
  outputs at 0.
- Own checks. `make check-spares` judges every cluster on each routed
  database (its cells near its grid point, ties of at most 8 loads, inputs
  tied, outputs unloaded, flops on their gate and on a chain, coverage of
  the rows) and `make check-bad-spares` fails it on a database with one
  cluster removed. Gating, scan shift, the capture simulation and the
  four-state reset check take the spare flops as a class of their own by
  name and list and fail on any other flop that a chain or the RTL lacks
  (`make check-bad-spare-class`); the capture simulation compares each
  spare with its loaded value.
- Hand-off. `make handoff` adds `<level>_spares.tsv`, every spare cell with
  its place, orientation and cluster. `make picture-spares` draws each
  routed level with the clusters marked.
- Documents. The plan has a section on the spare cells, the design review
  has rows I1 to I4, and the integration notes say where the spares stand
  and how a metal-only change uses one.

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

Figures come from the release run of release 2.5 (commit 10ac346, runs 66
and 67, record "Release run", section Release 2.5), where not said otherwise.
The development runs 63 and 65 gave the same figures on the same layouts,
byte for byte, and the record "Release 2.5: channel writes ahead of an
enable" compares them with release 2.4. "checks" is the project's own `make checks` and the chain trace
in the same run, flat across both levels with extracted parasitics where the
target spans them.

| target | limit | result | source |
|---|---|---|---|
| sign-off, `trk_group` | SIGNOFF PASS | SIGNOFF PASS, release bars, 30 checks passed, modes func, shift and capture, lock compared | release run |
| sign-off, `harebell_trk` | SIGNOFF PASS | SIGNOFF PASS, release bars, 31 checks passed, modes func, shift and capture, levels and lock included | release run |
| each level's netlist against its RTL | proved equal | proved (equiv, rtl) | release run |
| partition's RTL against release 2.1's with `test_mode` at 0 | equal | equal both ways (657 compare points); the top's function differs by the fixes and is not compared | checks |
| testbench at P = 3 | results equal to the model | 10 of the 12 runs pass; `capture_reset` and `p_code`, which need P = 4's pace, are left out | checks (`check-p3`) |
| first beat of a complete block's replay, any command traffic | 150 cclk cycles after its completion in the ring (interface) | 64 cycles at most from the block waiting, in the bench's six busiest runs | checks (`check-replay-wait`) |
| spare clusters, partition / top | about 23 / about 19 | 23 (437 cells, 7,511.6 um2) / 20 (380 cells, 6,531.8 um2), every cluster complete | checks (`check-spares`) |
| farthest row site from a cluster | about 150 um | 138.0 um / 144.0 um; the top's three channels between partitions excluded | checks (`check-spares`) |
| spare ties | 8 loads at most | 8 | checks (`check-spares`) |
| block power at the workload, typical corner | 55.0 mW (release 1.1) | 53.66 mW (53.75 at release 2.4) | release run, goals |
| top's own flops behind a clock gate | 60 % (release 1.1) | 74.1 % (1,540 of 2,077, 40 of them spares) | checks |
| flops behind some clock gate, block | 85 %, and 95 % for release 1.1 | 96.8 % (16,380 of 16,917, 224 of them spares) | checks |
| partition flops behind their regional gate | all | all, in each of the four, 46 spares each behind their own gates | checks |
| partition clock tree buffers and inverters | 1,000 (release 1.1) | 260 buffers | checks |
| die outline, top / partition | 5,912,000 / 1,130,700 um2 at most | 5,911,983 um2 (unchanged) / 1,123,306 um2 (2,137.92 x 525.42 um, unchanged) | release run, goals |
| partition utilization | 52 % (own band 50.9 to 53.1 %) | 52.8 % (51.8 at release 2.2; the spares 0.84 points) | checks |
| channels between partitions | 40 um at most | 37.8 um | checks |
| setup slack, slow corner, 5 % OCV, every mode | 0 ns or more | +0.284 ns (trk_group), +0.272 ns (top), both in func | release run |
| hold slack, every mode and corner | 0 ns or more | +0.095 ns (trk_group, func), +0.115 ns (top, shift and capture), both at the fast corner | release run |
| capture mode, setup / hold, trk_group | 0 ns or more | +21.279 ns slow / +0.102 ns fast | release run |
| capture mode, setup / hold, top | 0 ns or more | +15.742 ns slow / +0.115 ns fast | release run |
| SRAM read and enable paths, func, slow corner | the repair stage's margins (0.1 ns partition, 0.25 ns top) | read: ring +0.671 ns (+0.498 at release 2.4), dump buffer +0.764 ns, state +1.894 ns, accumulator +1.540 ns (the partition's layout is release 2.3's); enables +2.319 ns or more | `make macro-paths` |
| ring's bypass in capture mode, setup / hold | 0 ns or more | +38.026 ns slow / +0.144 ns fast (hold -0.438 / -0.136 ns before the repair stage) | `make macro-paths` |
| test modes, port registers within 3 % of tclk of its mean arrival | 1.2 ns | top 0.699 ns in shift, 0.756 ns in capture; partition 0.133 ns (slow corner) | release run |
| flat timing across the hierarchy, three modes, both corners | 0 ns or more | setup +0.038 ns (func, slow, to `u_cmd.error_next_q[31]`), hold +0.089 ns (func, fast, `meas_data[30]`) | checks |
| flat timing in shift and capture mode | 0 ns or more | setup +15.738 / +18.208 ns, hold +0.116 / +0.078 ns (slow / fast) | checks |
| `scan_en` at the regional gates' test enables, flat, capture mode | setup and hold met | setup +21.154 / +26.397 ns, hold +4.386 / +1.703 ns (slow / fast) | checks |
| `scan_en` at every scan and test enable, flat, capture mode | setup and hold met | setup +16.308 / +24.820 ns, hold +0.585 / +0.153 ns (slow / fast) | checks |
| capture cycles on each level's routed netlist against the RTL | no mismatch, no masked flop | 0 mismatches, 0 unknown, 0 masked: 3,710 flops compared in the partition (46 spares against their loaded values) and 16,917 in the block (224 spares), 8 patterns each | checks |
| SRAM contents through a scan test, in the interface's order | every word unchanged | 12,288 words in 10 macros on the RTL and on the top's routed netlist, 2,048 in 2 macros on the partition's, all unchanged | checks, `make check-bad-contents` |
| cclk insertion, pin to any flop or SRAM | 5.1 ns | 4.36 ns slow, 1.74 ns fast | checks |
| cclk skew within a partition | 0.6 ns | 0.444 ns slow, 0.177 ns fast | checks |
| cclk skew across the block | 0.8 ns | 0.601 ns slow, 0.208 ns fast | checks |
| trunk arrivals at the four regional gates | within 150 ps, both corners | 55 ps slow, 26 ps fast | checks |
| sclk insertion / skew | 2.7 / 0.5 ns | 1.80 / 0.25 ns slow, 0.76 / 0.11 ns fast | checks |
| regional gate enables at the gate | setup and hold met | setup +4.64 ns, hold +1.12 ns (worst of both corners) | checks |
| static IR drop, partition / top | 2.0 / 1.0 % | 0.037 % (0.45 mV) / 0.092 % (1.10 mV) | release run |
| DRC and LVS | no marker | 0 markers / pass at both levels; the kit's main deck (its extra rules, 862 in all, in runs 63 and 65 on the same layouts, 0 markers) | release run |
| busy share of cclk, sustained workload | 96 % or less | 67.7 % | bench run test=workload |
| swap gap within a block | 4 cycles or less | 4 | bench run test=workload |
| scan shift through every chain | every chain shifts | 2 partition chains of 1,855 flops (23 spares each), 8 block chains of 2,114 and 2,115 shifts (28 spares each) | checks |
| control outputs known after a four-state reset | all | all, RTL and routed netlists of both levels | checks |
| mutants caught, all / control logic | 85 / 70 % | 96.7 / 90 % (trk_group), 90.0 / 80 % (top) by the design's bench; 93.3 / 80 % at the top with the extra bench (run 65) | release run |
| coverage, lines / branches | 90 / 90 % | 98.3 / 97.8 % (trk_group), 98.7 / 98.2 % (top) | release run |
| partition cells, synthesis / placed | 30,000 placed | 23,701 / 27,855 (27,418 without the spares) | release run |
| top's own cells, synthesis / placed | 26,000 placed | 9,038 / 13,385 (13,005 without the spares) | release run |

Placed counts are the final report's, every cell but fill (the kit has no
tap cells), so they include the clock tree, repair buffers, antenna diodes
and scan lockup latches. The top's count leaves out the partitions and SRAMs.

## Power

The block's power at the workload, by the sign-off runs of release 1.0 (runs
18 and 19), release 1.1 (runs 23 and 24), release 1.2 (runs 28 and 29),
release 2.0 (runs 36 and 37), release 2.1 (runs 41 and 42), release 2.2
(runs 48 and 49), release 2.3 (runs 55 and 56), release 2.4 (runs 59 and
60) and release 2.5 (runs 63 and 65), with each partition counted by its own
run.
The record "Power at the workload" has the tables by cell group of releases
1.0 and 1.1, written by `checks/power_table.py`; the groups of releases 1.2
to 2.5 were not tabled.

| part | release 1.0 (mW) | release 1.1 (mW) | release 1.2 (mW) | release 2.0 (mW) | release 2.1 (mW) | release 2.2 (mW) | release 2.3 (mW) | release 2.4 (mW) | release 2.5 (mW) |
|---|---|---|---|---|---|---|---|---|---|
| one partition | 11.66 | 10.36 | 10.68 | 10.43 | 10.43 | 10.27 | 10.55 | 10.54 | 10.54 |
| of it, clock network | 4.58 | 3.20 | 3.35 | 3.17 | 3.17 | 3.04 | 3.22 | 3.21 | 3.21 |
| of it, sequential cells | | | 4.95 | 4.96 | 4.96 | 4.94 | 4.96 | 4.95 | 4.95 |
| top's own cells and SRAMs | 18.15 | 11.56 | 11.57 | 11.50 | 11.55 | 11.45 | 11.47 | 11.61 | 11.52 |
| block | 64.81 | 52.99 | 54.30 | 53.23 | 53.28 | 52.51 | 53.67 | 53.75 | 53.66 |

Release 2.0's partition draws 0.25 mW less than release 1.2's ECO partition,
whose copied cones and their repair it does not carry, and 0.07 mW more than
release 1.1's, for the new word's flops and logic. Release 2.1's partition is release 2.0's
layout; the top's own cells draw 0.05 mW more than release 2.0's in their
new layout, which also has the three buffers ahead of the sclk tree (the
difference was not split by cell group). Release 2.2's layouts are new at
both levels. The bypass's XOR trees were expected to add about 0.3 mW, but
the partition's clock network came out 0.13 mW lower in its new layout (240
tree buffers against 241) and the block 0.77 mW lower in all; the
difference was not split further. Release 2.3's partition draws 0.28 mW more
than release 2.2's, 0.18 mW of it in the clock network: the 23 spare gates'
clock pins (about 0.06 mW, typical) and 20 more tree buffers in the new
layout. The top's own cells and SRAMs draw about the same. Release 2.4's
partition is release 2.3's layout; its power at the workload moves with the
testbench's activity, which the fixes changed (busy share 67.7 % against
68.1 %). The top's own cells and SRAMs draw 0.14 mW more in their new
layout; the difference was not split by cell group. Release 2.5's partition
is the same layout under the same workload run. The top's own cells and SRAMs
draw 0.09 mW less in their new layout, with 419 more cells from the larger
repair margin; the difference was not split by cell group.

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
- Mutant survivors. At the top (27 of 30, 16 of 20, the same mutants as at
  releases 2.3 and 2.4, none drawn in release 2.5's new logic; mutant 17, which survived release 2.4's RTL until the bench
  gained `alone_writes`, is caught): the bypass of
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
- Flat timing across the hierarchy passes with small margins (setup +0.038
  ns to `u_cmd.error_next_q[31]`, +0.174 ns at release 2.4; hold +0.089 ns
  at `meas_data[30]`, fast corner; +0.078 ns at `scan_out[1]` in shift and
  capture). The command ports' budgets count from the mean cclk arrival,
  which flat timing takes over the partitions' flops as well and the top's
  sign-off over the top's own registers, so the two read the paths from
  `cmd_data` apart: 0.10 ns on release 1.2's layouts, 0.183 ns on release
  2.5's first layout. The top's repair margins (0.25 ns setup, 0.12 ns
  hold) come from those measured differences; sign-off reads +0.272 ns on
  the same path.
- The cell counts are above the plan's estimates: 23,701 a partition in
  synthesis and 27,855 placed (27,418 without the spares), against 15,000.
  The plan carries the measured figures.
- At SAMPLES_PER_CYCLE = 3 the replay does not keep pace with the capture
  (run record "First synthesis at full size"), so P is 4. `make check-p3`
  runs ten of the twelve runs at P = 3; `capture_reset`, whose pace check
  fails there, and `p_code`, whose result overruns need P = 4's pace, are
  left out. P = 3 is simulated only; the release synthesizes and lays out
  P = 4.
- The bound of 150 cclk cycles from a block's completion in the ring to its
  first beat is derived from the partition's step counts (Harebell-TRK plan,
  Channel slot and throughput) and held by `make check-replay-wait` on the
  bench's busiest runs, whose longest wait is 64 cycles; it is not proved.
- The hold of a CHAN_ENABLE data word has two terms: a channel write waiting
  for its grant, and one on the configuration port. A copy of the RTL with
  the first alone passes the bench, because a partition with a write on its
  port does not report idle and puts a write that lands after its prefetch
  into the prefetched set; the bench does not tell the two apart. The
  interface gives no bound on how long the data word is held.
- `+test=writes_then_enable` enables one channel, in partition 0, beside one
  running channel, with no loop filter writes in flight; the other ways a
  write can wait rest on the mend's reasoning.
- `loop_cut` fills the ring by running cclk 64 times slower for a while,
  a clocking that the interface does not describe, since command traffic no
  longer holds the replay; its results are cut after words 9, 4 and 3 and
  after 12 and 7. The write check in `cfg_offsets` and `p_code` allows a
  host write to be used in the second block complete after it, one more than
  before, as the interface allows.
- `+test=enable_pairs` re-enables a channel whose carrier and code stand
  still, beside a moving neighbour that keeps the partition busy, because the
  model cannot know a moving channel's words after a re-enable with no
  write.
- `make check-release-equiv` compares the partition alone with release 2.1,
  since the top's function differs by the fixes.
- 536 of the top's flops stay on the ungated clock: the synchronizers, the
  capture logic, the regional enable flops, registers whose enable comes from
  a partition output or a synchronizer, and small or busy groups (record
  "Clock gates of the top").
- Sign-off's equivalence of the partition's RTL with its netlist rests 153 of
  11,647 compare points on 20,000 random cycles instead of a proof
  (`u_ca_gen.carry_q[3]`, `u_carrier.l1_index[10]`, `u_carrier.l1_index[11]`
  and 150 more; run 63).
- Sign-off's DRC runs the kit's main deck at both levels in a release run
  but not its extra rules (a release of over 10,000 cells); the development
  runs 63 and 65 ran all 862 rules with no marker on the same layouts.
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
  order (two neighbouring flops swapped) by 7 mismatches (4 at release 2.2,
  14 at release 2.1), a small margin. Its held wrapper net is caught by 4
  mismatches (7 at release 2.3). Timing of the capture cycle rests on sign-off and flat timing.
- The three buffers that start the top's sclk tree past its root mux are a
  setting taken from the routed reading, since the clock tree stage reads
  tclk's route to the mux about 1 ns later than the routed extraction; a
  new top layout needs the port registers' spread read again (release 2.5's
  layout reads 0.756 ns against the bound of 1.2 ns, release 2.4's 0.746).
- The partition's Liberty views carry the 5 % derates in their setup and
  hold arcs and not in their delay arcs. A chip that also derates timing
  checks counts the block's derate twice, which is pessimistic. Only the slow
  views were compared with flat timing, on a few ports of each level.
- `make check-ports-release` compares the ports with release 1.2's patched
  RTL, which the RTL no longer equals since release 2.4, and was not run
  for releases 2.4 and 2.5; it compares only at each rising edge of cclk, in Verilator,
  at four samples a cycle and in functional mode.

- No metal-only change has been made on the databases of releases 2.3 to 2.5. That the
  spares can be reached and connected in the metal layers alone rests on
  their free inputs, unloaded outputs and the room around each cluster, not
  on a trial. The logic spares are dont_touch and untimed, and only the
  spare flops' shift paths are timed.
- The spare gate's enable is on `scan_en` and not tied low as the plan first
  gave, because sign-off's timer reads a clock gate whose enable is a
  constant 0 as closed whatever its test enable holds. The function is the
  same, and a change that uses a spare flop moves that enable from `scan_en`
  to its own enable (Harebell-TRK integration notes, Spare cells).
- The spare flops end the chains, so a chain's last elements are spread
  over the partition: each partition chain runs through its 23 spares
  after its last functional flop. The top holds the partitions' scan
  outputs at 0 by case analysis in functional mode, which their views, with
  no function, cannot show; the partition's AND with `test_mode` makes it
  so, and flat timing sees that AND itself.
- `make check-spares` measures coverage as the straight distance from a row
  site to the nearest complete cluster's grid point, sampled every 5 um. It
  judges the partition's spares on the partition's own database only, and
  knows the cluster's masters from the flow's list and its own table.
- The spare flops are never reset (RESET_B tied high). The four-state reset
  check shows that they reach nothing but the scan path; after a scan test
  they hold whatever shift left in them.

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
2,137.92 um. Release 2.3 changes no RTL. Release 2.4 changes `harebell_trk`,
`trk_cmd`, `trk_sequencer` and `trk_group` and adds `trk_pkg` for four
faults, each shown by a failing test (record "Release 2.4: functional
fixes"); the partition's netlist is unchanged. Release 2.5 changes `trk_cmd`
for one fault, shown by a failing test (record "Release 2.5: channel writes
ahead of an enable").

## Building and testing

The flow needs the IHP SG13G2 kit (`$PDK_ROOT`), the flow platform
(`$FLOW_HOME`), the team's synthesis, layout, simulation and equivalence
tools (versions and the step that each runs are in `tools/README.rst`),
KLayout, Verilator, OpenROAD and the `signoff` command, which is the
project's sign-off and is needed to run its checks.

The test command, which CI runs through `.ci/run`, is

    make ci

It compares the locked limits, runs the reference model's own test, the
testbench at P = 3 and the replay's wait under command traffic, the testbench
with its coverage and mutants at both levels, the partition's flow through
timing-driven global placement with its floorplan check, early sign-off and
equivalence with the RTL, and the top's synthesis with its early sign-off. It
took 21 min 42 s on a clean clone of 10ac346 with an
empty HOME, beside the release run.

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
Liberty view against flat timing, each level's list of spare cells and a
manifest (Harebell-TRK integration
notes, Hand-off views). `make check-capture` simulates capture cycles on
each level's routed netlist against the RTL and `make check-bad-capture`
shows it failing on its broken inputs. `make check-contents` writes every
SRAM word, runs a scan test and reads the words back on the RTL and both
routed netlists, `make check-release-equiv` proves the partition's RTL equal
to release 2.1's with `test_mode` at 0, `make check-p3` runs the testbench
with P at 3, `make check-replay-wait` holds a complete block's wait for its
first beat to 150 cycles under command traffic, and each has a `check-bad-`
twin that must fail.
`make check-test-mode-mutants` runs the extra bench of the SRAM wrappers in
test mode on 22 broken copies of their test-mode logic, and `make
DESIGN=LEVEL macro-paths` reads the SRAMs' read and enable paths from the
routed database. `make check-spares` judges the spare clusters on both
routed databases and `make check-bad-spares` fails it on broken copies, and
`make DESIGN=LEVEL picture-spares` draws a routed level with its clusters
marked. `make check-p-code-mutants` runs the whole bench on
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
| `tests/bench/` | the extra bench of the SRAM wrappers in test mode and the probe of the replay's wait |
| `model/` | the reference model in Python |
| `tests/cases/` | generated test inputs with their generator, the own checks' bad inputs and the broken copies of the P-code change |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | the layout scripts, one a stage, the spare clusters, the hand-off sessions, the floorplan and spare checks and the spare picture |
| `checks/` | the own checks of the targets that sign-off does not measure, the power table, the tests of the P-code change and the port comparison with release 1.2 |
| `tools/` | the make include with the tool command lines, the synthesis script |
| `signoff/` | sign-off configurations of both levels and the locked limits |
| `doc/` | the interface specification, the plan, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
