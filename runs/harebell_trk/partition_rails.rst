Rails at the partitions' edges
==============================

The first detailed route of ``harebell_trk`` ended with 577 violations left
after seven rounds, and the router's check stopped the stage. All but one
were shorts on Metal1 along the east edges of the four partitions, one at
every rail of the top's rows there::

    violation type: Short
        srcs: net:VSS inst:u_group0
        bbox = (2220.4790, 11.3400) - (2220.4810, 11.5600) on Layer Metal1

================================ ======
violation                        count
================================ ======
Short, VDD or VSS rail, Metal1   576
Metal spacing, Metal1            1
================================ ======

Cause and fix
-------------

The floorplan cut the top's rows around each partition with no halo in x, so
the rows, and the Metal1 rails that the grid lays along them, ended exactly at
the partition's edge. The partition's abstract closes Metal1 over its whole
outline, and the router counts a rail that touches that obstruction as a
short. The rows beside a partition now stop 1.92 um (four sites) short of it
(``partition_row_halo_x``), and the cells that are fixed beside a partition's
pins are placed from that point.

=================================== ========== ==========
figure                              before     after
=================================== ========== ==========
router violations after the route   577        0
regional gate from its clock pin    4.4 um     6.4 um
setup slack, extracted (ns)         not run    +0.436
hold slack, extracted (ns)          not run    +0.038
=================================== ========== ==========

The slacks after the fix are the flow's, at nominal RC, before the scan and
shift-mode changes of later runs.
