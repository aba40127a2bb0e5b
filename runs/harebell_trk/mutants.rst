Surviving mutants of the top
============================

The mutants check of the top configuration in the release run (runs 18 and
19 of the run table, commit 6b6b019) caught 28 of 30 mutants in the general
draw and 15 of 20 in control logic. Seven survived::

    survivor 19 (all): rtl/trk_gate_enable.sv:18: '~enable_next' stuck at 0, in the logic of u_clock_gate3.enable
    survivor 27 (all): bit 15 of 'or' inverted, in the logic of u_group0.u_slot_ctrl.turn_written (Yosys's $or, pin Y, bit 15 of 32)
    survivor 90 (control): rtl/grp_slot_ctrl.sv:308: 'old_chan == config_chan_q' stuck at 1 in
        'config_execute && old_dirty && old_chan == config_chan_q', in the logic of u_group0.u_slot_ctrl.old_written
    survivor 91 (control): rtl/grp_window_square.sv:153: u_group0.u_square.entry_valid[0] stuck at 0 in '!entry_valid[0]',
        in the logic of u_group0.u_square.idle
    survivor 95 (control): rtl/grp_slot_ctrl.sv:249: u_group1.u_slot_ctrl.wave stuck at 0 in
        'serving || beat2 || beat3 || beat4 || wave', in the logic of u_group1.u_slot_ctrl.pipeline_busy
    survivor 103 (control): rtl/trk_loop_filter.sv:156: u_loop_filter.in_tag_q[0] stuck at 0 in '!in_tag_q[0]',
        in the logic of u_loop_filter.even_word_q
    survivor 112 (control): rtl/grp_slot_ctrl.sv:704: u_group1.u_slot_ctrl.grp_idle is never reset

Six of them have no effect at the block's ports in any case. Survivor 19 has
none in the testbench's runs, but it changes when ``cmd_ready`` returns in a
case that those runs do not reach (see below). None of them is caught now,
and the design and the testbench are unchanged.

Probe
-----

Each mutant was applied to its own copy of the release RTL, outside the
repository, as the smallest source change that gives the logic of the
netlist mutant. It acts only in the instance that the check named, which a
parameter of the copy selects for the partition mutants. Survivor 27 was read
back from the check's netlist, where the inverted bit is that of the new
marks when a write lands during the turnover of its channel. In that case the
copy stores in ``turn_written[15]`` the inverse of what the unmutated logic
stores. A monitor bound into the unchanged testbench writes every port of
the block at each rising edge of cclk, inputs included. It also records the
signals between the top and the four partitions (``grp_idle``, the gate
enables, the masks, the configuration and result ports, the loop filter's
records and writes), and counts the cycles in which each mutated term
differs from the original one.

The eleven runs of the testbench (``workload``, ``cfg_offsets``,
``write_phases``, ``reassign``, ``sparse_masks``, ``single_channel``,
``coincident``, ``rst_midtraffic``, ``capture_reset``, ``dump_full`` and
``regs``) ran on the unmutated copy and on each of the seven mutant copies,
and the port record of every mutant run was compared with that of the
unmutated run cycle by cycle.

========================== ==================== =========== ============ ===========
simulator                  start state          runs a copy bench passed ports equal
========================== ==================== =========== ============ ===========
Verilator 5.046, seed 1    all 0, all 1, random 33          264 of 264   231 of 231
the simulator, four states unknown              11          88 of 88     77 of 77
========================== ==================== =========== ============ ===========

Verilator took the sign-off bench's options (``--x-initial unique``,
``+verilator+rand+reset`` 0, 1 and 2). Each copy ran about 199,000 cclk cycles
in each start state. The summaries of the Verilator comparison, where mN is
the copy with survivor N::

    SUMMARY m19: 33 runs, ports equal in 33, boundary equal in 0, gate3_closed 264826 gate3_closed_result 0
    SUMMARY m27: 33 runs, ports equal in 33, boundary equal in 22, turn_marks 42 turn_marks_in_write_back 0 first_step 14
    SUMMARY m90: 33 runs, ports equal in 33, boundary equal in 22, old_marks_other 0 old_dirty_writes 0
    SUMMARY m91: 33 runs, ports equal in 33, boundary equal in 22, square_first 9174 uncovered 426 mask_pending 0 open 0
    SUMMARY m95: 33 runs, ports equal in 33, boundary equal in 22, wave_alone 0
    SUMMARY m103: 33 runs, ports equal in 33, boundary equal in 33, odd_steps 82785 odd_after_odd 0
    SUMMARY m112: 33 runs, ports equal in 33, boundary equal in 0, idle1_in_reset 661 top_running 48 unknown 0

