Release run
===========

Release 2.5
-----------

Release 2.5 is commit 10ac346. Main was cloned at that commit into a fresh
folder beside the folder of the locked files, whose ``build/`` linked to an
empty folder, and ``make signoff`` ran once as one command on 2026-12-22 and
23, from 22:52:17 to 00:13:31 UTC (1 h 21 min 14 s), with the flow's pinned
thread counts and six jobs for each sign-off run, its first 22 minutes beside
CI on another clone. It built both levels from RTL, ran ``signoff run
--release`` on each in its own folder, every own check and the trace of the
top's chains, and ended with exit 0::

    SIGNOFF PASS trk_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS harebell_trk: 31 passed; not applicable: frozen, rebuilt, faults
    trk_group: PASS
    harebell_trk: PASS
    own checks and chains: pass

============================== ============= ============
step                           trk_group     harebell_trk
============================== ============= ============
synthesis to views             3 min 8 s     2 min 49 s
sign-off, release bars         26 min 33 s   27 min 24 s
============================== ============= ============

The times come from the dates of the files each step wrote; the partition's
sign-off ran partly beside CI. The own checks and the chain trace took 21 min
10 s after the second sign-off. Both sign-off runs timed the three modes
``func``, ``shift`` and ``capture`` at the slow, typical and fast corners.
The lock compared the locked files (``lock`` 3 of 3 items at each level),
and the record check 17 of 17 and 18 of 18 items against runs 63 and 65,
written there with ``--record``. The repair stage's figures, the cell counts
and sign-off's slacks, cell areas and power equal those of runs 63 and 65,
and the routed DEFs are byte for byte theirs (MD5
``23b1fd68e5ea8ab26cb7c1ac6e8cd239`` partition, the same as releases 2.3 and
2.4, ``42ced57d2d024349c6462eb564f4f464`` top). The goals passed: the
outlines and 53.66 mW against the top's goal of 55.0 mW.

============================== ================== ==================
figure                         ``trk_group``      ``harebell_trk``
============================== ================== ==================
setup / hold slack, every mode +0.284 / +0.095 ns +0.272 / +0.115 ns
capture setup, slow corner     +21.279 ns         +15.742 ns
capture hold, fast             +0.102 ns          +0.115 ns
port register spread, slow     0.133 ns           0.699 (shift) /
                                                  0.756 ns (capture)
power at the workload          10.54 mW           53.66 mW (block)
IR drop                        0.037 %            0.092 %
mutants, all / control         96.7 / 90 %        90.0 / 80 %
coverage, lines / branches     98.3 / 97.8 %      98.7 / 98.2 %
placed cells, cell area        27,855, 472,216    13,385, 239,911
                               um2                um2
spare clusters, cells          23, 437            20, 380
DRC markers, LVS               0, pass            0, pass
============================== ================== ==================

DRC ran the kit's main deck at both levels and not its extra rules (a release
of over 10,000 cells); runs 63 and 65 ran all 862 rules on the same layouts
with no marker. Density was not checked. The mutants and coverage above are
the design's own bench's, which bind at a release; the survivors are release
2.4's.

Among the own checks::

    PASS gating_share: 96.8 % (16380 of 16917 flops behind a clock gate, 224 of them spares), limit 95 %
    PASS utilization: 52.8 % (472216 um2 of cells over 1086082 um2 of core less 192533 um2 of macros, 0 cells unplaced)
    PASS flat_timing func slow: setup WNS 0.038 ns, TNS 0.000 ns (u_cmd.error_next_q[31]$_DFFE_PP0P_/D), hold WNS 0.108 ns
    PASS flat_timing capture fast: setup WNS 18.208 ns, TNS 0.000 ns (scan_lockup_5/D), hold WNS 0.078 ns (scan_out[1])
    PASS capture trk_group: 3710 flops compared (3664 with the RTL, 46 spares with their load), masked 0, 8 patterns, 0 mismatches
    PASS capture harebell_trk: 16917 flops compared (16693 with the RTL, 224 spares with their load), masked 0, 8 patterns, 0 mismatches
    PASS release_equiv trk_group: equal both ways with test_mode held at 0, 657 and 657 compare points
    PASS contents top: 12288 words in 10 macros unchanged
    PASS spares trk_group clusters: 23 of 23 clusters complete, 437 cells, 7511.616 um2 in the database
    PASS spares harebell_trk clusters: 20 of 20 clusters complete, 380 cells, 6531.840 um2 in the database
    PASS p3: 10 runs
    PASS replay_wait: 6 runs, longest wait 64 cycles (bound 150)
    test_mode: 22 copies, 0 verdicts failed

The other own checks give the figures of ``make checks`` on the layouts of
runs 63 and 65 (record "Release 2.5: channel writes ahead of an enable",
before and after). ``make checks-bad``, which ``make signoff`` does not run,
passed on those layouts, whose DEFs are the release run's byte for byte.

``make handoff`` ran on the same clone and databases after the sign-off (2
min 57 s, exit 0) and wrote 35 files with a manifest naming commit 10ac346,
the same set as release 2.4's. The top's slow Liberty view agrees with flat
timing within 8 ps with the derates. CI (``.ci/run``, empty HOME, ``make
ci``) ran on another clean clone of 10ac346 beside the release run and passed
in 21 min 42 s.

Release 2.4
-----------

Release 2.4 is commit 85ef14a. Main was cloned at that commit into a fresh
folder beside the folder of the locked files, whose ``build/`` linked to an
empty folder, and ``make signoff`` ran once as one command on 2026-12-22,
from 17:31:29 to 18:55:33 UTC (1 h 24 min 4 s), with the flow's pinned
thread counts and six jobs for each sign-off run, its first 22 minutes beside
CI on another clone. It built both levels from RTL, ran ``signoff run --release`` on each
in its own folder, every own check and the trace of the top's chains, and
ended with exit 0::

    SIGNOFF PASS trk_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS harebell_trk: 31 passed; not applicable: frozen, rebuilt, faults
    trk_group: PASS
    harebell_trk: PASS
    own checks and chains: pass

