Runs
====

Harebell-TRK is laid out as the partition ``trk_group``, placed four times,
and the top ``harebell_trk``. This table has one row for each layout run that
was judged, in the order of the runs, and the record named in the last column
tells what the run decided.

WNS and hold are the worst setup and hold slack in ns, positive where met.
They are the sign-off run's where one ran, over every mode and corner with
extracted wires. Otherwise they come from the flow's report on the extracted
wires at nominal RC, or from the partition's timing views where the record
says so. TNS is 0 wherever WNS is positive. Overflow is that of the last
global route against the real track capacity, and DRC counts the router's
violations after detailed routing, then the markers of the kit's decks where
sign-off ran them. Area is the standard-cell area without fill, in um2.

.. list-table::
   :header-rows: 1
   :widths: 5 12 22 8 6 8 8 10 9 12

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 1
     - trk_group
     - views, slow corner timing only
     - +0.186
     - 0
     - -0.007
     - 0
     - 0
     - 465,871
     - ``trk_group/fast_corner_hold.rst``
   * - 2
     - trk_group
     - whole sign-off, FAIL
     - +0.292
     - 0
     - +0.036
     - 0
     - 0, 0
     - 466,669
     - ``trk_group/port_buffers.rst``
   * - 3
     - trk_group
     - sign-off of slack and electrical
     - +0.790
     - 0
     - +0.003
     - 0
     - 0
     - 468,115
     - ``trk_group/port_buffers.rst``
   * - 4
     - trk_group
     - whole sign-off, FAIL (gate-level simulation)
     - +0.519
     - 0
     - +0.050
     - 0
     - 0, 0
     - 467,718
     - ``trk_group/signoff.rst``
   * - 5
     - trk_group
     - final report, clock tree skew limit 0.4 ns
     - +1.014
     - 0
     - +0.088
     - 0
     - 0
     - 467,282
     - ``trk_group/clock_tree.rst``
   * - 6
     - trk_group
     - sign-off of timing, layout, logic and decks, after an RTL change
     - +1.034
     - 0
     - +0.032
     - 0
     - 0, 0
     - 468,990
     - ``trk_group/scan_enable_hold.rst``
   * - 7
     - trk_group
     - final report, tree buffers 250 um apart, two repair rounds on the global routes
     - +0.723
     - 0
     - +0.048
     - 0
     - 0
     - not read
     - ``trk_group/clock_tree.rst``
   * - 8
     - trk_group
     - whole sign-off, scan_en timed in the flow, FAIL (testbench on the RTL)
     - +0.309
     - 0
     - +0.080
     - 0
     - 0, 0
     - 468,649
     - ``trk_group/final_signoff.rst``
   * - 9
     - harebell_trk
     - detailed route, stopped by the router's check
     - not run
     - not run
     - not run
     - 0
     - 577
     - not read
     - ``harebell_trk/partition_rails.rst``
   * - 10
     - harebell_trk
     - sign-off of timing, lockup latches on the gated clocks
     - +0.285
     - 0
     - -1.699
     - 0
     - 0
     - 218,755
     - ``harebell_trk/shift_hold.rst``
   * - 11
     - harebell_trk
     - sign-off of timing, logic and layout, trunk and tap balanced
     - +0.454
     - 0
     - +0.041
     - 0
     - 0
     - 217,919
     - ``harebell_trk/clock_trunk.rst``
   * - 12
     - harebell_trk
     - whole sign-off, FAIL (levels only)
     - +0.678
     - 0
     - +0.060
     - 0
     - 0, 0
     - 218,176
     - ``harebell_trk/signoff.rst``
   * - 13
     - trk_group
     - whole sign-off at 52 % utilization, PASS
     - +0.794
     - 0
     - +0.079
     - 0
     - 0, 0
     - 467,426
     - ``trk_group/utilization.rst``
   * - 14
     - harebell_trk
     - whole sign-off on the 52 % partition, PASS
     - +0.256
     - 0
     - +0.051
     - 0
     - 0, 0
     - 220,658
     - ``harebell_trk/final_signoff.rst``
   * - 15
     - trk_group
     - ECO stage on a copy with a 0.15 ns hold margin, flow's report
     - +0.717
     - 0
     - +0.150
     - not run
     - 0
     - not read
     - ``trk_group/eco.rst``
   * - 16
     - trk_group
     - whole sign-off after the ECO stage, PASS
     - +0.794
     - 0
     - +0.079
     - 0
     - 0, 0
     - 467,426
     - ``trk_group/eco.rst``
   * - 17
     - harebell_trk
     - whole sign-off, shift-mode hold repaired by the ECO stage, PASS
     - +0.219
     - 0
     - +0.049
     - 0
     - 0, 0
     - 219,573
     - ``harebell_trk/shift_hold.rst``
   * - 18
     - trk_group
     - release run, make signoff from a clean checkout, PASS
     - +0.794
     - 0
     - +0.079
     - 0
     - 0, 0
     - 467,426
     - ``release.rst``
   * - 19
     - harebell_trk
     - release run, make signoff from a clean checkout, PASS
     - +0.219
     - 0
     - +0.049
     - 0
     - 0, 0
     - 219,573
     - ``release.rst``
   * - 20
     - trk_group
     - whole sign-off, gates drive their flops, narrower outline, PASS
     - +0.124
     - 0
     - +0.088
     - 0
     - 0, 0
     - 451,468
     - ``trk_group/clock_tree.rst``
   * - 21
     - harebell_trk
     - whole sign-off with the top's 17 clock gates, PASS
     - +0.024
     - 0
     - +0.058
     - 0
     - 0, 0
     - 224,930
     - ``harebell_trk/clock_gates.rst``
   * - 22
     - harebell_trk
     - whole sign-off, ECO stage with a setup margin of 0.35 ns, PASS
     - +0.314
     - 0
     - +0.042
     - 0
     - 0, 0
     - 227,384
     - ``harebell_trk/clock_gates.rst``
   * - 23
     - trk_group
     - release 1.1 run, make signoff from a clean checkout, PASS
     - +0.124
     - 0
     - +0.088
     - 0
     - 0, 0
     - 451,468
     - ``release.rst``
   * - 24
     - harebell_trk
     - release 1.1 run, make signoff from a clean checkout, PASS
     - +0.314
     - 0
     - +0.042
     - 0
     - 0, 0
     - 227,384
     - ``release.rst``
   * - 25
     - trk_group (ECO)
     - whole sign-off of the first ECO layout, FAIL (frozen: 7 start cells moved; parasitics: 198 nets; bench: cases not found; clock slew)
     - +0.127
     - 0
     - +0.043
     - 0
     - 0, 0
     - 469,177
     - ``eco.rst``
   * - 26
     - trk_group (ECO)
     - sign-off of all checks but coverage, mutants, gate-level simulation, DRC and LVS, recorded; PASS
     - +0.171
     - 0
     - +0.056
     - 0
     - 0
     - 469,627
     - ``eco.rst``
   * - 27
     - harebell_trk (ECO)
     - the same checks with power and IR, recorded; PASS
     - +0.314
     - 0
     - +0.042
     - 0
     - 0
     - 227,391
     - ``eco.rst``
   * - 28
     - trk_group (ECO)
     - release 1.2 run, make signoff from a clean checkout, PASS
     - +0.171
     - 0
     - +0.056
     - 0
     - 0, 0
     - 469,627
     - ``release.rst``
   * - 29
     - harebell_trk (ECO)
     - release 1.2 run, make signoff from a clean checkout, PASS
     - +0.314
     - 0
     - +0.042
     - 0
     - 0, 0
     - 227,391
     - ``release.rst``
   * - 30
     - trk_group
     - whole sign-off, FAIL (record only; bench without p_code)
     - +0.145
     - 0
     - +0.096
     - 8 tracks
     - 0, 0
     - 462,465
     - ``release2.rst``
   * - 31
     - trk_group
     - whole sign-off with --record, PASS
     - +0.145
     - 0
     - +0.096
     - 8 tracks
     - 0, 0
     - 462,465
     - ``release2.rst``
   * - 32
     - harebell_trk
     - own checks, FAIL (scan_out[3] unknown after reset)
     - +0.220
     - 0
     - +0.085
     - 99 tracks
     - 0
     - 224,904
     - ``release2.rst``
   * - 33
     - harebell_trk
     - own checks, PASS (scan outputs behind AND with test_mode)
     - +0.318
     - 0
     - +0.084
     - 99 tracks
     - 0
     - 226,512
     - ``release2.rst``
   * - 34
     - harebell_trk
     - own checks PASS; whole sign-off with --record, FAIL (port buffers at scan outputs)
     - +0.113
     - 0
     - +0.116
     - 99 tracks
     - 0, 0
     - 226,967
     - ``release2.rst``
   * - 35
     - harebell_trk
     - own checks and whole sign-off with --record, PASS
     - +0.146
     - 0
     - +0.099
     - 88 tracks
     - 0, 0
     - 225,062
     - ``release2.rst``
   * - 36
     - trk_group
     - release 2.0 run, make signoff from a clean checkout, PASS
     - +0.145
     - 0
     - +0.096
     - 8 tracks
     - 0, 0
     - 462,465
     - ``release.rst``
   * - 37
     - harebell_trk
     - release 2.0 run, make signoff from a clean checkout, PASS
     - +0.146
     - 0
     - +0.099
     - 88 tracks
     - 0, 0
     - 225,062
     - ``release.rst``
   * - 38
     - trk_group
     - release 2.1 development: own checks and whole sign-off in three modes with --record, PASS
     - +0.145
     - 0
     - +0.096
     - 8 tracks
     - 0, 0
     - 462,465
     - ``capture.rst``
   * - 39
     - harebell_trk
     - release 2.1 first build: whole sign-off with --record, FAIL (port registers 1.27 ns from the mean tclk arrival in the test modes)
     - +0.173
     - 0
     - +0.113
     - 174 tracks
     - 0, 0
     - 225,143
     - ``capture.rst``
   * - 40
     - harebell_trk
     - sclk tree behind three buffers: own checks and whole sign-off with --record, PASS
     - +0.210
     - 0
     - +0.114
     - 155 tracks
     - 0, 0
     - 225,147
     - ``capture.rst``
   * - 41
     - trk_group
     - release 2.1 run, make signoff from a clean checkout, PASS in func, shift and capture
     - +0.145
     - 0
     - +0.096
     - 8 tracks
     - 0, 0
     - 462,465
     - ``release.rst``
   * - 42
     - harebell_trk
     - release 2.1 run, make signoff from a clean checkout, PASS in func, shift and capture
     - +0.210
     - 0
     - +0.114
     - 155 tracks
     - 0, 0
     - 225,147
     - ``release.rst``
   * - 43
     - trk_group
     - release 2.2 RTL, repair stage; functional round ends at +0.007 ns
     - +0.007
     - 0
     - +0.083
     - 1 track
     - 0
     - 462,351
     - ``sram_bypass.rst``
   * - 44
     - trk_group
     - setup repaired to 0.1 ns: own checks and whole sign-off with --record, PASS
     - +0.145
     - 0
     - +0.087
     - 1 track
     - 0, 0
     - 462,422
     - ``sram_bypass.rst``
   * - 45
     - harebell_trk
     - release 2.2 RTL, repair stage; read-back misses shift hold at the ring's bypass
     - +0.060
     - 0
     - -0.067
     - 692 tracks
     - 0
     -
     - ``sram_bypass.rst``
   * - 46
     - harebell_trk
     - bypass padded before the read-data muxes; functional round ends at +0.048 ns
     - +0.048
     - 0
     - +0.121
     - 692 tracks
     - 0
     -
     - ``sram_bypass.rst``
   * - 47
     - harebell_trk
     - hold padding off input ports' nets: own checks and whole sign-off with --record, PASS
     - +0.236
     - 0
     - +0.116
     - 692 tracks
     - 0, 0
     - 229,846
     - ``sram_bypass.rst``
   * - 48
     - trk_group
     - release 2.2 run, make signoff from a clean checkout, PASS in func, shift and capture
     - +0.145
     - 0
     - +0.087
     - 1 track
     - 0, 0
     - 462,422
     - ``release.rst``
   * - 49
     - harebell_trk
     - release 2.2 run, make signoff from a clean checkout, PASS in func, shift and capture
     - +0.236
     - 0
     - +0.116
     - 692 tracks
     - 0, 0
     - 229,846
     - ``release.rst``
   * - 50
     - trk_group
     - release 2.3's spares as planned (gate enable tied low, spares among the chain's flops): repair stage met; sign-off without --record stopped after constrained failed (42 scan data pins after spare flops unconstrained in every mode)
     - +0.111 (repair stage)
     - 0
     - +0.104
     - not kept
     - 0, not run
     - 471,452
     - ``spares.rst``
   * - 51
     - harebell_trk
     - gate enable on scan_en, spares at the chain ends, partition chains ending in an AND with test_mode: stopped at the timed placement's constraint check (8 lockup latch inputs unconstrained)
     -
     -
     -
     -
     -
     -
     - ``spares.rst``
   * - 52
     - harebell_trk
     - partition chains ending in an AND with scan_en: read-back capture setup -0.000 (lockup latch borrowing from scan_en)
     - -0.000
     - 0
     - +0.119
     - not kept
     - 0
     - not kept
     - ``spares.rst``
   * - 53
     - harebell_trk
     - AND with test_mode, partition views with test_mode free: read-back func setup -0.000 (lockup latch borrowing from the partitions' scan outputs)
     - -0.000
     - 0
     - +0.117
     - not kept
     - 0
     - not kept
     - ``spares.rst``
   * - 54
     - both
     - spares ordered towards the partition's scan outputs: partition tree with skew on purpose (0.70 ns); top read-back shift hold -0.996, stopped
     - -0.479 (top, before repair)
     -
     - -0.996
     - not kept
     - 0
     - not kept
     - ``spares.rst``
   * - 55
     - trk_group
     - release 2.3's partition (as run 53's): own checks and whole sign-off with --record, PASS
     - +0.284
     - 0
     - +0.095
     - 3 tracks
     - 0, 0
     - 472,216
     - ``spares.rst``
   * - 56
     - harebell_trk
     - partitions' scan outputs held at 0 in func: own checks and whole sign-off with --record, PASS
     - +0.139
     - 0
     - +0.117
     - 693 tracks
     - 0, 0
     - 235,957
     - ``spares.rst``
   * - 57
     - trk_group
     - release 2.3 run, make signoff from a clean checkout, PASS in func, shift and capture
     - +0.284
     - 0
     - +0.095
     - 3 tracks
     - 0, 0
     - 472,216
     - ``release.rst``
   * - 58
     - harebell_trk
     - release 2.3 run, make signoff from a clean checkout, PASS in func, shift and capture
     - +0.139
     - 0
     - +0.117
     - 693 tracks
     - 0, 0
     - 235,957
     - ``release.rst``
   * - 59
     - trk_group
     - release 2.4's RTL, the layout of release 2.3 byte for byte: whole sign-off with --record, PASS
     - +0.284
     - 0
     - +0.095
     - 3 tracks
     - 0, 0
     - 472,216
     - ``fixes.rst``
   * - 60
     - harebell_trk
     - release 2.4's RTL, new layout: whole sign-off with --record, PASS
     - +0.331
     - 0
     - +0.107
     - 667 tracks
     - 0, 0
     - 236,086
     - ``fixes.rst``
   * - 61
     - trk_group
     - release 2.4 run, make signoff from a clean checkout, PASS in func, shift and capture
     - +0.284
     - 0
     - +0.095
     - 3 tracks
     - 0, 0
     - 472,216
     - ``release.rst``
   * - 62
     - harebell_trk
     - release 2.4 run, make signoff from a clean checkout, PASS in func, shift and capture
     - +0.331
     - 0
     - +0.107
     - 667 tracks
     - 0, 0
     - 236,086
     - ``release.rst``
   * - 63
     - trk_group
     - release 2.5's RTL and testbench, the layout of release 2.4 byte for byte: whole sign-off with --record, PASS
     - +0.284
     - 0
     - +0.095
     - 3 tracks
     - 0, 0
     - 472,216
     - ``enable_order.rst``
   * - 64
     - harebell_trk
     - release 2.5's RTL, new layout, repair margin 0.15 ns: final report and own checks, flat timing FAIL (-0.020 ns)
     - +0.159
     - 0
     - +0.121
     - 295 tracks
     - 0
     - 237,336
     - ``enable_order.rst``
   * - 65
     - harebell_trk
     - repair margin 0.25 ns: whole sign-off with --record, PASS
     - +0.272
     - 0
     - +0.115
     - 295 tracks
     - 0, 0
     - 239,911
     - ``enable_order.rst``
   * - 66
     - trk_group
     - release 2.5 run, make signoff from a clean checkout, PASS in func, shift and capture
     - +0.284
     - 0
     - +0.095
     - 3 tracks
     - 0, 0
     - 472,216
     - ``release.rst``
   * - 67
     - harebell_trk
     - release 2.5 run, make signoff from a clean checkout, PASS in func, shift and capture
     - +0.272
     - 0
     - +0.115
     - 295 tracks
     - 0, 0
     - 239,911
     - ``release.rst``
