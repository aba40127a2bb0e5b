import argparse
import sys

from . import codes, engine, loop, protocol
from .engine import Channel

# first ten C/A chips in octal, PRN 1 to 10 (IS-GPS-200, Table 3-Ia)
CA_FIRST_CHIPS_OCTAL = (0o1440, 0o1620, 0o1710, 0o1744, 0o1133,
                        0o1455, 0o1131, 0o1454, 0o1626, 0o1504)

# first 12 P chips in octal from the start of a week, PRN 1 to 10 (IS-GPS-200, section 3.3.2.2)
P_FIRST_CHIPS_OCTAL = (0o4444, 0o4000, 0o4222, 0o4333, 0o4377,
                       0o4355, 0o4344, 0o4340, 0o4342, 0o4343)
X1_EPOCH_CHIPS = 15345000
X2_EPOCH_CHIPS = 15345037
P_EPOCH = 19

L1_MHZ = 1575.42
L2_MHZ = 1227.6


def octal_chips(value):
    return [(value >> (9 - n)) & 1 for n in range(10)]


def ca_channel_words(prn, delays):
    words = [0] * 19
    g1 = 0x3FF
    g2 = codes.g2_state_for_delay(delays[prn - 1])
    words[engine.CA_STATE] = g1 | (g2 << 10)
    words[engine.CODE_RATE] = 1 << 31
    return words


def engine_prompt_chips(words, count):
    """Read the prompt C/A chips back from the engine: 20 samples per chip, all samples +1 +j."""
    channel = Channel(words)
    chips = []
    for _ in range(count):
        result = channel.run_block([0] * 20)
        prompt = engine.signed32(result[3])
        assert abs(prompt) == 60, prompt
        chips.append(0 if prompt > 0 else 1)
    return chips


