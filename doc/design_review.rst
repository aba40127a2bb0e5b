Harebell-TRK design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
writing it and were given only the requirements and the plan. They worked
concrete cases through it step by step (area and pin counts against the
floorplan, timing budgets across the boundary and the corners, the clock and
power plans, and the design's own hazards), recomputed its budgets, and
reported only faults that they could show with a failing case. Each fault
was confirmed against the plan, and the plan was fixed (R1 to R11). A second
review of the fixed plan added five cases that it still allowed (S1 to S5).
Each of them is settled in Harebell-TRK interface.

The budgets that the reviewers recomputed and found to close are the SRAM
read paths, the cclk insertion, the regional enable path, the sample inputs
at the pins, the pin counts, the IR-drop split, the share of gated flops and
the cell counts. Their figures stand in Harebell-TRK plan.

Runs named ``+test=NAME`` are runs of the top-level testbench, checked
against the reference model. Work that later changes the architecture is
reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A configuration write to an engine word of a channel that is running
       or waiting for write-back reaches the SRAM and is then overwritten by
       the write-back. About one write in five is lost, and one in two for
       channel 0.
     - high
     - Written marks in both register sets make the write-back skip a
       written word. A write to the prefetched channel also updates its
       shadow register, and a read of the written address in the same cycle
       takes the written value.
     - ``+test=cfg_offsets``, one engine word written at every cycle offset
       across a channel's slot and the next, at P = 4 and at P = 3 (``make
       check-p3``)
   * - R2
     - After a reassignment, a loop filter write computed for the previous
       satellite arrives after the host's new rates and replaces them.
     - high
     - Each channel has a generation, advanced by each disable, which
       results carry and loop filter writes return. The partition drops a
       write with a stale generation.
     - ``+test=reassign``, with a loop filter write in flight at the disable
   * - R3
     - With only channels 0 and 3 enabled, the partition's clock is stopped
       through slot 2, so channel 3 is never prefetched and runs on stale
       state.
     - high
     - A partition's clock runs for whole blocks. It reports idle only after
       its write-back and after prefetching the next block's first enabled
       channel, and masks change only between blocks.
     - ``+test=sparse_masks``, masks such as {0, 3} and {5} with enable
       changes at random cycles, all state compared after each block
   * - R4
     - When all four partitions close an integration in the same slot, four
       results must reach the one loop filter within a 68-cycle slot that
       cannot stall, and results are lost.
     - medium
     - Closed integrations wait in a result area of the accumulator SRAM and
       leave through a result reader in spare cycles, at the stream's pace.
       A late result sets an overrun bit.
     - ``+test=coincident``, the same slot's integration end forced in all
       four partitions, and ``+test=workload`` with random epochs
   * - R5
     - A partition with a synchronous reset, whose regional gate is off
       during ``rst_n``, is never reset, and ``grp_idle`` and ``res_valid``
       are unknown afterwards.
     - medium
     - Partition flops are reset asynchronously, and all regional gates are
       on during the partition reset and for four cycles after.
     - ``reset_x_tb``, the four-state reset simulation, and
       ``+test=rst_midtraffic``, with an access in the first cycle after
       release
   * - R6
     - The swap figure as first defined takes in the wait between blocks,
       about 207 cycles at P = 4, so all runs fail it.
     - medium
     - The figure counts only the gaps between slots of one block, and the
       wait between blocks is reported apart.
     - ``+test=workload``, which prints both figures
   * - R7
     - The command port waits on the sclk side. With sclk stopped, a
       capture reset or ``rst_n`` leaves ``cmd_ready`` low for good, and
       ``meas_valid`` can drop a word before it is taken.
     - high
     - The command and measurement ports depend on the cclk reset only.
       STATUS shows whether capture is in reset and whether sclk is active.
     - ``+test=capture_reset``, with sclk stopped and a STATUS read in the
       next cycle, and ``+test=regs``
   * - R8
     - A capture reset in mid-slot stops the replay before ``sbus_last``,
       so the partitions hang or run channel 0 on another channel's
       prefetched state.
     - medium
     - The ring reader finishes the block it is replaying before it passes
       the reset to the sclk domain.
     - ``+test=capture_reset``, resets at the first, middle and last cycle
       of slots and swaps, at P = 4 (at P = 3 its pace check fails)
   * - R9
     - With the dump buffer full, single words of a record are dropped and
       the measurement stream loses its framing.
     - medium
     - A record is admitted or dropped whole at its first word, and dropped
       records are counted.
     - ``+test=dump_full``, ``meas_ready`` held low past full and then
       released at random
   * - R10
     - The first partition outline (1,750 x 430 um) cannot hold the
       register-buffered channel state at 52 %. It needs at least 57 %, and
       likely 69 % after layout.
     - high
     - Channel state is double- rather than triple-buffered. The outline is
       sized from the first synthesis with scan flops plus layout growth,
       and utilization is cell area over core area less macro area.
     - The first synthesis and placement of ``trk_group`` (runs/), with the
       floorplan check (flow/check) reporting utilization
   * - R11
     - The top column as first planned is 155 um short, and R90 turns the
       dump buffer's pins east, away from its logic.
     - medium
     - Both top SRAMs stand along the east edge in R270 below the keep-out,
       pins west, with the logic in the strip beside them. The sample-bus
       reach is restated as about 1,200 um.
     - The floorplan check (flow/check) for overlaps, keep-out, orientation
       and pin sides, and the top's global placement (runs/)
   * - S1
     - With one channel enabled in a partition, the prefetch loads that
       channel's old state, so its carrier and code phases go back a block.
       Its write-back and refill can also meet on one address.
     - high
     - The channel continues from its own end-of-block state and is not
       read back from the SRAM.
     - ``+test=single_channel``
   * - S2
     - After a disable and re-enable, a result of the old satellite waiting
       in the result area is sent with the new generation, and its loop
       filter write replaces the new satellite's rates.
     - high
     - The generation is stored when the integration closes and is sent
       with the result.
     - ``+test=reassign``, with a result waiting at the disable
   * - S3
     - A disable followed by an enable within one block never reaches the
       partition, so the generation does not advance.
     - high
     - After a disable, the data words of later CHAN_WRITE and CHAN_ENABLE
       writes are held until every partition holds the new mask, where the
       generation advances. The mask changes only between blocks and only
       after every partition has taken the one before.
     - ``+test=reassign``, with both writes in one block, ``+test=regs``
       for the pending bit, and ``+test=handshakes``, with 86 pairs of
       writes sent 0 to 85 cycles after a block's last sample while the
       partition is still squaring windows
   * - S4
     - A configuration write one cycle after the prefetch read of the same
       word is lost, because the read is still between the SRAM and the
       shadow register.
     - high
     - Each write is compared with every prefetch read in flight, and the
       written value replaces the word at the stage that holds it.
     - ``+test=cfg_offsets``, whose offsets cover the cycles between a
       prefetch read and its shadow register
   * - S5
     - After a mask change between blocks the wrong channel is prefetched,
       because ``grp_idle`` still shows the old mask's state and the clock
       is turned on too late.
     - high
     - ``grp_idle`` falls within two cycles of a mask change. The top
       ignores it for four cycles, keeps the clock on while the partition is
       not idle, starts a block only when all partitions report idle, and
       changes the mask again only then.
     - ``+test=sparse_masks``, with masks changed between blocks

