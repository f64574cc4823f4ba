import math

# ADDRESSES
ID = 0x000
CTRL = 0x004
STATUS = 0x008
IRQ_ENABLE = 0x00C
LINE_PERIOD = 0x010
FRAME_SIZE = 0x014
HL0 = 0x020
KL1 = 0x044
KL2 = 0x048
CXL = 0x04C
CYL = 0x050
HR0 = 0x060
KR1 = 0x084
KR2 = 0x088
CXR = 0x08C
CYR = 0x090
FOCAL = 0x0A0
FOCAL_INV = 0x0A4
RCX = 0x0A8
RCY = 0x0AC
MEAS_NOISE = 0x0B0
PROC_NOISE = 0x0B4
INIT_COV = 0x0B8
OOW_L = 0x100
OOW_R = 0x104
RECORD_DROPS = 0x108
EKF_ABORTS = 0x10C
EKF_MAX_CYCLES = 0x110
THETA0 = 0x114
THETA1 = 0x118
THETA2 = 0x11C
FRAME_COUNT = 0x120
RECORD_COUNT = 0x124

ID_VALUE = 0x52454354

CAMERA_BASE = {"left": HL0, "right": HR0}
CAMERA_WORDS = ("h00", "h01", "h02", "h10", "h11", "h12", "h20", "h21", "h22", "k1", "k2", "cx", "cy")

# CTRL AND STATUS BITS
CTRL_COMMIT = 1 << 0
CTRL_CLEAR_STATS = 1 << 1

STATUS_BITS = {
    "COMMIT_PENDING": 0,
    "SETTINGS_VALID": 1,
    "SETTINGS_LOST": 2,
    "DEADLINE_MISS": 3,
    "EKF_ABORT": 4,
    "RECORD_DROP": 5,
    "LINE_ERR_L": 6,
    "LINE_ERR_R": 7,
    "FRAME_ERR_L": 8,
    "FRAME_ERR_R": 9,
    "EKF_DONE": 10,
}
STATUS_W1C_MASK = 0x7FC

# FORMATS: (fraction bits, signed)
FORMATS = {
    "h00": (28, True), "h01": (28, True), "h10": (28, True), "h11": (28, True), "h22": (28, True),
    "h02": (18, True), "h12": (18, True),
    "h20": (40, True), "h21": (40, True),
    "k1": (50, True),
    "k2": (70, True),
    "cx": (16, False), "cy": (16, False),
    "focal": (16, False),
    "focal_inv": (40, False),
    "rcx": (16, False), "rcy": (16, False),
    "meas_noise": (44, False),
    "proc_noise": (44, False),
    "init_cov": (44, False),
    "theta": (31, True),
}

EKF_ADDRESSES = {
    "focal": FOCAL, "focal_inv": FOCAL_INV, "rcx": RCX, "rcy": RCY,
    "meas_noise": MEAS_NOISE, "proc_noise": PROC_NOISE, "init_cov": INIT_COV,
}

LINE_PERIOD_RESET = 2400
FRAME_LINES_RESET = 800
ACTIVE_ROWS_RESET = 768


def to_register(value, fraction_bits, signed=True):
    """Round a real value to the nearest register word; out of range raises ValueError."""
    word = math.floor(value * (1 << fraction_bits) + 0.5)
    low, high = (-(1 << 31), (1 << 31) - 1) if signed else (0, (1 << 32) - 1)
    if not low <= word <= high:
        raise ValueError(f"{value} does not fit a 32-bit word with {fraction_bits} fraction bits")
    return word & 0xFFFFFFFF


def from_register(word, fraction_bits, signed=True):
    word &= 0xFFFFFFFF
    if signed and word & 0x80000000:
        word -= 1 << 32
    return word / (1 << fraction_bits)


def signed_word(word):
    word &= 0xFFFFFFFF
    return word - (1 << 32) if word & 0x80000000 else word


def encode(name, value):
    fraction_bits, signed = FORMATS[name]
    return to_register(value, fraction_bits, signed)


def decode(name, word):
    fraction_bits, signed = FORMATS[name]
    return from_register(word, fraction_bits, signed)


def frame_size(frame_lines, active_rows):
    if not (0 < active_rows < 1024 and 0 < frame_lines < 1024):
        raise ValueError("FRAME_LINES and ACTIVE_ROWS are 10-bit fields")
    return (active_rows << 16) | frame_lines


def camera_words(homography, k1, k2, cx, cy):
    """Register words of one camera: homography as 3x3 rows in pixel units, k1 and k2 already
    divided by f^2 and f^4, principal point in pixels."""
    values = [homography[r][c] for r in range(3) for c in range(3)] + [k1, k2, cx, cy]
    return [encode(name, value) for name, value in zip(CAMERA_WORDS, values)]


def settings_writes(left, right, ekf, line_period=LINE_PERIOD_RESET,
                    frame_lines=FRAME_LINES_RESET, active_rows=ACTIVE_ROWS_RESET):
    """List of (address, word) writes for a full settings set.

    left and right are dicts with keys homography, k1, k2, cx, cy; ekf is a dict with the keys
    of EKF_ADDRESSES in real units."""
    if not 0 < line_period < 4096:
        raise ValueError("LINE_PERIOD is a 12-bit field")
    writes = [(LINE_PERIOD, line_period), (FRAME_SIZE, frame_size(frame_lines, active_rows))]
    for camera, settings in (("left", left), ("right", right)):
        words = camera_words(settings["homography"], settings["k1"], settings["k2"],
                             settings["cx"], settings["cy"])
        writes += [(CAMERA_BASE[camera] + 4 * i, word) for i, word in enumerate(words)]
    writes += [(EKF_ADDRESSES[name], encode(name, ekf[name])) for name in EKF_ADDRESSES]
    return writes


def reset_values():
    """Register words after presetn, by address."""
    values = {ID: ID_VALUE, CTRL: 0, STATUS: 0, IRQ_ENABLE: 0, LINE_PERIOD: LINE_PERIOD_RESET,
              FRAME_SIZE: frame_size(FRAME_LINES_RESET, ACTIVE_ROWS_RESET)}
    identity = camera_words([[1, 0, 0], [0, 1, 0], [0, 0, 1]], 0, 0, 0, 0)
    for base in CAMERA_BASE.values():
        values.update({base + 4 * i: word for i, word in enumerate(identity)})
    values.update({FOCAL: encode("focal", 800.0), FOCAL_INV: encode("focal_inv", 1 / 800),
                   RCX: encode("rcx", 512.0), RCY: encode("rcy", 384.0),
                   MEAS_NOISE: 0, PROC_NOISE: 0, INIT_COV: 0})
    values.update({address: 0 for address in range(OOW_L, RECORD_COUNT + 4, 4)})
    return values


def is_settings_register(address):
    address &= 0xFFC
    return (address in (LINE_PERIOD, FRAME_SIZE) or HL0 <= address <= CYL
            or HR0 <= address <= CYR or FOCAL <= address <= INIT_COV)


def is_mapped(address):
    address &= 0xFFC
    return address in (ID, CTRL, STATUS, IRQ_ENABLE) or is_settings_register(address) \
        or OOW_L <= address <= RECORD_COUNT
