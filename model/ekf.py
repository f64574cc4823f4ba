# FORMATS (value = integer * 2^-N)
# Every value holds the same bits as its register in the RTL. Python's >> is the
# arithmetic (floor) shift that the RTL uses.
P_FRAC = 51          # covariance terms, 40-bit signed, rad^2
E_FRAC = 40          # theta - theta_used during a pass, 40-bit signed, rad
THETA_FRAC = 31      # theta state and THETA registers, 32-bit signed, rad
NORM_FRAC = 22       # normalized u, v, 24-bit signed
J_FRAC = 20          # Jacobian row, 24-bit signed
JJ_FRAC = 17         # Jacobian outer products, 24-bit signed
S_FRAC = 60          # P J^T and S, wide
Z_FRAC = 40          # normalized residual, wide
Y_FRAC = 29          # innovation, 24-bit signed, saturating
GAIN_FRAC = 30       # gain, 40-bit signed, |K| < 256 by the 38-bit limit on P J^T / S
RECIP_FRAC = 22      # seed and reciprocal mantissas, 24-bit

UPDATE_CYCLES = 22   # first read of P to the last write-back of e (slot of 24 cycles)
SEED_BITS = 6

P_MAX = (1 << 39) - 1


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def seed_table():
    table = []
    for index in range(1 << SEED_BITS):
        middle = 1.0 + (index + 0.5) / (1 << SEED_BITS)
        table.append(int(round((1 << RECIP_FRAC) / middle)))
    return table


SEED = seed_table()


def magnitude_bits(value):
    return (value if value >= 0 else ~value).bit_length()


def _field(settings, name):
    if isinstance(settings, dict):
        return settings[name]
    return getattr(settings, name)


# RECORD PREFETCH

def normalize_record(record, rcx, rcy, focal_inv):
    lu, lv, ru, rv = record
    du = sat(((ru << 12) - rcx) >> 8, 24)
    dv = sat(((rv << 12) - rcy) >> 8, 24)
    dz = (rv - lv) << 4
    un = sat((du * focal_inv) >> 26, 24)
    vn = sat((dv * focal_inv) >> 26, 24)
    z = (dz * focal_inv) >> 8
    j0 = (1 << J_FRAC) + ((vn * vn) >> 24)
    j1 = -((un * vn) >> 24)
    j2 = -(un >> 2)
    jj = [
        (j0 * j0) >> 23,
        (j0 * j1) >> 22,
        (j0 * j2) >> 22,
        (j1 * j1) >> 23,
        (j1 * j2) >> 22,
        (j2 * j2) >> 23,
    ]
    return z, [j0, j1, j2], jj


# SCALAR UPDATE

def scalar_update(p, e, z, j, jj, r_wide):
    """One update on P = [p00, p01, p02, p11, p12, p22] and e, both changed in place."""
    s = r_wide
    for k in range(6):
        s += (p[k] * jj[k]) >> 8

    full = [[p[0], p[1], p[2]], [p[1], p[3], p[4]], [p[2], p[4], p[5]]]
    pj = []
    for i in range(3):
        acc = 0
        for k in range(3):
            acc += (full[i][k] * j[k]) >> 11
        pj.append(acc)

    je = 0
    for k in range(3):
        je += (e[k] * j[k]) >> 20
    y = sat((z - je) >> 11, 24)

    # normalize S to [1, 2)
    if s <= 0:
        s = 1
    k_shift = 57 - s.bit_length()
    s_norm = s << k_shift
    s_mant = s_norm >> 18
    x0 = SEED[(s_norm >> 50) & 0x3F]

    pj_norm = []
    for i in range(3):
        if k_shift >= 27:
            shifted = pj[i] << (k_shift - 27)
        else:
            shifted = pj[i] >> (27 - k_shift)
        pj_norm.append(sat(shifted, 38))

    mag = 0
    for i in range(3):
        mag |= pj[i] if pj[i] >= 0 else ~pj[i]
    m_shift = 53 - mag.bit_length()
    pj_mant = [(pj[i] << m_shift) >> 30 for i in range(3)]

    # reciprocal, last Newton-Raphson step folded into the gain
    a0 = (s_mant * x0) >> 38
    t0 = ((1 << 23) - 1) - a0
    x1 = (x0 * t0) >> 22
    a1 = (s_mant * x1) >> 38
    t1 = ((1 << 23) - 1) - a1
    gain = []
    for i in range(3):
        u = (pj_norm[i] * x1) >> 22
        gain.append((u * t1) >> 21)

    for i in range(3):
        e[i] = sat(e[i] + ((gain[i] * y) >> 19), 40)

    pairs = [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]
    for index, (a, b) in enumerate(pairs):
        delta = (gain[a] * pj_mant[b]) >> (9 + m_shift)
        value = p[index] - delta
        if a == b:
            p[index] = max(0, min(P_MAX, value))
        else:
            p[index] = sat(value, 40)