============================== ============= ============
step                           trk_group     harebell_trk
============================== ============= ============
synthesis to views             2 min 34 s    2 min 37 s
sign-off, release bars         30 min 5 s    27 min 43 s
============================== ============= ============

The times come from the dates of the files each step wrote; the partition's
sign-off ran beside CI. The own checks and the chain trace took 21 min
5 s after the second sign-off. Both sign-off runs timed the three modes ``func``,
``shift`` and ``capture`` at the slow, typical and fast corners. The lock
compared the 38 locked files (``lock`` 3 of 3 items at each level), and the
record check 17 of 17 and 18 of 18 items against runs 59 and 60 and their
renewals, written there with ``--record``. The repair stage's figures, the
cell counts and sign-off's slacks, cell areas and power equal those of runs
59 and 60, and the routed DEFs are byte for byte theirs (MD5
``23b1fd68e5ea8ab26cb7c1ac6e8cd239`` partition, the same as release 2.3's,
``bcfcf3079d98344c1e64ed6c11a93408`` top). The goals passed: the outlines
and 53.75 mW against the top's goal of 55.0 mW.

============================== ================== ==================
figure                         ``trk_group``      ``harebell_trk``
============================== ================== ==================
setup / hold slack, every mode +0.284 / +0.095 ns +0.331 / +0.107 ns
capture setup, slow corner     +21.279 ns         +15.036 ns
capture hold, fast             +0.102 ns          +0.107 ns
port register spread, slow     0.133 ns           0.704 (shift) /
                                                  0.746 ns (capture)
power at the workload          10.54 mW           53.75 mW (block)
IR drop                        0.037 %            0.088 %
mutants, all / control         96.7 / 90 %        90.0 / 80 %
coverage, lines / branches     98.3 / 97.8 %      98.7 / 98.2 %
placed cells, cell area        27,855, 472,216    12,966, 236,086
                               um2                um2
spare clusters, cells          23, 437            20, 380
DRC markers, LVS               0, pass            0, pass
============================== ================== ==================

DRC ran the kit's main deck at both levels and not its extra rules (a release
of over 10,000 cells); runs 59 and 60 ran all of them on the same layouts
with no marker. Density was not checked. The mutants and coverage above are
the design's own bench's, which bind at a release; the top's survivors are
release 2.3's (12, 15 and 27, and the control mutants 90, 92, 97 and 107),
and the partition's 3, 90 and 104.

Among the own checks::

    PASS gating_share: 96.8 % (16380 of 16917 flops behind a clock gate, 224 of them spares), limit 95 %
    PASS utilization: 52.8 % (472216 um2 of cells over 1086082 um2 of core less 192533 um2 of macros, 0 cells unplaced)
    PASS flat_timing func slow: setup WNS 0.174 ns, TNS 0.000 ns (u_cmd.read_record[41]$_DFFE_PP0P_/D), hold WNS 0.183 ns
    PASS flat_timing capture fast: setup WNS 18.234 ns, TNS 0.000 ns (scan_lockup_3/D), hold WNS 0.089 ns
    PASS capture trk_group: 3710 flops compared (3664 with the RTL, 46 spares with their load), masked 0, 8 patterns, 0 mismatches
    PASS capture harebell_trk: 16917 flops compared (16693 with the RTL, 224 spares with their load), masked 0, 8 patterns, 0 mismatches
    PASS release_equiv trk_group: equal both ways with test_mode held at 0, 657 and 657 compare points
    PASS contents top: 12288 words in 10 macros unchanged
    PASS spares trk_group clusters: 23 of 23 clusters complete, 437 cells, 7511.616 um2 in the database
    PASS spares harebell_trk clusters: 20 of 20 clusters complete, 380 cells, 6531.840 um2 in the database
    PASS p3: 10 runs
    PASS replay_wait: 6 runs, longest wait 41 cycles (bound 150)
    test_mode: 22 copies, 0 verdicts failed

The other own checks give the figures of ``make checks`` on the layouts of
runs 59 and 60 (record "Release 2.4: functional fixes", before and after).
``make checks-bad``, which ``make signoff`` does not run, passed on those
layouts, whose DEFs are the release run's byte for byte: every broken input
failed as it must, among them the partition with a P of its own under a top
at P = 3 and the copy that grants writes while a block waits (9,064 cycles).

``make handoff`` ran on the same clone and databases after the sign-off (3
min 22 s, exit 0) and wrote 35 files with a manifest naming commit 85ef14a,
the same set as release 2.3's. The top's slow Liberty view agrees with flat
timing within 8 ps with the derates. CI (``.ci/run``, empty HOME, ``make
ci``) ran on another clean clone of 85ef14a beside the release run and passed
in 22 min 5 s, its checks at P = 3 and of the replay's wait included.

Release 2.3
-----------

Release 2.3 is commit 94c3fbe. Main was cloned at that commit into a fresh
folder beside the folder of the locked files, whose ``build/`` linked to an
empty folder, and ``make signoff`` ran once as one command on 2026-12-21,
from 21:31:03 to 22:09:30 UTC (38 min 27 s), with the flow's pinned thread
counts and six jobs for each sign-off run, its first 12 minutes beside CI on
another clone. It built both levels from RTL, ran ``signoff run --release``
on each in its own folder, every own check and the trace of the top's chains,
and ended with exit 0::

    SIGNOFF PASS trk_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS harebell_trk: 31 passed; not applicable: frozen, rebuilt, faults
    trk_group: PASS
    harebell_trk: PASS
    own checks and chains: pass

============================== ============= ============
step                           trk_group     harebell_trk
============================== ============= ============
synthesis to views             1 min 3 s     52 s
sign-off, release bars         12 min 28 s   15 min 37 s
============================== ============= ============

