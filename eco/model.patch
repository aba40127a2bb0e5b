diff --git a/model/codes.py b/model/codes.py
index 47e2b21..4826aad 100644
--- a/model/codes.py
+++ b/model/codes.py
@@ -1,7 +1,7 @@
 G1_TAPS = (3, 10)
 G2_TAPS = (2, 3, 6, 8, 9, 10)
 
-# name, period, feedback stages, start value by stage 1..12
+# name, period, feedback stages, first 12 output chips
 P_REGISTERS = (
     ("X1A", 4092, (6, 8, 11, 12), "001001001000"),
     ("X1B", 4093, (1, 2, 5, 8, 9, 10, 11, 12), "010101010100"),
@@ -10,14 +10,41 @@ P_REGISTERS = (
 )
 
 
-def stages_to_value(stages):
-    return sum(int(bit) << n for n, bit in enumerate(stages))
+def chips_to_value(chips):
+    # stage 12 (bit 11) gives the first chip
+    return sum(int(bit) << (11 - n) for n, bit in enumerate(chips))
 
 
-P_START = tuple(stages_to_value(reg[3]) for reg in P_REGISTERS)
+P_START = tuple(chips_to_value(reg[3]) for reg in P_REGISTERS)
 P_PERIOD = tuple(reg[1] for reg in P_REGISTERS)
 P_TAPS = tuple(reg[2] for reg in P_REGISTERS)
 
+# epochs of 3,750 X1A (X2A) cycles, the X1A (X2A) count at the final chip of X1B (X2B) in the
+# last one, and the chips that X2 adds in its final state
+LAST_CYCLE = 3749
+HALT_FROM = LAST_CYCLE * P_PERIOD[1] - 1 - LAST_CYCLE * P_PERIOD[0]
+X2_ADDED = 37
+
+
+def epoch_fields(word):
+    """X1A cycles, X2A cycles and the position in X2's final state from P_EPOCH."""
+    return word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 0x3F
+
+
+def epoch_word(x1_cycle, x2_cycle, position):
+    return (x1_cycle & 0xFFF) | ((x2_cycle & 0xFFF) << 12) | ((position & 0x3F) << 24)
+
+
+def p_holds(counts, x1_cycle, x2_cycle, position):
+    """Which of X1A, X1B, X2A, X2B keep their state at this chip, from the state before it."""
+    x1_end = x1_cycle == LAST_CYCLE
+    x2_end = x2_cycle == LAST_CYCLE
+    x2_final = x2_end and counts[2] == P_PERIOD[2] - 1
+    return (False,
+            x1_end and HALT_FROM <= counts[0] < P_PERIOD[0] - 1,
+            x2_final and position != X2_ADDED,
+            x2_end and counts[2] >= HALT_FROM and not (x2_final and position == X2_ADDED))
+
 
 def shift(value, taps, width):
     feedback = 0
@@ -34,6 +61,39 @@ def g2_state_for_delay(delay):
     return state
 
 
+def p_advance(regs, counts, x1_cycle, x2_cycle, position, holds):
+    """Advance the registers and counts by one chip in place; return the new P_EPOCH fields."""
+    if x2_cycle == LAST_CYCLE and counts[2] == P_PERIOD[2] - 1:
+        position = 0 if position == X2_ADDED else (position + 1) & 0x3F
+    if counts[2] == P_PERIOD[2] - 1 and not holds[2]:
+        x2_cycle = 0 if x2_cycle == LAST_CYCLE else (x2_cycle + 1) & 0xFFF
+    if counts[0] == P_PERIOD[0] - 1:
+        x1_cycle = 0 if x1_cycle == LAST_CYCLE else (x1_cycle + 1) & 0xFFF
+    for n in range(4):
+        if holds[n]:
+            continue
+        if counts[n] == P_PERIOD[n] - 1:
+            regs[n] = P_START[n]
+            counts[n] = 0
+        else:
+            regs[n] = shift(regs[n], P_TAPS[n], 12)
+            counts[n] += 1
+    return x1_cycle, x2_cycle, position
+
+
+def p_next_chips(regs, counts, holds):
+    """Output of each register after the next chip."""
+    chips = []
+    for n in range(4):
+        if holds[n]:
+            chips.append((regs[n] >> 11) & 1)
+        elif counts[n] == P_PERIOD[n] - 1:
+            chips.append((P_START[n] >> 11) & 1)
+        else:
+            chips.append((regs[n] >> 10) & 1)
+    return chips
+
+
 def p_register_state(index, count):
     state = P_START[index]
     for _ in range(count):
@@ -41,16 +101,6 @@ def p_register_state(index, count):
     return state
 
 
-def p_words_for_prn(prn):
-    """P_X1, P_X2, P_COUNT1, P_COUNT2 for X2 delayed by prn chips at the start of an X1 epoch."""
-    x1a, x1b = P_START[0], P_START[1]
-    count_x2a = (P_PERIOD[2] - prn) % P_PERIOD[2]
-    count_x2b = (P_PERIOD[3] - prn) % P_PERIOD[3]
-    x2a = p_register_state(2, count_x2a)
-    x2b = p_register_state(3, count_x2b)
-    return (x1a | (x1b << 12), x2a | (x2b << 12), 0, count_x2a | (count_x2b << 12))
-
-
 # G2 delay in chips and the two G2 phase selector stages, PRN 1 to 32
 CA_G2_DELAY = (
     5, 6, 7, 8, 17, 18, 139, 140, 141, 251, 252, 254, 255, 256, 257, 258,
diff --git a/model/engine.py b/model/engine.py
index a87d2aa..95df76d 100644
--- a/model/engine.py
+++ b/model/engine.py
@@ -1,4 +1,4 @@
-from .codes import G1_TAPS, G2_TAPS, P_PERIOD, P_START, P_TAPS, shift
+from .codes import G1_TAPS, G2_TAPS, epoch_fields, epoch_word, p_advance, p_holds, p_next_chips, shift
 
 MASK32 = 0xFFFFFFFF
 MASK16 = 0xFFFF
@@ -12,10 +12,10 @@ L1_PHASE, L1_RATE, L1_BASE, L1_INTEG = 0, 1, 2, 3
 L2_PHASE, L2_BASE, L2_RESID = 4, 5, 6
 CODE_FRAC, CODE_RATE, CA_STATE, CA_COUNT = 7, 8, 9, 10
 P_FRAC, P_RESID, P_X1, P_X2, P_COUNT1, P_COUNT2 = 11, 12, 13, 14, 15, 16
-INT_CONFIG, INT_STATE = 17, 18
+INT_CONFIG, INT_STATE, P_EPOCH = 17, 18, 19
 
 ENGINE_WORDS = (L1_PHASE, L2_PHASE, CODE_FRAC, CA_STATE, CA_COUNT, P_FRAC,
-                P_X1, P_X2, P_COUNT1, P_COUNT2, INT_STATE)
+                P_X1, P_X2, P_COUNT1, P_COUNT2, INT_STATE, P_EPOCH)
 
 
 def signed32(value):
@@ -103,6 +103,7 @@ class Channel:
         counts = [w[P_COUNT1] & 0xFFF, (w[P_COUNT1] >> 12) & 0xFFF,
                   w[P_COUNT2] & 0xFFF, (w[P_COUNT2] >> 12) & 0xFFF]
         p_prev = (w[P_X1] >> 24) & 1
+        x1_cycle, x2_cycle, position = epoch_fields(w[P_EPOCH])
         int_count = w[INT_STATE] & MASK16
         window_count = (w[INT_STATE] >> 16) & 0xFF
         l1 = self.l1
@@ -135,14 +136,10 @@ class Channel:
             l1[5] += lq * rl
 
             # P taps
-            p_cur = 0
-            p_next = 0
-            for n in range(4):
-                p_cur ^= (regs[n] >> 11) & 1
-                if counts[n] == P_PERIOD[n] - 1:
-                    p_next ^= (P_START[n] >> 11) & 1
-                else:
-                    p_next ^= (regs[n] >> 10) & 1
+            holds = p_holds(counts, x1_cycle, x2_cycle, position)
+            p_cur = ((regs[0] ^ regs[1] ^ regs[2] ^ regs[3]) >> 11) & 1
+            chips = p_next_chips(regs, counts, holds)
+            p_next = chips[0] ^ chips[1] ^ chips[2] ^ chips[3]
             half = p_frac >> 31
             p_early = p_next if half else p_cur
             p_late = p_cur if half else p_prev
@@ -178,13 +175,7 @@ class Channel:
             if p_frac > MASK32:
                 p_frac &= MASK32
                 p_prev = p_cur
-                for n in range(4):
-                    if counts[n] == P_PERIOD[n] - 1:
-                        regs[n] = P_START[n]
-                        counts[n] = 0
-                    else:
-                        regs[n] = shift(regs[n], P_TAPS[n], 12)
-                        counts[n] += 1
+                x1_cycle, x2_cycle, position = p_advance(regs, counts, x1_cycle, x2_cycle, position, holds)
                 window_count = (window_count + 1) & 0xFF
                 if window_count == window_chips:
                     wie, wqe, wip, wqp, wil, wql = (signed16(x) for x in win)
@@ -206,6 +197,7 @@ class Channel:
         w[P_X2] = (w[P_X2] & ~0xFFFFFF & MASK32) | regs[2] | (regs[3] << 12)
         w[P_COUNT1] = (w[P_COUNT1] & ~0xFFFFFF & MASK32) | counts[0] | (counts[1] << 12)
         w[P_COUNT2] = (w[P_COUNT2] & ~0xFFFFFF & MASK32) | counts[2] | (counts[3] << 12)
+        w[P_EPOCH] = epoch_word(x1_cycle, x2_cycle, position)
 
         # integration count
         advance = epochs if (config >> 16) & 1 else 1
diff --git a/model/selftest.py b/model/selftest.py
index 46492fa..ea476de 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -8,6 +8,13 @@ from .engine import Channel
 CA_FIRST_CHIPS_OCTAL = (0o1440, 0o1620, 0o1710, 0o1744, 0o1133,
                         0o1455, 0o1131, 0o1454, 0o1626, 0o1504)
 
+# first 12 P chips in octal from the start of a week, PRN 1 to 10 (IS-GPS-200, section 3.3.2.2)
+P_FIRST_CHIPS_OCTAL = (0o4444, 0o4000, 0o4222, 0o4333, 0o4377,
+                       0o4355, 0o4344, 0o4340, 0o4342, 0o4343)
+X1_EPOCH_CHIPS = 15345000
+X2_EPOCH_CHIPS = 15345037
+P_EPOCH = 19
+
 L1_MHZ = 1575.42
 L2_MHZ = 1227.6
 
@@ -37,6 +44,50 @@ def engine_prompt_chips(words, count):
     return chips
 
 
+def p_words(x1_chip, x2_chip=None, position=0):
+    """A channel at chip x1_chip of an X1 epoch and chip x2_chip of an X2 epoch, both ahead of the
+    halts, or with X2 in its final state at the given position; a P chip every four samples."""
+    words = [0] * 20
+    if x2_chip is None:
+        x2_counts, x2_cycles = (4091, 4092), 3749
+    else:
+        x2_counts, x2_cycles = (x2_chip % 4092, x2_chip % 4093), x2_chip // 4092
+    x1_counts = (x1_chip % 4092, x1_chip % 4093)
+    words[engine.P_X1] = codes.p_register_state(0, x1_counts[0]) | (codes.p_register_state(1, x1_counts[1]) << 12)
+    words[engine.P_X2] = codes.p_register_state(2, x2_counts[0]) | (codes.p_register_state(3, x2_counts[1]) << 12)
+    words[engine.P_COUNT1] = x1_counts[0] | (x1_counts[1] << 12)
+    words[engine.P_COUNT2] = x2_counts[0] | (x2_counts[1] << 12)
+    words[P_EPOCH] = (x1_chip // 4092) | (x2_cycles << 12) | (position << 24)
+    words[engine.CODE_RATE] = 1 << 30
+    return words
+
+
+def p_chips(channel, count):
+    """The next count P chips of a channel, each read as the previous chip once it has passed."""
+    chips = []
+    for _ in range(count):
+        channel.run_block([0] * 4)
+        chips.append((channel.words[engine.P_X1] >> 24) & 1)
+    return chips
+
+
+def epoch_chips(first, count):
+    """Chips of the X1 and X2 epochs at which X1 and X2 are first back at their start, stepping count
+    chips from chip first of both epochs."""
+    channel = Channel(p_words(first, first))
+    x1_start = codes.P_START[0] | (codes.P_START[1] << 12)
+    x2_start = codes.P_START[2] | (codes.P_START[3] << 12)
+    x1_epoch = x2_epoch = None
+    for chip in range(first + 1, first + count + 1):
+        p_chips(channel, 1)
+        w = channel.words
+        if x1_epoch is None and (w[engine.P_X1] & 0xFFFFFF, w[engine.P_COUNT1], w[P_EPOCH] & 0xFFF) == (x1_start, 0, 0):
+            x1_epoch = chip
+        if x2_epoch is None and (w[engine.P_X2], w[engine.P_COUNT2], w[P_EPOCH] >> 12) == (x2_start, 0, 0):
+            x2_epoch = chip
+    return x1_epoch, x2_epoch
+
+
 def run(inject):
     failures = []
 
@@ -82,8 +133,24 @@ def run(inject):
     result = channel.run_block([0])
     check("wipe-off at phase 0", (engine.signed32(result[3]), engine.signed32(result[4])), (3, 1))
 
-    # X1A start 001001001000 by stage 1..12
-    check("X1A start from stages", codes.P_START[0], 0b000100100100)
+    # X1A start: first chips 001001001000
+    check("X1A start from its first chips", codes.P_START[0], 0x248)
+
+    # P code of PRN 1 to 10 from the start of a week, X2 held in its final state at position 38 - prn
+    for prn in range(1, 11):
+        expected = [(P_FIRST_CHIPS_OCTAL[prn - 1] >> (11 - n)) & 1 for n in range(12)]
+        check(f"PRN {prn} first P chips", p_chips(Channel(p_words(0, None, 38 - prn)), 12), expected)
+
+    # X1 and X2 epochs, from 400 chips ahead of the X1 epoch with X2 not delayed
+    check("X1 and X2 epoch lengths", epoch_chips(X1_EPOCH_CHIPS - 400, 500), (X1_EPOCH_CHIPS, X2_EPOCH_CHIPS))
+
+    # no halt in an earlier cycle, with the counts where the halts fall in the last one
+    start = 1874 * 4092 + 3700
+    channel = Channel(p_words(start, start))
+    p_chips(channel, 500)
+    expected = p_words(start + 500, start + 500)
+    check("no halt before the last cycle", [channel.words[w] for w in (13, 14, 15, 16, P_EPOCH)],
+          [expected[w] for w in (13, 14, 15, 16, P_EPOCH)])
 
     # loop filter with zero shifts: d1 = QP when IP >= 0
     result = [0] * 16
