G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)

# name, period, feedback stages, start value by stage 1..12
P_REGISTERS = (
    ("X1A", 4092, (6, 8, 11, 12), "001001001000"),
    ("X1B", 4093, (1, 2, 5, 8, 9, 10, 11, 12), "010101010100"),
    ("X2A", 4092, (1, 3, 4, 5, 7, 8, 9, 10, 11, 12), "100100100101"),
    ("X2B", 4093, (2, 3, 4, 8, 9, 12), "010101010100"),
)


def stages_to_value(stages):
    return sum(int(bit) << n for n, bit in enumerate(stages))


P_START = tuple(stages_to_value(reg[3]) for reg in P_REGISTERS)
P_PERIOD = tuple(reg[1] for reg in P_REGISTERS)
P_TAPS = tuple(reg[2] for reg in P_REGISTERS)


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


def p_register_state(index, count):
    state = P_START[index]
    for _ in range(count):
        state = shift(state, P_TAPS[index], 12)
    return state


def p_words_for_prn(prn):
    """P_X1, P_X2, P_COUNT1, P_COUNT2 for X2 delayed by prn chips at the start of an X1 epoch."""
    x1a, x1b = P_START[0], P_START[1]
    count_x2a = (P_PERIOD[2] - prn) % P_PERIOD[2]
    count_x2b = (P_PERIOD[3] - prn) % P_PERIOD[3]
    x2a = p_register_state(2, count_x2a)
    x2b = p_register_state(3, count_x2b)
    return (x1a | (x1b << 12), x2a | (x2b << 12), 0, count_x2a | (count_x2b << 12))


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
