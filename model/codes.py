G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)

# name, period, feedback stages, first 12 output chips
P_REGISTERS = (
    ("X1A", 4092, (6, 8, 11, 12), "001001001000"),
    ("X1B", 4093, (1, 2, 5, 8, 9, 10, 11, 12), "010101010100"),
    ("X2A", 4092, (1, 3, 4, 5, 7, 8, 9, 10, 11, 12), "100100100101"),
    ("X2B", 4093, (2, 3, 4, 8, 9, 12), "010101010100"),
)


def chips_to_value(chips):
    # stage 12 (bit 11) gives the first chip
    return sum(int(bit) << (11 - n) for n, bit in enumerate(chips))


P_START = tuple(chips_to_value(reg[3]) for reg in P_REGISTERS)
P_PERIOD = tuple(reg[1] for reg in P_REGISTERS)
P_TAPS = tuple(reg[2] for reg in P_REGISTERS)

# epochs of 3,750 X1A (X2A) cycles, the X1A (X2A) count at the final chip of X1B (X2B) in the
# last one, and the chips that X2 adds in its final state
LAST_CYCLE = 3749
HALT_FROM = LAST_CYCLE * P_PERIOD[1] - 1 - LAST_CYCLE * P_PERIOD[0]
X2_ADDED = 37


def epoch_fields(word):
    """X1A cycles, X2A cycles and the position in X2's final state from P_EPOCH."""
    return word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 0x3F


def epoch_word(x1_cycle, x2_cycle, position):
    return (x1_cycle & 0xFFF) | ((x2_cycle & 0xFFF) << 12) | ((position & 0x3F) << 24)


def p_holds(counts, x1_cycle, x2_cycle, position):
    """Which of X1A, X1B, X2A, X2B keep their state at this chip, from the state before it."""
    x1_end = x1_cycle == LAST_CYCLE
    x2_end = x2_cycle == LAST_CYCLE
    x2_final = x2_end and counts[2] == P_PERIOD[2] - 1
    return (False,
            x1_end and HALT_FROM <= counts[0] < P_PERIOD[0] - 1,
            x2_final and position != X2_ADDED,
            x2_end and counts[2] >= HALT_FROM and not (x2_final and position == X2_ADDED))


def shift(value, taps, width):
    feedback = 0
    for stage in taps:
        feedback ^= (value >> (stage - 1)) & 1
    return ((value << 1) | feedback) & ((1 << width) - 1)


def g2_state_for_delay(delay):
    # the state that makes stage 10 give G2(t - delay) from t = 0
    state = 0x3FF
    for _ in range((1023 - delay) % 1023):
        state = shift(state, G2_TAPS, 10)
    return state


def p_advance(regs, counts, x1_cycle, x2_cycle, position, holds):
    """Advance the registers and counts by one chip in place; return the new P_EPOCH fields."""
    if x2_cycle == LAST_CYCLE and counts[2] == P_PERIOD[2] - 1:
        position = 0 if position == X2_ADDED else (position + 1) & 0x3F
    if counts[2] == P_PERIOD[2] - 1 and not holds[2]:
        x2_cycle = 0 if x2_cycle == LAST_CYCLE else (x2_cycle + 1) & 0xFFF
    if counts[0] == P_PERIOD[0] - 1:
        x1_cycle = 0 if x1_cycle == LAST_CYCLE else (x1_cycle + 1) & 0xFFF
    for n in range(4):
        if holds[n]:
            continue
        if counts[n] == P_PERIOD[n] - 1:
            regs[n] = P_START[n]
            counts[n] = 0
        else:
            regs[n] = shift(regs[n], P_TAPS[n], 12)
            counts[n] += 1
    return x1_cycle, x2_cycle, position


def p_next_chips(regs, counts, holds):
    """Output of each register after the next chip."""
    chips = []
    for n in range(4):
        if holds[n]:
            chips.append((regs[n] >> 11) & 1)
        elif counts[n] == P_PERIOD[n] - 1:
            chips.append((P_START[n] >> 11) & 1)
        else:
            chips.append((regs[n] >> 10) & 1)
    return chips


def p_register_state(index, count):
    state = P_START[index]
    for _ in range(count):
        state = shift(state, P_TAPS[index], 12)
    return state


# G2 delay in chips and the two G2 phase selector stages, PRN 1 to 32
CA_G2_DELAY = (
    5, 6, 7, 8, 17, 18, 139, 140, 141, 251, 252, 254, 255, 256, 257, 258,
    469, 470, 471, 472, 473, 474, 509, 512, 513, 514, 515, 516, 859, 860, 861, 862,
)
CA_PHASE_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9), (3, 10), (2, 3),
    (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10), (1, 4), (2, 5), (3, 6), (4, 7),
    (5, 8), (6, 9), (1, 3), (4, 6), (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7),
    (3, 8), (4, 9),
)


def ca_state_for_prn(prn, chip=0):
    """CA_STATE and CA_COUNT that start PRN prn at C/A chip index chip."""
    g1 = 0x3FF
    g2 = g2_state_for_delay(CA_G2_DELAY[prn - 1])
    previous = 0
    for _ in range(chip):
        previous = ((g1 >> 9) ^ (g2 >> 9)) & 1
        g1 = shift(g1, G1_TAPS, 10)
        g2 = shift(g2, G2_TAPS, 10)
    if chip == 0:
        # the chip before chip 0 is the last of the previous period
        g1_last, g2_last = g1, g2
        for _ in range(1022):
            g1_last = shift(g1_last, G1_TAPS, 10)
            g2_last = shift(g2_last, G2_TAPS, 10)
        previous = ((g1_last >> 9) ^ (g2_last >> 9)) & 1
    return g1 | (g2 << 10) | (previous << 24), chip


def ca_chips(prn, count):
    """Reference C/A generator with the G2 phase selector, as 0/1 chips."""
    g1 = [1] * 10
    g2 = [1] * 10
    first, second = CA_PHASE_TAPS[prn - 1]
    chips = []
    for _ in range(count):
        chips.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])
        g1 = [g1[2] ^ g1[9]] + g1[:9]
        g2 = [g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]] + g2[:9]
    return chips