Release 1.1 clocking change
---------------------------

The change to the clock gates and trees (Harebell-TRK plan, Local clock
gates) was reviewed in the same way, by one reviewer who had no part in it
and was given only the requirements and the plan. The reviewer worked late
enables against the plan's budgets, enables in the cycles after a reset and a
capture reset, shift and capture with the test enable, configuration writes
while the loop filter's gates are shut, skew between gated and ungated
registers, and the figures that the change moves. It found the three cases
below. The cases that passed include every enable's setup at its gate (3.9 ns
or more from registers, 0.86 ns or more from ``cmd_valid`` with the plan's
largest gate-to-leaf latency), the resets, shift through every gate, and
configuration writes, which land in ``trk_cmd`` whatever the loop filter's
gates do.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The flop counts behind the ring reader's output and bus gates (38 and
       4 x 37) exceed a sample word, so a beat mark such as ``sbus_last``
       seems to sit behind a gate whose enable is off in the cycle after the
       beat, and would be held through the swap gap.
     - high
     - No fault in the design. The marks (first, last, slot) were loaded
       only with a beat before the change too, and the partition reads them
       only with ``sbus_valid``, whose flop stays on the ungated clock, as
       do ``s2_valid`` and ``s3_valid``. The plan now says which flops sit
       behind these gates.
     - The port comparison with release 1.0 over every testbench run
       (record "Clock gates of the top"), and all eleven testbench runs
   * - C2
     - Without the inverter pairs the partition's cells shrink, and on the
       frozen outline its utilization falls below 52 %.
     - medium
     - Confirmed: 50.2 % on the routed partition, below the own check's band
       of 50.9 to 53.1 %. The partition keeps its frozen height and shrinks
       along its long side, from a layout growth of 0.063 measured on the
       new tree, and the top's logic strip takes the 60 um that the
       partitions give back, so the die stays as frozen.
     - The own utilization check on the routed partition, and the goals of
       both sign-off runs
   * - C3
     - The plan's measured clock figures, the regional enable's slacks and
       the partition utilization belong to the trees that the change
       replaces.
     - low
     - The plan's measured figures are those of the release 1.1 layouts.
     - The own clock checks of the release run

