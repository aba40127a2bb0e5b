Hold in shift mode
==================

In shift mode tclk drives every register of ``harebell_trk`` through both root
muxes. The cclk tree reaches the top's registers through the trunk and the
tap's buffers, and the sclk tree through a long wire from the ``tclk`` pin on
the south edge to the sclk root mux on the west edge. The two trees therefore
differ by about 1 ns at the slow corner in this mode, while the flow times and
repairs functional mode alone. The first sign-off runs of the routed top, on
the timing checks only, failed on that difference and on the scan ports and
lockup latches. The runs below followed, with two attempts that were dropped.

Runs
----

1. Lockup latches on the partitions' gated clocks, samples timed at the pins
   in both modes::

       fail hold/shift/slow_1p08V_125C: -1.6994 ns (at least 0), smp_valid to u_capture.sample_data_q[6]$_DFFE_PP0P_/D
       fail slew/func/typ_1p20V_25C: 349.85 ps (at most 150), scan_lockup_7/GATE_N; 8 of 2041 pins over
       fail input_delay/shift: smp_data[0], ... [-3.054, 6.946] ns against the mean clock arrival

   In shift mode no clock comes with the samples, and tclk reaches the
   capture registers 1.6 ns later than sclk would. The samples' window in
   shift mode now counts from the mean tclk arrival, as the configuration's
   entry for that mode expects (``constraints/harebell_trk/samples.sdc``). The
   regional gate (``sg13g2_slgcp_1``) drives the partition's clock pin and
   was too weak for a latch beside it.

2. Lockup latches clocked with the segment after them::

       fail hold/shift/slow_1p08V_125C: -0.27832 ns (at least 0), u_capture.ring_write_data[7]$_DFFE_PP0P_/Q to scan_lockup_sample_5/D

   A latch that is open while the later tree's clock is low passes the new
   bit before that tree's edge, which is the race it is there to stop. Each
   latch is now clocked with the segment before it, the partition's gated
   clock through an ``sg13g2_buf_2`` or the sclk tree.

3. Lockup latches correct::

       fail hold/shift/slow_1p08V_125C: -0.13814 ns (at least 0), u_capture.write_block_gray[0]$_DFF_PP0_/Q to u_ring_reader.u_write_block_sync.stage1[0]$_DFF_PP0_/D; 7 of 4580 endpoints miss

   The crossings from sclk registers into cclk synchronizers, which function
   mode bounds by a cclk period with no hold check, are hold paths between
   the two trees in shift mode.

4. Both modes in the repair (abandoned). Reading ``shift.sdc`` into a second
   mode, with scenes of its own, made the repair see these paths, but the
   port budgets of both modes, read again under their names, lost the
   reference pins of the mean clock arrival. The repair then worked against
   budgets a whole tree latency off: hold at the clock tree stage ended at
   -3.527 ns, and setup on the extracted wires at -0.442 ns.

5. A delay cell (``sg13g2_dlygate4sd3_1``, 0.54 ns at the slow corner) before
   each of the seven cclk synchronizers of an sclk signal. The first run of
   it left the cells free, and the repair removed them again (-0.385 ns).
   Kept from repair, they closed shift mode.

6. The partition's new routed views have a longer tree, and the tap now
   waits behind 19 buffers in place of 16, which widened the gap between the
   trees in shift mode::

       fail hold/shift/slow_1p08V_125C: -0.12835 ns (at least 0), u_capture.sclk_toggle$_DFF_PP0_/Q to u_cmd.u_toggle_sync.stage1[0]$_DFF_PP0_/D; 6 of 4580 endpoints miss

   Delay cells on tclk ahead of the sclk root mux, sized by a clock on tclk
   that stood for the clock tree stage alone, were tried first and dropped.
   At that stage the trees differed by 0.07 ns by the estimate, because tclk
   reaches the sclk mux by its placement wire there. The repair later buffers
   that wire with slow inverters, and sign-off then finds 1.1 ns. Two delay
   cells then stood before each of these synchronizers, 1.08 ns at the slow
   corner.

