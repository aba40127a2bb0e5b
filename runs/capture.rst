Capture mode of release 2.1
===========================

Release 2.1 adds the scan capture mode ``capture`` at both levels, with the
RTL of release 2.0. These are the runs that decided its constraints, the
views and the repair, and what capture mode showed before and after repair.
The release run is in the record "Release run", section Release 2.1.

First reading on release 2.0's layouts
--------------------------------------

Sign-off's timing and crossings checks ran in the three modes on the routed
databases of release 2.0, with the new constraints and before any layout
change (``--only timing,crossings``, each in its own folder). The partition
passed. Its capture mode reads as its shift mode, since its shift
constraints never held ``scan_en``::

    setup_slack_capture_slow_1p08V_125C_ns 23.342531
    hold_slack_capture_fast_1p32V_m40C_ns 0.095712

The top failed one check::

    FAIL  sdc          29 of 31 items passed
        fail input_delay/shift: rst_n: no [[timing.port]] gives input_ns (the SDC has [-4.225, -4.225] ns against the mean clock arrival at slow_1p08V_125C)
        fail input_delay/capture: rst_n: ...

The reset's bound (``set_max_delay`` with ``-ignore_clock_latency`` and no
hold check) had been moved into functional mode, because ``test_mode`` ORs
into every reset and ``rst_n`` reaches no register in the test modes, so the
bound matched no path there. Its input delay then stood alone as a port
budget that no entry gives. ``rst_n`` now takes no constraint in the test
modes, and the same checks passed with the note ``timed by set_max_delay
alone, with no port budget: rst_n``. Every exception of a mode now matches
paths in that mode.

The top's capture mode, read by the repair stage's extraction on release
2.0's database, was met everywhere:

========================================= ============ ============
figure (ns)                               slow         fast
========================================= ============ ============
setup                                     +16.523      +18.470
hold                                      +0.247       +0.096
``scan_en`` to the regional gates, setup  +21.319      +26.452
``scan_en`` to the regional gates, hold   +3.317       +1.362
========================================= ============ ============

Scan enable into the partitions
-------------------------------

That reading did not reach the partitions' scan enables. The partition's
timing views were written from its functional constraints, which hold
``scan_en`` at 0, so ``scan_en`` had no arc in them and the top timed nothing
behind the partitions' ``scan_en`` pins. The views are now written with that
case analysis removed. A view gains a setup and a hold arc from ``scan_en`` to
``cclk`` (278 arcs before, 280 after; the hold constraint is about 1.67 ns at
the slow corner), and every other arc is unchanged apart from the order of
the table templates. The early abstracts are written the same way.

Layout of release 2.1 (runs 38 to 40)
-------------------------------------

The partition was built again from RTL (run 38). Its routed DEF and netlist
are byte for byte those of release 2.0's release run, and its capture round
found nothing to repair (capture setup +23.310 ns slow, hold +0.263 ns slow
and +0.096 ns fast, against its margin of 0.05 ns). Sign-off with
``--record`` passed, 29 checks, with capture mode's figures equal to shift
mode's.

The top's synthesized netlist is byte for byte release 2.0's, but its
timing-driven placement, clock tree and repair read the new views, so its
layout came out anew (run 39). All its modes met at the repair stage, but its
sign-off failed one check::

    FAIL  clocks       16 of 18 items passed
        fail port_skew/shift/slow_1p08V_125C/tclk: 1.2675 ns (at most 1.2), u_capture.sample_data_q[2]$_DFFE_PP0P_/CLK at 2.975, mean 4.243; 9 of 449 port registers over
        fail port_skew/capture/slow_1p08V_125C/tclk: 1.2744 ns (at most 1.2), u_capture.u_read_block_sync.stage1[2]$_DFF_PP0_/CLK at 2.969, mean 4.243; 111 of 2036 port registers over

In the test modes tclk reaches the sclk tree through its root mux at the west
edge, and the sclk leaves come well ahead of the cclk leaves. Sign-off holds
registers on port paths within 3 % of tclk's period (1.2 ns) of their mean
arrival, and in capture mode ``scan_en`` makes all 2,036 of the top's flops
port registers. Release 2.0's layout had read 1.057 ns in shift mode; this
one's sclk tree came out 0.11 ns shorter and tclk's route to the mux 0.09 ns
shorter, and the bound was missed by 0.07 ns in both test modes. A delay at
the root mux is barred (Harebell-TRK design review, G3), so the sclk tree now
starts behind three ``sg13g2_buf_2`` past the mux, about 0.3 ns in every
mode. The clock tree stage cannot measure the gap itself: read on the same
database, it put tclk's route to the sclk mux at 2.601 ns where the routed
extraction gave 1.513 ns, so the number of buffers is a setting taken from
the routed reading. Run 40 is the top with them:

======================================= =========== ===========
figure, slow corner                     run 39      run 40
======================================= =========== ===========
port skew, shift mode (sign-off, ns)    1.2675      0.8333
port skew, capture mode (sign-off, ns)  1.2744      0.8390
sclk insertion, func (own check, ns)    1.307       1.587
shift hold before repair (ns)           -1.328      -0.861
shift round's hold cells                78          72
======================================= =========== ===========

