Harebell-TRK interface
======================

Harebell-TRK tracks 32 GPS channels from 2-bit L1 and L2 samples. The host
configures it with command packets on a 32-bit stream and receives correlation
results and register reads as records on a 64-bit measurement stream. This
page specifies what is seen at the ports of the block (`harebell_trk`) and of
its channel-group partition (`trk_group`), the registers, the channel words,
the arithmetic of the channel engine and the loop filter, and the outcome
wherever two requests meet on one address or resource. The reference model
(``model/``) implements this page and the testbench compares against it.

Block ports
-----------

============== ===== ====== ===== =====================================================
port           dir   width  clock description
============== ===== ====== ===== =====================================================
cclk           in    1            main clock, 120 MHz
rst_n          in    1            reset, asynchronous assertion, active low
sclk           in    1            sample clock, 40.92 MHz, asynchronous to cclk
smp_data       in    8      sclk  one sample (format below)
smp_valid      in    1      sclk  smp_data holds a sample in this cycle
cmd_data       in    32     cclk  command word
cmd_valid      in    1      cclk  cmd_data is valid
cmd_ready      out   1      cclk  the block accepts cmd_data in this cycle
meas_data      out   64     cclk  measurement word
meas_valid     out   1      cclk  meas_data is valid
meas_ready     in    1      cclk  the host accepts meas_data in this cycle
tclk           in    1            scan test clock, 25 MHz
test_mode      in    1            1 in the scan test, 0 in functional mode
scan_en        in    1      tclk  scan enable, 1 to shift and 0 to capture
scan_in        in    8      tclk  scan chain inputs
scan_out       out   8      tclk  scan chain outputs
============== ===== ====== ===== =====================================================

Both streams transfer a word in every cclk cycle in which valid and ready are
both high. A source never withdraws a valid word, and ready may depend on
valid. In functional mode `test_mode` and `scan_en` are 0, and `scan_out`
is 0.

Samples
~~~~~~~

A sample is taken at every rising edge of sclk at which `smp_valid` is 1.
Each 2-bit field is sign and magnitude, with the sign in the upper bit: the
codes 0, 1, 2 and 3 stand for +1, +3, -1 and -3.

====== ===========
bits   field
====== ===========
[1:0]  L1 I
[3:2]  L1 Q
[5:4]  L2 I
[7:6]  L2 Q
====== ===========

Four consecutive samples form a ring word, the first in bits [7:0]. Sixty-four
words (256 samples) form a block. The ring holds eight blocks. After `rst_n`
rises, samples are taken from the third or fourth rising edge of sclk, as the
reset synchronizer resolves, and the first sample taken starts a block. After
a capture reset the first sample taken from the rising edge of sclk at which
the sclk domain acknowledges the reset starts a block, and STATUS bit 0
returns to 0 at the third or fourth rising edge of cclk after that edge.

A block is complete in the ring, and can be replayed, after the third rising
edge of sclk that follows its last sample, so a block whose last sample is
followed by a stop of sclk waits until sclk runs again. Its replay starts
when the replay of the block before it has ended and every partition is
idle. While it waits for the partitions with no block in replay, the block
starts no configuration write, so the first beat of its replay follows its
completion in the ring within 150 cclk cycles when no earlier block is
waiting or in replay, whatever the command traffic.

The capture discards a block when, at its first sample, the ring holds eight
blocks that have not been replayed or taken off it (BLOCK_COUNT). A block's
place is freed when its replay ends or it is taken off, and the capture can
use it from the second or third rising edge of sclk after that.

Command packets
~~~~~~~~~~~~~~~

A packet starts with a header word. The opcode is in bits [31:28].

====== ============= ======= ==================================================================
opcode name          words   header fields and action
====== ============= ======= ==================================================================
1      REG_WRITE     2       [7:0] register index; the second word is written to the register
2      REG_READ      1       [7:0] register index; a register record is sent (Measurement records)
3      CHAN_WRITE    2       [12:8] channel 0 to 31, [4:0] word index; the second word is
                             written to that channel word
4      CAPTURE_RESET 1       resets the sclk domain (Resets)
other  (none)        1       the word is discarded and ERROR_COUNT counts it
====== ============= ======= ==================================================================

