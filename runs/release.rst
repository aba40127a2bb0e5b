Release run
===========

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
----------------------------------

The partition's routed DEF is the same file, byte for byte, as that of the
development sign-off after the ECO stage (run 16), and the top's as that of
run 17, so each figure of the release run equals those runs'. Against the
README's figures of the previous landing, which came from runs 13 and 14,
these moved:

================================= ========== ===========
figure                            runs 13/14 runs 18/19
================================= ========== ===========
top setup slack (ns)              +0.256     +0.219
top hold slack (ns)               +0.051     +0.049
top cell area (um2)               220,658    219,573
top static IR drop                0.109 %    0.118 %
top wire length (um)              1,070,220  1,071,650
partition mutants, all / control  93.3 / 80 % 100 / 90 %
partition bench items             13         14
================================= ========== ===========

Every move is within the 2 % that the record check allows, and each comes
from a change made on purpose: the top no longer carries 24 fixed delay
cells at its synchronizers, and the ECO stage adds 15 sized to the shift
mode's misses instead (record "Hold in shift mode", run 8), and the bench
has the run ``write_phases`` (record "Surviving mutants of the partition").
The partition's layout figures did not move.

Own checks
----------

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
------------

The final reports count every cell but fill: 28,315 in each partition
(2,179 clock tree buffers, about 3,950 repair buffers and 98 antenna diodes
among them) and 12,366 of the top's own, 125,626 in the block.

CI
--

``.ci/run`` on a clean clone of commit 427c993, with an empty HOME and the
kit's paths unset, ended with ``ci: every check passed`` in 15 min 1 s.
