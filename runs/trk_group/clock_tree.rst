Clock tree of the partition
===========================

The tree of ``trk_group`` starts at the ``cclk`` pin in the middle of the east
edge and reaches 3,603 sinks: 3,599 scan flops and the clock pins of the two
SRAMs along the north edge, up to about 2,200 um away. The 703 clock gates
that synthesis inferred (``sg13g2_slgcp_1``) stay in the tree as they are,
and the builder places its own inverter pairs behind them. The leaf clusters
hold 8 sinks at most, because Liberty's fanout limit of 8 holds on clock nets
too, and span 60 um at most. The builder does not space its buffers closer
than 151.2 um (40 rows), and the spacing is set to 250 um (see below).

The skew limit given to the builder decides between a tree with planned skew
and a balanced one. Both runs below start from the same placement. Latency and
skew are the builder's own figures, without derates, and the timer's at the
slow corner with the 5 % derates.

====================================== ============== ==============
figure                                 max skew 0.3   max skew 0.4
====================================== ============== ==============
tree kind                              balanced       balanced
buffers and inverters                  2,107          2,129
path depth                             19 to 22       not read
latency, builder (ns)                  1.57 to 1.79   1.25 to 1.61
skew, builder (ps)                     224            361
latency, slow corner timer (ns)        1.53 to 1.95   1.19 to 1.75
skew, slow corner timer (ns)           0.42           0.57
setup slack, extracted, nominal (ns)   +0.699         +1.014
hold slack, extracted, nominal (ns)    +0.091         +0.088
====================================== ============== ==============

The limit stays at 0.3 ns. The looser tree gains 0.3 ns of setup slack that
the partition does not need, and its skew with derates comes within 30 ps of
the partition's 0.6 ns, which the block's 0.8 ns across all partitions builds
on. Both trees stay within the 2.2 ns that the clock budget gives the
partition tree.

The builder also chooses its tree from the netlist. An earlier layout of the
same flow, before the port buffers, got a tree with planned skew within
189 ps and latency of 1.24 to 1.45 ns with the same settings.

Buffer spacing
--------------

The farthest sinks are about 2,200 um from the pin, so the run from the pin
to the west end sets most of the insertion. After a change of the RTL the
balanced tree at 160 um reached 1.98 ns by the builder's count and 2.15 ns by
the timer with derates, close to the partition tree's 2.2 ns. The same
placement was given four spacings:

=============== ============== ============ =========== ============
spacing (um)    latency (ns)   skew (ps)    cells       leaf slew
=============== ============== ============ =========== ============
160             1.75 to 1.98   232          2,240       83 ps
250             1.14 to 1.35   216          2,254       77 ps
300             1.30 to 1.65   353          2,189       98 ps
400             1.02 to 1.27   258          2,202       98 ps
=============== ============== ============ =========== ============

The spacing is now 250 um, which takes 0.6 ns off the insertion at the
lowest skew of the four. With it the slow-corner timer reads 1.05 to 1.42 ns
of latency and 0.37 ns of skew with derates. The shorter tree left less hold
slack after the global routes were made again (0.003 ns), so the repair on
the global routes now runs twice, which brought the extracted hold slack at
nominal RC from 0.028 to 0.048 ns.

Release 1.1: gates that drive their flops
-----------------------------------------

The release 1.0 tree had 2,179 cells, 250 buffers and 1,929 inverters, and
drew 4.58 mW of the partition's 11.66 mW at the workload (record "Power at
the workload"). Its log shows why: the builder went through each of the 704
gates to the flops behind it, and since a gate (one drive strength) falls
short of its slew aim of 83.6 ps at the flops, it put an inverter pair behind
every gate (1,423 leaf buffers). Synthesis puts three to five flops behind
each gate, which is what a gate of that strength can drive. So the gates were
made to drive their flops directly, and the trials below looked for a tree
that allows it. Each started from the release layout's placement, on commit
5cfcef6 with the change named. Cells, latency and skew are the builder's.
The worst slew at the flops, at the slow corner, is the timer's for trials
1, 3 and 5 and the builder's for the others. Setup comes from the flow's
final report, and power from ``signoff run --only power`` on the trial's
routed layout.

========== ============================================= ===== ============ ========== ========== ======== =========
trial      change                                        cells latency (ns) skew (ps)  worst slew setup    power
========== ============================================= ===== ============ ========== ========== ======== =========
release    none                                          2,179 1.38 to 1.69 302        0.10       +0.717   11.66 mW
1          tree on cclk only, nets behind gates kept     302   1.14 to 1.49 342        0.43       not read not read
2          as 1, buffers only                            303   1.62 to 1.82 200        0.43       not read not read
3          slew aim 0.2 ns                               1,317 1.90 to 2.18 282        0.19       not read not read
5          nets behind gates listed with cclk            1,210 0.98 to 2.19 1,212      0.20       not read not read
6          nets behind gates first, then cclk            1,217 1.56 to 1.91 348        0.20       not read not read
7          as 6, each gate clustered with its flops      242   1.51 to 1.77 263        0.17       +0.603   10.36 mW
8          as 7, buffers of 2, 4 and 8 only              235   2.03 to 2.35 324        0.11       +0.586   10.16 mW
9          as 7, buffers only                            231   1.96 to 2.28 318        0.17       +0.823   10.19 mW
========== ============================================= ===== ============ ========== ========== ======== =========

In trials 1 and 2 the nets behind the gates stayed as placed, and 2,346
flops saw more than 0.15 ns of slew at the slow corner, because the flops of
one gate lay up to 705 um apart. Listing those nets for the builder (trials
3, 5 and 6) bought them buffers again, and trial 5 did not balance them
against the rest (1.2 ns of skew by the timer). Placing each gate and its
flops as one cluster for the global placer (trial 7) brought every gate's
flops within 0.3 um of each other, so only one gate still needed a buffer,
and the tree fell to 242 cells. Trial 9 was chosen: a tree of buffers alone,
0.17 mW a copy below trial 7, with the best setup. Its latency is 0.5 ns
longer, which the cclk insertion limit of 5.1 ns allows (4.19 ns at the top
after the change).

The same trial at the top (buffers only on the tap's tree and behind the top's
gates) drew 11.74 mW in the top's own cells and SRAMs against 11.38 mW with
inverters allowed, so the top keeps inverters.

The chosen tree on the final partition, which shrank along its long side to
hold 52 % (record "Power at the workload"), has 250 buffers and no inverter
(own check ``partition_clock_cells``).
