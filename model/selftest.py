import argparse
import sys

from . import codes, engine, loop, protocol
from .engine import Channel

# first ten C/A chips in octal, PRN 1 to 10 (IS-GPS-200, Table 3-Ia)
CA_FIRST_CHIPS_OCTAL = (0o1440, 0o1620, 0o1710, 0o1744, 0o1133,
                        0o1455, 0o1131, 0o1454, 0o1626, 0o1504)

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

    # X1A start 001001001000 by stage 1..12
    check("X1A start from stages", codes.P_START[0], 0b000100100100)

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
