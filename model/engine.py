from .codes import G1_TAPS, G2_TAPS, epoch_fields, epoch_word, p_advance, p_holds, p_next_chips, shift

MASK32 = 0xFFFFFFFF
MASK16 = 0xFFFF
COS = (2, 1, -1, -2, -2, -1, 1, 2)
SIN = (1, 2, 2, 1, -1, -2, -2, -1)
LEVEL = (1, 3, -1, -3)
L2_AIDING = 51067

# channel word indices
L1_PHASE, L1_RATE, L1_BASE, L1_INTEG = 0, 1, 2, 3
L2_PHASE, L2_BASE, L2_RESID = 4, 5, 6
CODE_FRAC, CODE_RATE, CA_STATE, CA_COUNT = 7, 8, 9, 10
P_FRAC, P_RESID, P_X1, P_X2, P_COUNT1, P_COUNT2 = 11, 12, 13, 14, 15, 16
INT_CONFIG, INT_STATE, P_EPOCH = 17, 18, 19

ENGINE_WORDS = (L1_PHASE, L2_PHASE, CODE_FRAC, CA_STATE, CA_COUNT, P_FRAC,
                P_X1, P_X2, P_COUNT1, P_COUNT2, INT_STATE, P_EPOCH)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def signed16(value):
    value &= MASK16
    return value - (1 << 16) if value & 0x8000 else value


def decode_sample(byte):
    return (LEVEL[byte & 3], LEVEL[(byte >> 2) & 3],
            LEVEL[(byte >> 4) & 3], LEVEL[(byte >> 6) & 3])


def encode_level(level):
    return {1: 0, 3: 1, -1: 2, -3: 3}[level]


def l2_rate(words):
    doppler = signed32(words[L1_RATE] - words[L1_BASE])
    aided = (doppler * L2_AIDING) >> 16
    return (words[L2_BASE] + aided + words[L2_RESID]) & MASK32


def integration_length(words):
    length = words[INT_CONFIG] & MASK16
    return length if length else 1


def window_length(words):
    length = (words[INT_CONFIG] >> 24) & 0xFF
    return length if length >= 2 else 2


def replica(chip):
    return 1 - 2 * chip