The times come from the dates of the files each step wrote. The own checks
and the chain trace took 8 min 27 s after the second sign-off. Both sign-off
runs timed the three modes ``func``, ``shift`` and ``capture`` at the slow,
typical and fast corners. The lock compared the 46 locked files (``lock`` 3
of 3 items at each level), and the record check 17 of 17 and 18 of 18 items
against runs 55 and 56, renewed there with ``--record``. The repair stage's
figures, the cell counts and sign-off's slacks, cell areas and power equal
those of runs 55 and 56, and the routed DEFs are byte for byte theirs (MD5
``23b1fd68e5ea8ab26cb7c1ac6e8cd239`` partition,
``238927268f3a01578cde8caad08000d4`` top). The goals passed: the outlines
and 53.67 mW against the top's goal of 55.0 mW.

============================== ================== ==================
figure                         ``trk_group``      ``harebell_trk``
============================== ================== ==================
setup / hold slack, every mode +0.284 / +0.095 ns +0.139 / +0.117 ns
capture setup, slow corner     +21.279 ns         +15.732 ns
capture hold, slow / fast      +0.319 / +0.102 ns +0.319 / +0.118 ns
port register spread, slow     0.132 ns           0.796 (shift) /
                                                  0.805 ns (capture)
power at the workload          10.55 mW           53.67 mW (block)
IR drop                        0.037 %            0.100 %
mutants, all / control         96.7 / 90 %        90.0 / 80 %
coverage, lines / branches     98.3 / 97.6 %      98.7 / 98.0 %
placed cells, cell area        27,855, 472,216    12,918, 235,957
                               um2                um2
spare clusters, cells          23, 437            20, 380
DRC markers, LVS               0, pass            0, pass
============================== ================== ==================

DRC ran the kit's main deck of 590 rules at both levels and not its extra
rules (a release of over 10,000 cells); runs 55 and 56 ran all 862 rules on
the same layouts with no marker. Density was not checked. The mutants and
coverage above are the design's own bench's, which bind at a release; the top
drew the same mutants as at release 2.2, and its survivor 15 is caught by the
extra bench outside a release (93.3 % in run 56).

Among the own checks::

    PASS spares trk_group clusters: 23 of 23 clusters complete, 437 cells, 7511.616 um2 in the database
    PASS spares trk_group coverage: farthest row site 138.0 um from a complete cluster's grid point, at (4.8, 183.3)
    PASS spares harebell_trk clusters: 20 of 20 clusters complete, 380 cells, 6531.840 um2 in the database
    PASS spares harebell_trk coverage: farthest row site 144.0 um from a complete cluster's grid point, at (2149.9, 1597.0)
    PASS flat_timing func slow: setup WNS 0.029 ns, TNS 0.000 ns (u_cmd.read_record[59]$_DFFE_PP0P_/D), hold WNS 0.128 ns
    PASS flat_timing capture fast: setup WNS 18.204 ns, TNS 0.000 ns (scan_lockup_3/D), hold WNS 0.121 ns
    PASS capture trk_group: 3710 flops compared (3664 with the RTL, 46 spares with their load), masked 0, 8 patterns, 0 mismatches
    PASS capture harebell_trk: 16916 flops compared (16692 with the RTL, 224 spares with their load), masked 0, 8 patterns, 0 mismatches
    PASS contents top: 12288 words in 10 macros unchanged
    PASS gating_share: 96.8 % (16380 of 16916 flops behind a clock gate, 224 of them spares), limit 95 %
    PASS utilization: 52.8 %, limit 50.9 to 53.1 %
    test_mode: 22 copies, 0 verdicts failed