Release 1.2 P-code ECO
----------------------

The P-code ECO was reviewed against IS-GPS-200 (Navstar GPS Space Segment /
Navigation User Interfaces), section 3.3.2.2, and against the frozen release
1.1, before the patch was written. The five cases below were found. Each is
settled in Harebell-TRK interface or in the plan, whose section on the change
is now Harebell-TRK plan, Release 2.0. Release 2.0 carries the same function
in its RTL and is built from it, so the last column names what covers each
case there. The bench runs are those of the main testbench, where
``+test=p_code`` runs ``loop_cut``, ``p_epochs``, ``x2_final_enables``,
``halt_block_ends`` and ``p_epoch_writes`` in turn, and each of them also
runs alone under its own name.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The specification gave the start values of X1A, X1B, X2A and X2B
       with stage 1 first, where the source lists the register's first 12
       output chips, so each value was bit-reversed. PRN 1 then begins
       3777 (octal) instead of 4444, and the L2 replica matches no
       satellite's P code.
     - high
     - The start values are given as the first 12 output chips and as
       stages 1 to 12, and the RTL takes 0x248, 0x554, 0x925 and 0x554.
     - The model's self-test of the first 12 chips of PRN 1 to 10, and
       ``+test=p_code`` (its part ``p_epochs``) with L2 samples from a
       generator in the case generator that is independent of the model
   * - E2
     - A halt count of 0 to 36 has 37 values for the 38 chips that share
       X2's final state, so two of them look alike. A block that ends on
       one of them resumes on the other, and the channel's X2 slips a chip
       against X1.
     - high
     - The position runs from 0 to 37. Position 0 is X2A's own final chip
       and also the value outside the final state, and 1 to 37 are the
       added chips.
     - ``+test=p_code`` (its parts ``x2_final_enables`` and
       ``halt_block_ends``)
   * - E3
     - The new flops hung on the clock gates of their neighbours get no
       edge at their own loads: the shadow fill of word 19 at turn step 22
       and a CHAN_WRITE between blocks. A channel then runs on another
       channel's counts, and a host write of P_EPOCH is lost.
     - high
     - Synthesis infers gates for the new flops from their own load
       conditions, at most five flops a gate, and each gate is placed with
       its flops.
     - ``+test=p_code`` (its part ``p_epoch_writes``), and sign-off's
       equivalence check of each level's netlist with its RTL. At release
       1.2 the ECO netlist was proved against the patched RTL.
   * - E4
     - Rewriting a running channel with the new week's states cannot be
       done consistently, because each word takes effect from the first or
       the second slot after its own write, so the registers and counts can
       change in different blocks.
     - medium
     - The end of the week is not implemented. A channel that crosses it
       is disabled and acquired again with the new week's states.
     - The specification (Harebell-TRK interface, End of the week) and the
       README's known limits
   * - E5
     - The patch had no size estimate, so nothing showed whether the
       partition stays in its utilization band or how much of the routed
       logic the ECO may rebuild.
     - medium
     - The plan estimates the patch from the netlists before layout (about
       2,600 cells added and 1,100 removed, about 54 % utilization), and the
       partition's ECO configuration bounds the cells added and removed at
       twice that. The utilization band is missed by the copied logic and
       its repair, which the README lists. Release 2.0 sizes the
       partition's outline from the synthesis of the merged RTL.
     - The own utilization check on the routed partition, and the
       partition's die-area goal in sign-off. At release 1.2 these were the
       utilization check on the ECO layout and the cells-added goal of the
       ECO configuration.

