Release 2.3: spare cells
========================

Release 2.3 places clusters of spare cells in both levels for later
metal-only changes, with release 2.2's RTL, testbench, cases and limits
(Harebell-TRK plan, Release 2.3: spare cells for metal-only changes). These
are the runs that decided its layout, the spare figures of each level and the
targets against release 2.2. The release run is in the record "Release run",
section Release 2.3.

.. image:: harebell_trk/harebell_trk_spares.png
   :alt: harebell_trk with its 20 spare clusters (magenta) and the 23 of each partition copy (cyan)

.. image:: trk_group/trk_group_spares.png
   :alt: trk_group with its 23 spare clusters

The pictures are ``make picture-spares`` of runs 55 and 56: the routed GDS
with the clusters marked, the partitions' own clusters in a second colour at
the top.

Spares of each level
--------------------

The first placement creates the clusters after the global placement and
prints their count. The figures below are ``make check-spares`` on the routed
databases of runs 55 and 56 and the first placement's log::

    spares: region_0 2128.32 x 351.54 um at (4.80, 7.56), 10 x 2 grid, pitch 212.8 x 175.8 um
    spares: region_1 682.08 x 158.76 um at (1451.04, 359.10), 3 x 1 grid, pitch 227.4 x 158.8 um
    spares: 23 clusters, 437 cells, 7511.6 um2
    PASS spares trk_group coverage: farthest row site 138.0 um from a complete cluster's grid point, at (4.8, 183.3)

    spares: region_0 481.92 x 464.94 um at (2149.92, 11.34), 3 x 2 grid, pitch 160.6 x 232.5 um
    spares: region_1 270.24 x 805.14 um at (2149.92, 476.28), 2 x 4 grid, pitch 135.1 x 201.3 um
    spares: region_2 241.92 x 945.00 um at (2149.92, 1281.42), 1 x 6 grid, pitch 241.9 x 157.5 um
    spares: channel_u_group0_u_group1 excluded, (10.08, 536.76) to (2149.92, 574.56) um
    spares: channel_u_group1_u_group2 excluded, (10.08, 1099.98) to (2149.92, 1137.78) um
    spares: channel_u_group2_u_group3 excluded, (10.08, 1663.20) to (2149.92, 1701.00) um
    spares: 20 clusters, 380 cells, 6531.8 um2
    PASS spares harebell_trk coverage: farthest row site 144.0 um from a complete cluster's grid point, at (2149.9, 1597.0)

