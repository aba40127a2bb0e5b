Harebell-TRK plan
=================

Harebell-TRK is built in two levels. The channel-group partition
``trk_group`` is hardened once and placed four times, as ``u_group0`` to
``u_group3``, and each copy serves eight of the 32 channels. The top level
``harebell_trk`` holds the sample capture and ring, the slot sequencer, the
loop filter, the command parser and the dump buffer, and places the four
partitions around a planned cclk trunk with one regional clock gate for each.
The block runs at 120 MHz in IHP SG13G2. What is seen at its ports and
registers is specified in Harebell-TRK interface. Figures marked (est.) are
planning estimates, which measured figures replace as synthesis and layout
produce them.

Levels and units
----------------

=========== ============== ====================== ============= =====
level       module         instances              cells (est.)  SRAMs
=========== ============== ====================== ============= =====
partition   trk_group      u_group0 to u_group3   15,000 each   2 each
top         harebell_trk   one                    13,000        2
block                                             73,000        10
=========== ============== ====================== ============= =====

Each module has a file in ``rtl/`` and a prefix by level, ``grp_`` in
the partition and ``trk_`` at the top.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - unit
     - level
     - clock
     - function
   * - ``trk_capture``
     - top
     - sclk
     - registers the samples, packs four into a ring word, writes ring port A
       and keeps the Gray write pointer
   * - ``trk_ring_reader``
     - top
     - cclk
     - waits for a complete block and replays it once for each slot on the
       sample bus
   * - ``trk_sequencer``
     - top
     - cclk
     - slot schedule and swap gaps, regional gate enables, channel masks
   * - ``trk_loop_filter``
     - top
     - cclk
     - discriminators and loop updates for all 32 channels, whose integrators
       are channel words
   * - ``trk_cmd``
     - top
     - cclk
     - packet parser, registers and the configuration port arbiter
   * - ``trk_dump``
     - top
     - cclk
     - dump buffer and the measurement stream
   * - ``trk_reset``
     - top
     - both
     - reset synchronizers and the capture reset handshake
   * - ``grp_slot_ctrl``
     - partition
     - cclk
     - channel swap, write-back and prefetch of channel state, configuration
       writes, result reader
   * - ``grp_carrier_nco``
     - partition
     - cclk
     - L1 and L2 carrier NCOs, with the L2 rate aided from L1
   * - ``grp_ca_gen``, ``grp_p_gen``
     - partition
     - cclk
     - C/A and P code generators with early, prompt and late taps
   * - ``grp_correlator``
     - partition
     - cclk
     - carrier and code wipe-off, L1 sums and L2 window sums, P samples a
       cycle
   * - ``grp_window_square``
     - partition
     - cclk
     - squares the L2 prompt window sum and forms the early and late powers
   * - ``grp_accum``
     - partition
     - cclk
     - long integrations and the result area in the accumulator SRAM

SRAMs, clock gates, clock muxes and synchronizers are used only through the
wrappers ``trk_sram_2p_512x32``, ``trk_sram_1p_512x64``,
``trk_sram_2p_256x32``, ``trk_clock_gate`` (sg13g2_slgcp_1),
``trk_clock_mux`` (sg13g2_mux2_2) and ``trk_sync`` (two flops), which both
levels share.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 22 22

   * - instance
     - macro
     - level
     - ports
     - contents
   * - ring
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - top
     - A writes on sclk, B reads on cclk
     - eight blocks of 64 words, four samples a word
   * - dump buffer
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - top
     - one port on cclk
     - measurement records
   * - state, one in each partition
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - partition
     - A reads, B writes, both on the gated cclk
     - channel words, 32 for each channel
   * - accumulators, one in each partition
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - partition
     - A reads, B writes
     - open window sums, long integrations and the result area

The kit's slow-corner views (1.08 V, 125 C) give the clock-to-output below at
the smallest load. It grows by up to 0.3 ns across the load table, so each
read port is captured by a register placed beside its pins, with no other load
and no logic between them but the wrapper's read-data mux of release 2.2. The
capture register hangs on the same leaf buffer as the macro's clock pin, so
that clock skew does not eat into the margin. Any selection or forwarding of read data comes after the capture
register. The slack is the cclk period less the setup uncertainty, the
clock-to-output with 5 % OCV, and the setup of a scan flop (sg13g2_sdfrbp_1,
0.32 to 0.47 ns across its input slews in the kit, taken as 0.40 ns).

============ ================ ======== ======== ============
macro        clock-to-output  OCV      setup    slack (est.)
============ ================ ======== ======== ============
ring         6.56 ns          0.33 ns  0.40 ns  0.8 ns
dump buffer  6.42 ns          0.32 ns  0.40 ns  0.9 ns
256x32       5.25 ns          0.26 ns  0.40 ns  2.2 ns
============ ================ ======== ======== ============

The BIST inputs are tied inactive, A_DLY and B_DLY are tied to 1 as the
datasheet requires, and the write port's bit mask is all ones. In the test
modes the wrappers hold the macros idle (Release 2.2: SRAMs isolated in the
test modes). The two ports of a 2P macro have no collision handling, so a
read and a write of one address never reach the macro in one cycle (see
Hazards).

Channel slot and throughput
---------------------------

A block is 256 samples, which at 40.92 MHz last 6.256 us, or 750.7 cclk
cycles. Once a block is complete in the ring, the sequencer runs a slot k for
each channel number k that is enabled in at least one partition, and in slot
k all four partitions serve their channel k in lockstep while the ring reader
sends the block on the sample bus at P samples a cycle. A block with no
enabled channel is taken off the ring without a slot, so the replay's length
and BUSY_CYCLES depend on the mask. P is ``SAMPLES_PER_CYCLE``, set once for
the top and every partition in the package ``trk_pkg``, planned 4. A slot
takes ceil(256/P) beats and a swap of at most 4 cycles. The table gives the
case with all eight slots in use.

=== ============ ============== =========== ============== ================
P   beats a slot slot and swap  eight slots share of block measured
=== ============ ============== =========== ============== ================
4   64           68             544         72.5 %         68.1 % of beats
3   86           90             720         95.9 %         90.3 % of beats
=== ============ ============== =========== ============== ================

At P = 3 the design as built does not keep pace: the turnover between the
last slot of one block and the first of the next takes about 49 cycles, 14
more than the block leaves, so the replay falls behind the capture by about
16 cycles a block (Harebell-TRK runs, first synthesis). In ``make check-p3``
the pace check of ``+test=capture_reset`` fails at P = 3 for this reason,
while ten other runs pass. P is 4.

A complete block waits until the replay before it has ended and every
partition reports ``grp_idle``. While it waits with no block in replay,
``trk_cmd`` grants no new configuration write, so the wait is bounded by the
work the partitions already have in hand. The longest chain of that work is
one write already granted (at most 16 cycles of start guard and 1 of
execution), the write-back and prefetch of the last channel (34 cycles), one
mask change (4 settle cycles) with a second prefetch for a newly enabled
channel (34 cycles), a rate derivation (20 cycles) and the 3 cycles from
idle to the first beat, 112 cycles in all. With the 2 or 3 cycles of the
block pointer's synchronizer and a margin for the window squaring to drain,
the first beat follows a block's completion in the ring within 150 cycles,
whatever the command traffic. ``make check-replay-wait`` holds the testbench's
busiest runs to that bound, and their longest wait was 64 cycles.

The ring delivers one word of four samples a cycle, so P cannot exceed 4, and
at P = 2 eight slots take 1,056 cycles, more than a block. P is therefore 3
or 4. At P = 4 about 207 cycles of each block are left between blocks, in
which the partitions finish their write-back and prefetch and their clocks
can stop. The measured share comes from the sustained workload run.

A 4-cycle swap cannot load a channel's state through a 32-bit port, so the
state is double-buffered in registers, as a running set and one shadow set.
At the swap the running set becomes the shadow set and the prefetched set
starts to run. During the slot the shadow set is emptied and refilled word by
word. Each engine word of the previous channel is written back through port
B, and the same register then takes the next enabled channel's word, read
through port A. The accumulator SRAM is handled alike through its ports.
The 20 words in use take 20 reads on port A and the 12 engine words take 12
writes on port B, so most cycles of a slot are left for configuration writes
and result reads.

The correlator adds the P products of a cycle into each L2 window sum in one
cycle, since the sum feeds back every cycle. A window can end between two
samples of one cycle, and that cycle's products are then split between the
closing and the opening window. At each window end the prompt sum is squared
and the early and late powers are formed, and these accumulate for each
channel over the integration. When an integration closes, its sums and the
channel's generation are copied to a result area of the channel's
accumulator words, where they stay until a result reader in the partition
has sent them on the result stream, in spare port A cycles and at the
stream's pace. The slot schedule therefore never waits for the loop
filter.

Clocks, modes and resets
------------------------

Clocks
~~~~~~

