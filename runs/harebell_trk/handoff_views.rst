Hand-off views
==============

``make handoff`` collects the views of both levels in ``build/handoff/``
from their routed databases after the repair on the extracted wires
(``10_eco.odb``), as Harebell-TRK integration notes, Hand-off views lists
them. The netlists, the constraints of both modes and the clock latencies are
written by the handoff's own sessions (``flow/handoff/``), one corner a
session. The GDS, abstracts, Liberty views and parasitics are the flow's,
copied only when they are newer than the database, and the top's only when
the partition's views that it was laid out with are those in
``build/trk_group``.

The release views were made by ``make handoff`` in the clean checkout of
release 1.0 (commit 6b6b019), right after its ``make signoff`` (runs 18 and
19, record "Release run"), so its layout steps had nothing to redo and every
file comes from the databases that the two release sign-off runs judged. The
manifest names commit 6b6b019 for each of its 31 files::

    PASS trunk_spread slow: 42 ps from 1.279 to 1.321 ns, limit 150 ps
    PASS trunk_spread fast: 15 ps from 0.498 to 0.513 ns, limit 150 ps
    netlists: 28219 cells, 41251 physical-only left out (sg13g2_antennanp 98, sg13g2_fill_1 6997, ...)
    netlists: 11805 cells, 49213 physical-only left out (sg13g2_antennanp 567, sg13g2_fill_1 3168, ...)

A first collection, on the development build of commit 19fd009 with the
hand-off's scripts not yet committed, ran ``make handoff-views`` (the same
target without the layout steps) in 1 min 49 s, because at that point the
partition's ECO stage would have been redone. Its Liberty check of the
partition gave the same table as the release's.

Liberty views against flat timing
---------------------------------

Each level's slow view was timed inside a wrapper of one instance and
compared with the level's routed netlist and its slow parasitics: the
partition alone, and the top flat with the partition's netlist and
parasitics under each of its four copies, as the own checks link them. Both
sides had the same constraints: cclk ideal at its pin, no uncertainty, the
functional case analysis, 20 fF on every output, and an input transition of
0.1 ns and then 0.4 ns on every input. Setup and hold are the latest and the
earliest arrival at the pin against the cclk edge at the clock pin, the clock
to output figures are arrivals at the pin, and a bus gives its worst bit.
With the 5 % derates of the constraints on both sides, at 0.1 ns:

============ =========== ========================= ============ ========= ==========
level        port        arc                       Liberty (ns) flat (ns) difference
============ =========== ========================= ============ ========= ==========
trk_group    cfg_valid   setup                     0.265        0.265     0.000
trk_group    cfg_valid   hold                      0.809        0.809     0.000
trk_group    cfg_data    setup                     -0.579       -0.579    0.000
trk_group    cfg_data    hold                      1.222        1.222     0.000
trk_group    sbus_data   setup                     -0.384       -0.384    0.000
trk_group    sbus_data   hold                      1.233        1.233     0.000
trk_group    res_ready   setup                     0.792        0.792     0.000
trk_group    res_ready   hold                      0.419        0.419     0.000
trk_group    cfg_ready   clock to output, latest   2.444        2.444     0.000
trk_group    cfg_ready   clock to output, earliest 2.195        2.195     0.000
trk_group    res_valid   clock to output, latest   5.092        5.091     0.000
trk_group    res_valid   clock to output, earliest 3.629        3.631     -0.003
trk_group    res_data    clock to output, latest   5.177        5.175     +0.002
trk_group    res_data    clock to output, earliest 2.815        2.818     -0.002
trk_group    grp_idle    clock to output, latest   2.754        2.754     0.000
trk_group    grp_idle    clock to output, earliest 2.446        2.446     0.000
harebell_trk cmd_valid   setup                     0.324        0.324     0.000
harebell_trk cmd_valid   hold                      2.680        2.680     0.000
harebell_trk cmd_data    setup                     0.343        0.341     +0.001
harebell_trk cmd_data    hold                      2.788        2.788     0.000
harebell_trk meas_ready  setup                     0.140        0.140     0.000
harebell_trk meas_ready  hold                      2.705        2.705     0.000
harebell_trk cmd_ready   clock to output, latest   6.237        6.237     +0.001
harebell_trk cmd_ready   clock to output, earliest 4.682        4.684     -0.002
harebell_trk meas_valid  clock to output, latest   4.637        4.637     0.000
harebell_trk meas_valid  clock to output, earliest 4.123        4.128     -0.005
harebell_trk meas_data   clock to output, latest   4.533        4.533     0.000
harebell_trk meas_data   clock to output, earliest 3.758        3.763     -0.005
============ =========== ========================= ============ ========= ==========