class Channel:
    """One channel of the engine: its 32 words and its running sums."""

    def __init__(self, words):
        self.words = [w & MASK32 for w in words] + [0] * (32 - len(words))
        self.clear_sums()
        self.window = [0] * 6

    def clear_sums(self):
        self.l1 = [0] * 6
        self.power = [0] * 4

    def copy(self):
        other = Channel(self.words)
        other.l1 = list(self.l1)
        other.power = list(self.power)
        other.window = list(self.window)
        return other

    def result_words(self):
        w = self.words
        return ([0] + [s & MASK32 for s in self.l1] + [p & MASK32 for p in self.power]
                + [w[L1_INTEG], w[L1_BASE], w[CODE_RATE], w[L2_RESID], w[P_RESID]])

    def run_block(self, samples):
        """Process one block; return the 16 result words if the integration closed, else None."""
        w = self.words
        rate1 = w[L1_RATE]
        rate2 = l2_rate(w)
        code_rate = w[CODE_RATE]
        p_step = (w[CODE_RATE] + w[P_RESID]) & MASK32
        config = w[INT_CONFIG]
        window_chips = window_length(w)

        phase1, phase2 = w[L1_PHASE], w[L2_PHASE]
        code_frac, p_frac = w[CODE_FRAC], w[P_FRAC]
        ca_state = w[CA_STATE]
        g1 = ca_state & 0x3FF
        g2 = (ca_state >> 10) & 0x3FF
        ca_sub = (ca_state >> 20) & 0xF
        ca_prev = (ca_state >> 24) & 1
        ca_index = w[CA_COUNT] & 0x3FF
        regs = [w[P_X1] & 0xFFF, (w[P_X1] >> 12) & 0xFFF, w[P_X2] & 0xFFF, (w[P_X2] >> 12) & 0xFFF]
        counts = [w[P_COUNT1] & 0xFFF, (w[P_COUNT1] >> 12) & 0xFFF,
                  w[P_COUNT2] & 0xFFF, (w[P_COUNT2] >> 12) & 0xFFF]
        p_prev = (w[P_X1] >> 24) & 1
        x1_cycle, x2_cycle, position = epoch_fields(w[P_EPOCH])
        int_count = w[INT_STATE] & MASK16
        window_count = (w[INT_STATE] >> 16) & 0xFF
        l1 = self.l1
        power = self.power
        win = self.window
        epochs = 0

        for byte in samples:
            i1, q1, i2, q2 = decode_sample(byte)

            # carrier wipe-off
            p = phase1 >> 29
            c, s = COS[p], SIN[p]
            li, lq = i1 * c + q1 * s, q1 * c - i1 * s
            p = phase2 >> 29
            c, s = COS[p], SIN[p]
            mi, mq = i2 * c + q2 * s, q2 * c - i2 * s

            # C/A taps
            cur = ((g1 >> 9) ^ (g2 >> 9)) & 1
            nxt = ((g1 >> 8) ^ (g2 >> 8)) & 1
            early = nxt if ca_sub >= 5 else cur
            late = cur if ca_sub >= 5 else ca_prev
            re, rp, rl = replica(early), replica(cur), replica(late)
            l1[0] += li * re
            l1[1] += lq * re
            l1[2] += li * rp
            l1[3] += lq * rp
            l1[4] += li * rl
            l1[5] += lq * rl

            # P taps
            holds = p_holds(counts, x1_cycle, x2_cycle, position)
            p_cur = ((regs[0] ^ regs[1] ^ regs[2] ^ regs[3]) >> 11) & 1
            chips = p_next_chips(regs, counts, holds)
            p_next = chips[0] ^ chips[1] ^ chips[2] ^ chips[3]
            half = p_frac >> 31
            p_early = p_next if half else p_cur
            p_late = p_cur if half else p_prev
            re, rp, rl = replica(p_early), replica(p_cur), replica(p_late)
            win[0] = (win[0] + mi * re) & MASK16
            win[1] = (win[1] + mq * re) & MASK16
            win[2] = (win[2] + mi * rp) & MASK16
            win[3] = (win[3] + mq * rp) & MASK16
            win[4] = (win[4] + mi * rl) & MASK16
            win[5] = (win[5] + mq * rl) & MASK16

            # NCOs
            phase1 = (phase1 + rate1) & MASK32
            phase2 = (phase2 + rate2) & MASK32

            # L1 code
            code_frac += code_rate
            if code_frac > MASK32:
                code_frac &= MASK32
                ca_sub += 1
                if ca_sub == 10:
                    ca_sub = 0
                    ca_prev = cur
                    g1 = shift(g1, G1_TAPS, 10)
                    g2 = shift(g2, G2_TAPS, 10)
                    ca_index += 1
                    if ca_index == 1023:
                        ca_index = 0
                        epochs += 1

            # L2 code and window
            p_frac += p_step
            if p_frac > MASK32:
                p_frac &= MASK32
                p_prev = p_cur
                x1_cycle, x2_cycle, position = p_advance(regs, counts, x1_cycle, x2_cycle, position, holds)
                window_count = (window_count + 1) & 0xFF
                if window_count == window_chips:
                    wie, wqe, wip, wqp, wil, wql = (signed16(x) for x in win)
                    power[0] += wip * wip - wqp * wqp
                    power[1] += 2 * wip * wqp
                    power[2] += wie * wie + wqe * wqe
                    power[3] += wil * wil + wql * wql
                    win[:] = [0] * 6
                    window_count = 0

        self.l1 = [signed32(x) for x in l1]
        self.power = [signed32(x) for x in power]

        w[L1_PHASE], w[L2_PHASE] = phase1, phase2
        w[CODE_FRAC], w[P_FRAC] = code_frac, p_frac
        w[CA_STATE] = (ca_state & ~0x1FFFFFF & MASK32) | g1 | (g2 << 10) | (ca_sub << 20) | (ca_prev << 24)
        w[CA_COUNT] = (w[CA_COUNT] & ~0x3FF & MASK32) | ca_index
        w[P_X1] = (w[P_X1] & ~0x1FFFFFF & MASK32) | regs[0] | (regs[1] << 12) | (p_prev << 24)
        w[P_X2] = (w[P_X2] & ~0xFFFFFF & MASK32) | regs[2] | (regs[3] << 12)
        w[P_COUNT1] = (w[P_COUNT1] & ~0xFFFFFF & MASK32) | counts[0] | (counts[1] << 12)
        w[P_COUNT2] = (w[P_COUNT2] & ~0xFFFFFF & MASK32) | counts[2] | (counts[3] << 12)
        w[P_EPOCH] = epoch_word(x1_cycle, x2_cycle, position)

        # integration count
        advance = epochs if (config >> 16) & 1 else 1
        int_count = (int_count + advance) & MASK16
        closed = advance != 0 and int_count == integration_length(w)
        result = None
        if closed:
            int_count = 0
            result = self.result_words()
            self.clear_sums()
        w[INT_STATE] = (w[INT_STATE] & 0xFF000000) | (window_count << 16) | int_count
        return result