Review of the ECO section
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's ECO section was reviewed once more by a reviewer who had only the
requirements and the plan. The hold rules, the taps across halts and
restarts, the host's start states and the turnover schedule of word 19 held
in every case worked. Four faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The routed partition is filled, so with every unchanged cell locked
       the new cells find no legal site.
     - medium
     - Fill comes out before the patch is placed and goes back after
       routing, and sign-off's frozen placement does not count fill.
     - At release 1.2, the ECO's patch stage and the frozen check of the
       partition's ECO configuration. Release 2.0 places every cell
       afresh from the RTL's netlist, so the case does not arise.
   * - F2
     - The flow gave the new clock gates no clock and had no timing
       repair, so new gates could miss the skew limit and copied cones on
       the worst path (from ``turn_step``) lose their sizing.
     - medium
     - New leaves of the clock tree drive the added gates, four sinks a
       leaf, and three rounds of repair run on the routed patch.
     - The own clock checks (skew within a partition 0.6 ns) and the slack
       check of sign-off, at release 1.2 on the ECO layout. Release 2.0
       builds the partition's tree once over every gate, added ones
       included, and the same checks run on its routed layouts.
   * - F3
     - The estimate counted only new logic, not the cones that the ECO
       copies in place of routed ones, so the cells-added goal could fail
       on a correct ECO.
     - medium
     - The estimate is made by the ECO's own cone selection on the
       netlists before layout, with the repair on top.
     - At release 1.2, the cells-added and cells-removed goals of the
       partition's ECO configuration. Release 2.0 copies no cone, and its
       size is the synthesis of the merged RTL, which the own utilization
       check judges on the routed partition.
   * - F4
     - ``grp_chan_sets`` does not appear among the plan's units.
     - low
     - The ECO section names it as the running and shadow sets of
       ``trk_group``.
     - Harebell-TRK plan, Release 2.0, which names it

Release 2.1 review
------------------

The plan's section on the scan capture mode (Harebell-TRK plan, Release 2.1:
scan capture mode) was reviewed once before the work began, by one reviewer
who had the requirements, the plan, and read access to release 2.0's
constraints, RTL and sign-off configurations, and who looked for faults at
mode changes, limits and errors. Three faults were found, and the plan was
fixed for each. The reviewer also found these sound: each crossing timed as a
tclk path with no exception, the resets held inactive by ``test_mode`` so that
capture has no recovery or removal path, the regional enable path unchanged
from functional mode, the partition's capture mode as its functional paths on
tclk, and leaving launch-on-capture out.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - With ``scan_en`` held at 0 by case analysis in capture mode, as it is
       held at 1 in shift mode, its net is timed in no mode. A late fall at
       a regional gate's test enable passes the capture pulse to a whole
       partition, and an early rise after the pulse lets the latest leaves
       (4.3 ns behind the pin at the slow corner) take their scan input.
     - high
     - In capture mode only ``test_mode`` is held. ``scan_en`` is a timed
       input with the scan ports' budget of 10 ns from the mean tclk
       arrival, to each scan enable and clock gate test enable.
     - Sign-off in capture mode at both levels (runs 38
       and 40), and the flat timing check in capture mode at
       both corners, which reports the worst setup and hold from
       ``scan_en`` at the regional gates' test enables and fails on a
       netlist whose fourth regional gate's test enable is 120 delay cells
       late
   * - G2
     - Shift loads the SRAMs' enables and addresses at random, so in capture
       the 352 registers beside the read ports (ring, dump buffer, the
       partitions' state and accumulator words) take unknown data. A
       capture simulation whose expected values come from anywhere but the
       netlist then cannot pass honestly.
     - medium
     - The SRAM outputs are unknown in test mode, and the registers at the
       read ports are masked in the capture simulation. Holding the macros
       idle in test mode needs an RTL change and is listed as a known
       limit.
     - The capture simulation on each level's routed netlist (runs
       38 and 40), with those registers masked and every other
       flop compared with the RTL, and the README's known limits
   * - G3
     - Delay at the test input of the sclk root mux, as first planned, moves
       shift mode too. With the trees balanced, the chain hops from cclk to
       sclk, which have no lockup latch, and the synchronizer inputs from
       cclk to sclk lose 0.1 to 0.5 ns of hold at the slow corner. The
       planned gap of 2.9 ns also left out tclk's route to the sclk mux.
     - medium
     - No delay at a root mux. The synchronizers' first stages are not scan
       flops, so the crossings are already timed for hold in shift mode and
       padded there by the repair stage (run record "Hold in shift mode").
       The repair stage reads capture mode beside the other two.
     - Sign-off in shift and capture modes at the top at both corners (run
       40), the flat timing check in both test modes, and the
       repair stage's read-back of each mode at both corners. The sclk tree
       starts behind three buffers past its root mux, not at the mux, so
       that its leaves stay within sign-off's 1.2 ns of the mean tclk
       arrival in the test modes (0.84 ns in run 40, 1.27 ns without them
       in run 39); shift hold before repair improved with them (record
       "Capture mode of release 2.1")