===== ========================= =========== ================= ================
clock source                    period      setup uncertainty hold uncertainty
===== ========================= =========== ================= ================
cclk  pin ``cclk``              8.333 ns    0.25 ns           0.05 ns
sclk  pin ``sclk``              24.437 ns   0.7 ns            0.05 ns
tclk  pin ``tclk``              40 ns       0.25 ns           0.05 ns
===== ========================= =========== ================= ================

cclk clocks everything except capture. sclk, forwarded by the RF front end
with the samples and asynchronous to cclk, clocks the capture, the packing
and ring port A. tclk clocks all flops in the scan test, in shift and capture,
and nothing else.
Setup is checked at the slow corner and hold at the slow and fast corners,
with 5 % OCV.

The only crossings are the ring (the data is held in the SRAM and the
pointers cross in Gray code through ``trk_sync``), the capture reset
handshake, the sclk activity bit and a few static configuration bits, which
are synchronized.

Modes
~~~~~

======= ========= ======= ============== ==================================
mode    test_mode scan_en clocks timed   SRAMs
======= ========= ======= ============== ==================================
func    0         0       cclk, sclk     read and written
shift   1         1       tclk           idle, read data from the bypass
capture 1         timed   tclk           idle, read data from the bypass
======= ========= ======= ============== ==================================

A ``trk_clock_mux`` at the root of cclk, beside the cclk pin, and another at
the root of sclk, beside the sclk pin, select tclk when ``test_mode`` is 1.
In shift and capture modes tclk therefore drives both trees, and each
partition sees tclk on its cclk pin. The mode is set in the constraints by
case analysis on ``test_mode`` at both levels, and in func and shift also on
``scan_en``. The partition's ``test_mode`` port dates from release 2.2.
In capture mode ``scan_en`` is a timed input (Release 2.1: scan capture
mode).

Trunk
~~~~~

The cclk trunk is a balanced binary tree from the root mux to the four
regional gates, which stand at the partitions' clock pins on the west side
of the top's logic strip. It runs north from the cclk pin through the strip
to the point midway between the gates of ``u_group1`` and ``u_group2``,
splits there towards the points midway between ``u_group0`` and
``u_group1`` and between ``u_group2`` and ``u_group3``, and splits again to
the gates, about 260 um each way. The branches of each level have the same
buffers at the same spacing on the same layers, so that the four arrivals
match at both corners by construction. Delay padding with unlike cells would
match them at one corner only. The trunk buffers are placed by the clock
script at points found from the gates' locations and are fixed before the
tree synthesis of the top's leaves. The trunk also feeds the top's leaf
trees, ring port B and the dump buffer, from its root.

The trunk's latency at each regional gate was measured on the routed top of
release 1.1 by the project's clock check (``make checks``), flat, with
both levels' extracted parasitics and without derates:

=========== =========================== ============ ============
partition   regional gate clock pin     slow (ns)    fast (ns)
=========== =========================== ============ ============
u_group0    u_clock_gate0.u_icg/CLK     1.296        0.501
u_group1    u_clock_gate1.u_icg/CLK     1.307        0.505
u_group2    u_clock_gate2.u_icg/CLK     1.290        0.499
u_group3    u_clock_gate3.u_icg/CLK     1.287        0.498
spread                                  0.020        0.008
=========== =========================== ============ ============

Regional gates
~~~~~~~~~~~~~~

Each regional gate is a ``trk_clock_gate`` whose test enable is ``scan_en``,
so all gates are open in shift mode. Its enable comes from a flop placed
beside the gate, with no logic between them. That flop is an ordinary top
leaf on the ungated cclk, so its clock arrives about one gate-to-leaf latency
after the gate's, and the sequencer computes each enable one cycle
ahead. The flop is set to 1 while the cclk reset is asserted.

A partition's clock runs for whole blocks. The sequencer turns it on before
slot 0 of each block in which the partition has an enabled channel and for
each configuration write to it, keeps it on as listed in Harebell-TRK
interface, Partition ports, and turns it off only when the partition reports
``grp_idle``. All four gates are on while the partition reset is asserted
and for four cycles after its release.

Local clock gates
~~~~~~~~~~~~~~~~~

Every local clock gate is an sg13g2_slgcp_1 whose test enable is
``scan_en``, so every gate is open in shift mode and the chains shift through
all flops. In functional mode a gate passes the clock only in cycles in which
a register behind it may load. Asynchronous resets act whether a gate is open
or not.

In the partition, synthesis turns register enables into gates. The gate has a
single drive strength, so synthesis puts at most five flops behind each gate
(704 gates for 3,304 of the 3,599 flops at release 1.1). Each gate and its
flops are placed as one cluster, so that the gate drives them directly within
the clock slew limit. The tree builder first builds the nets behind the gates,
and only a gate that falls short of the slew aim gets a buffer. It then builds
the tree on cclk to the gates, the ungated flops and the SRAM clock pins, and
counts the delay behind each gate as part of that sink's insertion. This
replaces the earlier tree, in which the builder put an inverter pair behind
every gate and used 2,179 buffers and inverters. The partition's tree is held
to 1,000 buffers and inverters by an own check.

At the top, synthesis cannot turn enables into gates, because the reset
bypass puts ``test_mode`` into every asynchronous reset of the top. The top's
registers that load on an enable are therefore placed behind gates written in
the RTL (``trk_clock_gate``). Each gate's enable is the OR of the load
conditions of the registers behind it, or a signal that each of them implies,
and each register keeps its own load condition, so a gate only removes clock
edges in which no register behind it would change. Each enable is also on
while the cclk reset is asserted and in the first cycle after it, from a
flop of the unit that the reset clears. The asynchronous reset holds the
registers anyway, but a simulation that starts from random values, where the
reset synchronizer may begin at 0 and the reset never falls, then clears the
gated registers as it clears the ungated ones. Enables come from the
unit's own registers through a few gates of logic, and in the command unit
from ``cmd_valid`` and the parser state. None depends on a partition output, because the gate's clock arrives a gate-to-leaf latency
before its flops' and its enable has that much less time than their data.
The registers of the crossings (``trk_capture``, ``trk_reset``, the
synchronizers and the regional enable flops) stay on the ungated clock.

=============== ========================== ============================================= ======
unit            gate                       enable                                        flops
=============== ========================== ============================================= ======
trk_loop_filter u_clock_gate_word          a word steps through the filter (``in_step``) 315
trk_loop_filter u_clock_gate_value         a new value, or a header word                 76
trk_loop_filter u_clock_gate_write_set     a value enters a write set (``set_step``)     338
trk_cmd         u_clock_gate_header        ``cmd_valid`` while a header is expected      146
trk_cmd         u_clock_gate_register      ``cmd_valid`` while register data is expected 96
trk_cmd         u_clock_gate_channel_write ``cmd_valid`` while channel data is expected  42
trk_cmd         u_clock_gate_configuration a loop filter or channel write is waiting     45
trk_dump        u_clock_gate_queue         a word in the spare register or just arrived  128
trk_dump        u_clock_gate_drop          a first record word, or a record read         32
trk_ring_reader u_clock_gate_output        a sample word in the second read stage        38
trk_ring_reader u_clock_gate_bus, one each a beat for the partitions                     4 x 37
trk_sequencer   u_clock_gate_mask          between blocks (``mask_load``)                32
trk_sequencer   u_clock_gate_busy          a beat on the sample bus                      32
trk_sequencer   u_clock_gate_block_count   a block is released                           32
=============== ========================== ============================================= ======

Together the 17 gates serve 1,500 of the top's 2,033 flops (73.8 %). Behind
the ring reader's gates are the sample word and its first, last and slot
marks, which were loaded only with a beat before the change too. The valid
flops of the sample path stay on the ungated clock, and the partition reads
the marks only with ``sbus_valid``.

An enable from the unit's registers has at least 3.9 ns at its gate, with the
regional gate-to-leaf latency of 2.55 ns as the worst case. An enable from
``cmd_valid`` has 8.333 ns less the port budget of 3.8 ns, the setup
uncertainty, the gate's setup and the gate-to-leaf latency, about 2.4 ns for a
top gate with one or two buffer levels behind it. Synthesis and the tree
builder time every enable as a clock-gating check.

The top's gates are sinks of the top's own tree, fed from the trunk's tap, not
of the trunk. The tree builder first builds the net behind each gate, then the
tree on the tap, which counts the delay behind each gate. With the partitions'
flops behind their regional gates, 95 % of the block's flops sit behind some
gate when 60 % of the top's do. Both shares are own checks.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through a ``trk_sync`` in
each domain. The cclk reset reaches each partition through a register beside
it, which is cleared asynchronously and released on cclk, and all
partition flops have an asynchronous reset. A partition is therefore reset
even while its clock is stopped. A capture reset command resets the sclk domain
alone. The ring reader first finishes the block it is replaying, then passes
the reset to sclk, waits for the acknowledgement, clears its pointers and
restarts with the next complete block. The command and measurement ports
depend on the cclk reset only, so a capture reset or a stopped sclk never
blocks them. In shift and capture modes ``test_mode`` holds all resets
inactive and bypasses the reset synchronizers.

