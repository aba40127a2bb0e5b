Hold at the fast corner
=======================

The first layout of ``trk_group`` past placement timed every stage at the
slow corner alone (1.08 V, 125 C). The clock tree, the repair on the global
routes and the detailed route all closed there, with 0.1 ns of hold margin
asked of the repair, and the router left no violation. The timing views,
written one corner to a session from the extracted wires, then showed a hold
miss at the fast corner (1.32 V, -40 C).

======================= ============ ============ ============
view                    setup (ns)   hold (ns)    RC
======================= ============ ============ ============
slow                    +0.186       +0.032       max (x1.12)
typ                     +2.219       +0.015       nominal
fast                    +3.334       -0.007       min (x0.88)
======================= ============ ============ ============

Cause and fix
-------------

The repair sees only the corners that the session loads, so hold at the fast
corner was never repaired. Every layout stage now loads the slow and the fast
Liberty views of the cells and SRAMs as two corners (``flow_corners`` in the
partition's settings), and each repair works on both. The tree builder then
plans its skew for both corners, and the buffer spacing of the trunk was
raised from the clamped 151 um to 160 um in the same run.

====================================== ============== ==============
figure                                 slow only      slow and fast
====================================== ============== ==============
worst setup slack, extracted (ns)      +0.415         +0.603
worst hold slack, fast view (ns)       -0.007         +0.064
worst hold slack, slow view (ns)       +0.032         +0.187
hold buffers (tree and global route)   398            308
tree insertion, slow (ns)              1.66 to 1.89   1.24 to 1.45
====================================== ============== ==============

The insertion figures are the tree builder's own, without derates. The views'
slacks use the capacitance of each corner's RC and no driving cell on the
ports, so they differ from the flow's report, which uses nominal RC.