Header bits not listed are ignored. The block may hold `cmd_ready` low between
any two words of the stream. A pending disable (Channel enable and
generation) holds no header, but it holds the data word of a CHAN_WRITE or of
a REG_WRITE to CHAN_ENABLE, and with it the words after it. A CHAN_WRITE
whose data word has been accepted holds the data word of a later REG_WRITE to
CHAN_ENABLE, and the words after it, until its partition has taken the write.
The block also holds words while the configuration port is busy.

Registers
~~~~~~~~~

Registers are 32 bits wide and reset to the value given. A write to a
read-only or unused index is ignored, and a read of an unused index returns 0.

===== ==================== ==== ========== ============================================================
index name                 acc  reset      contents
===== ==================== ==== ========== ============================================================
0     ID                   RO   0x48425401 identification
1     STATUS               RO   0          [0] capture reset in progress, [1] sclk active, [2] a disable is
                                           pending
2     CHAN_ENABLE          RW   0          one bit per channel, channel 8g+k in bit 8g+k
3     LOOP_ENABLE          RW   0          one bit per channel: loop filter writes back for this channel
4     LOOP_GAINS           RW   0          shifts: [4:0] KP1, [9:5] KI1, [14:10] KC, [19:15] K2, [24:20] K3,
                                           [31:25] stored and read back as written
5     BLOCK_COUNT          RO   0          blocks replayed since reset, counted as each replay ends, and blocks
                                           taken off the ring with no channel enabled, wrapping
6     OVERRUN_COUNT        RO   0          blocks discarded by the capture since reset
7     DROP_COUNT           RO   0          measurement records dropped since reset
8     ERROR_COUNT          RO   0          discarded command words since reset
9     BUSY_CYCLES          RO   0          cclk cycles in which the sample bus carried samples
10    MAX_SWAP_GAP         RO   0          longest gap within a block between two slots, in cycles
11    CYCLE_COUNT          RO   0          cclk cycles since reset, wrapping
===== ==================== ==== ========== ============================================================

STATUS bit 0 shows a capture reset in progress (Resets) and no other reset.
After `rst_n` it reads 0 even while the sclk domain stays in reset because
sclk has not run, and bit 1 shows whether sclk runs. Bit 1 is 1 when sclk has
had a rising edge within the last 64 cclk cycles, give or take the
synchronizer's delay. Counters wrap at 2^32.

Measurement records
~~~~~~~~~~~~~~~~~~~

Records are sent whole, in the order in which the dump buffer admits them.
The record type is in bits [31:28] of the first word.

A register record is one word: [63:32] the value, [31:28] = 2, [7:0] the
register index, other bits 0. The value is sampled when the REG_READ header
is accepted.

A result record is eight words. Word k holds result words 2k+1 in [63:32] and
2k in [31:0] (Result words below). Result word 0, the header, has [31:28] = 1,
[27:24] generation, [23] overrun, [20:16] channel (partition in [20:19],
channel in the partition in [18:16]), and 0 elsewhere.

Whether a record fits in the dump buffer (512 words) is decided when its first
word arrives: a record is written whole or dropped whole, and DROP_COUNT
counts each dropped record. A register record that is dropped is not sent
again.

Channel words
-------------

Each channel has 32 words of state, which CHAN_WRITE writes and which the
block never returns to the host except inside result records. The host writes
every word of a channel before it enables the channel, because reset leaves
them undefined. "Engine" words are advanced by the block as it runs. Words
20 to 31 are stored and not used.

==== =========== ============================================================================
word name        contents
==== =========== ============================================================================
0    L1_PHASE    L1 carrier phase, 2^32 per cycle (engine)
1    L1_RATE     L1 carrier phase step per sample
2    L1_BASE     L1 carrier step without Doppler (the L1 intermediate frequency)
3    L1_INTEG    L1 carrier loop integrator
4    L2_PHASE    L2 carrier phase (engine)
5    L2_BASE     L2 carrier step without Doppler
6    L2_RESID    L2 carrier residual step
7    CODE_FRAC   L1 code phase, fraction of a P chip, 2^32 per chip (engine)
8    CODE_RATE   code step per sample in P chips, 2^32 per chip, below 2^30
9    CA_STATE    [9:0] G1 (bit 0 is stage 1), [19:10] G2, [23:20] P chips into the C/A chip
                 (0 to 9), [24] previous C/A chip (engine)