Clock budget
------------

The budget below is for the slow corner. Insertion is counted from the block
pin to any flop or SRAM clock pin. The measured column comes from the
project's clock check (``make checks``) on the routed layouts of release
1.1, flat across both levels with extracted parasitics and without
derates, which would count twice into a skew.

.. list-table::
   :header-rows: 1
   :widths: 44 14 20 22

   * - figure
     - limit
     - planned (est.)
     - measured
   * - cclk root mux
     -
     - 0.35 ns
     -
   * - cclk trunk, about 1,800 um to each gate
     -
     - 1.2 ns
     -
   * - regional gate
     -
     - 0.35 ns
     -
   * - partition tree
     -
     - 2.2 ns
     -
   * - cclk insertion
     - 5.1 ns
     - 4.1 ns
     - 4.19 ns
   * - cclk skew within a partition
     - 0.6 ns
     - 0.6 ns target
     - 0.48 ns
   * - cclk skew across the block
     - 0.8 ns
     - 0.75 ns
     - 0.55 ns
   * - spread of trunk arrivals at the four gates, slow corner
     - 0.15 ns
     - 0.15 ns target
     - 0.020 ns
   * - spread of trunk arrivals at the four gates, fast corner
     - 0.15 ns
     - 0.15 ns target
     - 0.008 ns
   * - sclk insertion
     - 2.7 ns
     - 2.1 ns
     - 1.38 ns
   * - sclk skew
     - 0.5 ns
     - 0.5 ns target
     - 0.22 ns

Skews are targets for tree synthesis at their limits, except the block's.
The partitions' leaves spread over at most 0.6 ns behind gates whose arrivals
differ by at most 0.15 ns, which is 0.75 ns across all partition leaves. The
top's leaves, ring port B and the dump buffer are balanced to the middle of
that window, which keeps the block within 0.8 ns. sclk is built from its root
mux at the west pin, through the sample channel (about 2,200 um, 1.1 ns with
repeaters, est.) to a local tree of about 0.6 ns (est.) at the capture logic.

Regional enable path
~~~~~~~~~~~~~~~~~~~~

The enable flop is launched one gate-to-leaf latency (regional gate and
partition tree) after the gate's clock edge and is captured by the gate at
the next edge.

================================================== ===========
term                                               value
================================================== ===========
cclk period                                        8.333 ns
setup uncertainty                                  -0.25 ns
gate-to-leaf latency (est.)                        -2.55 ns
flop clock-to-output (sg13g2_dfrbp_1, kit)         -0.70 ns
enable setup at the gate (sg13g2_slgcp_1, kit)     -0.37 ns
wire from the flop beside the gate (est.)          -0.05 ns
OCV, 5 % of the launch branch and the data         -0.17 ns
setup slack (est.)                                 4.2 ns
================================================== ===========

After layout the enable's setup slack at the gate is 4.72 ns at the slow
corner and its hold slack 1.07 ns at the fast one (release 1.1). For hold, the new enable
reaches the gate a whole gate-to-leaf latency plus a clock-to-output after
the gate's edge, while the gate's hold requirement is below zero, so hold is
met at both corners with about that latency to spare.

Floorplan
---------

Partition
~~~~~~~~~

The floorplan stage sets the partition outline from the synthesis, whose
cell area with scan flops is A. The plan allowed 15 to 20 % for layout growth,
but the first routed partition grew by about 10 % (tree, repair and port
buffers), and at 17.5 % it came out at 48.5 %. The flow therefore took 10 %,
and the cells after layout must fill 52 % of the core less the two SRAMs
(192,533 um2 together)::

    core area = (1 + g) A / 0.52 + 192,533 um2

Utilization is the area of all placed standard cells, fill, decap and tap
cells aside, over the core area less the macros' area. The layout growth g
was planned as 0.10, and the aspect ratio, which brings the die to 1.2:1,
came to about 4.2. With the frozen RTL's synthesis (A of 425,426 um2) the
core was 2,142.24 x 510.30 um, and that height is frozen, so the width alone
follows the cell area. It is rounded up to the 0.48 um site, and margins of 4.8 um
east and west and 7.56 um north and south give the outline. Release 1.1
removed the inverter pairs of the partition's tree, which brought the growth
to 0.063, and the core narrowed to 2,081.76 um (1,062,322 um2). The routed
partition of release 1.1 filled 51.9 % of it by the measure above. Release
2.0's outline is derived in Release 2.0, Outline. The planned 370,000 um2 of
cells (est.) would have given 1,955 x 480 um.

The two 256x32 SRAMs stand side by side in R0 along the north edge from the
west end, with a 10 um halo, 20 um between them and a 20 um row cut below
their pins, which face south towards the logic. They take 1,436 um of the
width, so the east part of the core beyond them is left to logic at full
height, nearest the pins. All signal pins and the clock pin are on the east
edge on Metal3, within 220 um centred on the edge, grouped by interface with
cclk in the centre. There are 108 + 8P pins, 140 at P = 4, with
``test_mode`` among the scan pins from release 2.2.

Arrangement
~~~~~~~~~~~

The partitions stand in a column along the west edge, ``u_group0`` in the
south, in R0, MX, R0 and MX. MX keeps the pins on the east edge and within
the same span. The SRAMs of ``u_group0`` and ``u_group1`` face each other
across the first channel, those of ``u_group2`` and ``u_group3`` across the
third, and the second channel lies between logic. The channels are 40 um
wide, the most allowed, or ten cell rows. They carry no partition pins and
hold only the top's repeaters. The third channel, beside the ring, carries
the samples and sclk from the west edge. With 480 um outlines and 40 um
channels the partitions' pin centres are 520 um apart, at about 250, 770,
1,290 and 1,810 um from the south die edge (est.).

Top column
~~~~~~~~~~

The top is the east column. The keep-out for the chip's process and
temperature monitor takes its north-east corner, 250 x 250 um, and blocks
placement and routing on Metal1 to TopMetal1. The top's TopMetal2 straps
also stop at its edge, which leaves the area whole to the chip. Below the
keep-out the ring and then the dump buffer stand against the east edge in
R270, with their pins facing west, 10 um below the keep-out and 20 um apart.
Counted from the north die edge the keep-out, halo, ring (685.5 um), gap and
dump buffer (784.5 um) take 1,750 um, which leaves about 300 um above the
south pins.

The column is as wide as the ring in R270 (219.8 um), its 10 um halo and a
250 um logic strip, about 480 um. The strip is 240 um wide beside the
keep-out, 279 um beside the narrower dump buffer and the full 480 um south of
it. The top's 13,000 cells at the partitions' average of about
25 um2 (est.) need about 321,000 um2, and the column offers about
600,000 um2 outside the macros and the keep-out, so the top is about 54 %
used (est.). The capture and the ring reader sit beside the ring's ports in
the middle of its west side, the sequencer and loop filter in the middle of
the strip, the dump control beside the dump buffer, and the command parser
above the south pins. Each partition's regional gate and enable flop, its
reset register and its sample-bus register stand at its pins.

Die
~~~

The die is as wide as a partition, the top column and two 10 um margins, and
as high as four partitions, three channels and two margins. At the estimates
above it was about 2,455 x 2,060 um (1.19:1). With the measured partition of
2,151.84 x 525.42 um and channels of 37.80 um it came to 2,641.92 x 2,237.76 um
(1.18:1, 5.912 mm2). The die stays at that size, and the top's logic strip
beside the partitions takes whatever width the partition leaves within its
bound. Release 1.1's partition was 60.48 um narrower than the bound, and
release 2.0's is 19.20 um narrower. At release 1.1 the top's own cells
(12,467 placed, 227,384 um2) filled about 22 % of the column.

The RTL was frozen at commit 7d0b88a, and the die and the partition's height
were frozen with it. The specification's limits hold both outlines as
die-area bounds of 5,912,000 um2 for ``harebell_trk`` and 1,130,700 um2 for
``trk_group`` (2,151.84 x 525.42 um, a maximum), which sign-off compares as
goals. Later RTL changes need a reason from a report, a review or a failing
test, and the same review as the plan. Release 2.0's change of the P code
was reviewed as Harebell-TRK design review, E1 to E5. The floorplan check of
the flow holds each placed level to this section (utilization, keep-out, pin
sides, macro orientation, scan chains and routing layers).

============= ================================================ ======= =========
edge          ports                                            pins    layer
============= ================================================ ======= =========
west          sclk, smp_data, smp_valid, at the third channel  10      Metal3
south         cmd, meas, cclk, rst_n and scan, under the top   121     Metal2
              column
============= ================================================ ======= =========

The cclk pin lies under the logic strip, where the trunk starts.

Sample paths
~~~~~~~~~~~~