The other own checks give the figures of runs 55 and 56 (record "Release
2.3: spare cells", before and after). ``make checks-bad``, which ``make
signoff`` does not run, passed on the layouts of runs 55 and 56, whose DEFs
are the release run's byte for byte: every broken input failed as it must,
among them the cluster removed from each level (coverage 229.0 and 203.3 um),
the spare output loaded, the tie with 9 loads and the four broken copies of
the spare class.

``make handoff`` ran on the same clone and databases after the sign-off (1
min 21 s, exit 0) and wrote 35 files with a manifest naming commit 94c3fbe,
release 2.2's 33 and each level's list of spare cells (437 and 380 rows). The
written SDC read back to the same slack with either file (top capture setup
+15.727 ns, hold +0.299 ns slow; partition +21.237 / +0.318 ns), and the slow
Liberty views agree with flat timing within 3 ps in the partition and 9 ps at
the top with the derates. CI (``.ci/run``, empty HOME, ``make ci``) ran on
another clean clone of 94c3fbe beside the release run and passed in 12 min
2 s.

Release 2.2
-----------

Release 2.2 is commit 3fe3fa6. Main was cloned at that commit into a fresh
folder beside the folder of the locked files, whose ``build/`` linked to an
empty folder, and ``make signoff`` ran once as one command on 2026-12-21,
from 17:29:44 to 18:19:34 UTC (49 min 50 s), with the flow's pinned thread
counts and six jobs for each sign-off run. It built both levels from RTL, ran
``signoff run --release`` on each in its own folder, every own check and the
trace of the top's chains, and ended with exit 0::

    SIGNOFF PASS trk_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS harebell_trk: 31 passed; not applicable: frozen, rebuilt, faults
    trk_group: PASS
    harebell_trk: PASS
    own checks and chains: pass

============================== ============= ============
step                           trk_group     harebell_trk
============================== ============= ============
synthesis to views             1 min 21 s    1 min 3 s
sign-off, release bars         17 min 13 s   18 min 7 s
============================== ============= ============

The times come from the dates of the files each step wrote. The own checks
and the chain trace took 12 min 6 s after the second sign-off, 7 min 25 s of
it for ``check-test-mode-mutants``. Both sign-off runs timed the three modes
``func``, ``shift`` and ``capture`` at the slow, typical and fast corners. The
lock compared the 41 locked files (``lock`` 3 of 3 items at each level), and
the record check 15 of 15 and 16 of 16 figures against runs 44 and 47,
renewed there with ``--record``; sign-off refuses ``--record`` together with
``--release`` ("CI and releases compare figures with the record; write it in
a run of your own"), so the release run compares and does not write. The
repair stage's figures, the cell counts and sign-off's slacks, cell areas and
power equal those of runs 44 and 47, and the routed DEFs are byte for byte
theirs (MD5 ``f454dadcbe5a7022316584f47913118a`` partition,
``b450609c7ff08ab36301d39fcc826a53`` top). The goals passed: the outlines
and 52.51 mW against the top's goal of 55.0 mW.

============================== ================== ==================
figure                         ``trk_group``      ``harebell_trk``
============================== ================== ==================
setup / hold slack, every mode +0.145 / +0.087 ns +0.236 / +0.116 ns
capture setup, slow corner     +22.255 ns         +16.270 ns
capture hold, slow / fast      +0.327 / +0.087 ns +0.308 / +0.116 ns
port register spread, slow     0.095 ns           0.710 (shift) /
                                                  0.711 ns (capture)
power at the workload          10.27 mW           52.51 mW (block)
IR drop                        0.034 %            0.097 %
mutants, all / control         96.7 / 90 %        90.0 / 80 %
coverage, lines / branches     98.3 / 97.6 %      98.7 / 98.0 %
placed cells, cell area        27,301, 462,422    12,682, 229,846
                               um2                um2
DRC markers, LVS               0, pass            0, pass
============================== ================== ==================

DRC ran the kit's main deck of 590 rules at both levels and not its extra
rules (a release of over 10,000 cells); runs 44 and 47 ran all 862 rules on
the same layouts with no marker. Density was not checked.

The top's mutants passed with 27 of 30 and 16 of 20. The one survivor new in
release 2.2 is mutant 15, bit 0 of partition 0's accumulator bypass stuck at
1, which the design's bench cannot reach since it never raises
``test_mode``. The extra bench, which does not count at a release, catches
it in its run ``test=accumulator_stop``: the sign-off run with
``--only design,bench,coverage,mutants`` on the same RTL, with the extra
bench counted, gave 28 of 30 and 16 of 20 at the top, and 29 of 30 and 18 of
20 in the partition. The other survivors are release 2.1's (held_value_q,
turn_written, four control mutants at the top; turn_written bit 19,
derive_request_run and u_p_gen.step_q in the partition).

The repair stage, as in runs 44 and 47 (slack in ns)::

    trk_group:    func before slow corner setup -0.055 ns, hold 0.263 ns
    trk_group:    func after setup 0.126 ns, hold 0.083 ns
    harebell_trk: shift before slow corner setup 16.267 ns, hold -0.640 ns
    harebell_trk: shift bypass padding 32 sg13g2_dlygate4sd3_1 on the read-data muxes of u_ring.u_macro
    harebell_trk: shift after setup 16.267 ns, hold 0.121 ns
    harebell_trk: capture after slow corner scan_en to the regional gates setup 21.098 ns, hold 3.652 ns
    harebell_trk: func after setup 0.151 ns, hold 0.121 ns

and the read-back of every mode at both corners passed at both levels.

Among the own checks::

    PASS flat_timing func slow: setup WNS 0.067 ns (u_cmd.error_next_q[28]$_DFFE_PP0P_/D), hold WNS 0.111 ns (meas_data[16])
    PASS flat_timing capture fast: setup WNS 18.375 ns, hold WNS 0.090 ns (u_cmd.loop_gains_q[31]$_DFFE_PP0P_/D)
    PASS flat_timing scan_en slow: at the regional gates' test enables setup 20.908 ns, hold 3.824 ns; at every scan and test enable setup 18.585 ns, hold 0.772 ns
    PASS capture trk_group: 3664 flops compared, masked 0, 8 patterns, 0 mismatches, 0 unknown captures, 0 unknown in the RTL
    PASS capture harebell_trk: 16692 flops compared, masked 0, 8 patterns, 0 mismatches, 0 unknown captures, 0 unknown in the RTL
    PASS release_equiv trk_group: equal both ways with test_mode held at 0, 657 and 657 compare points
    PASS release_equiv harebell_trk: equal both ways with test_mode held at 0, 1141 and 1141 compare points
    PASS contents rtl: 12288 words in 10 macros unchanged
    PASS contents partition: 2048 words in 2 macros unchanged
    PASS contents top: 12288 words in 10 macros unchanged
    test_mode: 22 copies, 0 verdicts failed
    PASS cclk_insertion slow: 4.333 ns, limit 5.1 ns
    PASS cclk_skew_block slow: 0.554 ns, limit 0.8 ns
    PASS trunk_spread slow: 42 ps from 1.334 to 1.377 ns, limit 150 ps
    PASS sclk_insertion slow: 1.542 ns, limit 2.7 ns
    PASS utilization: 51.8 %, limit 50.9 to 53.1 %

The other own checks: cclk insertion 1.764 ns fast; cclk skew in a partition
0.406 / 0.166 ns, across the block 0.554 / 0.241 ns; trunk spread 18 ps
fast; sclk insertion 0.692 ns fast, skew 0.252 / 0.114 ns; regional gate
enables setup +4.612 / +6.623 ns, hold +2.800 / +1.154 ns; gating 96.8 % of
the block and 73.7 % of the top's own flops; 240 partition tree buffers;
channels 37.80 um; every partition flop behind its regional gate; scan shift
through 2 partition chains of 1,832 flops and 8 block chains of 2,086 and
2,087; the four-state reset on the RTL and both routed netlists; the chain
trace of all 8 chains. The bad cases of the checks (``make checks-bad``) are
not part of ``make signoff``. They ran after the release run on the layouts
of runs 44 and 47, whose DEFs are the release run's byte for byte (8 min 3 s,
every broken input failed as it must, among them the held wrapper net with
3 mismatches, the contents without the reset with 291, 60 and 80 changed
words and the inverted bypass select), and ``check-bad-test-mode-mutants``
failed on its copy with no change.

