#!/usr/bin/env python3
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ekf  # noqa: E402

FOCAL = 800.0
RCX = 512.0
RCY = 384.0

THETA_TOLERANCE = 2e-8       # rad, fixed pass against floating pass from the same state
COVARIANCE_TOLERANCE = 2e-3  # relative to the largest diagonal term
PROJECTION_TOLERANCE = 2e-3  # px, rebuilt homography against a camera projection
TRACKING_TOLERANCE = 5e-4    # rad, estimate against the simulated misalignment (yaw is weakly observed)


def settings():
    return {
        "focal": int(FOCAL * 2 ** 16),
        "focal_inv": int(round(2 ** 40 / FOCAL)),
        "rcx": int(RCX * 2 ** 16),
        "rcy": int(RCY * 2 ** 16),
        "meas_noise": int(round((0.3 / FOCAL) ** 2 * 2 ** 44)),
        "proc_noise": int(round(1e-5 ** 2 * 2 ** 44)),
        "init_cov": int(round(2e-3 ** 2 * 2 ** 44)),
    }


# FLOATING-POINT REFERENCES

def rotation(theta):
    """Rotation matrix of the rotation vector theta (Rodrigues)."""
    angle = math.sqrt(sum(t * t for t in theta))
    if angle == 0.0:
        return [[1.0, 0.0, 0.0], [0.0, 1.0, 0.0], [0.0, 0.0, 1.0]]
    kx, ky, kz = (t / angle for t in theta)
    c = math.cos(angle)
    s = math.sin(angle)
    v = 1.0 - c
    return [
        [c + kx * kx * v, kx * ky * v - kz * s, kx * kz * v + ky * s],
        [ky * kx * v + kz * s, c + ky * ky * v, ky * kz * v - kx * s],
        [kz * kx * v - ky * s, kz * ky * v + kx * s, c + kz * kz * v],
    ]


def transpose(m):
    return [[m[j][i] for j in range(3)] for i in range(3)]


def apply(m, x):
    return [sum(m[i][k] * x[k] for k in range(3)) for i in range(3)]


def float_pass(p, theta, theta_used, records, config):
    f_inv = config["focal_inv"] * 2.0 ** -40
    rcx = config["rcx"] * 2.0 ** -16
    rcy = config["rcy"] * 2.0 ** -16
    r = config["meas_noise"] * 2.0 ** -44
    q = config["proc_noise"] * 2.0 ** -44
    p = [row[:] for row in p]
    theta = theta[:]
    for i in range(3):
        p[i][i] += q
    for lu, lv, ru, rv in records:
        u = (ru / 16.0 - rcx) * f_inv
        v = (rv / 16.0 - rcy) * f_inv
        z = (rv - lv) / 16.0 * f_inv
        j = [1.0 + v * v, -u * v, -u]
        innovation = z - sum(j[k] * (theta[k] - theta_used[k]) for k in range(3))
        pj = [sum(p[i][k] * j[k] for k in range(3)) for i in range(3)]
        s = sum(j[k] * pj[k] for k in range(3)) + r
        gain = [pj[i] / s for i in range(3)]
        for i in range(3):
            theta[i] += gain[i] * innovation
        for a in range(3):
            for b in range(3):
                p[a][b] -= gain[a] * pj[b]
    return p, theta


def project(h_rows, u, v):
    x = h_rows[0][0] * u + h_rows[0][1] * v + h_rows[0][2]
    y = h_rows[1][0] * u + h_rows[1][1] * v + h_rows[1][2]
    w = h_rows[2][0] * u + h_rows[2][1] * v + h_rows[2][2]
    return x / w, y / w


def decode_h(registers):
    frac = [[28, 28, 18], [28, 28, 18], [40, 40, 28]]
    return [[ekf.signed32(registers[3 * a + b]) * 2.0 ** -frac[a][b] for b in range(3)] for a in range(3)]


def encode_h(rows):
    frac = [[28, 28, 18], [28, 28, 18], [40, 40, 28]]
    return [int(round(rows[a][b] * 2.0 ** frac[a][b])) & 0xFFFFFFFF for a in range(3) for b in range(3)]


def camera_projection(h_cal_rows, theta, u, v):
    """Source offset of rectified pixel (u, v) after rotating the calibrated ray by R(theta)^T."""
    x = apply(h_cal_rows, [u, v, 1.0])
    ray = [x[0] / FOCAL, x[1] / FOCAL, x[2]]
    turned = apply(transpose(rotation(theta)), ray)
    return FOCAL * turned[0] / turned[2], FOCAL * turned[1] / turned[2]


def calibrated_homography(rng):
    """Rectified pixel to source offset for a camera turned by a few degrees."""
    cal = rotation([rng.uniform(-0.05, 0.05) for _ in range(3)])
    intrinsic = [[FOCAL, 0.0, 0.0], [0.0, FOCAL, 0.0], [0.0, 0.0, 1.0]]
    to_ray = [[1.0 / FOCAL, 0.0, -RCX / FOCAL], [0.0, 1.0 / FOCAL, -RCY / FOCAL], [0.0, 0.0, 1.0]]
    m = [[sum(intrinsic[i][k] * cal[k][j] for k in range(3)) for j in range(3)] for i in range(3)]
    m = [[sum(m[i][k] * to_ray[k][j] for k in range(3)) for j in range(3)] for i in range(3)]
    scale = 1.0 / m[2][2]
    return [[m[i][j] * scale for j in range(3)] for i in range(3)]