``smp_data``, ``smp_valid`` and sclk run east through the third channel side
by side with the same repeater spacing, so that their delays track, and reach
the capture logic about 100 um north of the ring's port pins. The sample bus
leaves the ring reader through one register near the south end of the ring,
and then through one register for each partition placed at that partition's
pins and kept apart in synthesis. The longest hop, to the register of
``u_group0``, is about 1,200 um, which a repeated wire crosses in under
1 ns (est.).

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - level
     - signals and clocks
     - supply
   * - trk_group
     - Metal2 to Metal5 (Metal1 inside cells)
     - Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps as the
       partition's supply pins
   * - harebell_trk
     - Metal2 to TopMetal1, with the trunk's long runs on TopMetal1
     - Metal1 rails, TopMetal1 straps over the top column, TopMetal2 straps
       across the die as the block's supply pins

The partitions' abstracts block Metal1 to Metal5 whole, and the top routes
no signal over a partition, only in the channels and its column.

Power grid and IR drop
----------------------

In a partition, 0.44 um Metal1 rails meet 2.2 um TopMetal1 straps every
75.6 um, which are the partition's supply pins. The SRAMs' supply pins run
upright on Metal4 under those straps, so 2.2 um Metal5 straps every 20 um
cross them and meet the TopMetal1 straps above. In the top, Metal1 rails meet
TopMetal1 straps over the column, and TopMetal2 straps run across the whole
die, joining the top's TopMetal1 straps and the partitions' TopMetal1 pins.
In R270 the top SRAMs' Metal4 supply pins run east to west, so the top's
TopMetal1 straps cross them and connect through stacked vias.

A partition cell sees the drop of the top's grid up to the partition's pins
plus the drop of the partition's own grid, so the block's 3 % is divided
between the levels. The partition takes the larger share because its current
leaves through Metal1 rails and via stacks, while the top's paths are on the
thick top metals (0.021 and 0.0145 ohm/sq for TopMetal1 and TopMetal2
against 0.135 for Metal1).

============= ====== ====================== ===================
level         share  at the 1.2 V supply    measured
============= ====== ====================== ===================
trk_group     2.0 %  24 mV                  0.057 % (0.68 mV)
harebell_trk  1.0 %  12 mV                  0.109 % (1.31 mV)
============= ====== ====================== ===================

The measured drops are those of the whole sign-off runs of each level, at
the typical corner with the workload's power and feed points where the
level above joins the grid.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - path
     - budget at the slow corner
   * - SRAM read port to its capture register
     - the slack given under Memories
   * - ring reader register to a partition's sample-bus register
     - one cycle, over at most about 1,200 um
   * - regional enable flop to its gate
     - the slack given under Regional enable path
   * - four-sample add into each L2 window sum
     - one cycle, since the sum feeds back every cycle
   * - channel swap
     - at most 4 cycles from one slot's ``sbus_last`` to the next slot's
       ``sbus_first``
   * - ``smp_*`` inputs
     - 11.0 ns max and 1.0 ns min after sclk at the pin
   * - ``cmd_*`` and ``meas_ready`` inputs
     - input delay 3.8 ns, from the mean cclk arrival
   * - ``meas_*`` and ``cmd_ready`` outputs
     - output delay 4.2 ns, from the mean cclk arrival
   * - ``scan_*`` ports
     - 10 ns each way on tclk
   * - crossings between cclk and sclk
     - at most one cclk period, clock latency ignored, no hold check
   * - ``rst_n``
     - asynchronous, released through the synchronizers