Release 2.2 review
------------------

The plan's section on the SRAMs in the test modes (Harebell-TRK plan,
Release 2.2: SRAMs isolated in the test modes) was reviewed once before the
work began, against the requirements, the plan and release 2.1's RTL,
constraints, sign-off configurations and records. The review worked through
functional operation, the scan test with its mode changes, and the budgets.
Three faults were found, and the plan was fixed for each. The review also
recomputed these and found them sound: the bypass sizes (50 and 18 XOR2 with
32 muxes for a partition's wrappers, about 130 cells at the top), the
partition's utilization of about 52.2 % within its band, the ring's read path
with about 0.5 ns left after a mux2 at the slow corner, the capture hold
between the trees at about 0.8 ns of sclk lead, power under 0.3 mW more, no
crossing in func under the case analysis, no boundary arc lost from the
partition's views, and no effect on chain stitching, the four-state reset
check or the 1.2 ns spread of the port registers in the test modes. Two
figures of the first draft were corrected in the plan: the top's macros get
no early clock, and the sclk leaves lead by 0.8 ns, not 2 ns. Release 2.2
holds the SRAMs idle, so the mask of G2 is no longer used.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - ``test_mode`` is ORed into every reset, so nothing is in reset while
       it is 1, and the first draft let ``test_mode`` change while the
       clocks were stopped or the block was in reset. Take a pattern that
       leaves ``state_write_enable`` at 1. If ``test_mode`` falls with
       ``rst_n`` low and cclk running, the wrapper's enable rises one gate
       later while the reset is still passing the synchronizer, the
       partition's reset register and its reset tree, and the next cclk
       edge at the macro writes a scan-loaded word. With the clocks stopped
       and no reset, the first edge after the restart does the same in
       nearly every pattern.
     - high
     - One order to enter and leave the test modes, given in Harebell-TRK
       interface, Scan test, and in the integration notes. The clocks are
       stopped low, ``rst_n`` is asserted, ``test_mode`` changes, the resets
       settle, the clocks restart and ``rst_n`` is released. Entry takes
       the same order without the reset.
     - ``make check-contents`` in the release run, on the RTL and on each
       level's routed netlist: known words written in func, shift and
       capture cycles, the exit in that order and the words read back
       unchanged. Its bad case leaves the reset out and finds changed words.
   * - H2
     - A fault planted on a macro pin net, such as the enable gate's output
       at ``B_MEN`` or a hold cell on a branch that serves ``A_DIN`` alone,
       is invisible to the capture simulation. In test mode the good
       netlist holds that pin as well, and the bypass reads the wrapper's
       inputs ahead of it. The check would pass a netlist in which no
       configuration write ever lands.
     - medium
     - The capture simulation's bad case holds a wrapper input net constant
       before its fan-out to the macro and the bypass. The enable gates'
       outputs, the branches that serve a macro pin alone and the read
       muxes' macro inputs are tested by no pattern and no memory test, and
       the README lists them.
     - The capture simulation on each level's routed netlist in the release
       run, with no flop masked, and its bad case on a wrapper input net
       (``make check-bad-capture``). The README's known limits.
   * - H3
     - The top-level testbench holds ``test_mode`` at 0 in every run, so a
       mutant drawn in the bypass or the enable gates (``test_mode`` stuck
       at 0 in the ring's read-data select, for one) survives it. No proof
       can take the run's place, since ``test_mode`` is an input. Three such
       draws would take the top below its bar of 26 of 30 (28 at release
       2.1).
     - low
     - An extra bench of the wrappers in test mode
       (``tests/bench/test_mode_tb.sv``) answers such survivors outside a
       release. The README names any survivor of the release run with the
       run that catches it, and no module is kept out of the draw.
     - The extra bench's seven runs and ``make check-test-mode-mutants``
       (22 broken copies, each caught). Sign-off's draw at the top (run 47)
       has one mutant in this logic that the design's bench misses (15,
       the accumulator bypass bit 0 stuck at 1), which the extra bench's
       run ``accumulator_stop`` catches; the README names it.

Release 2.3 review
------------------

The plan's section on spare cells (Harebell-TRK plan, Release 2.3: spare cells
for metal-only changes) was reviewed once before the work began, against the
requirements, the plan, release 2.2's floorplan, flow, checks and records and
the Liberty, stage by stage through the flow, through the test modes and
through a later metal-only change, and over the budgets. Four faults were
found, and the plan was fixed for each. The review also recomputed these and
found them sound: the partition's utilization change and its reach of about
138 um, the cell limits, the clock power of a spare gate (about 2.7 uW
typical), the gating check counting the spare gates' flops as gated and
behind the regional gate, the partition's tree taking a spare gate as an
ordinary sink, scan swapping running before the spares exist, the repair
stage leaving dont_touch cells alone, and sign-off needing no entry for the
spares. Sign-off's timer did need a change to the clock arrangement that the
review did not foresee: the gate's enable went from a tie to ``scan_en``, and
the spares moved to the ends of the chains (Harebell-TRK plan, Release 2.3,
Clock and scan).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - I1
     - The top's clusters in one column of 11 miss the stated reach. The
       corners of the 482 x 467 um area south of the dump buffer, which
       holds the command parser and the stream registers on the block's
       tightest flat paths, lie about 260 um from a cluster, and beside
       the 271 um wide strip a pitch of 194 um leaves about 166 um.
     - medium
     - The top's grid is derived by query over the strip and the area south
       of the dump buffer at the partition's reach, with the channels
       between partitions excluded by name: 20 clusters, six of them south
       of the dump buffer, eight beside it at a pitch of 201 um in two
       columns and six beside the ring.
     - ``make check-spares``: the farthest row site 144.0 um from a cluster
       at the top and 138.0 um in the partition (limit 150 um), the three
       channels named, and ``make check-bad-spares`` failing on each level
       with one cluster removed (229.0 and 203.3 um).
   * - I2
     - A spare flop that a later change uses, a status bit with its read-back
       near the command parser, is a plain flop behind a gate with no test
       enable. In the capture check it stays unknown and its read-back
       register captures X, so no flop could stay unmasked, and a
       metal-only change cannot make it a scan flop.
     - medium
     - The spare flops are scan flops (``sg13g2_sdfrbpq_1``) behind an
       ``sg13g2_slgcp_1`` that opens on ``scan_en``, stitched into the
       chains, so they shift in shift mode and hold in capture and
       functional mode.
     - ``make check-scan`` through every chain with the spares (2 x 1,855
       in the partition, 8 x 2,114 or 2,115 in the block), the capture
       simulation comparing each spare flop with its loaded value (46 and
       224, no flop masked), and ``make check-bad-spare-class``.
   * - I3
     - Two tie cells for the cluster's tied inputs give fanouts of 13 and 14
       against the Liberty's maximum of 8, and sign-off does not check
       fanout on constant pins. The first draft's 16 cells and 263 um2
       counted two ties.
     - low
     - Four tie cells in each cluster, none with more than 8 loads. The
       cluster is 19 cells and 326.6 um2.
     - ``make check-spares`` reads each tie's loads (at most 8, all in its
       own cluster) and its bad case with a tie of 9 loads fails; the
       utilization check (52.8 %).
   * - I4
     - A status bit carried from sclk to cclk by a later change needs hold
       padding in the test modes, where the sclk leaves lead by 0.8 to
       1.15 ns. A cluster's buffer and two inverters give about 0.28 ns at
       the slow corner, so one bit would take two clusters and still miss
       by about 0.1 ns.
     - low
     - Each cluster carries one ``sg13g2_dlygate4sd3_1``.
     - ``make check-spares`` finds each cluster's delay cell, and the
       hand-off's spare list names it in every cluster.