# RECORD GENERATION

def make_records(rng, count, theta_true, theta_used, noise_px):
    delta = [theta_true[i] - theta_used[i] for i in range(3)]
    turn = transpose(rotation(delta))
    records = []
    while len(records) < count:
        lu = rng.uniform(8.0, 1015.0)
        lv = rng.uniform(8.0, 759.0)
        ru = lu - rng.uniform(0.0, 120.0)
        ray = [(ru - RCX) / FOCAL, (lv - RCY) / FOCAL, 1.0]
        seen = apply(turn, ray)
        rx = seen[0] / seen[2] * FOCAL + RCX
        ry = seen[1] / seen[2] * FOCAL + RCY + rng.gauss(0.0, noise_px)
        if not (0.0 <= rx < 4095.0 and 0.0 <= ry < 4095.0 and ru >= 0.0):
            continue
        records.append((int(round(lu * 16)), int(round(lv * 16)), int(round(rx * 16)), int(round(ry * 16))))
    return records


# CHECKS

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)


def check_filter(rng):
    config = settings()
    state = ekf.EkfState(config)
    h_cal = encode_h(calibrated_homography(rng))
    theta_true = [1.5e-3, -2.0e-3, 1.0e-3]
    theta_used = [0, 0, 0]
    worst_theta = 0.0
    worst_cov = 0.0
    for frame in range(12):
        count = 256 if frame != 5 else 7
        used_rad = [t * 2.0 ** -31 for t in theta_used]
        records = make_records(rng, count, theta_true, used_rad, 0.25)
        p_start = [
            [state.p[0], state.p[1], state.p[2]],
            [state.p[1], state.p[3], state.p[4]],
            [state.p[2], state.p[4], state.p[5]],
        ]
        p_start = [[x * 2.0 ** -ekf.P_FRAC for x in row] for row in p_start]
        theta_start = [t * 2.0 ** -31 for t in state.theta]
        theta, shadow, cycles = state.run_pass(records, theta_used, h_cal)
        p_float, theta_float = float_pass(p_start, theta_start, used_rad, records, config)
        check(cycles == ekf.UPDATE_CYCLES, "frame %d: update cycles %d" % (frame, cycles))
        for i in range(3):
            error = abs(theta[i] * 2.0 ** -31 - theta_float[i])
            worst_theta = max(worst_theta, error)
        p_fixed = [state.p[0], state.p[1], state.p[2], state.p[3], state.p[4], state.p[5]]
        p_ref = [p_float[0][0], p_float[0][1], p_float[0][2], p_float[1][1], p_float[1][2], p_float[2][2]]
        scale = max(p_ref[0], p_ref[3], p_ref[5])
        for a, b in zip(p_fixed, p_ref):
            worst_cov = max(worst_cov, abs(a * 2.0 ** -ekf.P_FRAC - b) / scale)
        check(len(shadow) == 9, "frame %d: shadow homography" % frame)
        theta_used = theta
    print("filter: worst theta error %.3g rad, worst covariance error %.3g" % (worst_theta, worst_cov))
    check(worst_theta <= THETA_TOLERANCE, "theta error %.3g rad" % worst_theta)
    check(worst_cov <= COVARIANCE_TOLERANCE, "covariance error %.3g" % worst_cov)
    final = [t * 2.0 ** -31 for t in state.theta]
    tracking = max(abs(final[i] - theta_true[i]) for i in range(3))
    print("filter: estimate %s against %s, error %.3g rad" % (
        ["%.6f" % t for t in final], theta_true, tracking))
    check(tracking <= TRACKING_TOLERANCE, "tracking error %.3g rad" % tracking)

    empty = state.run_pass([], theta_used, h_cal)
    check(empty[1] is None and empty[2] == 0, "a pass without records changed the homography")
    state.commit_reset()
    check(state.theta == [0, 0, 0], "commit reset theta")


def check_homography(rng):
    config = settings()
    worst = 0.0
    angles = [[0.0, 0.0, 0.0], [1e-3, 0.0, 0.0], [0.0, 1e-3, 0.0], [0.0, 0.0, 1e-3], [0.1, -0.1, 0.1]]
    angles += [[rng.uniform(-0.1, 0.1) for _ in range(3)] for _ in range(20)]
    for theta in angles:
        h_rows = calibrated_homography(rng)
        h_cal = encode_h(h_rows)
        theta_reg = [int(round(t * 2 ** 31)) for t in theta]
        shadow = ekf.build_homography(theta_reg, h_cal, config["focal"], config["focal_inv"])
        built = decode_h(shadow)
        cal = decode_h(h_cal)
        theta_exact = [t * 2.0 ** -31 for t in theta_reg]
        for v in range(0, 768, 31):
            for u in range(0, 1024, 31):
                fixed = project(built, u, v)
                reference = camera_projection(cal, theta_exact, u, v)
                error = max(abs(fixed[0] - reference[0]), abs(fixed[1] - reference[1]))
                worst = max(worst, error)
    print("homography: worst source offset error %.3g px over |theta| <= 0.1 rad" % worst)
    check(worst <= PROJECTION_TOLERANCE, "homography error %.3g px" % worst)


def main():
    rng = random.Random(20261222)
    check_filter(rng)
    check_homography(rng)
    if failures:
        print("%d check(s) failed" % len(failures))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
