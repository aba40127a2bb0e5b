Clock gates of the top
======================

Release 1.0 clocked all 2,033 of the top's own flops in every cycle, 9.7 mW
of the block's 64.8 mW at the workload. Synthesis infers no gate at the top
(its log: "no clock gates: no enable can be taken"). Trial builds of the top
showed why. Without ``test_mode`` in the asynchronous resets, synthesis put
1,338 bits behind 292 gates. A small design with the loop filter behind a
reset synchronizer gated 726 bits, until the reset took ``test_mode`` through
an OR, or its clock came through the ``test_mode`` clock multiplexer. In the
top, ``test_mode`` does both for every register, and neither input delays on
``test_mode`` and ``rst_n`` nor a disabled select arc on the multiplexer let
it gate.

The gates were therefore written into the RTL (commit f4ce4f0): 17 instances of
``trk_clock_gate``, listed with their enables in Harebell-TRK plan, Local
clock gates. Each enable is the OR of the load conditions of the registers
behind it, and each register keeps its own condition, so a gate only
removes edges in which nothing behind it would load. Each enable is also on
while the cclk reset is asserted and in the first cycle after it, from a
one-bit flop of the unit, which adds three flops (2,036). Without that term
the bench failed in 9 of 11 runs from a random start state, because the
reset synchronizer can start at 0 there, so the reset never falls and the
gated flops kept their random values.

========================================= ============ ============
figure                                    release 1.0  release 1.1
========================================= ============ ============
top's flops behind a gate                 0 of 2,033   1,500 of 2,036
synthesis cells of the top                8,919        8,803
synthesis worst slack, ideal clocks (ns)  -1.546       -1.680
========================================= ============ ============

Synthesis kept all 21 gates (4 regional, 17 new), each with its flops
directly on its output.

Checks
------

The testbench's eleven runs pass on the gated RTL with the same figures
(busy 68.1 %, swap gap 4). ``make check-ports-release`` builds the testbench
on release 1.0's RTL (``git show 6b6b019``) and on the working RTL, with a
monitor bound into it that writes every port of the block and the signals
between the top and its four partitions at each rising edge of cclk, and
compares the records cycle by cycle over every run in three start states
(all 0, all 1, random):

=================================== ==================================
comparison                          result
=================================== ==================================
runs x start states                 33 of 33 equal
cclk cycles compared, each copy     595,611
broken copy (configuration gate     FAIL, 18 of 33 equal; first
without ``loop_write_valid``)       difference at cycle 940 of
                                    single_channel on ``cfg_addr``
wall time                           3 min 9 s
=================================== ==================================

Differences inside the first reset are reported and not judged. From the
random start state the renamed sample-bus registers start from other values,
and in two cycles of each such run the sample bus and ``group_mask`` differ
while every partition is still in reset. The later resets of
``rst_midtraffic`` and ``capture_reset`` are compared in full.

Not caught
----------

The broken copy that was asked for first, the value gate of the loop filter
without its header term (``in_step & in_tag_q == 0``), differs in no run, and
the testbench passes on it. The header term clears ``rate_addend_q``, which a
monitor found to be zero at each of the 3,450 headers of all runs. It matters
only for a result cut short between its L1_INTEG and L1_RATE words while the
channel's loop is on, which no run does. Neither the testbench nor this
comparison would see that term missing. A second broken copy, the dump's drop
gate without ``read_record_valid``, differs only in ``dump_full`` (7 cycles of
``meas_data``), and the testbench fails on it.

Layout and sign-off
-------------------

The first sign-off of the gated top (run 21) passed with +0.024 ns of setup
at the slow corner, on the enable of regional gate 0::

    u_group2/cfg_ready (trk_group)        3.149   4.877 v
    _07383_/Y (sg13g2_nor2_1)             1.313   6.189 ^   (slew 1.66 ns)
    _07402_/Y (sg13g2_nor2b_1)            0.995  10.027 ^
    rebuffer1821/X (sg13g2_buf_1)         0.801  11.160 v
    u_gate_enable0.u_flop/D               0.073  11.233 v   slack 0.024

The ECO stage read the same path at +0.187 ns, since its extraction scales
capacitance alone at the slow corner, and repaired setup only below 0. With a
setup margin of 0.35 ns for the top it added 298 cells and resized 68, and
the second sign-off (run 22) read +0.314 ns of setup and +0.042 ns of hold.
Both passed every check, the block's power at the workload was 52.96 and
52.99 mW, and the own checks passed on both layouts.

Mutants
-------

The mutants check of the top gave 27 of 30 (90 %) and 15 of 20 in control
logic (75 %), against 28 of 30 and 15 of 20 at release 1.0. The gated
netlist changed the draw. One survivor is new, ``u_loop_filter.held_value_q``
never reset. A write set is marked ready only after its four held words and
its last word are written, since a result cut short restarts at word 0, and
``write_data`` is used only while ``write_valid`` is high. So the mutant has no
effect at the ports, by this reading of the RTL, which was not probed by
simulation. The other survivors are those of release 1.0 under new numbers.
A row for it in ``tb/pending`` is refused by sign-off, because the mutants
check passes.
