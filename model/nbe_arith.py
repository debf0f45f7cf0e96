"""Bit-exact pair arithmetic of the Naktong-NBE tile."""

# TRUNCATED MULTIPLIER
# Partial-product bits in columns below drop - GUARD are never formed. A
# constant equal to their expected value, plus half an output LSB, is added
# before the shift (constant correction, as in "FIR Filter Optimization and
# Degrading Precision Arithmetic: A Review", section II-B). The guard columns
# keep the bias of the correction under 0.1 LSB for operands far below full
# scale, and make a zero operand give exactly zero.
GUARD = 6


def tmul_cut(drop):
    return max(drop - GUARD, 0)


def tmul_correction(width_a, width_b, drop):
    if drop == 0:
        return 0
    total = 0
    for column in range(tmul_cut(drop)):
        count = 0
        for i in range(width_a):
            j = column - i
            if 0 <= j < width_b:
                count += 1
        total += count << column
    return (total >> 2) + (1 << (drop - 1))


def tmul(a, width_a, b, width_b, drop):
    assert 0 <= a < (1 << width_a), (a, width_a)
    assert 0 <= b < (1 << width_b), (b, width_b)
    kept = 0
    for j in range(width_b):
        if (b >> j) & 1:
            row = a << j
            kept += row & ~((1 << tmul_cut(drop)) - 1)
    return (kept + tmul_correction(width_a, width_b, drop)) >> drop


def sat(value, width):
    limit = (1 << width) - 1
    return limit if value > limit else value


def clamp0(value):
    return value if value > 0 else 0


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# FORMATS (integer width, fraction bits)
W_POS = 20          # position, 2^-14 nm, two's complement
W_MAG = 15          # |delta| of a pair that can be in range
W_R2 = 24           # r^2, 2^-22 nm^2
W_SEED = 16         # Q0.16
W_M = 18            # normalized r^2 for the Newton step, Q2.16
W_U = 17            # 1/sqrt(m), Q1.16
W_INV_R = 20        # 1/r, Q4.16 nm^-1
W_P2 = 24           # 1/r^2, Q8.16
W_P3 = 28           # 1/r^3, Q12.16
W_RMIN = 15         # Rmin, Q1.14 nm
W_EPS = 20          # eps, Q4.16 kJ/mol
W_EPS12 = 24        # 12 eps, Q8.16
W_T = 19            # Rmin/r, Q1.18
W_S = 20            # (Rmin/r)^2, Q2.18
W_H = 21            # (Rmin/r)^3, Q3.18
W_Q = 24            # (Rmin/r)^6, Q6.18
W_A12 = 26          # q (q - qoff), Q12.14
W_A6 = 20           # h (h - hoff), Q6.14
W_K = 20            # k12 and k6/k12, Q4.16
W_B = 24            # (k6/k12) h (h - hoff), Q10.14
W_BR = 26           # bracket magnitude, Q12.14
W_EP2 = 28          # 12 eps k12 / r^2, Q16.12
W_CHARGE = 19       # |charge|, Q1.18 e
W_QQ = 20           # |qi qj|, Q2.18
W_KC = 20           # Coulomb constant, Q8.12
W_KQ = 22           # kc |qi qj|, Q10.12
W_SH = 17           # 1 - r^2/roff^2, Q1.16
W_C1 = 22           # kc |qi qj| (1 - r^2/roff^2), Q10.12
W_FOR = 30          # |F/r|, 2^-10 kJ/mol/nm^2
W_FORCE = 32        # force component, 2^-10 kJ/mol/nm, wrapping


def seed_table():
    """64 seeds of 1/sqrt(m), m in [1, 4), 32 per octave, taken at the centre."""
    table = []
    for index in range(64):
        if index < 32:
            centre = 1.0 + (index + 0.5) / 32.0
        else:
            centre = 2.0 + (index - 32 + 0.5) / 16.0
        table.append(int(round(65536.0 / centre ** 0.5)))
    return table


SEEDS = seed_table()


