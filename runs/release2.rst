Release 2.0 from RTL
====================

Release 2.0 builds release 1.2's function from the merged RTL at both levels
with the project's flow. The four patches of release 1.2 were applied to the
tree unchanged (commit c2acab2), and ``signoff lock`` compared the 46 locked
files equal. These are the development runs that decided the outline, the
scan outputs and the top's hold margin. The release run is in the record
"Release run", section Release 2.0.

Outline and first placement
---------------------------

The floorplan stage derives the partition's width from the synthesis with
scan flops, at the frozen core height of 510.30 um, for 52 % utilization after
the layout growth of 0.063 that release 1.1 measured (Harebell-TRK plan,
Release 2.0, Outline)::

    floorplan: cells 435768 um2 with scan flops, macros 192533 um2, core 2123.04 x 510.30 um

========================== ===================== =====================
figure                     release 1.1           release 2.0 (run 30)
========================== ===================== =====================
cells at synthesis         22,895                23,621
registers                  3,599                 3,664
outline                    2,091.36 x 525.42 um  2,132.64 x 525.42 um
placed cells, cell area    26,489, 451,470 um2   27,215, 462,465 um2
utilization (own check)    51.9 %                51.9 %
tree buffers (own check)   250                   241
========================== ===================== =====================

The first placement of the merged RTL ended its global placement at an
overflow of 0.118 against the 0.10 aim, at 60.8 % density after
legalization, and the global
route of the partition closed with 8 tracks of overflow on 8 edges and no
edge short of tracks (tightest area 83 % of what detailed routing can fill).
The flow then ran through to the views without a change: setup +0.508 ns and
hold +0.108 ns at global route, no router violation, and the repair stage
found nothing to repair (setup +0.116 ns, hold +0.096 ns on its extraction).
The utilization came out at 51.9 %, in the band of 50.9 to 53.1 %, so the
growth of 0.063 still holds for the merged RTL, and no second outline was
tried.

The top's floorplan places the wider partitions and leaves 269.35 um for the
logic strip beside them (41.28 um less than at release 1.1), with channels of
37.80 um and the die unchanged::

    floorplan: partition 2132.64 x 525.42 um, die 2641.92 x 2237.76 um (1.18:1), channels 37.80 um, logic strip 269.35 um

Its global route closed with 99 tracks of overflow on 49 edges and none short
of tracks; the tightest area, 112 % of what detailed routing can fill, lies
in the strip beside partition 2 at (2131, 1109) um, and detailed routing
ended with no violation. In the final build (run 35) the figures are 88
tracks on 38 edges and 110 %.

Scan outputs after reset
------------------------

The own checks of the first build (runs 30 and 32) all passed but one::

    FAIL reset_x top harebell_trk: scan_out[3] unknown after reset

The top's stitch by location had ended chain 3 on
``u_dump.buffer_word_q[27]``, a flop with a reset that loads the dump
buffer's read data after reset, unknown until the SRAM is written. The RTL
ties the scan outputs low. Each scan output is now the AND of its chain's end
with ``test_mode`` (sg13g2_and2_2), so it stays low in functional mode
wherever a chain ends, and the chain trace passes through that gate when its
other input comes from ``test_mode``. With the change (run 33) the four-state
reset check passes on the RTL and both routed netlists, and the scan shift
simulation and the chain trace pass through all eight chains.
``check-chains-bad-case`` still fails on its planted fault (chain 3's first
top flop past its lockup latch).

Sign-off of the top (run 34, the build with the hold margin below) then
failed one item::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...

The flow's port buffering leaves out outputs that are constant in functional
mode, and the AND made the scan outputs so. The stitch now puts a buffer
(sg13g2_buf_2) between each AND and its port. Every other check of run 34
passed, the levels check and DRC and LVS of the top included.

Flat timing at the command inputs
---------------------------------

Run 33's flat timing passed, but with little hold margin at the fast corner:

=========================== =========================== ===========================
check                       repair hold margin 0.05 ns  repair hold margin 0.12 ns
                            (run 33)                    (run 34)
=========================== =========================== ===========================
flat hold, func fast        +0.014 ns                   +0.071 ns
flat hold, shift fast       +0.003 ns                   +0.060 ns
flat setup, func slow       +0.116 ns                   +0.065 ns
repair stage's own hold     +0.084 / +0.064 ns          +0.121 / +0.120 ns
top cells added by repair   14                          90 added, 3 resized
=========================== =========================== ===========================

The worst flat paths run from ``cmd_data`` into ``u_cmd``
(``chan_data_q[0]``, then ``chan_data_q[17]``). Their input delay refers to a
register clock pin inside a partition, whose latency flat timing takes from
the partition's routed tree and the repair stage from the partition's view,
so the stage read these paths 0.06 to 0.08 ns better than flat timing did.
The top's repair now holds 0.12 ns of hold margin. Its shift-mode hold
buffers took func setup at the stage to -0.123 ns, which the functional round
repaired to +0.086 ns by resizing three cells; flat setup is then +0.065 ns
at ``u_cmd.error_next_q[31]``.

With the scan output buffers the functional round stopped at +0.004 ns on
the stage's reading, and flat setup fell to -0.031 ns on the same path
(``cmd_data[30]`` to ``u_cmd.error_next_q[31]``, 3.4 ns of logic behind a
3.8 ns input budget). The command ports' budgets count from the mean cclk
arrival of the registers (Harebell-TRK plan, Timing budgets). The top's
sign-off and the repair stage take that mean over the top's registers, flat
timing over the partitions' flops as well, whose arrival is later (4.40 ns at
the slow corner at the path's reference pin), so flat timing read the paths
from ``cmd_data`` 0.10 ns below the stage. The top now repairs setup to a
margin of 0.15 ns; a margin of 0.05 ns, from the earlier 0.02 ns difference
on other paths, was not enough (trial builds in a scratch folder):

=============================== ========= ========= =========
top repair setup margin         0         0.05 ns   0.15 ns
=============================== ========= ========= =========
stage's setup after repair      +0.004    +0.067    +0.139
flat setup, func slow           -0.031    (not run) +0.042
flat hold, shift fast           +0.095    (not run) +0.070
cells resized by the setup      1         3         4
round
=============================== ========= ========= =========

The final top (run 35) is the 0.15 ns build, byte for byte the trial's DEF.

Extraction against sign-off
---------------------------

The repair stage now sets every cut to the technology LEF's resistance before
it extracts, and the top's setup margin is 0.15 ns, from the flat check's
difference above, instead of release 1.1's 0.35 ns.

================ =================== ===================
level            repair stage setup  sign-off setup
================ =================== ===================
``trk_group``    +0.116 ns           +0.145 ns (runs 30, 31, 36)
``harebell_trk`` +0.139 ns           +0.146 ns (runs 35, 37)
================ =================== ===================

The stage read the partition 0.03 ns and the top 0.01 ns below sign-off, on
the safe side, as on release 1.2's layouts. The top's figure is the stage's
after its repair to a 0.15 ns margin, which the flat check, not sign-off,
asked for (Flat timing at the command inputs, above).
