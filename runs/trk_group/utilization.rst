Partition at 52 % utilization
=============================

The first routed partitions filled 48.5 % of the core less the SRAMs, against
the specification's 52 %. The outline had been sized from the synthesized
area with scan flops (425,426 um2) and 17.5 % of layout growth, as the plan
estimated, but the tree, repair and port buffers added only about 10 %. The
own utilization check (``make check-utilization``) failed on run 8 with
48.5 % against its band of 50.9 to 53.1 %.

The flow's layout growth was set to 0.10 at commit 9aead06 (settings of the
floorplan stage), which shrinks the core from 2,201.76 x 525.42 um to
2,142.24 x 510.30 um at the same 4.2:1. The layout was first judged in a
scratch copy at global route, where the tightest area reached 82 % of what
detailed routing can fill and none was over, and then built in full.

The whole sign-off of that layout, ``signoff run signoff/trk_group.toml
--out build/signoff/trk_group -j 6 --record`` on the RTL of commit 7d0b88a,
passed every check::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    SIGNOFF PASS trk_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

======================================= ============ ============
figure                                  run 8        run 13
======================================= ============ ============
core (um)                               2,201.76 x   2,142.24 x
                                        525.42       510.30
utilization, own measure                48.6 %       51.9 %
setup slack, worst mode and corner (ns) +0.309       +0.794
hold slack, worst mode and corner (ns)  +0.080       +0.079
clock skew, sign-off (ns)               0.183        0.185
router violations, DRC markers          0, 0         0, 0
power, typical, workload (mW)           11.2         11.7
static IR drop                          0.031 %      0.057 % (0.68 mV)
======================================= ============ ============

The feed points for the IR drop had been written for the wider outline, and
the first run on the new one stopped with "power.sources ... lies on no wire
of VDD". The points beyond the new core's edges were dropped, which leaves
196 on VDD and 168 on VSS, where the top's straps cross the partition's
TopMetal1 pins. Sign-off's utilisation figure (60.4 %) counts the SRAMs and
taps with the cells, so the plan's own measure is the one held to 52 %.
