SRAMs isolated in the test modes (release 2.2)
==============================================

Release 2.2 holds the ten SRAM macros idle in shift and capture and feeds the
registers beside their read ports from a bypass of each wrapper's own inputs
(Harebell-TRK plan, Release 2.2: SRAMs isolated in the test modes). These are
the runs that decided its layout, the slacks of the macros' paths before and
after, and what the new checks showed. The release run is in the record
"Release run", section Release 2.2.

Partition (runs 43 and 44)
--------------------------

Synthesis gave 23,701 cells (release 2.1: 23,619). The first layout (run 43)
met every test mode at the repair stage with nothing to repair, but its
functional round started from -0.055 ns at the slow corner, on a path of the
code generator (``u_sets.g_state[8].run_q[1]`` to ``u_ca_gen.carry_q[3]``)
that the new placement drew longer, and left +0.007 ns after one resize.
Flat timing reads the partition's paths as this stage does and needs room for
the top's extraction, so the partition now repairs setup to 0.1 ns (run 44):
28 cells resized, 100 nets routed again, +0.126 ns. Sign-off of run 44 with
``--record`` passed, 29 checks, in the three modes::

    setup_slack_func_slow_1p08V_125C_ns 0.145067
    hold_slack_func_fast_1p32V_m40C_ns 0.086928
    setup_slack_capture_slow_1p08V_125C_ns 22.255458
    power_mw 10.265593
    SIGNOFF PASS trk_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Utilization is 51.8 % (band 50.9 to 53.1 %). The outline is computed from
the cell area with scan flops, and it grew to 2,137.92 x 525.42 um
(1,123,306 um2, bound 1,130,700 um2). The four exceptions that sign-off
counts are the case analyses on ``scan_en`` in func and on ``test_mode`` in
each mode.

Top (runs 45 to 47)
-------------------

The first top (run 45) stopped at the repair stage's read-back in shift mode::

    modes: shift slow corner setup 16.267 ns, hold -0.067 ns
    FLOW-ERROR: 10_eco misses in shift mode at the slow and fast corner