# HOMOGRAPHY REBUILD

def rotation_terms(theta):
    """D = S (R(theta)^T - I) S^-1 entries before the focal scaling, 2^-30."""
    tb = [t >> 8 for t in theta]
    q = {}
    for a, b in [(0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2)]:
        q[(a, b)] = (theta[a] * tb[b]) >> 24
    t = q[(0, 0)] + q[(1, 1)] + q[(2, 2)]
    t6 = (t * 1398101) >> 23
    s = (1 << 30) - t6
    c = (1 << 29) - (t6 >> 2)
    st = [(s * tb[i]) >> 23 for i in range(3)]
    cb = c >> 7
    cq = {}
    for key in q:
        cq[key] = (q[key] * cb) >> 23
    r = {}
    r[(0, 1)] = st[2] + cq[(0, 1)]
    r[(1, 0)] = -st[2] + cq[(0, 1)]
    r[(0, 2)] = -st[1] + cq[(0, 2)]
    r[(2, 0)] = st[1] + cq[(0, 2)]
    r[(1, 2)] = st[0] + cq[(1, 2)]
    r[(2, 1)] = -st[0] + cq[(1, 2)]
    r[(0, 0)] = -(cq[(1, 1)] + cq[(2, 2)])
    r[(1, 1)] = -(cq[(0, 0)] + cq[(2, 2)])
    r[(2, 2)] = -(cq[(0, 0)] + cq[(1, 1)])
    return r


def build_homography(theta, h_cal, focal, focal_inv):
    r = rotation_terms(theta)
    d = [[0] * 3 for _ in range(3)]
    for (a, b) in [(0, 0), (0, 1), (1, 0), (1, 1), (2, 2)]:
        d[a][b] = sat(r[(a, b)] >> 4, 24)
    d[0][2] = sat((focal * sat(r[(0, 2)] >> 7, 24)) >> 25, 24)
    d[1][2] = sat((focal * sat(r[(1, 2)] >> 7, 24)) >> 25, 24)
    d[2][0] = sat((focal_inv * sat(r[(2, 0)] >> 7, 24)) >> 29, 24)
    d[2][1] = sat((focal_inv * sat(r[(2, 1)] >> 7, 24)) >> 29, 24)

    h = [[signed32(h_cal[3 * a + b]) for b in range(3)] for a in range(3)]
    out = []
    for a in range(3):
        for b in range(3):
            acc = 1 << 25
            for k in range(3):
                acc += (h[k][b] << operand_shift(a, b, k)) * d[a][k]
            out.append(sat(h[a][b] + (acc >> 26), 32) & 0xFFFFFFFF)
    return out


def operand_shift(row, col, k):
    if row < 2:
        return 2 if (col == 2 and k == 2) else 0
    if k == 2:
        return 0
    return 4 if col < 2 else 2


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


# FILTER STATE

class EkfState:
    def __init__(self, settings):
        self.focal = _field(settings, "focal") & 0xFFFFFFFF
        self.focal_inv = _field(settings, "focal_inv") & 0xFFFFFFFF
        self.rcx = _field(settings, "rcx") & 0xFFFFFFFF
        self.rcy = _field(settings, "rcy") & 0xFFFFFFFF
        self.meas_noise = _field(settings, "meas_noise") & 0xFFFFFFFF
        self.proc_noise = _field(settings, "proc_noise") & 0xFFFFFFFF
        self.init_cov = _field(settings, "init_cov") & 0xFFFFFFFF
        self.commit_reset()

    def commit_reset(self):
        p0 = self.init_cov << 7
        self.theta = [0, 0, 0]
        self.p = [p0, 0, 0, p0, 0, p0]

    def run_pass(self, records, theta_used, h_cal):
        """Returns (theta, shadow_h, max_update_cycles). No records: no pass, shadow_h None."""
        records = list(records)[:256]
        if not records:
            return list(self.theta), None, 0
        used = [signed32(t) for t in theta_used]
        q = self.proc_noise << 7
        for index in (0, 3, 5):
            self.p[index] = min(P_MAX, self.p[index] + q)
        e = [sat((self.theta[i] - used[i]) << 9, 40) for i in range(3)]
        r_wide = self.meas_noise << 16
        for record in records:
            z, j, jj = normalize_record(record, self.rcx, self.rcy, self.focal_inv)
            scalar_update(self.p, e, z, j, jj, r_wide)
        self.theta = [sat(((used[i] << 9) + e[i] + 256) >> 9, 32) for i in range(3)]
        shadow = build_homography(self.theta, h_cal, self.focal, self.focal_inv)
        return list(self.theta), shadow, UPDATE_CYCLES
