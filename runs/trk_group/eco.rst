ECO stage on the routed database
================================

``make DESIGN=... eco`` runs after ``route`` at both levels
(``flow/common/eco.tcl``, commit dbef080). It reads the routed database with
one nominal extraction, scaled to each corner's capacitance as ``final``
does, and times one mode a session: shift mode on ``9_route.odb`` first,
which writes ``10_eco_shift.odb``, then functional mode on that, which
writes ``10_eco.odb``, its DEF and netlists. Each class is repaired only
where it misses: hold below 0.05 ns, setup below 0, then slew, capacitance
and fanout. The fill is taken out first, every cell that was placed before
the repair is locked through legalization, and only nets whose pins changed
or moved lose their wires before the incremental global route and the
detailed route. Antenna repair follows where the new wires need it, and the
fill goes back in. ``final``, ``gds``, ``views``, the own checks and the
sign-off configurations read ``10_eco``.

Closed layouts
--------------

On the partition that the development sign-off after this change judged, the
stage changed nothing in either mode::

    eco: shift before setup 22.124 ns, hold 0.075 ns, slew 0, capacitance 0, fanout 0
    eco: shift 0 cells added, 0 resized, 0 removed, 0 nets routed again
    eco: func before setup 0.717 ns, hold 0.075 ns, slew 0, capacitance 0, fanout 0
    eco: func 0 cells added, 0 resized, 0 removed, 0 nets routed again

On the top it repaired the shift-mode hold of the synchronizers, which the
flow no longer pads with fixed delay cells (record "Hold in shift mode",
run 8), and resized one cell in each mode for its electrical limits.

Trial with a 0.15 ns hold margin
--------------------------------

To see the stage do real work, it ran on a copy of the partition's routed
database with ``ECO_HOLD_MARGIN=0.15`` (a margin above the flow's own, kept
out of the release). Shift mode, which holds the partition's worst hold
ends, took all of it::

    eco: shift before setup 22.124 ns, hold 0.075 ns, slew 0, capacitance 0, fanout 0
    eco: shift hold repair added 153 cells, resized 133, removed 0
    eco: shift 153 cells added, 133 resized, 0 removed, 574 nets routed again
    eco: shift router violations 0
    eco: shift after setup 22.124 ns, hold 0.150 ns, slew 0, capacitance 0, fanout 0
    eco: func before setup 0.717 ns, hold 0.150 ns, slew 0, capacitance 0, fanout 0
    eco: func 0 cells added, 0 resized, 0 removed, 0 nets routed again

================================== ==================================
figure                             trial
================================== ==================================
cells added                        135 sg13g2_buf_1, 6 sg13g2_dlygate4sd1_1, 3 sg13g2_dlygate4sd2_1, 5 sg13g2_buf_4, 4 sg13g2_buf_2
cells resized                      133
largest move in legalization       0 um
nets routed again                  574
router, first pass / last pass     84 / 0 violations
antennas, global / detailed wires  3 / 0
repair and routing                 5 s
whole session, shift / func        13.5 s / 11.3 s
setup, functional, slow corner     +0.717 ns before and after
================================== ==================================

The trial's layout was not streamed or signed off.
