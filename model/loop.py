from .engine import (CODE_RATE, L1_BASE, L1_INTEG, L1_RATE, L2_RESID, MASK32,
                     P_RESID, signed32)


def decode_gains(register):
    return {name: (register >> (5 * n)) & 0x1F
            for n, name in enumerate(("kp1", "ki1", "kc", "k2", "k3"))}


def magnitude(value):
    return signed32(-value) if value < 0 else value


def loop_writes(result, gains_register):
    """The five channel words that the loop filter writes for one result, in order."""
    gains = decode_gains(gains_register)
    ie, qe, ip, qp, il, ql = (signed32(x) for x in result[1:7])
    re, im, ep, lp = (signed32(x) for x in result[7:11])
    integ, base, code_rate, l2_resid, p_resid = result[11:16]

    d1 = qp if ip >= 0 else signed32(-qp)
    new_integ = (integ + (d1 >> gains["ki1"])) & MASK32
    new_rate = (base + new_integ + (d1 >> gains["kp1"])) & MASK32
    dc = signed32(signed32(magnitude(ie) + magnitude(qe)) - signed32(magnitude(il) + magnitude(ql)))
    new_code = (code_rate + (dc >> gains["kc"])) & MASK32
    d2 = im if re >= 0 else signed32(-im)
    new_l2 = (l2_resid + (d2 >> gains["k2"])) & MASK32
    dl = signed32(ep - lp)
    new_p = (p_resid + (dl >> gains["k3"])) & MASK32
    return [(L1_INTEG, new_integ), (L1_RATE, new_rate), (CODE_RATE, new_code),
            (L2_RESID, new_l2), (P_RESID, new_p)]