10   CA_COUNT    [9:0] C/A chip index 0 to 1022 (engine)
11   P_FRAC      L2 code phase, fraction of a P chip (engine)
12   P_RESID     L2 code step residual; L2 code step is CODE_RATE + P_RESID, below 2^30
13   P_X1        [11:0] X1A (bit 0 is stage 1), [23:12] X1B, [24] previous P chip (engine)
14   P_X2        [11:0] X2A, [23:12] X2B (engine)
15   P_COUNT1    [11:0] X1A chip count, [23:12] X1B chip count (engine)
16   P_COUNT2    [11:0] X2A chip count, [23:12] X2B chip count (engine)
17   INT_CONFIG  [15:0] integration length N (0 counts as 1), [16] 0 = N blocks, 1 = N C/A
                 epochs, [31:24] window W in P chips (0 and 1 count as 2)
18   INT_STATE   [15:0] blocks or epochs counted in the integration, [23:16] P chips counted
                 in the open window (engine)
19   P_EPOCH     [11:0] X1A cycles completed in the X1 epoch, 0 to 3,749, [23:12] X2A cycles
                 completed in the X2 epoch, 0 to 3,749, [29:24] position in X2's final
                 state, 0 to 37 (engine)
==== =========== ============================================================================

Bits of a word that the table leaves out are stored and ignored. A P_EPOCH
field outside its range gives undefined results.

Channel engine arithmetic
-------------------------

Each enabled channel processes every block, sample by sample in order. All
sums wrap modulo 2^32 unless a narrower width is given, and shifts of signed
values are arithmetic. Before the first sample of a block the L2 carrier step
is formed from the channel words as the slot starts::

    rate2 = L2_BASE + (((L1_RATE - L1_BASE) * 51067) >>> 16) + L2_RESID

with the difference a signed 32-bit value and the product exact. 51067 is
60/77 of 2^16, rounded.

For each sample, first the replicas and products from the current state:

1. Carrier. p = L1_PHASE[31:29] (L2_PHASE[31:29] for L2). cos = (2, 1, -1, -2,
   -2, -1, 1, 2)[p], sin = (1, 2, 2, 1, -1, -2, -2, -1)[p]. With the sample
   I and Q: i = I*cos + Q*sin, q = Q*cos - I*sin.
2. C/A chips. cur = G1[9] ^ G2[9], next = G1[8] ^ G2[8], prev = CA_STATE[24],
   s = CA_STATE[23:20]. Prompt = cur. Early = next if s >= 5, else cur.
   Late = cur if s >= 5, else prev.
3. P chips. For each register R of X1A, X1B, X2A, X2B with period T and start
   value S: its output is R[11], and its next output is R[11] if it holds at
   the next carry of step 7, else S[11] if its count is T-1, else R[10]. cur
   and next are the XOR of the four. prev = P_X1[24]. Prompt = cur. Early =
   next if P_FRAC[31] = 1, else cur. Late = cur if P_FRAC[31] = 1, else prev.
4. A chip c gives the replica +1 for c = 0 and -1 for c = 1. The L1 sums
   IE, QE, IP, QP, IL, QL add i and q of L1 times the early, prompt and late
   C/A replicas. The L2 window sums WIE, WQE, WIP, WQP, WIL, WQL add i and q of
   L2 times the P replicas, and wrap at 16 bits.

Then the state advances:

5. L1_PHASE += L1_RATE. L2_PHASE += rate2.
6. L1 code. {carry, CODE_FRAC} = CODE_FRAC + CODE_RATE. On a carry s is
   incremented. When it reaches 10 it becomes 0, prev becomes cur, G1 and G2
   shift once and the chip index is incremented. When the index reaches 1023
   it becomes 0, which is a C/A epoch.
