#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ekf  # noqa: E402

FOCAL = 800.0
RCX = 512.0
RCY = 384.0
PASSES = 12


def settings(noise_px, process_rad, initial_rad, rcx=RCX, rcy=RCY):
    return {
        "focal": int(FOCAL * 2 ** 16),
        "focal_inv": int(round(2 ** 40 / FOCAL)),
        "rcx": int(round(rcx * 2 ** 16)),
        "rcy": int(round(rcy * 2 ** 16)),
        "meas_noise": int(round((noise_px / FOCAL) ** 2 * 2 ** 44)),
        "proc_noise": int(round(process_rad ** 2 * 2 ** 44)),
        "init_cov": int(round(initial_rad ** 2 * 2 ** 44)),
    }


def rotation(theta):
    angle = np.linalg.norm(theta)
    if angle == 0.0:
        return np.eye(3)
    k = theta / angle
    cross = np.array([[0.0, -k[2], k[1]], [k[2], 0.0, -k[0]], [-k[1], k[0], 0.0]])
    return np.eye(3) + np.sin(angle) * cross + (1.0 - np.cos(angle)) * cross @ cross


# RECORDS
# The right point is seen through the rotation that the homography in use has not yet
# removed, and only its v carries noise, as the filter measures v alone.

def make_records(rng, count, offset, noise_px, rcx, rcy):
    turn = rotation(offset).T
    records = []
    while len(records) < count:
        lu = rng.uniform(8.0, 1015.0)
        lv = rng.uniform(8.0, 759.0)
        ru = lu - rng.uniform(0.0, 120.0)
        seen = turn @ np.array([(ru - rcx) / FOCAL, (lv - rcy) / FOCAL, 1.0])
        rx = seen[0] / seen[2] * FOCAL + rcx
        ry = seen[1] / seen[2] * FOCAL + rcy + rng.normal(0.0, noise_px)
        if 0.0 <= ru and 0.0 <= rx < 4095.0 and 0.0 <= ry < 4095.0:
            records.append(tuple(int(round(value * 16)) for value in (lu, lv, rx, ry)))
    return records


# FLOATING-POINT FILTER

def float_pass(p, theta, theta_used, records, config):
    f_inv = config["focal_inv"] * 2.0 ** -40
    rcx = config["rcx"] * 2.0 ** -16
    rcy = config["rcy"] * 2.0 ** -16
    r = config["meas_noise"] * 2.0 ** -44
    p = p + np.eye(3) * config["proc_noise"] * 2.0 ** -44
    theta = theta.copy()
    for lu, lv, ru, rv in records:
        u = (ru / 16.0 - rcx) * f_inv
        v = (rv / 16.0 - rcy) * f_inv
        z = (rv - lv) / 16.0 * f_inv
        j = np.array([1.0 + v * v, -u * v, -u])
        innovation = z - j @ (theta - theta_used)
        pj = p @ j
        gain = pj / (j @ pj + r)
        theta = theta + gain * innovation
        p = p - np.outer(gain, pj)
    return p, theta


def fixed_covariance(state):
    p = state.p
    full = [[p[0], p[1], p[2]], [p[1], p[3], p[4]], [p[2], p[4], p[5]]]
    return np.array(full, dtype=float) * 2.0 ** -ekf.P_FRAC


# RUN

# The principal point of a set is drawn from a generator of its own, so that a run with
# --centre 0 draws the same rotations and records as one with the point at the centre.

def run_set(seed, args):
    rng = np.random.default_rng(seed)
    offset = np.random.default_rng([seed, 1]).uniform(-args.centre, args.centre, 2)
    rcx, rcy = RCX + offset[0], RCY + offset[1]
    # R = (0.3 px / f)^2, Q = (1e-5 rad)^2, P0 = (0.5 degree)^2
    config = settings(0.3, 1e-5, np.radians(0.5), rcx, rcy)
    truth = rng.uniform(-args.rotation, args.rotation, 3) * 1e-3
    state = ekf.EkfState(config)
    p_float = fixed_covariance(state)
    theta_float = np.zeros(3)
    used = [0, 0, 0]
    rows = []
    for number in range(PASSES):
        used_rad = np.array(used, dtype=float) * 2.0 ** -31
        count = int(rng.integers(args.fewest, args.most + 1))
        records = make_records(rng, count, truth - used_rad, args.noise,
                               config["rcx"] * 2.0 ** -16, config["rcy"] * 2.0 ** -16)
        if args.restart:
            p_float = fixed_covariance(state)
            theta_float = np.array(state.theta, dtype=float) * 2.0 ** -31
        theta, _, _ = state.run_pass(records, used, [0] * 9)
        p_float, theta_float = float_pass(p_float, theta_float, used_rad, records, config)
        difference = np.abs(np.array(theta, dtype=float) * 2.0 ** -31 - theta_float)
        theta_error = difference.max()
        axis = int(difference.argmax())
        # the difference in units of the floating-point filter's own standard deviation
        deviations = (difference / np.sqrt(np.diag(p_float))).max()
        scale = np.diag(p_float).max()
        covariance_error = np.abs(fixed_covariance(state) - p_float).max() / scale
        rows.append((number + 1, theta_error, covariance_error, count, axis, deviations))
        used = theta
    return seed, truth, (rcx, rcy), rows