An input on the command stream has 8.333 - 3.8 - 0.25 = 4.28 ns less setup
to reach its register, and an output 3.88 ns from its register, so the
stream registers stand beside the south pins. The one-period bound on the
crossings keeps the bits of a Gray count within one count of each other.
For ``smp_*``, hold requires the data path from the pins to exceed the sclk
insertion at the capture registers less 1.0 ns, and the flow's hold repair
adds the delay that this takes. The number of cells it used was not
counted. Each timing exception in the constraints
has its reason written beside it.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is timed alone against the mean cclk arrival at its
registers, and its ports take what the top leaves. The top's share of a
boundary path is the skew allowance between the top's leaves and the
partition's mean arrival (0.4 ns, half the block skew), a register's
clock-to-output (0.70 ns) or setup (0.40 ns), the wire (about 0.1 ns at the
partition's pins, under 1 ns for 1,200 um, est.) and the top's logic on its
side, rounded up.

.. list-table::
   :header-rows: 1
   :widths: 38 40 11 11

   * - ports
     - top side
     - input
     - output
   * - ``sbus_*``, ``rst_n``
     - register at the partition's pins
     - 1.5 ns
     -
   * - ``grp_enable_mask``, ``cfg_valid``, ``cfg_addr``, ``cfg_data``,
       ``cfg_gen``, ``cfg_gen_check``
     - sequencer and arbiter registers, up to about 1,200 um away
     - 3.0 ns
     -
   * - ``res_ready``
     - formed from the loop filter's and dump unit's state
     - 3.5 ns
     -
   * - ``res_valid``, ``res_data``, ``res_tag``, ``cfg_ready``
     - registers behind the selection among the four partitions
     -
     - 3.5 ns
   * - ``grp_idle``
     - joined with the other partitions' before the sequencer's register
     -
     - 4.0 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``, shift and capture modes
     - the top's scan budget on tclk
     - 10 ns
     - 10 ns
   * - ``scan_in``, ``scan_out``, func mode
     - ``scan_in`` as the results; ``scan_out`` into the top's lockup latch,
       which opens at the falling edge at the regional gate
     - 3.5 ns
     - 6.8 ns

All minimum delays are 0. ``test_mode`` has no budget, since case analysis
holds it in every mode. The top repairs hold on the boundary against the
partition's timing model, and a flat timing run across both levels checks
that the two sides add up.

Scan
----

The block has eight scan chains. Chains 2g and 2g+1 pass through
partition g, which carries them on its two chains, stitched by
location after the partition's first global placement. The top stitches its
flops after its first global placement and appends an equal share to
each of the eight chains. In shift mode the partitions' flops, the top's
cclk flops and the sclk-domain flops all take tclk, but through different
trees, so a lockup latch (sg13g2_dllrq_1) sits wherever a chain leaves a
partition or the sclk domain. The scan ports stand in the RTL with their
outputs tied low until stitching. At the top each scan output is then the
AND of its chain's last flop with ``test_mode``, so that it stays low in
functional mode as in the RTL, since a chain can end on a data flop that
loads unknown SRAM data after reset. At release 2.0 a partition chain holds
1,832 flops and a block chain 2,086 or 2,087. Clock gates are opened by
``scan_en`` and resets are held inactive by ``test_mode``, and a shift
simulation passes a pattern through each chain. The capture cycle between
shifts is described under Release 2.1: scan capture mode, and the SRAMs in
the test modes under Release 2.2: SRAMs isolated in the test modes.

Hazards
-------

The outcome at the ports of each case below is specified in Harebell-TRK
interface, Outcomes of requests that meet. This section says how the design
reaches it. The codes refer to Harebell-TRK design review.

.. list-table::
   :header-rows: 1
   :widths: 26 62 12

   * - hazard
     - handling
     - review
   * - configuration write to a channel word held in a register set
     - Both register sets carry a written mark for each word, and the
       write-back skips a marked word. A write to the prefetched channel
       also updates its shadow register.
     - R1
   * - configuration write while a prefetch read of that word is in flight
     - The slot controller keeps the address of each prefetch read from the
       cycle it starts until the word reaches the shadow register. Each
       accepted write is compared with all of them, and the written value
       replaces the word at the stage that holds it. When the write falls in
       the read's cycle, the read is not sent to the macro, so the two ports
       never meet on one address.
     - R1, S4
   * - one channel alone enabled in a partition
     - The next enabled channel is the one that just ran, so it keeps its
       own end-of-block registers as its prefetched set and nothing of it is
       read from the SRAM. Its write-back still runs, so the SRAM copy is
       current when the mask changes.
     - S1
   * - loop filter write for a reassigned channel
     - Each channel's generation lives in the partition and advances when
       the partition sees its enable bit fall. It is stored in the result
       area when an integration closes and sent in the result header, and
       the loop filter returns it on ``cfg_gen``. The partition drops a
       write whose generation differs.
     - R2, S2
   * - disable and enable within one block
     - After a disable, ``trk_cmd`` holds the data word of later CHAN_WRITE
       and CHAN_ENABLE writes until every partition holds the new mask. The
       sequencer changes the mask only between blocks and only after every
       partition has taken the one before, shown by ``grp_idle`` after the
       settle time, so the partition sees each disable.
     - S3
   * - channel words and an enable written at once while a block waits
     - ``trk_cmd`` holds the data word of a CHAN_ENABLE write while a
       CHAN_WRITE accepted before it waits for its grant or is on the
       configuration port, so the sequencer drives the new mask only after
       the partition has taken the write, and the block that waits for the
       partition's prefetch starts with the written word.
     -
   * - stopped clock and prefetch
     - Clocks run for whole blocks, and ``grp_idle`` requires the first
       enabled channel of the next block in the shadow set. ``grp_idle``
       falls within two cycles of a mask change, the sequencer ignores it
       for four cycles and keeps the clock on while the partition is not
       idle, and a block starts only when all four partitions report idle.
     - R3, S5
   * - results of four partitions closing together
     - Results wait in the result area and leave through the result reader
       at the stream's pace. A result still unsent when the next one closes
       is replaced and its overrun bit is set.
     - R4
   * - loop filter and commands on one configuration port
     - The arbiter in ``trk_cmd`` serializes them.
     -
   * - configuration writes back to back while a block is complete
     - A partition is not idle while a write is in flight, so ``trk_cmd``
       grants no new write, of the host or of the loop filter, while a
       complete block waits with no block in replay, and the replay keeps
       pace with the capture.
     -
   * - dump buffer read and write in one cycle, buffer full
     - The write goes first. A record is admitted or dropped whole at its
       first word, and dropped records are counted.
     - R9
   * - ring full, block incomplete
     - The reader starts a block only when the synchronized write pointer
       shows it complete. Capture discards a whole block when the ring is
       full and counts it.
     -
   * - capture reset during a replay
     - The ring reader finishes the block before it passes the reset to the
       sclk domain.
     - R8
   * - reset with stopped clocks
     - Partition flops reset asynchronously with the gates forced on, and
       the command and measurement ports depend on the cclk reset only.
     - R5, R7
   * - leaving the test modes with scan-loaded SRAM enables
     - The clocks are stopped and ``rst_n`` is asserted before
       ``test_mode`` falls, and the clocks start again only after the
       resets have settled (Release 2.2: SRAMs isolated in the test modes).
     - H1

Release 2.0
-----------

Release 2.0 carries release 1.2's correction of the P code to IS-GPS-200
(Navstar GPS Space Segment / Navigation User Interfaces), section 3.3.2.2, in
the RTL itself, and both levels are built from the RTL by the project's flow.
Up to release 1.1 the start values of X1A, X1B, X2A and X2B were read the
wrong way round, and X1B and X2 did not halt at the ends of the X1 and X2
epochs. The halts need counts that live with the channel, the new engine word
P_EPOCH (Harebell-TRK interface, Epochs of the P code). The top's RTL does
not change, because CHAN_WRITE already carries a 5-bit word index. The
partition's units change as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - change
   * - ``grp_p_gen``
     - start values, the hold logic, input ``p_epoch[29:0]``, outputs
       ``p_epoch_next[29:0]`` and ``p_keep[3:0]`` (the registers that hold
       at this step)
   * - ``grp_chan_sets`` (the running and shadow register sets of
       ``trk_group``)
     - a running and a shadow register of 30 bits at internal index 21, and
       a write enable for each bit of words 13 to 16
   * - ``grp_slot_ctrl``
     - the read of word 19 at turn step 19, its write-back at step 12 and its
       configuration paths, each beside the paths of words 0 to 18;
       configuration writes from turn step 13
   * - ``trk_group``
     - wiring

Counts
~~~~~~

P_EPOCH is word 19 of each channel in the state SRAM. In the register sets
it is the pair at internal index 21, which configuration writes and shadow
fills of word 19 address. Internal indices 19 and 20 stay the derived L2
carrier and code steps, so every register of release 1.1 keeps its name.
The written marks of both sets cover word 19 like any other engine word, so
a host write to a running channel is not lost to the write-back (R1, S4).

Each turnover of the shadow set now reads one word more and writes back one
more. It keeps its 34 steps (0 to 33), and the last state word reaches the
shadow set at step 22. Word 19 has a read issue, a write-back issue, a
configuration path into each set and a record of a dropped read of its own,
added beside those of words 0 to 18, which keep their logic exactly. The
change therefore reaches only the registers that these paths load.

============================= ======================= ===========================
state SRAM access             release 1.1             release 1.2 and 2.0
============================= ======================= ===========================
prefetch reads, port A        19, turn steps 0 to 18  20, steps 0 to 19, word 19
                                                      at step 19 and in the shadow
                                                      set at step 22
write-backs, port B           11, steps 1 to 11       12, steps 1 to 12, word 19
                                                      at step 12
configuration writes, port B  from step 12            from step 13
============================= ======================= ===========================

Holds and taps
~~~~~~~~~~~~~~

Stage 2 of ``grp_p_gen`` advances the chip registers, their counts and
P_EPOCH on the carry registered in stage 1, and forms the taps of the four
lanes. A lane after the cycle's carry takes its early chip from the chip
after next, so the stage needs the holds at this step and at the next one.
Both are computed from the counts read before the step (c0 and c2 of X1A and
X2A, e1, e2 and pos of P_EPOCH):

======== ===================================== ===================================================
register holds at this step                    holds at the next step
======== ===================================== ===================================================
X1B      e1 = 3749 and 3748 <= c0 <= 4090      e1 = 3749 and 3747 <= c0 <= 4089
X2A      e2 = 3749, c2 = 4091 and pos < 37     e2 = 3749, and c2 = 4090 with pos < 37 or c2 = 4091
                                               with pos < 36
X2B      e2 = 3749 and c2 >= 3748, except      e2 = 3749, and 3747 <= c2 <= 4090 except c2 = 4090
         c2 = 4091 with pos = 37               with pos = 37, or c2 = 4091 with pos < 36
======== ===================================== ===================================================

A register that holds at this step keeps its state and count: its bits of
words 13 to 16 are not written in that step (``p_keep``), so the next-state
logic of the chip registers stays as it was apart from the start values. Its
next chip is its present one. Its chip after next is its present one if it
also holds at the next step, its ordinary next chip if it holds at this step
only, and its next chip if it holds at the next step only. A restart needs
nothing more, since it is the ordinary reload at count T-1.

The hold conditions come from count registers alone, so they are formed in
parallel with the step carry and reach the chip registers and the tap
selection as one more select. Release 1.1 closed at +0.124 ns of setup at
the slow corner, on the path from ``turn_step`` to the accumulator write
data in ``grp_slot_ctrl``. Stage 2 had more margin, +1.21 ns at the chip
registers and counts, whose worst path starts at the enable mask, and
+1.87 ns at the taps. The state write-back data, which takes one more word,
had +0.68 ns. If stage 2 misses setup in layout, the fallback is a hold flag
set one chip ahead, so the stage reads a flop instead of the comparators. The
flag belongs to the channel's state and would have to be formed again at
every set load and host write of the counts, which is why it is not the first
choice.

Clock gates
~~~~~~~~~~~

The clock structure is that of release 1.1 (Local clock gates). The change
adds 65 flops to the partition, the running and shadow registers of P_EPOCH
(2 x 30) and the read issue, dropped-read record and written marks of word 19
(5). Synthesis infers their gates from their own load conditions, at most
five flops a gate, and each gate is placed as one cluster with its flops like
every other gate. The tree builder then builds the partition's tree once,
over all gates, ungated flops and SRAM clock pins.

Outline
~~~~~~~

The floorplan stage derives the outline from the synthesis of the merged RTL
as Floorplan describes, with the layout growth of 0.063 that release 1.1
measured from its scan netlist to its routed partition, where the gates
drive their flops directly. The partition synthesizes to 23,621 cells and
3,664 registers, 575,014 um2 with the two SRAMs. With scan flops its cells
take 435,768 um2::

    core area = 435,768 um2 x 1.063 / 0.52 + 192,533 um2 = 1,083,343 um2

At the frozen height of 510.30 um the core is 2,122.95 um wide, or 2,123.04 um
on the 0.48 um site. The outline is then 2,132.64 x 525.42 um
(1,120,532 um2), within the bound of 1,130,700 um2.

================================= ===================== =====================
figure                            release 1.1           release 2.0
================================= ===================== =====================
partition cells at synthesis      22,895                23,621
partition registers at synthesis  3,599                 3,664
cell area with scan flops, A      425,426 um2           435,768 um2
layout growth, g                  0.063                 0.063
utilization target                52 %                  52 %
core                              2,081.76 x 510.30 um  2,123.04 x 510.30 um
outline                           2,091.36 x 525.42 um  2,132.64 x 525.42 um
outline area                      1,098,842 um2         1,120,532 um2
================================= ===================== =====================

The partition keeps its height, so the channels between partitions stay at
37.8 um and the die keeps its size. The top's logic strip beside the
partitions is 41.28 um narrower than at release 1.1. The flow places the
top's floorplan, pins and trunk from the partition's abstract, so they follow
the new width. The top's RTL synthesizes to 8,803 cells and 2,036 registers.

Repair on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair on the routed database (``make eco``) sets every cut layer to the
technology LEF's resistance before it extracts. The database carries a tenth
of that, and with it the stage read the routed partition's resistance 4.3
times below sign-off's and the top's setup 0.16 ns optimistic. Release 1.1
therefore repaired the top to a setup margin of 0.35 ns. With the LEF's
values the two extractions agree within 1 % in resistance, and on
release 1.2's layouts the stage read the top's setup 0.05 ns below
sign-off's, on the safe side (run record "Functional ECO of release 1.2",
Extraction against sign-off). The partition repairs setup to zero slack.
The top repairs setup to 0.15 ns and hold to 0.12 ns, because flat timing of
release 2.0's first builds read the paths from ``cmd_data`` into ``u_cmd``
0.10 ns (setup) and 0.06 to 0.08 ns (hold) below this stage, which times the
partitions by their views: the command ports' budgets count from the mean
cclk arrival, which flat timing takes over the partitions' flops as well.