The path ran from ``u_capture.ring_write_addr[2]`` on the sclk tree through
the ring's bypass to ``u_ring_reader.ring_word_q[12]`` on the cclk tree, whose
leaves tclk reached 1.15 ns later. The shift round had padded it with two
buffers after the read-data mux, on the net that the functional read path
from the macro shares, which took that path to -0.026 ns. The functional
round then sized those buffers up and shift hold broke again. The repair
stage now puts one ``sg13g2_dlygate4sd3_1`` on the bypass input of each of the
ring's 32 read-data muxes before the shift round's hold repair
(``eco_bypass_macros`` in the top's settings), so the padding serves the
bypass alone and the functional read path keeps its slack.

With that (run 46) every mode met at the read-back, but the functional round
ended at +0.048 ns against the top's margin of 0.15 ns, on
``cmd_data[28]`` to ``u_cmd.error_next_q[28]``. The shift round had put its
hold buffer for the short paths from ``cmd_data[28]`` on the port's own net,
ahead of the input buffer, so it delayed every path from the port, and setup
repair could not take it back without breaking functional hold.
Setup repair at a higher price of period changed nothing. The hold repair now
leaves input ports' nets alone, so that its cells sit behind the input buffer
on the loads that miss (run 47):

=============================== =========== =========== ===========
repair stage, slack in ns        run 45      run 46      run 47
=============================== =========== =========== ===========
shift hold before, slow / fast   -0.640 /    -0.640 /    -0.640 /
                                 -0.248      -0.248      -0.248
shift round's cells              118         101         102
functional setup before          -0.026      +0.042      +0.065
functional setup after           +0.060      +0.048      +0.151
read-back, shift hold slow       -0.067      +0.267      +0.265
=============================== =========== =========== ===========

The shift round of run 47 added the 32 bypass delay cells and 70 hold cells
(14 ``dlygate4sd3_1``, 5 ``dlygate4sd1_1``, 51 buffers). The capture round
found nothing to repair, and the functional round added 25 hold cells (on
the dump buffer's ``A_DIN`` pins among others) and resized 9. Sign-off of run
47 with ``--record`` passed, 30 checks, levels and lock included::

    setup_slack_func_slow_1p08V_125C_ns 0.235566
    hold_slack_func_fast_1p32V_m40C_ns 0.115836
    setup_slack_capture_slow_1p08V_125C_ns 16.270093
    hold_slack_capture_fast_1p32V_m40C_ns 0.11631
    port_skew/capture/slow_1p08V_125C/tclk: 0.71057 ns (at most 1.2)
    power_mw 52.512 (at most 55)
    SIGNOFF PASS harebell_trk: 30 passed; not applicable: frozen, rebuilt, faults, record

Block power at the workload is 52.51 mW against 53.28 mW at release 2.1
(10.27 mW a partition against 10.43 mW). The bypass's XOR trees were
expected to add about 0.3 mW. The difference lies within the spread of two
layouts of the same logic and was not traced further.

Read and enable paths
---------------------

``make macro-paths`` reads each macro's worst read path (through its read
data to the register beside it) and enable path in func at the slow corner on
the routed database with the repair stage's extraction. Before is release
2.1's release run, after is runs 44 and 47. Each partition copy is the same
layout. Slack in ns:

===================== ============== ========== ========= ===================
macro                 path           before     after     repair margin
===================== ============== ========== ========= ===================
``u_state_sram``      read           +2.185     +1.945    0.1 (partition)
``u_state_sram``      enable, port A +6.362     +6.563    0.1
``u_state_sram``      enable, port B +6.569     +6.636    0.1
``u_acc_sram``        read           +2.370     +1.634    0.1
``u_acc_sram``        enable, port A +6.273     +5.937    0.1
``u_acc_sram``        enable, port B +6.545     +6.524    0.1
``u_ring``            read           +0.894     +0.662    0.15 (top)
``u_ring``            enable, port A +6.612     +6.476    0.15
``u_ring``            enable, port B +22.304    +22.299   0.15
``u_dump_buffer``     read           +0.537     +0.551    0.15
``u_dump_buffer``     enable         +3.722     +3.606    0.15
===================== ============== ========== ========= ===================

The ring's read path lost 0.23 ns to the mux, close to the plan's estimate,
and none falls below its margin. The ring's port B is written on sclk, whose
period leaves it far from any limit.

Ring bypass in capture mode
---------------------------

The same target read the paths from the ring's write-side flops
(``u_capture.ring_write_*``) to ``u_ring_reader.ring_word_q`` in capture
mode, on the routed database before the repair stage (``9_route``, with the
shift round's extraction before repair) and after it (``10_eco``). Slack in
ns:

=========================== ========== ==========
check                       before     after
=========================== ========== ==========
setup, slow                 +38.776    +38.133
setup, fast                 +39.328    +39.057
hold, slow                  -0.426     +0.265
hold, fast                  -0.157     +0.128
=========================== ========== ==========

The padding is the 32 delay cells ``bypass_pad_0`` to ``bypass_pad_31``, each
between the bypass's last cell (an XOR2 for bits 0 to 19, the write-data net
for bits 20 to 31) and the mux's bypass input. The worst hold path after
repair, at the fast corner::

    u_capture.ring_write_data[14]$_DFFE_PP0P_/Q   1.592
    _11787_/X (sg13g2_xor2_1)                     1.635
    bypass_pad_3/X (sg13g2_dlygate4sd3_1)         1.873
    _11788_/X (sg13g2_mux2_1)                     1.945
    u_ring_reader.ring_word_q[14]$_DFF_PP0_/D     slack +0.128

In func the case analysis on ``test_mode`` blocks these paths, and sign-off's
crossings check found no crossing without an entry in any mode (16 crossings,
all on the listed synchronizers and the reset).

Own checks on runs 44 and 47
----------------------------

``make checks`` passed (2 min 52 s). The figures that release 2.2 moved::

    PASS capture trk_group: 3664 flops compared, masked 0, 8 patterns, 0 mismatches, 0 unknown captures
    PASS capture harebell_trk: 16692 flops compared, masked 0, 8 patterns, 0 mismatches, 0 unknown captures
    PASS contents rtl: 12288 words in 10 macros unchanged
    PASS contents partition: 2048 words in 2 macros unchanged
    PASS contents top: 12288 words in 10 macros unchanged
    PASS release_equiv trk_group: equal both ways with test_mode held at 0, 657 and 657 compare points
    PASS release_equiv harebell_trk: equal both ways with test_mode held at 0, 1141 and 1141 compare points
    PASS flat_timing func slow: setup WNS 0.067 ns (u_cmd.error_next_q[28]), hold WNS 0.111 ns (meas_data[16])
    PASS cclk_skew_block slow: 0.554 ns, limit 0.8 ns
    PASS trunk_spread slow: 42 ps from 1.334 to 1.377 ns, limit 150 ps

The bad cases of the new checks failed as they must: the capture simulation
on a partition netlist with ``u_slot_ctrl.state_write_data[0]`` held at 0
before its fan-out (3 mismatches at ``u_slot_ctrl.state_capture[0]``), the
contents simulation without the reset in the exit (291, 60 and 80 changed
words on the RTL, the partition and the top), and the equivalence with a
state wrapper whose bypass select is inverted (first difference at
``u_state_sram.u_macro.B_DIN[31]``). The capture simulation's swapped-chain
case now fails on 4 mismatches, against 14 at release 2.1, so it is weaker.