def run_one(job):
    seed, args = job
    return run_set(seed, args)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sets", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rotation", type=float, default=3.0, help="largest angle per axis, mrad")
    parser.add_argument("--centre", type=float, default=50.0,
                        help="largest offset of RCX and RCY from 512 and 384, px")
    parser.add_argument("--fewest", type=int, default=64)
    parser.add_argument("--most", type=int, default=256)
    parser.add_argument("--noise", type=float, default=0.1, help="record noise in v, px")
    parser.add_argument("--restart", action="store_true",
                        help="start each floating-point pass from the model's own state")
    parser.add_argument("--jobs", type=int, default=1,
                        help="worker processes; the figures do not depend on it")
    parser.add_argument("--quiet", action="store_true", help="print the summary only")
    args = parser.parse_args()

    jobs = [(seed, args) for seed in range(args.seed, args.seed + args.sets)]
    if args.jobs > 1:
        pool = multiprocessing.Pool(args.jobs)
        results = pool.imap(run_one, jobs, chunksize=16)
    else:
        pool = None
        results = map(run_one, jobs)

    worst_theta = (0.0, 0, 0)
    worst_last = (0.0, 0)
    worst_covariance = (0.0, 0, 0)
    worst_deviations = (0.0, 0, 0)
    axes = [0, 0, 0]
    set_theta = []
    set_deviations = []
    last_theta = []
    set_covariance = []
    for seed, truth, centre, rows in results:
        theta_row = max(rows, key=lambda row: row[1])
        covariance_row = max(rows, key=lambda row: row[2])
        if not args.quiet:
            print("set %d, rotation %s mrad, centre %.1f %.1f px, %d records first: theta %.2e rad (pass %d), "
                  "%.2e after pass %d, covariance %.2e (pass %d)"
                  % (seed, " ".join("%+.2f" % (angle * 1e3) for angle in truth), centre[0], centre[1],
                     rows[0][3], theta_row[1], theta_row[0], rows[-1][1], PASSES, covariance_row[2],
                     covariance_row[0]))
        worst_theta = max(worst_theta, (theta_row[1], seed, theta_row[0]))
        worst_last = max(worst_last, (rows[-1][1], seed))
        worst_covariance = max(worst_covariance, (covariance_row[2], seed, covariance_row[0]))
        deviations_row = max(rows, key=lambda row: row[5])
        worst_deviations = max(worst_deviations, (deviations_row[5], seed, deviations_row[0]))
        axes[theta_row[4]] += 1
        set_theta.append(theta_row[1])
        set_deviations.append(deviations_row[5])
        last_theta.append(rows[-1][1])
        set_covariance.append(covariance_row[2])
    if pool is not None:
        pool.close()
        pool.join()
    if len(set_theta) != args.sets:
        print("error: %d of %d sets ran" % (len(set_theta), args.sets))
        return 1

    print("sets %d to %d, rotation up to %.2f mrad, centre within %.1f px, %d to %d records, %s"
          % (args.seed, args.seed + args.sets - 1, args.rotation, args.centre, args.fewest, args.most,
             "each pass from the model's state" if args.restart else "floating-point filter on its own"))
    print("theta: at most %.2e rad (set %d, pass %d), after pass %d at most %.2e rad (set %d)"
          % (worst_theta + (PASSES,) + worst_last))
    print("covariance: at most %.2e of the largest diagonal term (set %d, pass %d)" % worst_covariance)
    print("theta: at most %.2e of the floating-point filter's standard deviation (set %d, pass %d)"
          % worst_deviations)
    print("theta: largest difference of a set about x, y, z in %d, %d, %d sets" % tuple(axes))
    for name, values in (("theta, largest of each set", set_theta), ("theta after pass %d" % PASSES, last_theta),
                         ("covariance, largest of each set", set_covariance),
                         ("theta in standard deviations, largest of each set", set_deviations)):
        print("%s: quantiles 0.5 %.2e, 0.99 %.2e, 0.999 %.2e, 0.9999 %.2e"
              % ((name,) + tuple(np.quantile(values, [0.5, 0.99, 0.999, 0.9999]))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