ECO of release 1.2
~~~~~~~~~~~~~~~~~~

Release 1.2 (commit f33d6f6) delivered the same function as a functional ECO
on release 1.1's routed databases, which stayed frozen. Patches of the RTL,
model, testbench and cases were applied to a copy, the cones of the changed
registers were copied from the patched netlist into the routed partition
with every start cell locked, and the added flops got gates of at most four
flops, clocked from buffers beside the nearest tree leaf with room. Its
sign-off configurations kept every start cell in place and bounded the cells
added and removed at 5,200 and 2,200, twice the plan's estimates. The ECO
added 2,690 cells and removed 1,148, and its netlist was proved equal to the
patched RTL. Three targets were missed on its layouts: the partition's
utilization (54.0 % against the band of 50.9 to 53.1 %), cclk skew at the
added flops (0.776 ns in a partition and 0.907 ns across the block at the
slow corner) and flat hold at ``meas_data[61]`` (-0.013 ns). The run record
"Functional ECO of release 1.2" gives the method and its trials. The four
patches were later merged into the RTL, model, testbench and cases
unchanged, and the ECO's scripts and configurations left main.

Release 2.1: scan capture mode
------------------------------

A scan test shifts a pattern into the chains, applies a capture cycle and
shifts the result out. In the capture cycle ``test_mode`` is 1 and
``scan_en`` is 0, and one tclk pulse reaches the registers through both root
muxes. Each scan flop takes its functional D, and each clock gate follows its
functional enable, since its test enable is ``scan_en``. Release 2.0 timed
func and shift only, so neither this cycle nor the change of ``scan_en``
between shift and capture was timed, and the hand-off gave no timed capture
mode. Release 2.1 adds the mode ``capture`` at both levels. The RTL and the
function do not change.

Scan enable
~~~~~~~~~~~

In capture mode only ``test_mode`` is held by case analysis. ``scan_en`` is
an input with the scan ports' budget, at most 10 ns and at least 0 after the
mean tclk arrival, so the mode times the functional and the scan D paths on
tclk and the net from the ``scan_en`` port to each scan flop's scan enable and
each clock gate's test enable. The other ports keep the budgets that shift
mode gives them on tclk, and shift mode still holds ``scan_en`` at 1.

The net matters most at the four regional gates, whose clock pins are the
earliest in the block. A late fall at a regional gate's test enable would
pass the capture pulse to a partition whose regional enable is off, and an
early rise after the pulse would let the latest leaves, about 4.3 ns behind
the pin at the slow corner, take their scan input in place of D. A regional
gate's clock arrives about one gate-to-leaf latency before the mean, so setup
leaves the net 40 - 10 - 0.25 - 2.55 = 27.2 ns (est.) less the pin's setup
time. Hold is the tighter check. The least input delay counts from the mean
arrival, so at a leaf whose clock comes later than the mean the net must be
slower than that difference, the pin's hold time and the hold uncertainty of
0.05 ns together.

In the partition tclk enters on the cclk port in both test modes, and
``scan_en`` is already timed in shift mode, since the partition's shift
constraints put no case analysis on it. The partition's capture constraints
are therefore its shift constraints under the other mode name.

One clock over both trees
~~~~~~~~~~~~~~~~~~~~~~~~~

In the test modes both trees run on tclk, so a path between them is a
synchronous path with setup and hold checks, and capture mode has no
exception between the trees. Each crossing ends in the first stage of a
synchronizer, which is not a scan flop and takes its D in shift mode as well.
The crossing paths are therefore the same in both test modes, and shift mode
already times them for hold, where the repair stage pads them (run record
"Hold in shift mode").

No delay is added at either root mux. A delay at the test input of the sclk
root mux, as first planned, would move shift mode too. With the trees
balanced, the chain hops from cclk to sclk, which have no lockup latch, and
the synchronizer inputs from cclk to sclk would lose 0.1 to 0.5 ns of hold at
the slow corner (Harebell-TRK design review, G3).

The trees are not balanced, but one bound still ties them in the test modes.
Sign-off holds the registers on port paths within 3 % of tclk's period
(1.2 ns) of their mean arrival, and in capture mode ``scan_en`` makes every
flop such a register. tclk reaches the sclk tree through its root mux at the
west edge, about 1.7 ns after it enters, and the sclk leaves then come some
1.3 ns ahead of the cclk leaves. The first top of release 2.1 read 1.27 ns
there at the slow corner, in shift mode as in capture mode, where release
2.0's layout had read 1.06 ns in shift mode. The sclk tree therefore starts
behind three ``sg13g2_buf_2`` past its root mux, which set it about 0.3 ns
later in every mode. Sign-off then read 0.83 ns. In functional mode the sclk
insertion rises from 1.3 to 1.6 ns (limit 2.7 ns), and in shift mode the
crossings from sclk to cclk gain the same 0.3 ns of hold while those from
cclk to sclk lose it, which still leaves them the 0.8 ns by which the sclk
leaves lead. The number of buffers is set from the routed reading, because
the clock tree stage estimates tclk's long route to the mux 1.1 ns too
slow.