7. L2 code. {carry, P_FRAC} = P_FRAC + CODE_RATE + P_RESID. On a carry prev
   becomes cur, each register that does not hold shifts (or, if its count is
   T-1, takes its start value and its count becomes 0, else its count is
   incremented), a register that holds keeps its state and its count,
   P_EPOCH advances, and the window count is incremented. The holds and the
   new P_EPOCH follow from the counts as they stand before the carry (Epochs
   of the P code).
8. When the window count reaches W after step 7, the window closes. With the
   window sums read as signed 16-bit values::

       RE += WIP*WIP - WQP*WQP
       IM += 2*WIP*WQP
       EP += WIE*WIE + WQE*WQE
       LP += WIL*WIL + WQL*WQL

   and the window sums and count return to 0.

A register shifts by moving stage n to stage n+1 and loading stage 1 with the
XOR of its feedback stages:

======== ====== ================================ ============== ============== =========
register period feedback stages                  first 12 chips stages 1..12   state bits
======== ====== ================================ ============== ============== =========
G1       1023   3, 10                            host-written   host-written   10
G2       1023   2, 3, 6, 8, 9, 10                host-written   host-written   10
X1A      4092   6, 8, 11, 12                     001001001000   000100100100   12
X1B      4093   1, 2, 5, 8, 9, 10, 11, 12        010101010100   001010101010   12
X2A      4092   1, 3, 4, 5, 7, 8, 9, 10, 11, 12  100100100101   101001001001   12
X2B      4093   2, 3, 4, 8, 9, 12                010101010100   001010101010   12
======== ====== ================================ ============== ============== =========

IS-GPS-200 (Navstar GPS Space Segment / Navigation User Interfaces),
section 3.3.2.2, lists each start value as the register's first 12 output
chips. The output is stage 12, so these are stages 12 down to 1. P_X1 and
P_X2 hold stage 1 in the lowest bit of each field, which makes the start
values 0x248, 0x554, 0x925 and 0x554 there.

The host selects the satellite through the G1, G2, X1 and X2 states that it
writes.

Epochs of the P code
~~~~~~~~~~~~~~~~~~~~

The X1 epoch is 3,750 cycles of X1A, or 15,345,000 chips (1.5 s). X1B
completes its 3,749th cycle 343 chips earlier and holds its final state until
the X1 epoch ends. X2A and X2B do the same within the X2 epoch, and then both
hold their final states for 37 more chips, so the X2 epoch is 15,345,037
chips and X2 falls 37 chips behind X1 in every X1 epoch. At the end of an
epoch both of its registers take their start values with their counts at 0.
This is the ordinary reload of step 7 once the hold ends, because a held X1B
or X2B keeps its count at 4,092. A register that holds keeps its output chip.

Below, c0 to c3 are the counts of X1A, X1B, X2A and X2B (P_COUNT1 and
P_COUNT2), e1 and e2 the cycle counts and pos the position of P_EPOCH, all as
they stand before the carry of step 7.

======== ==============================================================
register holds at the carry when
======== ==============================================================
X1A      never
X1B      e1 = 3749 and 3748 <= c0 <= 4090
X2A      e2 = 3749, c2 = 4091 and pos < 37
X2B      e2 = 3749 and c2 >= 3748, except when c2 = 4091 and pos = 37
======== ==============================================================

====== ===================================================================
field  at the carry
====== ===================================================================
e1     when c0 = 4091: 0 if e1 = 3749, else e1 + 1
e2     when c2 = 4091 and X2A does not hold: 0 if e2 = 3749, else e2 + 1
pos    when e2 = 3749 and c2 = 4091: 0 if pos = 37, else pos + 1
====== ===================================================================

A field keeps its value at any other carry. Position 0 is X2A's own final
chip (cycle 3,749, count 4,091) and also the value outside the final state.
Positions 1 to 37 are the added chips, so 38 chips share one state of X2.

Step 3 applies the same rules to the next carry, so the early replica looks
ahead across a halt and a restart as it does across an ordinary reload. A
register that will hold gives its present chip as its next one, and one whose
hold is about to end gives its start value's first chip.

Setting the P code
~~~~~~~~~~~~~~~~~~

