Whole sign-off of the block on the 52 % partition
=================================================

The top was rebuilt on the partition at 52 % utilization, whose outline is
15 um shorter and 59 um narrower than before, so the die went from
2,701.44 x 2,298.24 um to
2,641.92 x 2,237.76 um (1.18:1). On that floorplan the flow's timing on
extracted wires missed by 0.046 ns, on the path from the sequencer's settle
counter through the block release into the 32-bit carry chain of
``BLOCK_COUNT``::

    u_sequencer.settle_q[0]$_DFFE_PP0P_ ... _09480_/Y (sg13g2_xnor2_1)
    u_sequencer.block_count[31]$_DFFE_PP0P_/D   -0.046   slack (VIOLATED)

The count now follows the release by one cycle (commit 7d0b88a), which takes
the release logic out of the chain and changes no port behaviour that the
specification fixes; the testbench passed all ten runs on it. The flow then
gave +0.294 ns setup and +0.072 ns hold. The feed points for the static drop
were written again from the routed DEF by ``flow/harebell_trk/feed_points.py``
for the narrower die.

``signoff run signoff/harebell_trk.toml --out build/signoff/harebell_trk -j 6
--record`` on commit 1f43140, after the partition's own whole run
(``build/signoff/trk_group``, SIGNOFF PASS), passed every check::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 7 s
    PASS  placement    3 of 3 items passed, 15 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 35 s
    PASS  crossings    6 of 6 items passed, 127 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 188 s
    PASS  slack        42 of 42 items passed, 188 s
    PASS  corners      12 of 12 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  routing      6 of 6 items passed, 319 s
    PASS  bench        15 of 15 items passed, 320 s
    PASS  rtl          6 of 6 items passed, 338 s
    PASS  clocks       13 of 13 items passed, 379 s
    PASS  constrained  19 of 19 items passed, 379 s
    PASS  exceptions   3 of 3 items passed, 379 s
    PASS  sdc          22 of 22 items passed, 380 s
    PASS  gatesim      20 of 20 items passed, 435 s
    PASS  power        4 of 4 items passed, 505 s
    PASS  macros       15 of 15 items passed, 524 s
    PASS  coverage     3 of 3 items passed, 525 s
    PASS  ir           2 of 2 items passed, 572 s
    PASS  lvs          12 of 12 items passed, 615 s
    PASS  drc          3 of 3 items passed, 998 s
    PASS  mutants      2 of 2 items passed, 1203 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS harebell_trk: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst slack items::

    setup/func/slow_1p08V_125C: 0.25598 ns (at least 0), cmd_data[1] to u_cmd.read_record[63]$_DFFE_PP0P_/D
    hold/func/fast_1p32V_m40C: 0.07725 ns (at least 0), cmd_data[0] to u_cmd.chan_data_q[0]$_DFFE_PP0P_/D
    hold/shift/fast_1p32V_m40C: 0.050875 ns (at least 0), cmd_data[0] to u_cmd.chan_data_q[0]$_DFFE_PP0P_/D

============================================ ============ ============
figure                                       run 12       run 14
============================================ ============ ============
die (um)                                     2,701.44 x   2,641.92 x
                                             2,298.24     2,237.76
setup slack, worst mode and corner (ns)      +0.678       +0.256
hold slack, worst mode and corner (ns)       +0.060       +0.051
cells placed, without fill                   12,198       12,481
cell area (um2)                              218,176      220,658
static IR drop, top                          0.083 %      0.109 %
power, typical, workload (mW)                17.7 (top)   64.8
levels                                       FAIL         PASS
============================================ ============ ============

Run 12's power counted the top alone, because the partition's run of that
time had no power figure. Run 14 adds each partition's own 11.7 mW. The
worst setup path now starts at the command port, whose budget is 3.8 ns
from the mean cclk arrival. The sign-off's clock_skew_ns of 1.69 ns spans
the tclk registers of shift mode and is not the cclk skew, which the own
clock check measures at 0.42 ns across the block.