============================== =================== ====================
figure                         ``trk_group``       ``harebell_trk``
============================== =================== ====================
clusters                       23                  20
cells, area                    437, 7,511.6 um2    380, 6,531.8 um2
farthest row site (150 um)     138.0 um            144.0 um
farthest cell from its point   16.5 um             16.8 um
(30 um)
ties, most loads on one (8)    92, 8               80, 8
spare flops, clock gates       46, 23              40, 20
spares on each chain           23                  5 (28 with the
                                                   partition's)
chain length                   1,855               2,114 or 2,115
rows excluded                  none                three channels,
                                                   64,709 um2 each, 22.5 %
                                                   of the rows
============================== =================== ====================

Each cluster's flops sit behind its own gate, which is a sink of the level's
cclk tree: 23 more sinks in a partition and 20 at the top. The check also
reads back the dont_touch attribute of the 368 and 320 logic, delay and tie
cells and of every tie net.

Runs that decided the layout
----------------------------

**Run 50, trk_group, the plan's arrangement.** The first layout followed the
plan to the letter: the gate's enable tied low, its test enable on
``scan_en``, the spare flops stitched by location among the others. The
layout met every mode at the repair stage (func +0.111 / +0.104 ns), and
``make check-spares`` passed. Sign-off, run without ``--record`` and stopped
once it had judged every group but DRC and the mutants, failed ``constrained``
in all three modes::

    FAIL  constrained  23 of 26 items passed, 225 s
        fail endpoints/func: 42 endpoints are unconstrained: l2_index2[10]$_DFFE_PN0P_/SCD, samples1[15]$_DFFE_PN0P_/SCD, ...
        fail endpoints/shift: 42 endpoints are unconstrained: ...
        fail endpoints/capture: 42 endpoints are unconstrained: ...

The 42 are the scan data pins after a spare flop. Sign-off's timer, read
alone with the run's constraints, gives the gate's output as constant 0
whenever its enable is tied low, with the test enable unknown or held at 1
(``GATE 0 SCE 1 GCLK 0``), so the spare flops had no clock in any mode and
nothing launched into the pins that they drive. The Liberty's table makes the
gate follow enable OR test enable, so the flops do shift. In functional mode
the gate is really closed, and the pins after a spare flop are untimed there
whatever drives the enable.

**Run 51, harebell_trk.** The gate's enable went to ``scan_en`` as well, which
changes no mode's behaviour, and the spares moved to the ends of the chains
(23 on each partition chain, 5 on each of the top's), where in functional
mode they drive only the AND with ``test_mode`` that ends each chain and
holds the scan outputs low; the partition's chains gained that AND. The
partition met every mode (func +0.241 / +0.099 ns). The top stopped at its
timed placement's constraint check with the eight lockup latches after the
partitions unconstrained: its views, written with ``test_mode`` at 0, had
lost the chains' arcs from ``cclk`` to ``scan_out``.

**Run 52, harebell_trk.** With the partition's chains ending in an AND with
``scan_en`` instead, the views kept an arc, but it ran from ``scan_en``, and
in capture mode the top's worst setup slack was -0.000 ns, a lockup latch
borrowing from ``scan_en`` through the partition to its ``D`` (arrival 22.4 ns
against the opening edge at 20 ns).

**Run 53, harebell_trk.** The AND went back to ``test_mode``, and the views
are now written with ``test_mode`` free as well as ``scan_en``. Shift and
capture met, but in functional mode the view's arc from ``cclk`` to
``scan_out`` (4.11 ns, from the last spare near the middle of the partition)
reached the lockup latch 0.008 ns after it opened, and the repair stage read
-0.000 ns, which it cannot repair.

**Run 54, trk_group and harebell_trk.** Ordering each chain's spares towards
the partition's scan outputs, to shorten that arc, gave a partition tree that
planned skew on purpose (insertion 2.43 to 3.12 ns at the slow corner, 0.70 ns
of skew, against 1.90 to 2.48 ns in run 53's partition). On its views the
top's shift round started from -1.643 ns of hold and added 136 hold cells, 87
of them ``sg13g2_dlygate4sd3_1``, some on the ring's read path, the functional
round then started from -0.479 ns on that path and resized it, and the
read-back stopped::

    modes: shift slow corner setup 15.495 ns, hold -0.996 ns
    FLOW-ERROR: 10_eco misses in shift mode at the slow and fast corner

The ordering was dropped.

**Runs 55 and 56, trk_group and harebell_trk.** Run 53's partition (its build
repeats exactly) and a top whose functional constraints hold the partitions'
scan outputs at 0 by case analysis, which they are there. Every mode met at
the repair stage (partition func +0.241 / +0.099 ns, top +0.173 / +0.120 ns),
and sign-off with ``--record`` passed at both levels::

    SIGNOFF PASS trk_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS harebell_trk: 30 passed; not applicable: frozen, rebuilt, faults, record

Before and after
----------------

Release 2.2 is its release run (runs 48 and 49), release 2.3 the sign-off
runs 55 and 56 and ``make checks`` on the same layouts. Slacks in ns, slow /
fast where two are given.

==================================== ======================= =======================
figure                               release 2.2             release 2.3
==================================== ======================= =======================
setup, every mode, partition / top   +0.145 / +0.236         +0.284 / +0.139
hold, every mode, partition / top    +0.087 / +0.116         +0.095 / +0.117
capture setup, partition / top       +22.255 / +16.270       +21.279 / +15.732
capture hold, partition / top        +0.087 / +0.116         +0.102 / +0.118
flat timing, func setup / hold       +0.067 / +0.101         +0.029 / +0.074
flat timing, shift and capture       +16.269 / +0.090        +15.730 / +0.121
setup / hold
``scan_en`` at the regional gates    +20.908 / +3.824        +20.360 / +4.670
(slow)
``scan_en`` at every enable (slow)   +18.585 / +0.772        +15.816 / +0.811
test modes, port register spread     0.095 / 0.711           0.132 / 0.805
(1.2), partition / top
cclk insertion (5.1)                 4.333 / 1.764           4.385 / 1.762
cclk skew in a partition (0.6)       0.406 / 0.166           0.444 / 0.177
cclk skew across the block (0.8)     0.554 / 0.241           0.540 / 0.237
trunk spread (150 ps)                42 / 18 ps              49 / 20 ps
sclk insertion (2.7)                 1.542 / 0.692           1.721 / 0.706
sclk skew (0.5)                      0.252 / 0.114           0.235 / 0.119
regional enables, setup              +4.612 / +6.623         +4.585 / +6.632
regional enables, hold               +2.800 / +1.154         +2.818 / +1.146
flops behind a gate, block (95 %)    96.8 % (16,156)         96.8 % (16,380 of
                                                             16,916)
top's own flops behind a gate (60 %) 73.7 %                  74.2 % (1,540 of 2,076)
partition tree buffers (1,000)       240                     260
partition utilization (50.9-53.1 %)  51.8 %                  52.8 %
channels (40 um)                     37.80 um                37.80 um
placed cells, partition (30,000)     27,301                  27,855 (27,418
                                                             without spares)
placed cells, top (26,000)           12,682                  12,918 (12,538
                                                             without spares)
cell area, partition / top (um2)     462,422 / 229,846       472,216 / 235,957
chains, partition / block            1,832 / 2,086-2,087     1,855 / 2,114-2,115
capture simulation, flops compared   3,664 / 16,692          3,710 / 16,916
(masked 0)
SRAM contents kept (words)           12,288 / 2,048 / 12,288 12,288 / 2,048 / 12,288
ring read path, func (slow)          +0.662                  +0.226
ring bypass hold, capture            +0.265 / +0.128         +0.407 / +0.129
IR drop, partition / top             0.034 / 0.097 %         0.037 / 0.100 %
power, a partition                   10.27 mW                10.55 mW
power, block at the workload (55.0)  52.51 mW                53.67 mW
mutants, partition (all / control)   96.7 / 90 %             96.7 / 90 %
mutants, top (all / control)         90.0 / 80 %             93.3 / 80 %
coverage, partition                  98.3 / 97.6 %           98.4 / 98.0 %
coverage, top                        98.7 / 98.0 %           98.8 / 98.5 %
==================================== ======================= =======================

A partition draws 0.28 mW more, 0.18 mW of it in the clock network: the 23
spare gates' clock pins (about 0.06 mW at 2.7 uW each, typical) and 20 tree
buffers more in the new layout. The top's own cells and SRAMs draw about the
same (11.47 mW). The block's 53.67 mW stays under the goal of 55.0 mW. The
partition's utilization rose by one point, 0.84 of it the spares, and its
outline is unchanged (2,137.92 x 525.42 um). The flat functional setup of
+0.029 ns is on ``cmd_data`` to ``u_cmd.read_record[59]``, a path of the
command inputs whose budget counts from the mean cclk arrival, as at release
2.2. The ring's read path lost 0.44 ns to a delay cell that the shift round
put after one read-data mux (``hold4994``, 0.598 ns, ahead of
``ring_word_q[23]``), since the bypass padding left that bit short of hold,
and it keeps 0.076 ns over the top's repair margin of 0.15 ns.

The capture simulation compares the 46 spare flops of a partition and the
224 of the block with the values that shift loaded, with no flop masked. Its
bad cases still fail: a register started wrong with 160 mismatches, the
swapped chain flops with 7 and the held wrapper net with 7.

What was not run or not checked
-------------------------------

- Run 50 was stopped before DRC and the mutants, and runs 51 to 54 were
  judged at the flow's own checks and read-back; none of them is a sign-off.
  Their logs were not kept beyond the figures above.
- No metal-only change has been made on these databases. That the spares can
  be connected and routed in the metal layers alone is the plan's claim and
  the check's structure (free inputs, unloaded outputs, room around each
  cluster), not a trial.
- The spares' own timing is judged only where they are connected: the shift
  paths through the spare flops, which sign-off times now that the gate's
  enable is on ``scan_en``. The logic spares are dont_touch and untimed.
- Sign-off's timer reading a clock gate with a constant-0 enable as closed
  whatever its test enable holds was seen in sign-off's own timer on run 50's
  netlist and constraints; no other tool was asked.