Sign-off of run 40 with ``--record`` passed, 30 checks, in the three modes
(capture setup +16.528 ns slow, hold +0.114 ns fast; functional setup
+0.210 ns; 53.28 mW at the workload; the kit's 862 DRC rules with no marker).
The repair stage of run 40 read (slack in ns):

======================================= =========== =========== ============= ============
figure                                  top, before top, after  part., before part., after
======================================= =========== =========== ============= ============
capture setup, slow                     +16.526     +16.526     +23.310       +23.310
capture hold, slow                      +0.249      +0.249      +0.263        +0.263
capture hold, fast                      +0.088      +0.121      +0.096        +0.096
``scan_en`` at regional gates, setup    +20.308     +20.153
slow
``scan_en`` at regional gates, hold     +1.367      +1.418
fast
``scan_en`` at the partitions' pins,                +18.620
setup slow
``scan_en`` at the partitions' pins,                +1.235
hold fast
======================================= =========== =========== ============= ============

The endpoints under the top's hold margin of 0.12 ns in capture mode were
nine scan enables of one bus register of the ring reader, all on one branch
of the ``scan_en`` tree::

    u_ring_reader.g_group_bus[0].data_q[13]$_DFFE_PP0P_/SCE  1.835  1.923  0.088
    u_ring_reader.g_group_bus[0].data_q[12]$_DFFE_PP0P_/SCE  1.835  1.924  0.089
    u_ring_reader.g_group_bus[0].data_q[10]$_DFFE_PP0P_/SCE  1.833  1.924  0.091
    u_ring_reader.g_group_bus[0].data_q[14]$_DFFE_PP0P_/SCE  1.835  1.927  0.092
    u_ring_reader.g_group_bus[0].data_q[11]$_DFFE_PP0P_/SCE  1.833  1.933  0.101
    (data_q[17], [19], [21] at 0.102 and data_q[0] at 0.103)

The round padded them by one swap on that branch (``scan_en_input3677`` from
``sg13g2_buf_2`` to ``sg13g2_dlygate4sd1_1``) and routed two nets again. The
shift round before it added 72 hold cells, and the functional round after it
resized 3 cells for setup. The read-back of the repaired top in each mode::

    modes: shift slow corner setup 16.526 ns, hold 0.249 ns
    modes: shift fast corner setup 18.470 ns, hold 0.121 ns
    modes: capture slow corner setup 16.526 ns, hold 0.249 ns
    modes: capture fast corner setup 18.470 ns, hold 0.121 ns
    modes: func slow corner setup 0.162 ns, hold 0.249 ns
    modes: func fast corner setup 2.626 ns, hold 0.121 ns

On the routed database before repair the read-back stops, as it must
(``make DESIGN=harebell_trk eco-modes-bad``)::

    modes: shift slow corner setup 16.526 ns, hold -0.861 ns
    modes: shift fast corner setup 18.470 ns, hold -0.290 ns
    FLOW-ERROR: 9_route misses in shift mode at the slow and fast corner, ...

Flat timing and the scan enable
-------------------------------

``make checks`` on runs 38 and 40 timed the block flat in the three modes::

    PASS flat_timing func slow: setup WNS 0.098 ns ... hold WNS 0.135 ns (meas_data[37])
    PASS flat_timing func fast: ... hold WNS 0.091 ns (u_cmd.chan_enable[16]$_DFFE_PP0P_/D)
    PASS flat_timing shift fast: ... hold WNS 0.080 ns (u_cmd.chan_enable[16]$_DFFE_PP0P_/D)
    PASS flat_timing capture slow: setup WNS 16.528 ns ... hold WNS 0.142 ns (meas_data[37])
    PASS flat_timing capture fast: setup WNS 18.471 ns ... hold WNS 0.080 ns (u_cmd.chan_enable[16]$_DFFE_PP0P_/D)
    PASS flat_timing scan_en slow: at the regional gates' test enables setup 20.047 ns (u_clock_gate1.u_icg/SCE), hold 3.541 ns (u_clock_gate0.u_icg/SCE); at every scan and test enable setup 18.513 ns (u_group3/clockgate$_382/SCE), hold 0.547 ns
    PASS flat_timing scan_en fast: at the regional gates' test enables setup 26.085 ns (u_clock_gate1.u_icg/SCE), hold 1.377 ns (u_clock_gate0.u_icg/SCE); at every scan and test enable setup 25.604 ns (u_group3/clockgate$_382/SCE), hold 0.101 ns

On the broken top, whose fourth regional gate's test enable is 120 delay
cells late (first build, run 39), capture mode failed as it must::

    FAIL flat_timing scan_en slow: at the regional gates' test enables setup -52.594 ns (u_clock_gate3.u_icg/SCE), ...
    FAIL flat_timing scan_en fast: at the regional gates' test enables setup -4.564 ns (u_clock_gate3.u_icg/SCE), ...

Capture simulation
------------------

``make check-capture`` on the routed netlists of runs 38 and 40, 8 patterns
each::

    PASS capture trk_group: 3600 flops compared, 64 masked, 8 patterns, 0 mismatches, 0 unknown captures, 0 unknown expectations, 74 RTL bits without a flop (0 of 5 registers read), 20 s
    PASS capture harebell_trk: 16340 flops compared, 352 masked, 8 patterns, 0 mismatches, 0 unknown captures, 0 unknown expectations, 296 RTL bits without a flop (0 of 20 registers read), 48 s

On release 2.0's netlists the capture edge changed 3,729 of the 28,800 compared
bits in the partition and 11,008 of 130,720 at the top, so the comparison is
not of held values.
The masked flops are the SRAM read-port registers (the partitions'
``u_slot_ctrl.state_capture`` and ``acc_capture``, the ring reader's
``ring_word_q`` and the dump unit's ``buffer_word_q``). The broken inputs
failed: ``in_data`` started wrong in the RTL (192 mismatches, naming
``in_data``) and two neighbouring flops swapped in the chain order (14
mismatches in 3 of the 8 patterns, a small margin).

Not shown
---------

The capture simulation has no delays, so it says nothing of timing, which
sign-off and flat timing cover, nor of the SRAMs' contents, whose outputs it
holds unknown. It runs one capture edge a pattern, and no launch-on-capture
cycle at speed exists to run. The broken chain order is caught by 14
mismatches only.