The host can start a channel anywhere in the week's code. For PRN i (X2
delayed by i chips, i from 1 to 37) at chip t of the week, counted from 0 at
its start, it writes the counts below. Each register's state is its start
value shifted as many times as its count, and P_X1[24] is the chip before t.

=========== ==================================================================
counts      with u = t mod 15,345,000 and w = (t - i) mod 15,345,037
=========== ==================================================================
e1, c0      u = 4092 e1 + c0, with c0 < 4092
c1          u mod 4093 if u < 15,344,657, else 4,092
e2, c2, pos if w < 15,345,000: w = 4092 e2 + c2 with c2 < 4092, and pos = 0,
            otherwise e2 = 3749, c2 = 4091 and pos = w - 15,344,999
c3          w mod 4093 if w < 15,344,657, else 4,092
=========== ==================================================================

At the start of the week X1A and X1B stand at their start values with e1 and
their counts at 0, and X2 is in its final state: e2 = 3749, c2 = 4091,
c3 = 4092 and pos = 38 - i. The first i chips of PRN i therefore carry X2's
final-state chip, as they do after the end of a week, where X2 is held. The
first 12 chips of PRN 1 to 10 are then, in octal, 4444, 4000, 4222, 4333,
4377, 4355, 4344, 4340, 4342 and 4343.

End of the week
~~~~~~~~~~~~~~~

The end of the GPS week is not implemented, so the P replica departs from
the broadcast code when a week ends. A channel that crosses it must be
disabled and acquired again with the new week's states. A running channel
cannot be rewritten consistently, because each word written to it takes
effect from the first or the second slot after its own write (Outcomes of
requests that meet), so its registers and counts could change in different
blocks.

Integrations
~~~~~~~~~~~~

After the last sample of each block the integration count advances: by one in
block mode, by the number of C/A epochs in the block in epoch mode. The
integration closes at the block end at which the count becomes equal to N, so
an N written below the count already reached is met only after the 16-bit
count wraps. At the close the L1 sums, RE, IM, EP, LP and the channel words
named in the result become the channel's result, the L1 sums and RE, IM, EP,
LP return to 0, and the count returns to 0. The open L2 window carries on.

When a channel is enabled, its L1 sums, window sums and RE, IM, EP, LP start
from 0 and its words from what the host wrote.

Result words
~~~~~~~~~~~~

==== ==========================================
word contents
==== ==========================================
0    header (Measurement records)
1-6  IE, QE, IP, QP, IL, QL
7-10 RE, IM, EP, LP
11   L1_INTEG
12   L1_BASE
13   CODE_RATE
14   L2_RESID
15   P_RESID
==== ==========================================

The overrun bit is 1 when the channel's previous result had not been sent in
full when this one closed. The previous result is then lost. The generation
is the channel's generation when the integration closed.

Results leave the partitions at the pace of the measurement stream and of the
configuration port. While `meas_ready` stays high and every enabled channel
integrates over two blocks or more, no result is overrun. With one-block
integrations on many channels a result can be overrun, and its successor's
overrun bit reports it.

Loop filter
-----------

Every result goes to the measurement stream. For a channel whose LOOP_ENABLE
bit is 1, the loop filter also writes five channel words, in this order, with
the result's generation attached::

    d1  = IP >= 0 ? QP : -QP
    L1_INTEG  = L1_INTEG + (d1 >>> KI1)
    L1_RATE   = L1_BASE + L1_INTEG(new) + (d1 >>> KP1)
    dc  = (|IE| + |QE|) - (|IL| + |QL|)
    CODE_RATE = CODE_RATE + (dc >>> KC)
    d2  = RE >= 0 ? IM : -IM
    L2_RESID  = L2_RESID + (d2 >>> K2)
    dl  = EP - LP
    P_RESID   = P_RESID + (dl >>> K3)

The operands are the result's words, read as signed 32-bit values, and all
arithmetic wraps at 32 bits (the magnitude of -2^31 is -2^31).

LOOP_ENABLE is read when the result's header passes the loop filter, and each
shift of LOOP_GAINS when the new value of its own word is computed, so a
LOOP_GAINS write while a result passes the filter applies to its later words
only.

