Clock trunk of the top
======================

The cclk trunk of ``harebell_trk`` is built by the clock tree stage's script,
not by the tree builder. It starts at the root mux ``u_cclk_mux.u_mux`` beside
the ``cclk`` pin and runs north on a spine 20 um east of the four regional
gates to the point midway between the gates of ``u_group1`` and ``u_group2``.
There it splits towards the points midway between ``u_group0`` and
``u_group1`` and between ``u_group2`` and ``u_group3``, and splits again to
the gates. Every buffer is an ``sg13g2_buf_8``, at most 290 um from the next,
and the branches of one level have the same buffers at the same spacing, so
the four arrivals match at every corner. The trunk has 13 buffers, it is
fixed and kept from repair, and its nets route on Metal5 and TopMetal1.

The top's own leaves, the ring's read port and the dump buffer hang on a tap
at the spine's middle, and the tree builder builds their tree and the sclk
tree alone (``-clk_nets``). The tap then waits for the partitions: buffers
(``sg13g2_buf_2``) go between the spine and the tap until the mean arrival at
the top's leaves is within half a buffer of the mean arrival at the
partitions' leaves. That arrival is the one at each partition's clock pin plus
the shortest and longest clock tree path of its timing view, at the largest
slew that the timer gives the pin.

Figures
-------

The layout read the routed views of ``trk_group`` from its latest detailed
route, 2,211.36 x 540.54 um, whose tree is 1.1 to 1.4 ns long at the slow
corner by its view. Arrivals are the late ones with the 5 % derates, in ns,
from the flow's reports (the ``trunk:``, ``cclk:``, ``sclk:`` and ``gate:``
lines of the stage logs). The extracted ones have the capacitance scaled by
1.12 and 0.88 for the slow and fast corners.

=========================== ======================= ======================= =======================
figure                      tree (placement)        global route            extracted
=========================== ======================= ======================= =======================
gates, slow                 1.436 1.437 1.433 1.433 1.210 1.218 1.207 1.208 1.380 1.390 1.377 1.366
spread at the gates, slow   0.003                   0.011                   0.024
gates, fast                 0.690 0.690 0.688 0.688 0.510 0.516 0.509 0.509 0.531 0.536 0.531 0.527
spread at the gates, fast   0.002                   0.007                   0.009
cclk insertion, slow        3.280                   3.124                   3.281
cclk skew, block, slow      0.282                   0.392                   0.345
cclk skew, block, fast      0.142                   0.178                   0.134
sclk insertion, slow        1.726                   1.254                   1.397
sclk skew, slow             0.219                   0.220                   0.222
=========================== ======================= ======================= =======================

The limits are 0.15 ns of spread at the gates at both corners, 5.1 ns of
cclk insertion, 0.8 ns of cclk skew across the block, and 2.7 ns and 0.5 ns
for sclk. Each regional gate's enable, extracted, has 5.63 to 5.71 ns of
setup slack at the slow corner and 0.74 to 0.77 ns of hold slack at the fast
corner.

The tap waits behind 11 buffers with these views. The partition's two
earlier routed layouts, with longer trees, took 16 and 19 buffers, with the
same trunk and spreads at the gates of 0.013 to 0.048 ns at the slow corner,
extracted. The trunk itself does not depend on the partition.

Notes
-----

The spread at the gates comes from the detailed wires alone. In the three
layouts the router made one half of the trunk 10 to 45 ps longer than the
other at the slow corner, within the limit by a factor of three or more.
Routing the trunk with a non-default rule, or as fixed wires of its own,
would hold it closer.

The skew across the block counts the partitions' leaves through their views'
shortest and longest tree paths. The project's flat check of the same layout,
with the partitions' netlists and parasitics linked in and without derates,
gave 0.319 and 0.128 ns, and 23 and 8 ps of spread at the gates.
