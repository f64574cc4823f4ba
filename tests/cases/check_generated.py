#!/usr/bin/env python3
"""Fail when the committed bench files differ from a fresh generation, or the scalar and row coordinate models disagree."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import coord  # noqa: E402
import sumbawa_model as model  # noqa: E402

SAMPLE_ROWS = (0, 1, 7, 15)


def hex_files(folder):
    return sorted(name for name in os.listdir(folder) if name.endswith(".hex"))


def compare(fresh, committed):
    problems = []
    fresh_names = hex_files(fresh)
    committed_names = hex_files(committed)
    for name in sorted(set(fresh_names) - set(committed_names)):
        problems.append("%s is generated but not committed" % name)
    for name in sorted(set(committed_names) - set(fresh_names)):
        problems.append("%s is committed but no run generates it" % name)
    for name in sorted(set(fresh_names) & set(committed_names)):
        new_lines = open(os.path.join(fresh, name)).read().splitlines()
        old_lines = open(os.path.join(committed, name)).read().splitlines()
        if new_lines == old_lines:
            continue
        for number, (new, old) in enumerate(zip(new_lines, old_lines)):
            if new != old:
                problems.append("%s line %d: committed %s, generated %s" % (name, number + 1, old, new))
                break
        else:
            problems.append("%s: committed %d lines, generated %d" % (name, len(old_lines), len(new_lines)))
    return problems


def settings_images(folder):
    """Register images of every settings set that the runs write."""
    images = {}
    for name in hex_files(folder):
        if not name.endswith("_settings.hex"):
            continue
        sets = {}
        for line in open(os.path.join(folder, name)):
            number, address, value = int(line[0:4], 16), int(line[4:8], 16), int(line[8:16], 16)
            sets.setdefault(number, {})[address] = value
        for image in sets.values():
            images[repr(sorted(image.items()))] = image
    return list(images.values())


def check_coordinate_models(images, frac_bits):
    """coord_pixel must give what coord_row gives, which the expected rows use."""
    problems = []
    for image in images:
        for camera in (0, 1):
            settings = model.camera_settings(image, camera)
            for v in SAMPLE_ROWS:
                row_x, row_y = coord.coord_row(settings, v, frac_bits)
                for u in range(1024):
                    try:
                        pixel = coord.coord_pixel(settings, u, v, frac_bits)
                    except AssertionError:
                        pixel = None
                    if pixel != (int(row_x[u]), int(row_y[u])):
                        problems.append("camera %d pixel (%d, %d): coord_pixel %s, coord_row (%d, %d)" % (
                            camera, u, v, pixel, row_x[u], row_y[u]))
                        break
    return problems


def main():
    sys.path.insert(0, HERE)
    import generate
    with tempfile.TemporaryDirectory() as fresh:
        result = subprocess.run([sys.executable, os.path.join(HERE, "generate.py"), "--out", fresh],
                                stdout=subprocess.DEVNULL)
        if result.returncode != 0:
            print("FAIL: generate.py exited with %d" % result.returncode)
            return 1
        problems = compare(fresh, HERE)
        images = settings_images(fresh)
        if not images:
            problems.append("no settings sets generated")
        problems += check_coordinate_models(images, generate.frac_bits_of_design())
    for problem in problems:
        print("FAIL: " + problem)
    if problems:
        print("tests/cases differs from a fresh generation: run tests/cases/generate.py and the bench again")
        return 1
    print("tests/cases equals a fresh generation, %d settings sets, scalar and row coordinate models agree" % len(images))
    return 0


if __name__ == "__main__":
    sys.exit(main())