In the runs from a random start the boundary of survivors 27 to 95 differs
only in cycle 0, before the first reset edge, because the two builds draw
different start values. The four-state runs give the same picture with their
own counts (87,423 closed-gate cycles, 14 turnover marks from step 14 on, 139
uncovered squarer cycles).

Survivors
---------

The counts in the table are those of the 33 Verilator runs of each copy.

.. list-table::
   :header-rows: 1
   :widths: 6 22 30 42

   * - survivor
     - what it changes
     - probe and result
     - why there is no effect at the ports
   * - 19
     - The flop before the regional gate of ``u_group3`` takes a constant,
       so the gate stays open and partition 3 is clocked in every cycle.
     - The unmutated gate was closed in 264,826 cycles, and no result word
       of partition 3 waited in any of them. Ports equal. Besides the gate,
       the boundary differs only in ``rst_midtraffic`` (384 cycles each
       run), where partition 3 has no enabled channel in the last three
       blocks and reports busy and raises ``cfg_ready`` during their slots.
     - An idle partition with no write and no result waiting holds its
       state, so the extra edges change nothing. Through the open gate,
       partition 3 also sees the beats of blocks in which none of its
       channels is enabled, and is busy during them. The top reads
       ``grp_idle`` only to start a block and to gate the clock, and
       partition 3 reports idle again two cycles before ``block_active``
       falls. ``res_ready`` is gated by the enable, but a waiting result
       word keeps the gate on.
   * - 27
     - A write that lands during the turnover of its channel flips the
       mark of word 15 in ``turn_written``.
     - 42 marks (``cfg_offsets`` and ``reassign``), none before turn step
       14. Ports equal.
     - The port is closed in the cycle of ``turn_start`` and while
       ``turn_step`` is below 12, and a write executes two cycles after the
       ``ready_block`` that let it in, so it lands at step 14 at the
       earliest. The write-back reads the marks at steps 1 to 11 (word 15
       at step 9), and the next turnover loads them again from
       ``old_written``.
   * - 90
     - While ``old_dirty`` is set, a write to any channel marks its word
       as written for the channel that has just left.
     - No write executed while ``old_dirty`` was set, in any run.
     - ``old_dirty`` is set from the cycle after a slot's last beat until
       the turnover starts, four cycles later or once a mask change has
       settled. In each of those cycles the port was already closed two
       cycles before, by ``quiet`` (from beat 36), the last beat, ``wave``,
       ``turn_start`` or an unsteady mask, so the mutated term never acts.
   * - 91
     - The squarer of ``u_group0`` reports idle in the first cycle of an
       entry when it was empty.
     - 9,174 such cycles, 426 of them not covered by the other terms of
       ``pipeline_busy``. In all 426 ``old_dirty`` or the turnover was
       active and the mask was steady. Ports and boundary equal.
     - Only the window pushed by the slot's last beat leaves such a cycle
       open, four cycles after that beat. ``old_dirty`` is still set then,
       so ``swap_now`` and ``idle_next`` stay low, and ``mask_take`` reads
       the old mask, because the top changes ``grp_enable_mask`` five
       cycles after the partition's last beat at the earliest.
   * - 95
     - ``wave`` no longer counts in ``pipeline_busy`` of ``u_group1``.
     - No cycle had ``wave`` without ``serving``, ``beat2``, ``beat3`` or
       ``beat4``. Ports and boundary equal.
     - ``wave`` is set by a slot's last beat and cleared by ``exchange4``
       three cycles later, and ``beat2`` to ``beat4`` follow that same beat
       through those cycles. The mutant is equivalent from reset on.
   * - 103
     - ``even_word_q`` also loads the odd words of a result.
     - 82,785 odd words loaded, none of them followed by another odd word
       before an even one. Ports and boundary equal.
     - ``even_word_q`` is read only with an odd word, to form a record's
       pair. A result arrives as words 0 to 15 in order, and a cut result
       starts again at word 0, so an even word always overwrites the
       register before the next odd one.
   * - 112
     - ``grp_idle`` of ``u_group1`` keeps its flop out of reset.
     - Not 0 in 661 cycles of the partition reset, 48 of them after the top
       had left reset (one for each reset). Never unknown once the top had
       left reset in four states. The boundary differs only in those cycles
       and the first cycle after each partition reset.
     - The partition's ``idle_next`` is 1 in reset, so the flop shows 1
       (or unknown before its first edge) where the reset one shows 0. All
       four partition resets come from one cycle, so the other partitions
       report 0 in those cycles, no block can start, and the sequencer holds
       every gate open for six cycles after the cclk reset.