``make handoff`` ran on the same clone and databases after the sign-off (2
min 7 s, exit 0) and wrote 33 files with a manifest naming commit 3fe3fa6:
each level's GDS, LEF, netlists, Liberty and SPEF at three corners, SDC of
func, shift and capture written resolved and the clock latencies in the three
modes. The written SDC read back to the same slack with either file (top
capture setup +16.267 ns, hold +0.265 ns slow; partition +22.221 / +0.323
ns), and the slow Liberty views agree with flat timing within 5 ps in the
partition and 7 ps at the top with the derates. CI (``.ci/run``, empty HOME,
``make ci``) ran on another clean clone of 3fe3fa6, and passed in 15 min 14 s, its first 8 minutes beside
the hand-off and ``make checks-bad``.

Release 2.1
-----------

Release 2.1 is commit 173cf30 (release 2.1's work, commit 2fc52dc and
earlier, with this record's release 2.0 section). Main was cloned at that
commit into a fresh folder beside the folder of the locked files, whose
``build/`` linked to an empty folder, and ``make signoff`` ran once as one
command on 2026-12-21, from 12:41:34 to 13:26:05 UTC (44 min 31 s), with the
flow's pinned thread counts and six jobs for each sign-off run. It built both
levels from RTL, ran ``signoff run --release`` on each in its own folder,
every own check and the trace of the top's chains, and ended with exit 0::

    SIGNOFF PASS trk_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS harebell_trk: 31 passed; not applicable: frozen, rebuilt, faults
    trk_group: PASS
    harebell_trk: PASS
    own checks and chains: pass

============================== ============= ============
step                           trk_group     harebell_trk
============================== ============= ============
synthesis to views             1 min 27 s    1 min 23 s
sign-off, release bars         20 min 20 s   18 min 58 s
============================== ============= ============

The times come from the dates of the files each step wrote. The own checks
and the chain trace took 2 min 23 s after the second sign-off. Both sign-off
runs timed the three modes ``func``, ``shift`` and ``capture`` at the slow,
typical and fast corners. The lock compared the 46 locked files (``lock`` 3
of 3 items at each level), and the record check 17 of 17 and 18 of 18
figures against runs 38 and 40, renewed there with ``--record``. The repair
stage's figures, the cell counts, the global route's overflow (8 and 155
tracks) and sign-off's slacks, cell areas and power equal those recorded for
runs 38 and 40; the routed DEFs have MD5
``55a6fd20531b0abbc0b89bafe7b95e6a`` (partition) and
``33c11624e676b498eb61c60a0a2010f2`` (top). The goals passed: the outlines
and 53.28 mW against the top's goal of 55.0 mW. The port register spread in
the table below is sign-off's, from the mean tclk arrival at the slow corner,
against its bound of 1.2 ns.

============================== ================== ==================
figure                         ``trk_group``      ``harebell_trk``
============================== ================== ==================
setup / hold slack, every mode +0.145 / +0.096 ns +0.210 / +0.114 ns
capture setup, slow corner     +23.343 ns         +16.528 ns
capture hold, slow / fast      +0.252 / +0.096 ns +0.257 / +0.114 ns
port register spread, slow     0.109 ns           0.833 (shift) /
                                                  0.839 ns (capture)
power at the workload          10.43 mW           53.28 mW (block)
IR drop                        0.038 %            0.092 %
mutants, all / control         96.7 / 90 %        93.3 / 80 %
coverage, lines / branches     98.3 / 97.8 %      98.7 / 98.4 %
placed cells, cell area        27,215, 462,465    12,188, 225,147
                               um2                um2
DRC markers, LVS               0, pass            0, pass
============================== ================== ==================

DRC ran the kit's main deck of 590 rules at both levels and not its extra
rules (a release of over 10,000 cells); runs 38 and 40 ran all 862 rules on
the same layouts with no marker. Density was not checked.

Capture mode at the repair stage (slack in ns; the partition repaired
nothing, the top's capture round resized one cell and routed two nets
again; the shift round before it added 72 hold cells and resized 10, the
functional round after it resized 3)::

    trk_group:    capture before slow corner setup 23.310 ns, hold 0.263 ns
    trk_group:    capture before fast corner setup 27.414 ns, hold 0.096 ns
    harebell_trk: capture before slow corner setup 16.526 ns, hold 0.249 ns
    harebell_trk: capture before fast corner setup 18.470 ns, hold 0.088 ns
    harebell_trk: capture before slow corner scan_en to the regional gates setup 20.308 ns, hold 3.312 ns
    harebell_trk: capture before fast corner scan_en to the regional gates setup 26.097 ns, hold 1.367 ns
    harebell_trk: capture after fast corner setup 18.470 ns, hold 0.121 ns
    harebell_trk: capture after slow corner scan_en to the regional gates setup 20.153 ns, hold 3.446 ns
    harebell_trk: capture after fast corner scan_en to the regional gates setup 26.040 ns, hold 1.418 ns

and the read-back of every mode at both corners passed at both levels (top:
functional setup +0.162 ns slow, hold +0.121 ns fast; test modes setup
+16.526 ns, hold +0.121 ns).

Among the own checks::

    PASS flat_timing func slow: setup WNS 0.098 ns, TNS 0.000 ns (u_cmd.error_next_q[31]$_DFFE_PP0P_/D), hold WNS 0.135 ns, ... (meas_data[37])
    PASS flat_timing func fast: ... hold WNS 0.091 ns, TNS 0.000 ns (u_cmd.chan_enable[16]$_DFFE_PP0P_/D)
    PASS flat_timing capture slow: setup WNS 16.528 ns, ... hold WNS 0.142 ns, TNS 0.000 ns (meas_data[37])
    PASS flat_timing capture fast: setup WNS 18.471 ns, ... hold WNS 0.080 ns, TNS 0.000 ns (u_cmd.chan_enable[16]$_DFFE_PP0P_/D)
    PASS flat_timing scan_en slow: at the regional gates' test enables setup 20.047 ns (u_clock_gate1.u_icg/SCE), hold 3.541 ns (u_clock_gate0.u_icg/SCE); at every scan and test enable setup 18.513 ns (u_group3/clockgate$_382/SCE), hold 0.547 ns (...)
    PASS flat_timing scan_en fast: at the regional gates' test enables setup 26.085 ns (u_clock_gate1.u_icg/SCE), hold 1.377 ns (u_clock_gate0.u_icg/SCE); at every scan and test enable setup 25.604 ns (u_group3/clockgate$_382/SCE), hold 0.101 ns (u_ring_reader.g_group_bus[0].data_q[13]$_DFFE_PP0P_/SCE)
    PASS capture trk_group: 3600 flops compared, 64 masked, 8 patterns, 0 mismatches, 0 unknown captures, 0 unknown expectations, ...
    PASS capture harebell_trk: 16340 flops compared, 352 masked, 8 patterns, 0 mismatches, 0 unknown captures, 0 unknown expectations, ...
    PASS cclk_insertion slow: 4.253 ns at u_group2/u_sets.g_state[16].shadow_q[1]$_DFFE_PN0P_/CLK, limit 5.1 ns
    PASS cclk_skew_block slow: 0.465 ns (...), limit 0.8 ns
    PASS trunk_spread slow: 11 ps from 1.291 to 1.302 ns, limit 150 ps
    PASS sclk_insertion slow: 1.587 ns at u_capture.ring_write_data[4]$_DFFE_PP0P_/CLK, limit 2.7 ns
    PASS gating_share: 96.8 % (16156 of 16692 flops behind a clock gate), limit 95 %
    PASS utilization: 51.9 % (...), limit 50.9 to 53.1 %

The flat shift mode read as capture mode (setup +16.528 / +18.471 ns, hold
+0.142 / +0.080 ns). The other own checks: cclk insertion 1.764 ns fast;
cclk skew in a partition 0.420 / 0.174 ns, across the block 0.465 / 0.272 ns;
trunk spread 7 ps fast; sclk insertion 0.710 ns fast, skew 0.266 / 0.119 ns;
regional gate enables setup +4.473 / +6.605 ns, hold +2.876 / +1.171 ns;
every partition flop behind its regional gate; the top's own gating share
73.7 %; 241 partition tree buffers; channels 37.80 um; scan shift through
both partition chains (1,832 flops) and the eight block chains (2,086 and
2,087 shifts); the four-state reset of the RTL and both routed netlists; and
the trace of the top's chains (slow / fast where two figures stand).

``make handoff`` then ran in the same clone (2 min 35 s, exit 0), and its
manifest names commit 173cf30 for each of its 33 files, among them each
level's capture SDC and the clock latencies in the three modes. The SDC read
back on the layouts gave the repair stage's figures with either file (top
capture setup +16.526 / hold +0.249 ns, partition +23.310 / +0.263 ns, slow
corner), the clock latency of tclk in capture mode at the top runs from
3.203 to 4.557 ns over 16,711 leaves at the slow corner, and each slow
Liberty view agreed with flat timing within 7 ps on the ports checked with
the derates. CI (``.ci/run`` with an empty HOME and
``make ci``) passed on another clean clone of 173cf30 in 15 min 44 s, its
first 2 min 35 s beside the hand-off.