Channel enable and generation
-----------------------------

CHAN_ENABLE takes effect at block boundaries. The top drives a new mask to
the partitions only while no block is being replayed, and only once every
partition has taken the mask before it (Partition ports). A change made
during a block therefore reaches the partitions after that block ends, and a
change made between blocks as soon as they have taken any earlier one, or,
when a complete block starts as they take it, after that block ends.

A mask change never reaches the partitions ahead of a CHAN_WRITE whose data
word was accepted before the CHAN_ENABLE data word: the block accepts that
data word only once each such write has been taken by its partition (Command
packets), whether the write waited for a complete block, a busy port or a
loop filter write. A channel's first block after its enable therefore uses
every word written before the enable.

Each channel has a 4-bit generation, 0 after reset, which advances when the
partition sees its enable bit go from 1 to 0. From the acceptance of a
CHAN_ENABLE write that clears a bit until the partition has that mask, the
disable is pending (STATUS bit 2). While a disable is pending, the block holds
the data word of any further REG_WRITE to CHAN_ENABLE and of any CHAN_WRITE.
A channel that is disabled and enabled again therefore always advances its
generation, and the host's new words are written after it has.

A loop filter write whose generation differs from the channel's current one is
dropped. A result carries the generation stored when its integration closed,
so a result of the previous satellite can never steer the new one.

Outcomes of requests that meet
------------------------------

========================================== ==========================================================================
requests                                   outcome
========================================== ==========================================================================
CHAN_WRITE or loop write to a channel that The written value is used from the first or the second slot of that
is running, prefetched or being written    channel that starts after the data word is accepted on the command
back                                       stream (a loop write: after the last word of its result has left the
                                           partition, whether or not its record is admitted to the dump buffer),
                                           never later, and is never lost to the write-back, whatever the cycle
                                           of the write.
CHAN_WRITE of P_EPOCH to a channel that    As for the other engine words: used from the first or the second slot of
is running, prefetched or being written    that channel that starts after the data word is accepted, and never lost
back                                       to the write-back.
one channel alone is enabled               It continues from its state at the end of each block, never from an older
                                           copy.
loop filter write and CHAN_WRITE to one    Both are applied, in the order that the configuration port accepts them;
word                                       the later one stands. Which comes first is free.
loop filter write with a stale generation  Dropped. The port still accepts it.
disable pending and a later CHAN_WRITE or  The data word of the later packet is held, not dropped, until the mask
CHAN_ENABLE write                          reaches the partitions.
CHAN_WRITE and a later CHAN_ENABLE write   The CHAN_ENABLE data word is held, not dropped, until the partition has
                                           taken the channel write. The mask reaches the partitions after the
                                           write, and an enabled channel's first block uses the written word.
result closes before the previous one of   The previous result is lost and the new one has its overrun bit set.
the same channel was sent
dump buffer write and read in one cycle    The write goes first. The read follows in a later cycle.
record does not fit in the dump buffer     Dropped whole. DROP_COUNT advances.
first sample of a block while eight blocks That whole block of 256 samples is discarded and OVERRUN_COUNT advances.
await replay (ring full, Samples)          The next block is captured normally.
CAPTURE_RESET while a block is replayed    The replay of that block ends normally, then the sclk domain is reset.
REG_READ record and a result record        Sent in the order in which the dump buffer admits them.
========================================== ==========================================================================

Resets
------

`rst_n` resets both clock domains. While cclk logic is in reset `cmd_ready`
and `meas_valid` are 0, and a packet in flight is lost. Registers take their
reset values. Channel words and the dump buffer are undefined. The block
accepts a command word in the first cycle in which `cmd_ready` is 1 after
reset.

CAPTURE_RESET resets the sclk domain alone. From the acceptance of the packet
until the sclk domain has acknowledged the reset, STATUS bit 0 is 1 and
samples are discarded. The replay of a block in progress ends first. Afterwards
the ring is empty and the next sample taken starts a block (Samples). The
blocks emptied from the ring are counted neither in OVERRUN_COUNT nor in
BLOCK_COUNT. With sclk stopped the reset stays pending and STATUS bit 0
stays 1, while the command and measurement streams go on working. Channel
state, results and records are not affected.