Resets in the test modes
~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` is ORed into each reset, so ``rst_n`` reaches no register in
shift or capture mode, and capture has no recovery or removal path. At the
top ``rst_n`` is constrained in functional mode only, and its exceptions (the
bound of one cclk period to the synchronizers and the removed hold check)
stand in that mode alone. Each exception of a mode thus matches paths in that
mode.

Timing views
~~~~~~~~~~~~

The partition's Liberty views are written from its functional constraints
with the case analysis on ``scan_en`` removed, and the early abstracts,
written from the partition's latest stage before its routed views exist, are
made in the same way. A view carries a setup and a hold arc from ``scan_en``
to cclk, two arcs more than at release 2.0, and its other arcs are unchanged.
The top times ``scan_en`` into the partitions through these arcs in capture
mode. The top's own views also leave ``scan_en`` free.

Repair rounds
~~~~~~~~~~~~~

The repair on the routed database takes one round a mode, shift first, then
capture, then func, each on the database that the round before left. A round
repairs hold, setup and the electrical rules only where they miss the
margins given under Repair on the routed database, and prints the worst setup
and hold slack of each corner before and after. It writes the endpoints that
it pads, and the capture round writes the paths from ``scan_en`` to the
regional gates' test enables and to all scan and test enables. A later round
can spend the margin of an earlier one, so the repaired database is then read
again in each mode at both corners, on the parasitics of the last round, and
the flow stops if any mode misses.

The capture round on release 2.1's layouts (slack in ns):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - partition, before
     - partition, after
     - top, before
     - top, after
   * - setup, slow corner
     - +23.310
     - +23.310
     - +16.526
     - +16.526
   * - hold, slow corner
     - +0.263
     - +0.263
     - +0.249
     - +0.249
   * - hold, fast corner
     - +0.096
     - +0.096
     - +0.088
     - +0.121
   * - ``scan_en`` at the regional gates' test enables, setup, slow corner
     -
     -
     - +20.308
     - +20.153
   * - ``scan_en`` at the regional gates' test enables, hold, fast corner
     -
     -
     - +1.367
     - +1.418

The partition has no regional gate. Its figures come from run 38 and the
top's from run 40, both read by the repair stage on its own extraction. The
partition's round found nothing to repair. At the top, nine scan enables of
the ring reader's bus register (``u_ring_reader.g_group_bus[0].data_q``) met
hold by 0.088 to 0.103 ns at the fast corner, under the top's margin of
0.12 ns, and the round changed one buffer of that branch of the ``scan_en``
tree from ``sg13g2_buf_2`` to ``sg13g2_dlygate4sd1_1``. The regional gates'
test enables have 3.3 ns of hold at the slow corner and 1.4 ns at the fast
one, because the ``scan_en`` tree reaches them well after the early clock.

SRAMs in test mode
~~~~~~~~~~~~~~~~~~

At release 2.1 the SRAMs' enables and addresses come from scan-loaded flops
in both test modes, so the macros are read and written at random, and a 2P
macro can see a read and a write of one address in one cycle. Their contents
are lost, and their read data are unknown to any pattern. The registers
beside the read ports (ring port B's, the dump buffer's and each partition's
state and accumulator words) therefore capture unknown values, and the
capture simulation masks them. Holding the macros idle in test mode needs an
RTL change, which release 2.1 leaves out and release 2.2 makes (Release 2.2:
SRAMs isolated in the test modes). The BIST ports stay tied off.

Checks
~~~~~~

Sign-off runs in all three modes at both levels under the release bars. The
own check of flat timing times the block across the hierarchy in all three
modes at both corners, and in capture mode it also reports the worst setup
and hold slack from ``scan_en`` at the regional gates' test enables and at
all scan and test enables. It was seen to fail on a broken netlist in which
the test enable of the fourth regional gate is 120 delay cells late. A
capture simulation on each level's routed netlist loads a pattern through
the chains, applies one capture cycle and shifts the result out. It compares
each flop except the masked ones with the values that the RTL gives from the
same loaded state, so that no expected value comes from the netlist under
test. The hand-off adds the capture constraints and the clock latencies in
capture mode (Harebell-TRK integration notes, Hand-off views).

A launch-on-capture cycle at cclk speed, which would test transition faults,
needs a clock that the specification does not give, so release 2.1 has no
at-speed mode and the scan test runs on tclk alone.

Release 2.2: SRAMs isolated in the test modes
---------------------------------------------

At release 2.1 the SRAMs take their enables, addresses and data from
scan-loaded flops in shift and capture (Release 2.1: scan capture mode, SRAMs
in test mode). A scan test therefore reads and writes each macro at random
and loses its words, and the read data are unknown to any pattern. The 352
registers beside the read ports are masked in the capture simulation, and the
logic that drives the macros' address, data, mask and enable pins ends at the
macros, where no pattern observes it. Release 2.2 holds the macros idle in
both test modes and feeds the read-port registers from the wrappers' own
inputs instead. The three SRAM wrappers and the wiring of both levels change.
Functional mode does not.

Wrappers
~~~~~~~~

``trk_sram_2p_256x32``, ``trk_sram_2p_512x32`` and ``trk_sram_1p_512x64``
each take an input ``test_mode``. While it is 1 the macro's memory enables are
held low on both ports, so the macro is idle through shift and capture, and
the read data come from a bypass in place of the macro's output. Each bypass
bit is the XOR of the write-data bit in its own position with, in the 256x32
wrapper, the write-mask bit of that position. The low bits take one address
or enable input more, so that each input pin that is not tied off reaches at
least one read-data bit. Harebell-TRK interface, Scan test, SRAM bypass gives
the assignment. The register beside each read port then captures a value set
by the scan-loaded flops that drive the wrapper, and the logic behind that
register starts the capture cycle from known data.

The bypass is combinational. In functional mode the wrapper is the macro
with a mux on its read data and an AND gate on each enable.

=================== ================ ============================ ====================
wrapper             instance         inputs onto the read data    cells (est.)
=================== ================ ============================ ====================
trk_sram_2p_256x32  state            82                           50 XOR2, 32 mux2
trk_sram_2p_256x32  accumulator      50, the mask tied to ones    18 XOR2, 32 mux2
trk_sram_2p_512x32  ring             52                           20 XOR2, 32 mux2
trk_sram_1p_512x64  dump buffer      75                           11 XOR2, 64 mux2
=================== ================ ============================ ====================

Partition port
~~~~~~~~~~~~~~

``trk_group`` gains an input ``test_mode``, placed on its east edge in the
pin group of the scan ports and driven from the block's ``test_mode``. Case
analysis holds it in every mode at both levels, at 0 in func and at 1 in
shift and capture, so it has no budget and no timing arc in any mode. The
partition's views are written with ``test_mode`` at 0, where the case
analysis blocks the bypass, so they carry the arcs of release 2.1. The
partition has 108 + 8P pins, 140 at P = 4.

Entering and leaving the test modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` is ORed into every reset, so no reset acts while it is 1, and a
scan test ends with scan-loaded values in the registers that drive the
wrappers' enables. One gate after ``test_mode`` falls, the wrapper passes
those enables to the macro. If cclk is running then, the next edge at the
macro writes a scan-loaded word even with ``rst_n`` low, because the reset is
still on its way through the synchronizer, the partition's reset register and
its reset tree. With the clocks stopped and no reset, the first edge after
the restart does the same in nearly every pattern.

The test modes are therefore left in one order. The clocks are stopped low
and ``rst_n`` is asserted before ``test_mode`` falls, and the clocks start
again only after the resets have reached every register, which they do
asynchronously. ``rst_n`` is released last. The test modes are entered in
the same order without the reset. Harebell-TRK interface, Scan test and the
integration notes give the order as steps, and any other order leaves the
macros' contents undefined (Harebell-TRK design review, H1).

Read and enable paths
~~~~~~~~~~~~~~~~~~~~~

The mux puts one gate between each read port and the register beside it, and
each enable passes one more gate on its way to the macro. The ring's read path
is the tightest (6.56 ns clock-to-output, Memories) and keeps about 0.5 ns
(est.) at the slow corner after a mux2. The ring and the dump buffer are
balanced to the middle of the leaf window, with their read registers on the
macro's own leaf buffer, so neither gains from an early macro clock. The slack
of each macro's read path and enable path is measured at the slow corner in
func before and after the change, and none may fall below the repair stage's
margins (Repair on the routed database). On release 2.2's layouts the ring's
read path keeps +0.662 ns (+0.894 ns at release 2.1) and the dump buffer's
+0.551 ns, against the top's margin of 0.15 ns. The partition's read paths keep
+1.6 ns or more, and every enable path more than 3.6 ns. The run record "SRAMs
isolated in the test modes" gives each macro's slacks before and after.