The difference is the Liberty figure less the flat one, in ns, and 0.000
stands for less than half a picosecond.

At 0.4 ns the largest difference is 5 ps (``res_data``, latest), so the
views follow the input transition as the netlists do. The figures are in
``build/handoff/<level>/liberty_check.rst``.

Without derates on either side the output arcs still agree within 6 ps, but
the views' setup and hold exceed the flat figures by 0.10 to 0.19 ns at the
partition and 0.19 to 0.33 ns at the top. The views' check arcs hold the
5 % derates of the session that wrote them, and their delay arcs do not. A
chip that derates cell and net delays by 5 % therefore times these ports as
the block's flat timing does. A derate on checks would count the block's
twice, and a chip that times without derates still gets them in the inputs'
setup and hold.

Clock tree arcs
---------------

The top's views of the first collection were written in a session that read no timing
view of the partition, so their clock tree arcs spanned the top's own
registers and lockup latches. At the slow corner and zero transition they
gave 1.68 to 3.33 ns for cclk, against 3.09 to 3.53 ns to all leaves, the
partitions' among them, in ``clock_latency.rst``. The lower end is a lockup
latch of the scan chains and the upper end one of the top's flops. The
partition's view covers its own leaves (1.37 to 1.72 ns against 1.42 to
1.78 ns with the transition of its ``sg13g2_buf_4`` driver). The flow's
views stage now reads the partitions' views of the same corner (commit
d8a03e3), and the top's slow view rewritten on the same database gives 1.79
to 3.50 ns. The chip's clock tree should still take the block's insertion
from ``clock_latency.rst``, which names the leaves.

Constraints
-----------

The constraints of each level and mode were read back in a session of their
own on the routed database at the slow corner and gave the same worst setup
and hold slack as the constraints they were written from::

    constraints: harebell_trk func mode, setup 0.298 ns and hold 0.185 ns with either file
    constraints: harebell_trk shift mode, setup 6.381 ns and hold 0.185 ns with either file
    constraints: trk_group func mode, setup 0.717 ns and hold 0.141 ns with either file
    constraints: trk_group shift mode, setup 22.125 ns and hold 0.141 ns with either file

These are the layout tool's figures at the slow corner with the driving
cells, not the sign-off's.

The helper that the constraints source picks the leaf nearest the mean clock
arrival over the corners that the session has loaded, so the one-corner
session named another reference leaf at the top than a session with the
flow's two corners does. The two leaves' arrivals differ by 0.1 ps at the
slow corner and 1 ps at the fast one.

Broken inputs
-------------

Each step was seen to stop on a broken input, on copies in
``build/handoff_work``: a missing typical view of the partition, a top laid
out with another fast view of the partition, a truncated SPEF (the session
stops at its end with a syntax error), a logic netlist with a fill cell or
without one logic cell, constraints that source a file or have lost the cclk
setup uncertainty (setup 0.967 ns read back against 0.717 ns), clock figures
without the fast corner, and arc figures without one port.

Not checked
-----------

- The typical and fast Liberty views, and the ports of the slow views other
  than those in the tables, among them ``rst_n``, ``smp_data`` and
  ``smp_valid`` on sclk, the scan ports and ``cfg_addr``, ``cfg_gen`` and
  ``grp_enable_mask``. The top's views were written with the warning that
  path exceptions with ``-through`` or ``-to`` are left out, so the arcs of
  the crossings and of ``rst_n`` may be tighter than the block's timing.
- Shift mode, which has no Liberty view.
- The GDS and abstracts, which are the flow's files unchanged, and the
  parasitics against any other extraction.
- The written constraints with another timer than the layout tool's.
