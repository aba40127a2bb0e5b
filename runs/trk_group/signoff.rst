Whole sign-off of the routed partition
======================================

This run judged the routed ``trk_group`` with port buffers, a buffer behind
``scan_en`` and repair at the slow and fast corners, from
``make DESIGN=trk_group layout`` and
``signoff run signoff/trk_group.toml --out build/signoff/trk_group_full2 -j 4 --record``.
It took 26 minutes. Every check of the layout passed, and the verdict is FAIL
on the gate-level simulation alone:

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      0 of 20 items passed
            fail synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL,
            after: 4000 MISMATCH cmd_ready high in reset
    SIGNOFF FAIL trk_group (not signed off): 27 passed; failed: gatesim

Figures
-------

================================================ ====================
figure                                           value
================================================ ====================
core                                             2,200.80 x 525.42 um
die                                              2,210.40 x 540.54 um
placed cells, fill aside                         28,251
cell area, fill aside (um2)                      467,718
utilization of the core less the SRAMs           48.5 %
setup slack, func, slow corner (ns)              +0.519
hold slack, func and shift, fast corner (ns)     +0.050
hold slack, func, slow corner (ns)               +0.212
mean clock arrival at the registers, slow (ns)   1.865
mean clock arrival at the registers, fast (ns)   0.790
clock skew, sign-off (ns)                        0.158
register clock slew, typical (ps)                53
port skew (ns)                                   0.088
global route overflow                            none
router violations, DRC markers                   0, 0
wire length (um)                                 1,693,221
power, typical corner, workload (mW)             14.3
static IR drop                                   0.53 mV (0.044 %)
================================================ ====================

The worst setup path starts at ``grp_enable_mask[6]``, whose budget is
3.0 ns, and fans out over the partition to a shadow register of the channel
sets:

::

    4.9652 v grp_enable_mask[6] (in)
    5.1406 v input3664/X (sg13g2_buf_1)
    ...
    8.9771 ^ u_sets.g_acc[1].shadow_q[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    9.4962   data required time
    0.5191   slack (MET)

The drop is small because the supply is fed at 203 points on each rail, where
the top's TopMetal2 straps cross the partition's TopMetal1 pins every 75.6 um,
and the partition draws 14.3 mW.

Open items
----------

The gate-level simulation fails from three of its four starting states on the
synthesized netlist and the routed one alike, because ``cmd_ready`` or
``meas_valid`` of the top's RTL is high 4 ns into reset. From the first seed
both netlists pass all ten tests. The fault is in the top's RTL or the
testbench's reset check, not in the partition's layout, and stands in
``signoff/pending``.

Not checked here: the density rules (the decks' density run is off), the
inside of the kit's SRAM (a black box in DRC and LVS), and 162 of 11,452
compare points of the RTL check, which rest on random cycles.