No port accepts a transfer while the logic behind it is in reset.

Scan test
---------

The scan test has two modes beside functional mode. `test_mode` selects tclk
at the root muxes of both clock trees, holds all resets inactive and holds the
SRAMs idle, and `scan_en` selects between shifting and capturing.

======= ========= ======= ========= ========= ============================ ==================== ===============
mode    test_mode scan_en cclk tree sclk tree flip-flops                   clock gates          SRAMs
======= ========= ======= ========= ========= ============================ ==================== ===============
func    0         0       cclk      sclk      take their functional input  follow their enables read and written
shift   1         1       tclk      tclk      take their scan input        open                 idle, bypass
capture 1         0       tclk      tclk      take their functional input  follow their enables idle, bypass
======= ========= ======= ========= ========= ============================ ==================== ===============

Chain n runs from `scan_in[n]` to `scan_out[n]`, and chains 2g and 2g+1 pass
through partition g. Their lengths are given in Harebell-TRK integration
notes, Scan test. `scan_en`, `scan_in` and `scan_out` are synchronous to tclk
in both test modes, so `scan_en` changes after a rising edge of tclk in the
same window as `scan_in` (Harebell-TRK plan, Timing budgets). A pattern is
applied as follows:

1. With `test_mode` and `scan_en` at 1, the pattern is shifted in at tclk,
   one bit a cycle on each chain, for the length of the longest chain.
2. `scan_en` falls after the last shift edge.
3. One tclk pulse is the capture cycle. Each flip-flop takes its functional
   input, except that a flip-flop behind a clock gate whose enable is 0, or
   in a partition whose regional gate is off, keeps its shifted-in value.
4. `scan_en` rises after the capture edge.
5. The captured state is shifted out on `scan_out` at tclk while the next
   pattern is shifted in.

`scan_en` is therefore 0 for one tclk cycle, and tclk can run continuously
at 25 MHz. There is no capture at functional speed. In the partition tclk
arrives on `cclk` in both test modes, and `scan_en`, `scan_in` and
`scan_out` act as at the block.

SRAM bypass
~~~~~~~~~~~

While `test_mode` is 1, each SRAM wrapper holds its macro's enables low on
both ports, so the macro is neither read nor written in shift or capture and
keeps its words. The wrapper's read data then come from a combinational
bypass of its own input pins instead of the macro. The macros' BIST pins are
tied inactive and are unused in every mode.

================== ============================ ================================ ==========================
wrapper            instances                    `read_data[i]`                   held low in the test modes
================== ============================ ================================ ==========================
trk_sram_2p_256x32 `u_state_sram`, `u_acc_sram` `write_data[i] ^ write_mask[i]   A_MEN, A_REN, B_MEN, B_WEN
                   in each partition            ^ c[i]`
trk_sram_2p_512x32 `u_ring`                     `write_data[i] ^ c[i]`           A_MEN, A_REN, B_MEN, B_WEN
trk_sram_1p_512x64 `u_dump_buffer`              `write_data[i] ^ c[i]`           A_MEN, A_WEN, A_REN
================== ============================ ================================ ==========================

The term c[i] is one of the wrapper's address or enable inputs as below, and
0 for the bits that the table marks as none. A range maps bit for bit, so
`read_data[9]` of trk_sram_2p_256x32 takes `write_addr[0]`.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - wrapper
     - bits of `read_data`
     - c
   * - trk_sram_2p_256x32
     - [7:0]
     - `read_addr[7:0]`
   * -
     - [8]
     - `read_enable`
   * -
     - [16:9]
     - `write_addr[7:0]`
   * -
     - [17]
     - `write_enable`
   * -
     - [31:18]
     - none
   * - trk_sram_2p_512x32
     - [8:0]
     - `read_addr[8:0]`
   * -
     - [9]
     - `read_enable`
   * -
     - [18:10]
     - `write_addr[8:0]`
   * -
     - [19]
     - `write_enable`
   * -
     - [31:20]
     - none
   * - trk_sram_1p_512x64
     - [8:0]
     - `addr[8:0]`
   * -
     - [9]
     - `enable`
   * -
     - [10]
     - `write`
   * -
     - [63:11]
     - none

