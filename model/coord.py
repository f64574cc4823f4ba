import numpy as np

GUARD_BITS = 3

# REGISTER FORMATS
H_LINEAR_FRAC = 28
H_OFFSET_FRAC = 18
H_PROJECTIVE_FRAC = 40
K1_FRAC = 50
K2_FRAC = 70
CENTER_FRAC = 16

# ACCUMULATORS
XY_FRAC = 28
W_FRAC = 40
W_MIN_EXP = -4                                  # W below 2^-4 is treated as invalid
SOURCE_LIMIT = 8191


def formats(frac_bits):
    """Fractional bits of every datapath quantity for one FRAC_BITS setting."""
    xf = frac_bits + GUARD_BITS
    return {
        "xf": xf,                                # x', y'
        "qf": xf + 1,                            # X, Y after the power-of-two scaling
        "mf": xf + 12,                           # W mantissa
        "rf": xf + 11,                           # 1/W mantissa
        "df": xf + 12,                           # Newton-Raphson correction
        "r2f": xf - 11,                          # r^2
        "af": xf + 32,                           # k1 + k2 r^2
        "cf": xf + 11,                           # k1 r^2 + k2 r^4
    }


def widths(frac_bits):
    """Signed widths of the b operands of the split products."""
    xf = frac_bits + GUARD_BITS
    return {"r": xf + 13, "r2": xf + 13, "c": xf + 13}


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def seed_table():
    """1/m seed for m in [1 + i/128, 1 + (i+1)/128), 10 fractional bits."""
    return [((1 << 19) // (257 + 2 * i) + 1) >> 1 for i in range(128)]


SEED = seed_table()


def clamp(value, low, high):
    return max(low, min(high, value))


def shift_right(value, amount):
    return value >> amount if amount >= 0 else value << -amount


def low_drop(kept_lsb, b_width):
    """Bits of a left out of the low-half product, so that the shortfall stays below 1/8 of the kept LSB."""
    return kept_lsb - 3 - b_width // 2


def split_product(a, b, b_width, drop):
    """Product as the two-stage multiplier forms it: a * b_high exactly, (a >> drop) * b_low."""
    half = b_width // 2
    b_low = b & ((1 << half) - 1)
    b_high = b >> half
    return ((a * b_high) << half) + (((a >> drop) * b_low) << drop)


# SCALAR MODEL

def accumulators(cam, u, v):
    h = [signed32(x) for x in cam["h"]]
    x = h[0] * u + h[1] * v + (h[2] << (XY_FRAC - H_OFFSET_FRAC))
    y = h[3] * u + h[4] * v + (h[5] << (XY_FRAC - H_OFFSET_FRAC))
    w = h[6] * u + h[7] * v + (h[8] << (W_FRAC - H_LINEAR_FRAC))
    return x, y, w


def reciprocal(x, y, w, frac_bits):
    """Normalized 1/W, and X, Y scaled by the same power of two."""
    f = formats(frac_bits)
    valid = w > 0 and (w >> (W_FRAC + W_MIN_EXP)) != 0
    if valid:
        k = w.bit_length() - 1 - (W_FRAC + W_MIN_EXP)
    else:
        k = -W_MIN_EXP
    m = (w >> (W_FRAC + W_MIN_EXP + k - f["mf"])) if valid else (1 << f["mf"])

    xq_limit = (1 << (11 + f["qf"])) - 1
    xq_shift = XY_FRAC - f["qf"] + W_MIN_EXP + k
    xq = clamp(x >> xq_shift, -xq_limit, xq_limit)
    yq = clamp(y >> xq_shift, -xq_limit, xq_limit)

    y0 = SEED[(m >> (f["mf"] - 7)) & 127]
    m1 = m >> (f["mf"] - 20)
    p = m1 * y0
    n = ((1 << 31) - 1 - p) >> 8
    y1 = (y0 * n) >> 12
    assert 0 < y1 < (1 << 20)

    t = split_product(m, y1, 21, low_drop(20, 21))
    low = ((1 << (f["mf"] + 21)) - 1 - t) & ((1 << (f["mf"] + 20)) - 1)
    if low >> (f["mf"] + 19):
        low -= 1 << (f["mf"] + 20)
    d = low >> (f["mf"] + 20 - f["df"])
    assert abs(d) < (1 << (f["xf"] - 1))
    r = ((y1 << f["df"]) + y1 * d) >> (20 + f["df"] - f["rf"])
    # For a mantissa of all ones the truncated estimate lands one LSB below 0.5.
    assert (1 << (f["rf"] - 1)) - 1 <= r < (1 << f["rf"])
    return valid, r, xq, yq


def distortion(cam, valid, r, xq, yq, frac_bits):
    f = formats(frac_bits)
    xf = f["xf"]
    limit = (1 << (11 + xf)) - 1
    project_shift = f["qf"] + f["rf"] - xf
    w = widths(frac_bits)
    project = low_drop(project_shift, w["r"])
    xp = clamp(split_product(xq, r, w["r"], project) >> project_shift, -limit, limit)
    yp = clamp(split_product(yq, r, w["r"], project) >> project_shift, -limit, limit)

    square_shift = 2 * xf - f["r2f"]
    r2 = ((xp * xp) >> square_shift) + ((yp * yp) >> square_shift)

    k1 = signed32(cam["k1"])
    k2 = signed32(cam["k2"])
    k2_shift = K2_FRAC + f["r2f"] - f["af"]
    a_limit = 1 << (f["af"] - 18)
    a = (k1 >> (K1_FRAC - f["af"])) + (split_product(k2, r2, w["r2"], low_drop(k2_shift, w["r2"])) >> k2_shift)
    a = clamp(a, -a_limit, a_limit - 1)
    c_limit = 1 << (f["cf"] + 1)
    term_shift = f["af"] + f["r2f"] - f["cf"]
    term = split_product(a, r2, w["r2"], low_drop(term_shift, w["r2"])) >> term_shift
    c = clamp(term, -c_limit, c_limit - 1)

    out_limit = SOURCE_LIMIT << frac_bits
    result = []
    for position, center in ((xp, cam["cx"]), (yp, cam["cy"])):
        center_scaled = shift_right(center & 0xFFFFFFFF, CENTER_FRAC - xf)
        product = split_product(position, c, w["c"], low_drop(f["cf"], w["c"]))
        total = position + (product >> f["cf"]) + center_scaled
        rounded = (total + (1 << (GUARD_BITS - 1))) >> GUARD_BITS
        result.append(clamp(rounded, -out_limit, out_limit) if valid else -out_limit)
    return tuple(result)


def coord_pixel(cam, u, v, frac_bits):
    """Source position (src_x, src_y) of output pixel (u, v), integers with frac_bits fraction."""
    x, y, w = accumulators(cam, u, v)
    valid, r, xq, yq = reciprocal(x, y, w, frac_bits)
    return distortion(cam, valid, r, xq, yq, frac_bits)


# VECTOR MODEL (same arithmetic on int64 arrays)

def _split_shift(a, b, b_width, drop, shift):
    """floor(split_product(a, b, b_width, drop) / 2^shift) without 64-bit overflow."""
    half = b_width // 2
    assert shift >= half and drop < half
    b_low = b & ((1 << half) - 1)
    b_high = b >> half
    partial = a * b_high + (((a >> drop) * b_low) >> (half - drop))
    return partial >> (shift - half)


def coord_frame(cam, us, vs, frac_bits):
    """Vectorised coord_pixel over integer arrays us, vs of equal shape."""
    f = formats(frac_bits)
    xf = f["xf"]
    h = [signed32(x) for x in cam["h"]]
    u = np.asarray(us, dtype=np.int64)
    v = np.asarray(vs, dtype=np.int64)
    x = h[0] * u + h[1] * v + (h[2] << (XY_FRAC - H_OFFSET_FRAC))
    y = h[3] * u + h[4] * v + (h[5] << (XY_FRAC - H_OFFSET_FRAC))
    w = h[6] * u + h[7] * v + (h[8] << (W_FRAC - H_LINEAR_FRAC))

    base = W_FRAC + W_MIN_EXP
    valid = (w > 0) & ((w >> base) != 0)
    k = np.zeros_like(w)
    for bit in range(1, 8):
        k = np.where((w >> (base + bit)) != 0, bit, k)
    k = np.where(valid, k, -W_MIN_EXP)
    m = np.where(valid, w >> (base + k - f["mf"]), 1 << f["mf"])

    xq_limit = (1 << (11 + f["qf"])) - 1
    xq_shift = XY_FRAC - f["qf"] + W_MIN_EXP + k
    xq = np.clip(x >> xq_shift, -xq_limit, xq_limit)
    yq = np.clip(y >> xq_shift, -xq_limit, xq_limit)

    seed = np.array(SEED, dtype=np.int64)
    y0 = seed[(m >> (f["mf"] - 7)) & 127]
    m1 = m >> (f["mf"] - 20)
    p = m1 * y0
    n = ((1 << 31) - 1 - p) >> 8
    y1 = (y0 * n) >> 12
    t = split_product(m, y1, 21, low_drop(20, 21))
    low = ((1 << (f["mf"] + 21)) - 1 - t) & ((1 << (f["mf"] + 20)) - 1)
    low = np.where(low >> (f["mf"] + 19) != 0, low - (1 << (f["mf"] + 20)), low)
    d = low >> (f["mf"] + 20 - f["df"])
    r = ((y1 << f["df"]) + y1 * d) >> (20 + f["df"] - f["rf"])

    limit = (1 << (11 + xf)) - 1
    project_shift = f["qf"] + f["rf"] - xf
    wd = widths(frac_bits)
    project = low_drop(project_shift, wd["r"])
    xp = np.clip(_split_shift(xq, r, wd["r"], project, project_shift), -limit, limit)
    yp = np.clip(_split_shift(yq, r, wd["r"], project, project_shift), -limit, limit)
    square_shift = 2 * xf - f["r2f"]
    r2 = ((xp * xp) >> square_shift) + ((yp * yp) >> square_shift)

    k1 = signed32(cam["k1"])
    k2 = signed32(cam["k2"])
    k2_shift = K2_FRAC + f["r2f"] - f["af"]
    a_limit = 1 << (f["af"] - 18)
    a = (k1 >> (K1_FRAC - f["af"])) + _split_shift(np.int64(k2), r2, wd["r2"], low_drop(k2_shift, wd["r2"]), k2_shift)
    a = np.clip(a, -a_limit, a_limit - 1)
    c_limit = 1 << (f["cf"] + 1)
    term_shift = f["af"] + f["r2f"] - f["cf"]
    c = np.clip(_split_shift(a, r2, wd["r2"], low_drop(term_shift, wd["r2"]), term_shift), -c_limit, c_limit - 1)

    out_limit = SOURCE_LIMIT << frac_bits
    outputs = []
    for position, center in ((xp, cam["cx"]), (yp, cam["cy"])):
        center_scaled = shift_right(center & 0xFFFFFFFF, CENTER_FRAC - xf)
        total = position + _split_shift(position, c, wd["c"], low_drop(f["cf"], wd["c"]), f["cf"]) + center_scaled
        rounded = (total + (1 << (GUARD_BITS - 1))) >> GUARD_BITS
        outputs.append(np.where(valid, np.clip(rounded, -out_limit, out_limit), -out_limit))
    return outputs[0], outputs[1]


def coord_row(cam, v, frac_bits):
    """Source positions of the 1,024 pixels of output row v."""
    return coord_frame(cam, np.arange(1024), np.full(1024, v), frac_bits)


# FLOATING-POINT REFERENCE

def reference_frame(cam, us, vs):
    """Same homography and distortion in double precision, from the register values."""
    h = [signed32(x) for x in cam["h"]]
    scale = [2.0 ** -H_LINEAR_FRAC, 2.0 ** -H_LINEAR_FRAC, 2.0 ** -H_OFFSET_FRAC] * 2
    scale += [2.0 ** -H_PROJECTIVE_FRAC, 2.0 ** -H_PROJECTIVE_FRAC, 2.0 ** -H_LINEAR_FRAC]
    g = [value * s for value, s in zip(h, scale)]
    u = np.asarray(us, dtype=np.float64)
    v = np.asarray(vs, dtype=np.float64)
    x = g[0] * u + g[1] * v + g[2]
    y = g[3] * u + g[4] * v + g[5]
    w = g[6] * u + g[7] * v + g[8]
    xp = x / w
    yp = y / w
    r2 = xp * xp + yp * yp
    k1 = signed32(cam["k1"]) * 2.0 ** -K1_FRAC
    k2 = signed32(cam["k2"]) * 2.0 ** -K2_FRAC
    factor = 1.0 + k1 * r2 + k2 * r2 * r2
    xs = xp * factor + (cam["cx"] & 0xFFFFFFFF) * 2.0 ** -CENTER_FRAC
    ys = yp * factor + (cam["cy"] & 0xFFFFFFFF) * 2.0 ** -CENTER_FRAC
    return xs, ys, xp, yp, w, k1 * r2, k2 * r2 * r2


# SETTINGS FROM REAL VALUES

def camera_settings(h, k1, k2, cx, cy):
    """Register integers from a real homography (row-major 3x3) and real distortion values."""
    scale = [H_LINEAR_FRAC, H_LINEAR_FRAC, H_OFFSET_FRAC] * 2 + [H_PROJECTIVE_FRAC, H_PROJECTIVE_FRAC, H_LINEAR_FRAC]
    regs = [int(round(value * 2.0 ** s)) for value, s in zip(np.ravel(h), scale)]
    for value in regs:
        assert -(1 << 31) <= value < (1 << 31)
    k1_reg = int(round(k1 * 2.0 ** K1_FRAC))
    k2_reg = int(round(k2 * 2.0 ** K2_FRAC))
    assert -(1 << 31) <= k1_reg < (1 << 31) and -(1 << 31) <= k2_reg < (1 << 31)
    return {
        "h": [value & 0xFFFFFFFF for value in regs],
        "k1": k1_reg & 0xFFFFFFFF,
        "k2": k2_reg & 0xFFFFFFFF,
        "cx": int(round(cx * 2.0 ** CENTER_FRAC)) & 0xFFFFFFFF,
        "cy": int(round(cy * 2.0 ** CENTER_FRAC)) & 0xFFFFFFFF,
    }