Release 2.0
-----------

Release 2.0 is commit 6dace8e. Main was cloned into a fresh folder beside
the folder of the locked files, whose ``build/`` linked to an empty folder,
and ``make signoff`` ran once as one command on 2026-12-21, from 06:04:05 to
07:07:09 UTC (1 h 3 min 4 s), with the flow's pinned thread counts and six
jobs for each sign-off run. It built both levels from RTL, ran ``signoff run
--release`` on each in its own folder, every own check and the trace of the
top's chains, and ended with exit 0::

    SIGNOFF PASS trk_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS harebell_trk: 31 passed; not applicable: frozen, rebuilt, faults
    trk_group: PASS
    harebell_trk: PASS
    own checks and chains: pass

The lock compared the 46 locked files, and the record check 17 of 17 and 18
of 18 figures against runs 31 and 35, whose DEFs the release run's equal
byte for byte. Among the own checks::

    PASS cclk_insertion slow: 4.298 ns at u_group2/u_sets.g_state[16].shadow_q[1]$_DFFE_PN0P_/CLK, limit 5.1 ns
    PASS cclk_skew_block slow: 0.481 ns (...), limit 0.8 ns
    PASS trunk_spread slow: 48 ps from 1.303 to 1.351 ns, limit 150 ps
    PASS sclk_insertion slow: 1.440 ns at u_capture.u_read_block_sync.stage1[1]$_DFF_PP0_/CLK, limit 2.7 ns
    PASS gating_share: 96.8 % (16156 of 16692 flops behind a clock gate), limit 95 %
    PASS utilization: 51.9 % (462465 um2 of cells over 1083387 um2 of core less 192533 um2 of macros, 0 cells unplaced), limit 50.9 to 53.1 %
    PASS scan_coverage harebell_trk: 16692 of 16692 scan flops on 8 chains
    PASS flat_timing func slow: setup WNS 0.042 ns, TNS 0.000 ns (u_cmd.error_next_q[31]$_DFFE_PP0P_/D), hold WNS 0.097 ns, ...

``make handoff`` then ran in the same clone (2 min 7 s, exit 0), and its
manifest names commit 6dace8e for each of its 32 files. CI (``.ci/run`` with
an empty HOME) passed on another clean clone of 6dace8e in 17 min 15 s.
This section was written at release 2.1 from the run's kept logs; release
2.0's own landing pointed here without it.