The accumulator's `write_mask` is tied to all ones, so each of its read-data
bits is the inverted write-data bit, XORed with c[i] where the table gives
one. The enables in c are the wrapper's inputs, ahead of the gates that hold
the macro's pins low. With `test_mode` at 0 the wrapper passes the macro's
read data and its enables unchanged.

Entering and leaving the test modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While `test_mode` is 1 no reset acts, so at the end of a test the registers
that drive the SRAM enables hold scan-loaded values. The test modes are left
in this order:

1. cclk, sclk and tclk are stopped low.
2. `rst_n` is asserted.
3. `test_mode` falls to 0.
4. The resets reach every register. They act asynchronously, with the clocks
   still stopped.
5. cclk and sclk are started.
6. `rst_n` is released.

The test modes are entered in the same order without the reset: the clocks
are stopped low, `test_mode` rises to 1, and tclk is started.

With these two orders each SRAM holds the same words after a scan test as
before it, and the registers take their reset values (Resets). Any other
order leaves the contents of the SRAMs undefined. Leaving without the reset,
for example, lets the scan-loaded enable registers write scan-loaded words at
the first functional clock edge.

Partition ports
---------------

All ports of `trk_group` except `test_mode` are synchronous to its `cclk`,
which is the block's cclk through the partition's regional clock gate. P is
SAMPLES_PER_CYCLE of the package trk_pkg, one value for the top and every
partition.

================= ===== ====== ====================================================================
port              dir   width  description
================= ===== ====== ====================================================================
cclk              in    1      gated clock
rst_n             in    1      asynchronous assertion, release synchronous to cclk
sbus_data         in    8P     P samples, the first in bits [7:0]
sbus_valid        in    1      a beat of the sample bus
sbus_first        in    1      first beat of a slot
sbus_last         in    1      last beat of a slot
sbus_slot         in    3      slot number k: the slot serves channel k
grp_enable_mask   in    8      enabled channels; changes only between blocks
grp_idle          out   1      ready for a block and nothing in flight (below)
cfg_valid         in    1      configuration write
cfg_addr          in    8      [7:5] channel, [4:0] word
cfg_data          in    32     value
cfg_gen           in    4      generation of a loop filter write
cfg_gen_check     in    1      1 for a loop filter write: drop if the generation is stale
cfg_ready         out   1      the write is accepted in this cycle
res_valid         out   1      a result word
res_data          out   32     result word
res_tag           out   4      result word index 0 to 15; 15 ends the result
res_ready         in    1      the word is accepted in this cycle
test_mode         in    1      the block's `test_mode`, static, 1 in the scan test (Scan test)
scan_en           in    1      scan enable
scan_in           in    2      scan chain inputs
scan_out          out   2      scan chain outputs
================= ===== ====== ====================================================================

A result is sent as words 0 to 15 in order. When the same channel closes a
newer result before the last word of the older one has been accepted, the
partition abandons the older one and starts the newer one at word 0. The top
drops an abandoned result whole: it becomes no record and no loop filter
write.

A slot is ceil(256/P) consecutive beats, each with `sbus_valid`. In the last
beat of a slot only the lanes up to sample 256 count. The partition serves the
slot if its channel is enabled in `grp_enable_mask` and ignores it otherwise.
Between two slots of a block there are at most four cycles.

`grp_idle` is 1 when every write-back is done, no configuration write is in
progress and the shadow set holds the first enabled channel of the next block.
It falls no later than the second cycle after `grp_enable_mask` changes, and
the top ignores it for four cycles after each change. A partition reports
idle only with the mask on `grp_enable_mask` taken, and the top changes the
mask again only after every partition has reported idle, so each partition
sees every change. The top starts a block only when every partition reports
idle, starts no new configuration write while a complete block waits for
that, and keeps a partition's clock running
while it is not idle, while `res_valid` or `cfg_valid` is 1, for four cycles
after each mask change, and during the partition reset and four cycles after.