def p_words(x1_chip, x2_chip=None, position=0):
    """A channel at chip x1_chip of an X1 epoch and chip x2_chip of an X2 epoch, both ahead of the
    halts, or with X2 in its final state at the given position; a P chip every four samples."""
    words = [0] * 20
    if x2_chip is None:
        x2_counts, x2_cycles = (4091, 4092), 3749
    else:
        x2_counts, x2_cycles = (x2_chip % 4092, x2_chip % 4093), x2_chip // 4092
    x1_counts = (x1_chip % 4092, x1_chip % 4093)
    words[engine.P_X1] = codes.p_register_state(0, x1_counts[0]) | (codes.p_register_state(1, x1_counts[1]) << 12)
    words[engine.P_X2] = codes.p_register_state(2, x2_counts[0]) | (codes.p_register_state(3, x2_counts[1]) << 12)
    words[engine.P_COUNT1] = x1_counts[0] | (x1_counts[1] << 12)
    words[engine.P_COUNT2] = x2_counts[0] | (x2_counts[1] << 12)
    words[P_EPOCH] = (x1_chip // 4092) | (x2_cycles << 12) | (position << 24)
    words[engine.CODE_RATE] = 1 << 30
    return words


def p_chips(channel, count):
    """The next count P chips of a channel, each read as the previous chip once it has passed."""
    chips = []
    for _ in range(count):
        channel.run_block([0] * 4)
        chips.append((channel.words[engine.P_X1] >> 24) & 1)
    return chips


def epoch_chips(first, count):
    """Chips of the X1 and X2 epochs at which X1 and X2 are first back at their start, stepping count
    chips from chip first of both epochs."""
    channel = Channel(p_words(first, first))
    x1_start = codes.P_START[0] | (codes.P_START[1] << 12)
    x2_start = codes.P_START[2] | (codes.P_START[3] << 12)
    x1_epoch = x2_epoch = None
    for chip in range(first + 1, first + count + 1):
        p_chips(channel, 1)
        w = channel.words
        if x1_epoch is None and (w[engine.P_X1] & 0xFFFFFF, w[engine.P_COUNT1], w[P_EPOCH] & 0xFFF) == (x1_start, 0, 0):
            x1_epoch = chip
        if x2_epoch is None and (w[engine.P_X2], w[engine.P_COUNT2], w[P_EPOCH] >> 12) == (x2_start, 0, 0):
            x2_epoch = chip
    return x1_epoch, x2_epoch


def run(inject):
    failures = []

    def check(name, got, expected):
        if got != expected:
            if isinstance(got, list) and len(got) > 16:
                first = next(n for n, (a, b) in enumerate(zip(got, expected)) if a != b)
                got, expected = f"{got[first]} at {first}", expected[first]
            failures.append(f"{name}: got {got}, expected {expected}")

    delays = list(codes.CA_G2_DELAY)
    aiding = engine.L2_AIDING
    if inject == "prn1-delay":
        delays[0] = 6
    if inject == "l2-aiding":
        aiding = 51066

    # C/A chips from the phase selector and from the delayed G2 state the host writes
    for prn in range(1, 11):
        expected = octal_chips(CA_FIRST_CHIPS_OCTAL[prn - 1])
        check(f"PRN {prn} phase selector", codes.ca_chips(prn, 10), expected)
        check(f"PRN {prn} engine prompt", engine_prompt_chips(ca_channel_words(prn, delays), 10), expected)

    for prn in range(1, 33):
        g1, g2 = 0x3FF, codes.g2_state_for_delay(delays[prn - 1])
        chips = []
        for _ in range(1023):
            chips.append(((g1 >> 9) ^ (g2 >> 9)) & 1)
            g1 = codes.shift(g1, codes.G1_TAPS, 10)
            g2 = codes.shift(g2, codes.G2_TAPS, 10)
        check(f"PRN {prn} delay against selector", chips, codes.ca_chips(prn, 1023))
        check(f"PRN {prn} ones per period", sum(chips), 512)

    # L2 aiding is 60/77 of the L1 Doppler
    check("L2/L1 ratio", round(65536 * L2_MHZ / L1_MHZ), aiding)
    words = [0] * 19
    words[engine.L1_RATE] = 77 << 16
    check("L2 step from L1 Doppler", engine.l2_rate(words), (77 * aiding) & engine.MASK32)

    # carrier wipe-off removes exp(+j phase): sample +1 +j at phase 0 gives i = 3, q = 1
    channel = Channel([0] * 19)
    channel.words[engine.CODE_RATE] = 0
    result = channel.run_block([0])
    check("wipe-off at phase 0", (engine.signed32(result[3]), engine.signed32(result[4])), (3, 1))

    # X1A start: first chips 001001001000
    check("X1A start from its first chips", codes.P_START[0], 0x248)

    # P code of PRN 1 to 10 from the start of a week, X2 held in its final state at position 38 - prn
    for prn in range(1, 11):
        expected = [(P_FIRST_CHIPS_OCTAL[prn - 1] >> (11 - n)) & 1 for n in range(12)]
        check(f"PRN {prn} first P chips", p_chips(Channel(p_words(0, None, 38 - prn)), 12), expected)

    # X1 and X2 epochs, from 400 chips ahead of the X1 epoch with X2 not delayed
    check("X1 and X2 epoch lengths", epoch_chips(X1_EPOCH_CHIPS - 400, 500), (X1_EPOCH_CHIPS, X2_EPOCH_CHIPS))

    # no halt in an earlier cycle, with the counts where the halts fall in the last one
    start = 1874 * 4092 + 3700
    channel = Channel(p_words(start, start))
    p_chips(channel, 500)
    expected = p_words(start + 500, start + 500)
    check("no halt before the last cycle", [channel.words[w] for w in (13, 14, 15, 16, P_EPOCH)],
          [expected[w] for w in (13, 14, 15, 16, P_EPOCH)])

    # loop filter with zero shifts: d1 = QP when IP >= 0
    result = [0] * 16
    result[3], result[4] = 5, -7 & engine.MASK32
    result[12] = 1000
    writes = loop.loop_writes(result, 0)
    check("loop L1_INTEG", writes[0], (engine.L1_INTEG, (-7) & engine.MASK32))
    check("loop L1_RATE", writes[1], (engine.L1_RATE, 1000 - 14))
    result[1] = engine.MASK32 & -(1 << 31)
    writes = loop.loop_writes(result, protocol.gains_word(0, 0, 0, 0, 0))
    check("loop code with -2^31", writes[2], (engine.CODE_RATE, (1 << 31)))

    # command and record encodings
    check("REG_READ header", protocol.reg_read(protocol.ID), [0x20000000])
    check("register record", protocol.register_record(0, protocol.ID_VALUE), [0x4842540120000000])
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", choices=("prn1-delay", "l2-aiding"),
                        help="run with a deliberately wrong input, which must fail")
    args = parser.parse_args()
    failures = run(args.inject)
    for line in failures:
        print("FAIL", line)
    print("selftest", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