7. The partition's third routed layout has a tree about 0.8 ns shorter, the
   tap waits behind 11 buffers, and in shift mode the cclk tree now comes
   before the sclk tree at the fast corner::

       fail hold/shift/fast_1p32V_m40C: -0.090197 ns (at least 0), u_ring_reader.read_block_gray[1]$_DFFE_PP0P_/Q to u_capture.u_read_block_sync.stage1[1]$_DFF_PP0_/D; 5 of 4580 endpoints miss
       fail slew/func/slow_1p08V_125C: 2 pins over; worst _13713_/B 2.558 ns (at most 2.507)

   Two delay cells now stand before every synchronizer first stage whose
   source is in the other domain, both ways, 24 cells for the 12 crossings.
   The slew miss came from a net that the global route made longer than its
   placement, and the global route stage now repairs slew and load on the
   global routes before timing.

8. Repair on the routed database (commit dbef080). The fixed cells left the
   count to a guess that each change of the partition's tree could upset, so
   they were removed from the clock tree stage, and the ECO stage after
   detailed routing now reads shift mode alone on the extracted wires of
   both corners and repairs its hold, before functional mode is repaired in
   a session of its own. On the top's first layout without the fixed cells
   it found the twelve crossings short and mended them with 15 cells::

       eco: shift before setup 6.381 ns, hold -0.406 ns, slew 0, capacitance 0, fanout 0
       eco: shift hold repair added 15 cells, resized 0, removed 0
       eco: shift hold   7 sg13g2_dlygate4sd2_1
       eco: shift hold   7 sg13g2_dlygate4sd3_1
       eco: shift hold   1 sg13g2_buf_1
       eco: shift after setup 6.381 ns, hold 0.061 ns, slew 0, capacitance 0, fanout 0

   The worst end before the repair was
   ``u_reset.acknowledge_q`` to ``u_reset.u_acknowledge_sync.stage1`` at the
   slow corner. The sclk tree kept its figures (insertion 1.280 ns, skew
   0.258 ns at the slow corner, own checks), and functional setup after the
   repair was +0.299 ns on the flow's extraction. A first version of the
   stage let the hold repair also pad ends that met the margin, which took
   57 cells in shift mode and left functional setup at -0.016 ns for the
   functional session to mend; the repair now pads only the ends that miss
   (commit 1c779de). Flat timing in shift mode
   (own check) gives hold +0.141 ns at the slow corner and +0.075 ns at the
   fast one.

Figures
-------

Sign-off on the timing checks, slack in ns at the slow corner unless the row
says otherwise.

============================ ====== ======== ====== ====== ======== ====== ========= ====== =========
figure                       run 1  run 2    run 3  run 5a run 5b   run 6  two cells run 7  both ways
============================ ====== ======== ====== ====== ======== ====== ========= ====== =========
hold, shift, slow            -1.699 -0.278   -0.138 -0.385 +0.041 * -0.128 +0.027 *  met    +0.060 *
hold, shift, fast            -0.202 -0.074   -0.025 -0.124 met      -0.002 met       -0.090 met
endpoints missing hold       16     8        7      7      0        6      0         5      0
clock pin slew, typical (ps) 349.85 met      met    met    met      met    met       met    met
sdc, input delay, shift      fail   pass     pass   pass   pass     pass   pass      pass   pass
electrical, slew             pass   pass     pass   pass   pass     pass   pass      fail   pass
setup, worst mode and corner +0.285 not read +0.043 +0.399 +0.454   +0.019 +0.498    +0.525 +0.678
============================ ====== ======== ====== ====== ======== ====== ========= ====== =========

\* worst hold over all modes and corners.

Not checked here: a capture cycle in test mode (``test_mode`` 1, ``scan_en``
0) is no mode of the constraints, so the crossings are not timed on tclk with
the scan enable low.