def rsqrt(r2):
    """1/r in Q4.16 from r^2 in 2^-22 nm^2 (24 bits)."""
    r2 &= (1 << W_R2) - 1
    leading_zeros = W_R2 - r2.bit_length()
    exponent = min(leading_zeros // 2, 11)
    m = (r2 << (2 * exponent)) & ((1 << W_R2) - 1)
    if (m >> 23) & 1:
        index = 32 + field(m, 18, 5)
    else:
        index = field(m, 17, 5)
    y0 = SEEDS[index]
    m18 = m >> 6
    a = tmul(y0, W_SEED, y0, W_SEED, 16)
    b = tmul(m18, W_M, a, 16, 16)
    c = (3 << 16) - b
    assert 0 <= c < (1 << W_M)
    u = tmul(y0, W_SEED, c, W_M, 17)
    return sat(u << exponent, W_INV_R)


def exclusion_class(stream_index, stat_index, mask):
    """0 normal, 1 1-4 pair, 2 or 3 excluded."""
    offset = stat_index - stream_index
    if -32 <= offset <= -1:
        return field(mask, 2 * (offset + 32), 2)
    if 1 <= offset <= 32:
        return field(mask, 2 * (offset + 31), 2)
    return 0


def pair_force(stream, stat, cfg, member):
    """Force on the streamed atom from one stationary atom: (fx, fy, fz), 32-bit wrapping.

    stream and stat are dicts of record fields (see nbe_records), cfg of configuration fields.
    """
    # DELTAS
    deltas = []
    far = False
    for axis, box_name in (("x", "box_x"), ("y", "box_y"), ("z", "box_z")):
        box = cfg[box_name]
        half = box >> 1
        delta = signed(stream[axis], W_POS) - signed(stat[axis], W_POS)
        if delta > half:
            delta -= box
        elif delta < -half:
            delta += box
        if abs(delta) >= (1 << W_MAG):
            far = True
        deltas.append(delta)
    magnitudes = [abs(d) & ((1 << W_MAG) - 1) for d in deltas]
    zero = all(d == 0 for d in deltas)

    # R2, CUTOFF, SWITCH REGION
    r2 = sum(tmul(m, W_MAG, m, W_MAG, 6) for m in magnitudes)
    in_cut = (not far) and r2 < cfg["rc2"]
    switched = r2 > cfg["ron2"]
    r2 &= (1 << W_R2) - 1

    # RECIPROCAL POWERS
    inv_r = rsqrt(r2)
    p2 = tmul(inv_r, W_INV_R, inv_r, W_INV_R, 16)
    p3 = tmul(p2, W_P2, inv_r, W_INV_R, 16)

    # PAIR CLASS
    pair_class = exclusion_class(stream["index"], stat["index"], stream["mask"])
    excluded = pair_class >= 2
    one_four = pair_class == 1
    lj_stream = stream["lj14"] if one_four else stream["lj"]
    lj_stat = stat["lj14"] if one_four else stat["lj"]
    rmin = field(lj_stream, 0, 14) + field(lj_stat, 0, 14)
    eps = tmul(field(lj_stream, 14, 14), 14, field(lj_stat, 14, 14), 14, 8)
    if not one_four:
        for entry in range(8):
            nbfix = field(stream["nbfix"], 30 * entry, 30)
            if (nbfix & 1) and field(nbfix, 1, 6) == stat["type"]:
                rmin = field(nbfix, 7, 11) << 4
                eps = field(nbfix, 18, 12) << 5
                break
    eps12 = (eps << 3) + (eps << 2)
    ratio = sat(tmul(rmin, W_RMIN, cfg["inv_roff"], 18, 12), W_T)
    ratio2 = tmul(ratio, W_T, ratio, W_T, 18)
    hoff = tmul(ratio2, W_S, ratio, W_T, 18)
    qoff = tmul(hoff, W_H, hoff, W_H, 18)
    k12 = cfg["k12"] if switched else 1 << 16
    kr = cfg["kr"] if switched else 1 << 16
    if not switched:
        hoff = 0
        qoff = 0

    # LENNARD-JONES WITH FORCE SWITCHING
    t = sat(tmul(rmin, W_RMIN, inv_r, W_INV_R, 12), W_T)
    s = tmul(t, W_T, t, W_T, 18)
    h = tmul(s, W_S, t, W_T, 18)
    q = tmul(h, W_H, h, W_H, 18)
    dq = clamp0(q - qoff)
    dh = clamp0(h - hoff)
    a12 = tmul(q, W_Q, dq, W_Q, 22)
    a6 = tmul(h, W_H, dh, W_H, 22)
    b6 = tmul(kr, W_K, a6, W_A6, 16)
    bracket = a12 - b6
    bracket_mag = sat(abs(bracket), W_BR)
    ep = tmul(eps12, W_EPS12, p2, W_P2, 20)
    ep2 = sat(tmul(ep, 28, k12, W_K, 16), W_EP2)
    lj_mag = sat(tmul(ep2, W_EP2, bracket_mag, W_BR, 16), W_FOR)
    lj = -lj_mag if bracket < 0 else lj_mag

    # COULOMB WITH FORCE SHIFTING
    charge_stream = signed(stream["charge"], 20)
    charge_stat = signed(stat["charge"], 20)
    qq = tmul(abs(charge_stream) & 0x7FFFF, W_CHARGE, abs(charge_stat) & 0x7FFFF, W_CHARGE, 18)
    kc = cfg["kc14"] if one_four else cfg["kc"]
    kq = tmul(kc, W_KC, qq, W_QQ, 18)
    r2_scaled = tmul(r2, W_R2, cfg["inv_roff2"], 18, 22)
    shift = clamp0((1 << 16) - r2_scaled)
    c1 = sat(tmul(kq, W_KQ, shift, W_SH, 16), W_C1)
    coulomb_mag = sat(tmul(c1, W_C1, p3, W_P3, 18), W_FOR)
    repel = (charge_stream < 0) == (charge_stat < 0)
    coulomb = coulomb_mag if repel else -coulomb_mag

    # F/R AND COMPONENTS
    total = lj + coulomb
    for_mag = sat(abs(total), W_FOR)
    live = (stat["valid"] and in_cut and not zero and not excluded
            and not (member and stream["index"] <= stat["index"]))
    forces = []
    for delta, magnitude in zip(deltas, magnitudes):
        component = tmul(for_mag, W_FOR, magnitude, W_MAG, 14)
        if (total < 0) != (delta < 0):
            component = -component
        forces.append(component & 0xFFFFFFFF if live else 0)
    return tuple(forces)