Ring bypass in capture mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the test modes the ring's bypass joins its write pins, which flops of
``u_capture`` on the sclk tree drive, to the ring reader's register
``u_ring_reader.ring_word_q`` on the cclk tree. Both trees carry tclk in
capture mode, so this is a synchronous path with setup and hold checks and no
exception (One clock over both trees). The sclk leaves lead the mean tclk
arrival by about 0.8 ns at the slow corner (1.15 ns at the ring reader's
leaves on release 2.2's layout), so the path needs hold padding. The repair
stage's hold repair pads a path after its last cell, which here is the
read-data mux on the functional read path, so the stage puts one
``sg13g2_dlygate4sd3_1`` on the bypass input of each of the ring's 32 muxes
itself, before the shift round's hold repair. That leaves the macro's write
pins and its read path as they were. On release 2.2's layout the bypass paths'
hold went from -0.426 ns slow and -0.157 ns fast before repair to +0.265 ns
and +0.128 ns after. In func the
case analysis on ``test_mode`` blocks the path, and sign-off's crossing check,
which searches each mode under its case analysis, finds no new crossing.

What no pattern tests
~~~~~~~~~~~~~~~~~~~~~

The bypass reads the wrappers' input pins, ahead of the enable gates and of
any cell on a branch that serves a macro pin alone. In the test modes the
good netlist holds the macro's enables low and ignores its output, as a
faulty one would. The enable gates' outputs, the branches that serve a macro
pin alone (the hold cells on the dump buffer's ``A_DIN`` among them) and the
macro input of each read-data mux are therefore reached by no scan pattern.
The BIST ports stay unused and no memory test is added, so no other test
reaches them. The README lists them among the known limits
(Harebell-TRK design review, H2).

Function
~~~~~~~~

With ``test_mode`` at 0 the function is that of release 2.1.
``make check-release-equiv`` proves release 2.2's RTL equal to release 2.1's
at both levels with ``test_mode`` tied to 0, the partition's new port
included, and it fails on a copy whose bypass select is inverted. The top-level
testbench runs unchanged, since it holds ``test_mode`` at 0 and reaches into
no wrapper.

Tests
~~~~~

The capture simulation (``make check-capture``) runs on each level's routed
netlist as at release 2.1, with no flop masked. It passes only when no flop
captures an unknown value and none differs from the RTL. Its bad cases
(``make check-bad-capture``) gain a netlist in which one wrapper input net is
held constant before its fan-out to the macro and the bypass, which must
fail. A fault on a macro pin net would not serve, because
the good netlist holds that pin in test mode as well.

``make check-contents`` writes known words into every macro in func, runs
shift and capture cycles, leaves the test modes in the order above and reads
the words back, on the RTL and on each level's routed netlist. It passes when
each word reads back unchanged. Its bad case leaves the reset out of the exit
and must find changed words.

The top-level testbench never raises ``test_mode``, so a mutant drawn in the
bypass or the enable gates survives it, and no proof can stand in for a run
because ``test_mode`` is an input. The bench ``tests/bench/test_mode_tb.sv``
drives the block at its ports in test mode. Its run ``contents`` rewrites a
channel in test mode and shows that the words written before are kept
through the exit in the order above. Its other runs check the bypass values
against the interface's table where they reach the ports (register records
through the dump buffer, the state words of a prefetch, ring and accumulator
words in results against the model) and leave test mode without the reset,
because after a reset no port shows a word written before it. It is an
``[[extra_bench]]`` of both sign-off configurations, so its runs count for
mutants and coverage outside a release, and ``make check-test-mode-mutants``
shows it failing on each of 22 broken copies of the wrappers' test-mode
logic. The README names each survivor of the release run with the run of
this bench that catches it, and no module is kept out of the draw
(Harebell-TRK design review, H3).

Sign-off runs in all three modes at both levels under the release bars, and
the targets of release 2.1 are read again from one clean ``make signoff``.

Budgets
~~~~~~~

With the enable gates the wrappers add about 140 cells to each partition
and about 130 to the top (Wrappers). That is under 0.5 % of a partition's
cell area, so its utilization stays at about 52.2 % (est.), inside the band
of 50.9 to 53.1 % and the frozen outline. In func the XOR trees toggle with
the wrappers' input pins and add about 0.3 mW (est.) to the block, so block
power at the workload is measured again against the goal of 55.0 mW
(release 2.1: 53.28 mW). On release 2.2's layouts synthesis gave 82 cells
more a partition (23,701), utilization is 51.8 %, and block power is
52.51 mW (10.27 mW a partition), within the spread of two layouts of the same
logic. The partition's outline follows its cell area and grew to
2,137.92 x 525.42 um, inside the bound of 1,130,700 um2.

Release 2.3: spare cells for metal-only changes
-----------------------------------------------

A metal-only change can only reconnect cells that already stand in the base
layers. Release 2.2 has none to spare. Release 2.3 places clusters of spare
cells in both levels, so that a small fix of the function can be made later in
the metal and via layers alone, on release 2.3's routed databases. The RTL, the
testbench, the cases and the limits are release 2.2's, and no mode's function
changes.

Cluster
~~~~~~~

Each cluster holds 19 cells, 326.6 um2 at the Liberty areas.

=========================== ===== ==============================================
cell                        count purpose
=========================== ===== ==============================================
``sg13g2_inv_2``            2     inversions, a small buffer pair
``sg13g2_buf_4``            1     a stronger driver for a new net of some length
``sg13g2_nand2_2``          2     with the NOR gates, any small function
``sg13g2_nor2_2``           2
``sg13g2_a21oi_1``          1     a gated term or a set and clear in one cell
``sg13g2_o21ai_1``          1
``sg13g2_xor2_1``           1     a parity or compare bit
``sg13g2_mux2_1``           1     a select or a hold loop for a new register
``sg13g2_dlygate4sd3_1``    1     about 0.5 ns of hold padding at the slow
                                  corner, for a new path between the trees in
                                  the test modes
``sg13g2_sdfrbpq_1``        2     new state, on the scan chains
``sg13g2_slgcp_1``          1     the spare flops' clock gate
``sg13g2_tiehi``            2     constants for the tied inputs, and a 1 or a 0
``sg13g2_tielo``            2     near every cluster for a change
=========================== ===== ==============================================

A cluster can make a small state machine or a status bit with its read-back,
and two clusters serve a patch of about 20 gates. The inputs of the logic cells
and the delay cell, and the flops' data and reset inputs, 28 in all, are tied
by the cluster's four tie cells, none with more than the Liberty's maximum
fanout of 8 (6 to 8 each). The flops' resets are tied high and their data low.
Every output is left unconnected, except the flops' scan path. Instance names
are ``spare_r<R>_c<C>_<cell>``, with the cluster's grid row and column and the
cell's role (``inv0``, ``flop1``, ``gate0``, ``tielo1`` and so on).

Clock and scan
~~~~~~~~~~~~~~

The spare flops are clocked through the cluster's own clock gate, which takes
its clock from the level's cclk tree: in a partition from the ``cclk`` port,
behind the partition's regional gate, and at the top from the root clock mux,
whose sinks the tree stage moves to the top's tap. The gate's enable and test
enable are both on ``scan_en``, so the gate opens in shift mode alone. In
capture and in functional mode it is closed, the flops hold their value and
draw no clock power, and the flops count as gated and as behind the regional
gate. The flops are stitched into the chains, so in shift they shift, every
pattern loads and observes them, and they leave no unknown value in the
capture cycle.

The gate's enable is on ``scan_en`` and not tied low. With the enable tied
low, sign-off's timer read the gate's output as constant whatever its test
enable held, in shift mode too. The spare flops were then unclocked in every
mode, their shift paths went untimed, and the 42 scan data pins that they
drove were unconstrained endpoints in all three modes (development run 50,
sign-off ``constrained``). The function is the same either way, since the gate
opens exactly when ``scan_en`` is 1.

In functional mode the spare flops have no clock, so whatever their outputs
drive has no launching clock either. The spares therefore end the chains, 23
on each partition chain and 5 on each of the top's own chains, and every chain
ends in an AND with ``test_mode``, which holds the scan outputs low outside
the test modes as the RTL does. The partition's chains gain that AND in
release 2.3, as the top's had. The partition's timing views are written with
``test_mode`` free as well as ``scan_en``, so that they keep the chains' arcs
to ``scan_out``, which the top times into its lockup latches in shift and
capture. In functional mode the top holds the partitions' scan outputs at 0
by case analysis, because the views cannot carry the AND's constant and their
arc would otherwise reach the lockup latches. A first layout with the chain's
spares ordered towards the partition's scan outputs built a partition tree
that planned skew on purpose, with 0.6 ns more insertion (2.43 to 3.12 ns),
and was not kept.

Placement
~~~~~~~~~

The clusters stand on a grid derived at the first placement from the level's
rows, less the macros with their halos, the hard blockages (the top's
keep-out) and, at the top, the channels between vertically adjacent
partitions, which carry only the top's repeaters and are named as excluded.
Rows whose pieces run between the same ends join into rectangles. Each
rectangle takes the fewest grid points for which half the diagonal of a grid
cell is at most 145 um, the squarest such grid where several tie, and a
cluster stands at the centre of each grid cell. The 5 um below the reach of
150 um cover the cluster's snap to rows and sites. A cluster takes four
adjacent rows around its point, with a site between cells, and moves in steps
of its own size where a fixed cell is in the way. Its cells are fixed (FIRM),
so the timed placement and the legalization place the other cells around
them. The logic cells, the delay cell, the ties and the tie nets are
dont_touch, so that repair and buffer removal neither resize nor strip them.
The flops and the gate stay free for the tree builder.

================ ============================= ================= ====== =============
level            rectangle                     size (um)         grid   pitch (um)
================ ============================= ================= ====== =============
``trk_group``    below the SRAMs, full width   2,128.32 x 351.54 10 x 2 212.8 x 175.8
``trk_group``    east of the SRAMs             682.08 x 158.76   3 x 1  227.4 x 158.8
``harebell_trk`` south of the dump buffer      481.92 x 464.94   3 x 2  160.6 x 232.5
``harebell_trk`` strip beside the dump buffer  270.24 x 805.14   2 x 4  135.1 x 201.3
``harebell_trk`` strip beside the ring         241.92 x 945.00   1 x 6  241.9 x 157.5
================ ============================= ================= ====== =============

That gives 23 clusters in a partition (437 cells, 7,511.6 um2) and 20 at the
top (380 cells, 6,531.8 um2). The top's three channels, each 2,139.84 um long
between the partitions' row halos, hold 22.5 % of its rows. Measured on the
routed databases (``make check-spares``), the farthest row site lies 138.0 um
from a cluster's grid point in the partition and 144.0 um at the top, and no
cell of a cluster stands farther than 16.8 um from its grid point.

Checks
~~~~~~

The spares are not in the RTL, and sign-off needs no entry for them. The own
checks that count flops (gating and the regional gates, scan shift, the
capture simulation, the four-state reset) take them as a class of their own,
by name and by the flow's list (``reports/spares.tsv``), and still fail on any
other flop that a chain or the RTL lacks. The capture simulation compares
each spare flop with the value that it was loaded with. ``make check-spares``
judges every cluster on each routed database, its ties, loads, clock and scan
path, and the coverage, and fails on a database with one cluster removed
(Harebell-TRK own checks). The hand-off lists every spare cell with its
place.

Budgets
~~~~~~~

23 clusters add 437 cells and 7,511.6 um2 to a partition, 0.84 points of
the 893,549 um2 of core less SRAMs. The first placement's floorplan check
counts them apart from the target of 52 % that the outline was sized for
(51.5 % without them, 52.4 % with them), and the routed partition's
utilization is 52.8 % (release 2.2: 51.8 %), inside the band of 50.9 to
53.1 % with the outline unchanged at 2,137.92 x 525.42 um. The top gains 380
cells and 6,531.8 um2. Placed cells are 27,855 in a partition (27,418
without spares; release 2.2: 27,301) and 12,918 at the top (12,538 without
spares; 12,682), under the limits of 30,000 and 26,000. Each partition's cclk
tree gains 23 gate sinks and the top's 20; cclk insertion is 4.385 ns at the
slow corner, skew 0.444 ns in a partition and 0.540 ns across the block. Each
partition chain holds 1,855 flops and each block chain 2,114 or 2,115. At the
workload a partition draws 10.55 mW (release 2.2: 10.27 mW), 0.18 mW of the
difference in the clock network, and the block 53.67 mW (52.51 mW) against
the goal of 55.0 mW (runs 55 and 56, record "Release 2.3: spare cells").
