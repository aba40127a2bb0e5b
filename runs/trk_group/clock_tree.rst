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