Survivor 19 at the ports
------------------------

Without the mutant, a partition whose channels are all disabled sleeps
through a block and is woken only by a write to it, and then waits 16
cycles of ``grp_idle`` low before it takes the write. With the gate stuck
open, partition 3 is already awake during the slots and takes the write
sooner. A scratch run outside the repository enables channels 0 and 8, writes
the 19 words of channels 24 to 27 during slot 0 of four blocks, and then
enables those channels, so that the testbench checks their results. Both
copies pass it, in Verilator from all three start states and in four
states. The ports first differ at cycle 5117, where ``cmd_ready`` rises four
cycles earlier with the mutant. From there the command stream runs out of
step, and the records follow it.

============================== ====== ====== ====== ======
cycles of a round of 19 writes ch. 24 ch. 25 ch. 26 ch. 27
============================== ====== ====== ====== ======
unmutated                      82     96     87     80
survivor 19                    84     76     71     70
============================== ====== ====== ====== ======

In four states the other six mutants leave the ports of this run unchanged.
The same comparison that found no difference in the testbench's runs found
this one, so it is known to detect one. The difference is in timing alone.
The Harebell-TRK interface (Command packets) lets the block hold
``cmd_ready`` low between any two words while the configuration port is
busy, so a testbench that checks the specification cannot fail this
mutant. A short directed run of this kind shows the difference, but it would
catch the mutant only against the cycles of ``cmd_ready`` of the unmutated
design, which no rule of the specification gives. The gate's real effect,
the clock power of an idle partition, is not seen at the ports.

Release 1.1
-----------

The top's clock gates changed the netlist and so the draw. Run 22 caught 27
of 30 mutants in the general draw and 15 of 20 in control logic. Eight
survived: the seven above, under the numbers 19, 27, 90, 91, 96, 104 and 113,
and a new one, survivor 12, ``u_loop_filter.held_value_q`` never reset, which
the record "Clock gates of the top" describes. It was not probed by
simulation.

Not checked
-----------

The mutants were applied in the RTL, not in the netlist form that the check
uses, and the check was not run again. Every run used the testbench's seed
1, four samples a cycle and functional mode, so shift mode and
SAMPLES_PER_CYCLE = 3 were not probed. The ports were compared at each
rising edge of cclk, not within a cycle. The mutant copies, the monitor and
the scratch run are not part of the repository.