Release 1.2
-----------

Release 1.2 is commit f33d6f6. Main was cloned at commit 0db1d89 into a fresh
folder beside the folder of the locked files, whose ``build/`` linked to an
empty folder, and ``make signoff`` ran once as one command on 2026-12-21,
from 02:04:50 to 03:16:23 UTC (1 h 11 min 33 s), with the flow's pinned
thread counts and six jobs for each sign-off run. The clone was brought to
f33d6f6, which changes ``runs/signoff.csv`` alone (the top's recorded block
power), before the top's sign-off began. It rebuilt
release 1.1 from the frozen files, applied the ECO at both levels, ran
``signoff run --release`` on both ECO configurations, each in its own folder,
and every own check on the ECO's layouts::

    SIGNOFF PASS trk_group_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS harebell_trk_eco: 32 passed; not applicable: rebuilt, faults
    trk_group_eco: PASS
    harebell_trk_eco: PASS
    eco: check-skew fails, listed in signoff/pending
    eco: check-utilization fails, listed in signoff/pending
    eco: check-flat-timing fails, listed in signoff/pending
    sign-off: 0, own checks: 0 (0 passes)

Both of release 1.1's routed DEFs, rebuilt in the clone, are byte for byte
those of the release 1.1 run, and both ECO DEFs are those of development runs
26 and 27.

The lock compared the 37 locked files. The record check compared 17 of 17
figures at each level, within 2 % of runs 26 and 27 and of the block power
recorded beside them. Every other own check passed: cclk insertion (4.59 ns
slow), trunk spread (23 / 11 ps), sclk, regional enables, gating shares
(96.8 % and 73.7 %), the partition's clock cells (250), channels, scan shift
through both partition chains (1,799 and 1,865 flops) and the eight block
chains, the four-state reset of the patched RTL and both routed netlists, and
the trace of the top's chains.

============================== ================== ==================
figure                         ``trk_group_eco``  ``harebell_trk_eco``
============================== ================== ==================
setup / hold slack             +0.171 / +0.056 ns +0.314 / +0.042 ns
cells added / removed          2,690 / 1,148      1 / 0
cells of the start moved       0                  0
nets routed again              5,545              2
placed cells, cell area        28,031, 469,627    12,468, 227,391
                               um2                um2
power at the workload          10.68 mW           54.30 mW (block)
IR drop                        0.040 %            0.081 %
mutants, all / control         96.7 / 90 %        93.3 / 80 %
coverage, lines / branches     98.3 / 97.8 %      98.7 / 98.4 %
DRC markers, LVS               0, pass            0, pass
============================== ================== ==================

``make handoff`` then ran in the same clone (exit 0): GDS, LEF, netlists,
Liberty and SPEF at three corners, SDC of both modes, clock latencies and the
trunk plan of the ECO's layouts, in ``build/handoff/``, with a manifest that
names commit f33d6f6. The partition's slow Liberty view agreed with its flat
timing within 3 ps on the ports checked. CI (``.ci/run`` with an empty HOME, ``make ci`` with its new
step for the patched copy) passed on another clean clone of f33d6f6 in 21 min
47 s, beside the release run. The later commits change documents and run
records only.

Release 1.1
-----------

Release 1.1 is commit 30fc5c5. Main was cloned at that commit into a fresh
folder whose ``build/`` linked to an empty folder, and
``make signoff`` ran once as one command on 2026-12-20, from 20:27:26 to
21:15:18 UTC (47 min 52 s), with the flow's pinned thread counts and six jobs
for each sign-off run. It rebuilt both levels from synthesis through the ECO
stage to GDS and views, ran ``signoff run --release`` on each level in its
own folder, the own checks and the scan chain trace of the routed top, and
ended with exit 0::

    SIGNOFF PASS trk_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS harebell_trk: 30 passed; not applicable: lock, frozen, rebuilt, faults
    trk_group: PASS
    harebell_trk: PASS

The clone stood outside the folder that holds the locked files, so the lock
check of both runs had nothing to compare. ``signoff lock`` in the repository
at the same commit passed (11 locked files, tb/ and tests/cases/ among them),
as did the lock check of the development runs 20 and 22. Both runs compared
their figures with ``runs/signoff.csv`` (``PASS record 17 of 17`` and
``18 of 18``), which runs 20 and 22 had renewed, and the goals: the
outlines and 52.99 mW against the top's goal of 55.0 mW.

============================== ============= ============
step                           trk_group     harebell_trk
============================== ============= ============
synthesis to views             1 min 46 s    1 min 39 s
sign-off, release bars         21 min 41 s   21 min 32 s
============================== ============= ============

The own checks and the chain trace took 1 min 14 s after the second sign-off
run. Both routed DEFs are byte for byte those of runs 20 and 22.

============================== =========== ============
figure                         trk_group   harebell_trk
============================== =========== ============
setup slack (ns)               +0.124      +0.314
hold slack (ns)                +0.088      +0.042
power at the workload (mW)     10.36       52.99
static IR drop                 0.039 %     0.081 %
cell area (um2)                451,468     227,384
placed cells                   26,489      12,467
mutants, all / control         100 / 90 %  90 / 75 %
============================== =========== ============

