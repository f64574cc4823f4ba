#!/usr/bin/env python3
"""Fixed-point coordinate path against a double-precision reference over full frames."""

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import coord  # noqa: E402

WIDTH = 1024
HEIGHT = 768
BOUND_LSB = 1.0
REGION_OFFSET = 1024.0                          # |x'|, |y'| below this
REGION_DISTORTION = 0.5                         # |k1 r^2| + |k2 r^4| up to this


def rotation(pitch, yaw, roll):
    cp, sp = np.cos(pitch), np.sin(pitch)
    cy, sy = np.cos(yaw), np.sin(yaw)
    cr, sr = np.cos(roll), np.sin(roll)
    rx = np.array([[1, 0, 0], [0, cp, -sp], [0, sp, cp]])
    ry = np.array([[cy, 0, sy], [0, 1, 0], [-sy, 0, cy]])
    rz = np.array([[cr, -sr, 0], [sr, cr, 0], [0, 0, 1]])
    return rz @ ry @ rx


def camera(focal, source_focal, angles, k1, k2, center, scale=1.0):
    """Rectified pixel to source offset: S_src R^T K_rect^-1, scaled so that W is near `scale`."""
    rect = np.array([[focal, 0, 512.0], [0, focal, 384.0], [0, 0, 1]])
    source = np.diag([source_focal, source_focal, 1.0])
    h = source @ rotation(*angles).T @ np.linalg.inv(rect)
    h = h / h[2, 2] * scale
    return coord.camera_settings(h, k1 / source_focal ** 2, k2 / source_focal ** 4, *center)


CASES = [
    ("straight", camera(800.0, 800.0, (0.0, 0.0, 0.0), 0.0, 0.0, (512.0, 384.0))),
    ("barrel", camera(800.0, 820.0, (0.02, 0.05, 0.01), -0.25, 0.06, (511.5, 383.25), 1.1)),
    ("strong barrel", camera(600.0, 640.0, (-0.03, -0.08, 0.02), -0.35, 0.08, (520.3, 377.9), 0.9)),
    ("pincushion", camera(1000.0, 980.0, (-0.03, 0.08, -0.02), 0.15, -0.03, (505.25, 390.75), 1.2)),
    ("wide yaw", camera(700.0, 700.0, (0.06, 0.12, -0.05), -0.2, 0.02, (498.0, 371.5), 0.7)),
    ("small w", camera(900.0, 900.0, (0.01, -0.04, 0.03), -0.1, 0.0, (512.0, 384.0), 0.3)),
]


def check(name, cam, frac_bits, perturb):
    v, u = np.mgrid[0:HEIGHT, 0:WIDTH]
    u = u.ravel()
    v = v.ravel()
    fixed_cam = dict(cam)
    if perturb:
        fixed_cam["h"] = list(cam["h"])
        fixed_cam["h"][0] = (cam["h"][0] + perturb) & 0xFFFFFFFF
    xs, ys = coord.coord_frame(fixed_cam, u, v, frac_bits)
    ref_x, ref_y, xp, yp, w, term1, term2 = coord.reference_frame(cam, u, v)

    scale = 2.0 ** frac_bits
    error_x = np.abs(xs / scale - ref_x) * scale
    error_y = np.abs(ys / scale - ref_y) * scale
    region = ((w >= 2.0 ** -4) & (np.abs(xp) < REGION_OFFSET) & (np.abs(yp) < REGION_OFFSET)
              & (np.abs(term1) + np.abs(term2) <= REGION_DISTORTION))
    worst = max(error_x[region].max(initial=0.0), error_y[region].max(initial=0.0))
    failures = []
    if worst > BOUND_LSB:
        failures.append(f"error {worst:.3f} LSB above {BOUND_LSB} LSB")

    # outside the region a position that is outside the image must stay outside
    margin = 1.0 / scale
    outside_ref = ((ref_x < -margin) | (ref_x >= WIDTH + margin) | (ref_y < -margin) | (ref_y >= HEIGHT + margin)
                   | ~np.isfinite(ref_x) | ~np.isfinite(ref_y) | (w <= 0))
    xi = np.floor_divide(xs, 1 << frac_bits)
    yi = np.floor_divide(ys, 1 << frac_bits)
    outside_fixed = (xi < 0) | (xi >= WIDTH) | (yi < 0) | (yi >= HEIGHT)
    wrong = outside_ref & ~region & ~outside_fixed
    if wrong.any():
        failures.append(f"{int(wrong.sum())} positions outside the image come out inside")
    print(f"{name:14s} FRAC_BITS {frac_bits:2d}: max error {worst:.3f} LSB over {int(region.sum())} pixels, "
          f"{int((~region).sum())} outside the bound region" + ("" if not failures else "  FAIL: " + "; ".join(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--perturb-h00", type=int, default=0,
                        help="add this many register units to h00 of the fixed-point path only (a wrong input)")
    args = parser.parse_args()

    start = time.time()
    passed = 0
    failed = 0
    for frac_bits in (10, 12, 14):
        for name, cam in CASES:
            if check(name, cam, frac_bits, args.perturb_h00):
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    print(f"time {time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