Own checks on the release layouts::

    PASS cclk_insertion slow: 4.192 ns at u_group1/u_derive.partial[0]$_DFFE_PN0P_/CLK, limit 5.1 ns
    PASS cclk_skew_block slow: 0.553 ns (u_ring.u_macro/A_CLK u_group1/u_derive.partial[0]$_DFFE_PN0P_/CLK), limit 0.8 ns
    PASS trunk_spread slow: 20 ps from 1.287 to 1.307 ns, limit 150 ps
    PASS sclk_insertion slow: 1.379 ns at u_capture.ring_write_data[23]$_DFFE_PP0P_/CLK, limit 2.7 ns
    PASS gating_share: 96.7 % (15896 of 16432 flops behind a clock gate), limit 95 %
    PASS top_gating_share: 73.7 % (1500 of the top's 2036 flops behind a clock gate), limit 60 %
    PASS utilization: 51.9 % (451468 um2 of cells over 1062322 um2 of core less 192533 um2 of macros, 0 cells unplaced), limit 50.9 to 53.1 %
    PASS partition_clock_cells: 250 clock tree buffers and inverters (250 and 0), 704 clock gates apart, limit 1000
    PASS scan_coverage harebell_trk: 16432 of 16432 scan flops on 8 chains
    PASS flat_timing func slow: setup WNS 0.064 ns, TNS 0.000 ns (u_group0/u_ca_gen.carry_q[3]$_DFFE_PN0P_/D), hold WNS 0.033 ns

``make handoff`` then collected the hand-off views from the same databases in
1 min 47 s, and its manifest names commit 30fc5c5 for every file. The trunk
plan gives 1.287 to 1.307 ns at the slow corner and 0.498 to 0.505 ns at the
fast one, and the slow Liberty view of each level agrees with flat timing
within 5 ps on the ports checked.

``make check-ports-release`` in the same clone found the ports and the
partition boundary of every testbench run equal to release 1.0's, 33 of 33
runs over 595,611 cclk cycles a copy (2 min 36 s), and
``make check-bad-ports-release`` failed on its broken copy as it must.
CI (``.ci/run`` with an empty HOME and the kit paths unset) passed on another
clean clone of commit 30fc5c5 in 15 min 3 s.

Release 1.0
-----------

Release 1.0 is commit 6b6b019. Main was cloned into a fresh folder whose
``build/`` linked to an empty folder, and ``make signoff`` ran once as one
command on 2026-12-20, from 13:06:50 to 14:00:27 UTC (53 min 36 s), with the
flow's pinned thread counts and six jobs for each sign-off run. It rebuilt
both levels from synthesis through the ECO stage to GDS and views, ran
``signoff run --release`` on each level in its own folder, the own checks and
the scan chain trace of the routed top, and ended with exit 0::

    SIGNOFF PASS trk_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS harebell_trk: 31 passed; not applicable: frozen, rebuilt, faults
    trk_group: PASS
    harebell_trk: PASS

Both runs compared their figures with ``runs/signoff.csv``
(``PASS record 17 of 17`` and ``18 of 18``) and the outlines with the
specification's die-area limits (``PASS goals``). ``make handoff`` then
collected the hand-off views from the same databases, and its manifest
names commit 6b6b019 unmodified for every file.

============================== ============= ============
step                           trk_group     harebell_trk
============================== ============= ============
synthesis to views             1 min 33 s    1 min 25 s
sign-off, release bars         24 min 25 s   24 min 55 s
============================== ============= ============

The own checks and the chain trace took 1 min 19 s after the second
sign-off run.

Figures against the earlier record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's routed DEF is the same file, byte for byte, as that of the
development sign-off after the ECO stage (run 16), and the top's as that of
run 17, so each figure of the release run equals those runs'. Against the
README's figures of the previous landing, which came from runs 13 and 14,
these moved:

================================ =========== ==========
figure                           runs 13/14  runs 18/19
================================ =========== ==========
top setup slack (ns)             +0.256      +0.219
top hold slack (ns)              +0.051      +0.049
top cell area (um2)              220,658     219,573
top static IR drop               0.109 %     0.118 %
top wire length (um)             1,070,220   1,071,650
partition mutants, all / control 93.3 / 80 % 100 / 90 %
partition bench items            13          14
================================ =========== ==========

Every move is within the 2 % that the record check allows, and each comes
from a change made on purpose: the top no longer carries 24 fixed delay
cells at its synchronizers, and the ECO stage adds 15 sized to the shift
mode's misses instead (record "Hold in shift mode", run 8), and the bench
has the run ``write_phases`` (record "Surviving mutants of the partition").
The partition's layout figures did not move.

Own checks
~~~~~~~~~~

Every own check passed on the release layouts::

    PASS cclk_insertion slow: 3.529 ns at u_group0/u_sets.g_acc[7].run_q[8]$_DFFE_PN0P_/CLK, limit 5.1 ns
    PASS cclk_skew_block slow: 0.437 ns (u_ring.u_macro/A_CLK u_group0/u_sets.g_acc[7].run_q[8]$_DFFE_PN0P_/CLK), limit 0.8 ns
    PASS trunk_spread slow: 42 ps from 1.279 to 1.321 ns, limit 150 ps
    PASS sclk_insertion slow: 1.280 ns at u_capture.ring_write_addr[8]$_DFFE_PP0P_/CLK, limit 2.7 ns
    PASS gating_share: 87.6 % (14396 of 16429 flops behind a clock gate, 0 of the top's 2033), limit 85 %
    PASS utilization: 51.9 % (467426 um2 of cells over 1093185 um2 of core less 192533 um2 of macros, 0 cells unplaced), limit 50.9 to 53.1 %
    PASS scan_coverage harebell_trk: 16429 of 16429 scan flops on 8 chains
    PASS reset_x top trk_group: grp_idle, cfg_ready, res_valid and scan_out of u_group0 to u_group3 known in and after reset
    PASS flat_timing func slow: setup WNS 0.302 ns, TNS 0.000 ns (u_gate_enable0.u_flop/D), hold WNS 0.141 ns, TNS 0.000 ns

The four-state reset check was also seen to fail on its three bad inputs
(``make check-bad-reset-x``, before the release run), one a level.

Placed cells
~~~~~~~~~~~~

The final reports count every cell but fill: 28,315 in each partition
(2,179 clock tree buffers, about 3,950 repair buffers and 98 antenna diodes
among them) and 12,366 of the top's own, 125,626 in the block.

CI
~~

``.ci/run`` on a clean clone of commit 427c993, with an empty HOME and the
kit's paths unset, ended with ``ci: every check passed`` in 15 min 1 s.
