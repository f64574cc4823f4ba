#!/usr/bin/env python3
"""Testbench event, settings, record and expected-row files for the runs of the bench."""

import argparse
import math
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import sumbawa_model as model  # noqa: E402

OUT = os.path.dirname(os.path.abspath(__file__))

EV_APB_WRITE = 0x01
EV_APB_READ = 0x02
EV_WRITE_SET = 0x03
EV_RECORDS = 0x05
EV_RESET_CORE = 0x06
EV_RESET_APB = 0x07
EV_ISP_FRAME = 0x08
EV_EXPECT_IRQ = 0x09
EV_FIGURES = 0x0A
EV_GEOMETRY = 0x0B
EV_RESET_BOTH = 0x0C
EV_POWER_WINDOW = 0x0D
EV_GATE_EDGES = 0x0E
EV_SAME_SET = 0x10
EV_END = 0xFF

GATE_RECT = 0
GATE_STORE = 1
GATE_FILTER = 2
PASS_SLOT_CYCLES = 24
PASS_EXTRA_CYCLES = 64

ISP_NORMAL = 0
ISP_SHORT_LINE = 1
ISP_LONG_LINE = 2
ISP_CUT = 3
ISP_GAPS = 4

APB_CYCLES = 12          # core cycles a bench APB transfer takes, rounded up
ALL = 0xFFFFFFFF

FOCAL = 800.0
RECORD_RCX = 512.0
RECORD_RCY = 384.0


def frac_bits_of_design():
    """FRAC_BITS default of the top module, which the bench builds without override."""
    path = os.path.join(ROOT, "rtl", "sumbawa_rect.sv")
    match = re.search(r"FRAC_BITS\s*=\s*(\d+)", open(path).read())
    if not match:
        raise SystemExit("no FRAC_BITS default in %s" % path)
    return int(match.group(1))


# SETTINGS SETS

def fixed(value, frac):
    return int(round(value * 2 ** frac)) & 0xFFFFFFFF


def rotation(rx, ry, rz):
    cx, sx = math.cos(rx), math.sin(rx)
    cy, sy = math.cos(ry), math.sin(ry)
    cz, sz = math.cos(rz), math.sin(rz)
    rot_x = [[1, 0, 0], [0, cx, -sx], [0, sx, cx]]
    rot_y = [[cy, 0, sy], [0, 1, 0], [-sy, 0, cy]]
    rot_z = [[cz, -sz, 0], [sz, cz, 0], [0, 0, 1]]
    return multiply(rot_z, multiply(rot_y, rot_x))


def multiply(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def homography(angles, source_focal, rect_center):
    """Rectified pixel (u, v) to source offsets from the principal point."""
    to_ray = [[1 / FOCAL, 0, -rect_center[0] / FOCAL], [0, 1 / FOCAL, -rect_center[1] / FOCAL], [0, 0, 1]]
    scale = [[source_focal, 0, 0], [0, source_focal, 0], [0, 0, 1]]
    h = multiply(scale, multiply(rotation(*angles), to_ray))
    norm = h[2][2]
    h = [[value / norm for value in line] for line in h]
    return [fixed(h[0][0], 28), fixed(h[0][1], 28), fixed(h[0][2], 18),
            fixed(h[1][0], 28), fixed(h[1][1], 28), fixed(h[1][2], 18),
            fixed(h[2][0], 40), fixed(h[2][1], 40), fixed(h[2][2], 28)]


def identity_homography():
    return [1 << 28, 0, 0, 0, 1 << 28, 0, 0, 0, 1 << 28]


def settings_set(variant, active_rows, frame_lines, line_period):
    """Register image of one settings set. Variant 'identity' makes output equal input."""
    image = {}
    image[model.LINE_PERIOD] = line_period
    image[model.FRAME_SIZE] = (active_rows << 16) | frame_lines
    rng = random.Random(variant)
    center = (511.5, (active_rows - 1) / 2.0)
    for camera, base in ((0, model.HL0), (1, model.HR0)):
        if variant == "identity":
            h = identity_homography()
            k1 = k2 = cx = cy = 0
        elif variant == "blind_left":
            # W is 0 for every left pixel, so all of them are out of window, and the
            # right image moves 8 pixels, so the last 8 of each right row are.
            h = identity_homography()
            if camera == 0:
                h[8] = 0
            else:
                h[2] = fixed(8.0, 18)
            k1 = k2 = cx = cy = 0
        elif variant == "extreme" and camera == 0:
            # W falls through 2^-4 and zero inside the row, and the distortion is at its
            # register limit, so the saturating stages and the invalid-W path are used.
            h = identity_homography()
            h[2] = fixed(-511.5, 18)
            h[5] = fixed(-center[1], 18)
            h[6] = fixed(-1.3 / 1023, 40)
            k1 = fixed(1.5e-6, 50)
            k2 = fixed(1.0e-12, 70)
            cx = fixed(511.5, 16)
            cy = fixed(center[1], 16)
        elif (variant, camera) in (("slant", 0), ("slant_right", 1)):
            # The source row runs from 9.13 rows above the output row at u = 0 to 9.87 below
            # it at u = 1023, so every offset of the window rule and both ends of a row are used.
            h = identity_homography()
            h[0] = fixed(1.0006, 28)
            h[2] = fixed(-0.6, 18)
            h[3] = fixed(19.0 / 1023, 28)
            h[5] = fixed(-9.13, 18)
            k1 = k2 = cx = cy = 0
        else:
            angles = [rng.uniform(-2.5e-3, 2.5e-3), rng.uniform(-3e-3, 3e-3), rng.uniform(-3e-3, 3e-3)]
            h = homography(angles, FOCAL * rng.uniform(0.995, 1.005), center)
            # barrel distortion on the left lens, pincushion on the right
            k1 = fixed(rng.uniform(0.6e-8, 1.6e-8) * (-1 if camera == 0 else 1), 50)
            k2 = fixed(rng.uniform(-4e-14, 4e-14), 70)
            cx = fixed(511.5 + rng.uniform(-1.5, 1.5), 16)
            cy = fixed(center[1] + rng.uniform(-0.8, 0.8), 16)
        for index in range(9):
            image[base + 4 * index] = h[index]
        image[base + 36] = k1
        image[base + 40] = k2
        image[base + 44] = cx
        image[base + 48] = cy
    image[model.FOCAL] = fixed(FOCAL, 16)
    image[model.FOCAL_INV] = int(round(2 ** 40 / FOCAL))
    image[model.RCX] = fixed(RECORD_RCX, 16)
    image[model.RCY] = fixed(RECORD_RCY, 16)
    image[model.MEAS_NOISE] = int(round((0.3 / FOCAL) ** 2 * 2 ** 44))
    image[model.PROC_NOISE] = int(round(1e-5 ** 2 * 2 ** 44))
    image[model.INIT_COV] = int(round(2e-3 ** 2 * 2 ** 44))
    if variant == "loose":
        # The widest prior and process noise let two passes carry theta past the range of the
        # rebuild, and P meets its upper limit when Q is added.
        image[model.PROC_NOISE] = 0xFFFFFFFF
        image[model.INIT_COV] = 0xFFFFFFFF
    return image


# FEATURE RECORDS

def make_records(count, theta_true, theta_used, seed, outliers=0.0):
    """Matched pairs whose vertical residual follows theta_true - theta_used.

    A share of outliers gets residuals of up to 60 pixels, which saturate the innovation.
    """
    rng = random.Random(seed)
    delta = [theta_true[index] - theta_used[index] * 2.0 ** -31 for index in range(3)]
    records = []
    for _ in range(count):
        lu = rng.uniform(20, 1000)
        lv = rng.uniform(20, 748)
        ru = lu - rng.uniform(2, 60)
        un = (ru - RECORD_RCX) / FOCAL
        vn = (lv - RECORD_RCY) / FOCAL
        z = (1 + vn * vn) * delta[0] - un * vn * delta[1] - un * delta[2] + rng.gauss(0, 0.2) / FOCAL
        if rng.random() < outliers:
            z += rng.choice((-1, 1)) * rng.uniform(20, 60) / FOCAL
        rv = min(4095, max(0, lv + FOCAL * z))
        records.append(tuple(int(round(value * 16)) & 0xFFFF for value in (lu, lv, ru, rv)))
    return records


def pack_record(record):
    lu, lv, ru, rv = record
    return lu | (lv << 16) | (ru << 32) | (rv << 48)


# RUN BUILDER

class Run:
    def __init__(self, name, active_rows=16, frame_lines=32, line_period=2100):
        self.name = name
        self.frac_bits = frac_bits_of_design()
        self.block = model.BlockModel(self.frac_bits)
        self.active_rows = active_rows
        self.frame_lines = frame_lines
        self.line_period = line_period
        self.events = []
        self.sets = {}
        self.set_ids = {}
        self.blocks = {}
        self.apb_free = 0
        self.frames = {}
        self.same_set = []
        self.alternatives = {}
        self.unchecked = set()
        self.optional = set()
        self.end_cycle = None
        self.event(0, EV_GEOMETRY, active_rows, line_period, frame_lines)
        self.reset_both(2, 8, 4)

    @property
    def frame_cycles(self):
        return self.frame_lines * self.line_period

    def event(self, time, kind, a=0, b=0, c=0):
        item = [time, kind, a, b, c]
        self.events.append(item)
        return item

    def apb_slot(self, time, transfers=1):
        start = max(time, self.apb_free)
        self.apb_free = start + APB_CYCLES * transfers
        return self.apb_free

    # settings and registers
    def add_set(self, variant):
        if variant not in self.set_ids:
            number = len(self.sets)
            self.set_ids[variant] = number
            self.sets[number] = settings_set(variant, self.active_rows, self.frame_lines, self.line_period)
        return self.set_ids[variant]

    def write_set(self, time, variant, may_abort=False):
        number = self.add_set(variant)
        self.event(time, EV_WRITE_SET, number, 0, 0x100 if may_abort else 0)
        for address, value in sorted(self.sets[number].items()):
            done = self.apb_slot(time)
            self.block.at(done, "write", address, value)
        return number

    def write(self, time, address, value, slverr=False, may_abort=False):
        self.event(time, EV_APB_WRITE, address, value, (1 if slverr else 0) | (0x100 if may_abort else 0))
        done = self.apb_slot(time)
        self.block.at(done, "write", address, value)
        return done

    def commit(self, time, may_abort=False):
        return self.write(time, model.CTRL, 1, may_abort=may_abort)

    def read(self, time, address, value=None, mask=ALL, probe=None):
        """Read with a fixed expected value, or one that probe(block) gives at that time."""
        item = self.event(time, EV_APB_READ, address, value or 0, mask)
        done = self.apb_slot(time)
        if probe is not None:
            def fill(block):
                item[3] = probe(block) & 0xFFFFFFFF
            self.block.at(done - APB_CYCLES // 2, "probe", fill)
        return done

    def gate_edges(self, gate, first, last, edges):
        self.event(first, EV_GATE_EDGES, gate, last, edges)

    def figures(self, time, max_update_cycles=24):
        self.event(time, EV_FIGURES, max_update_cycles)
        return self.apb_slot(time)

    # streams
    def isp(self, time, camera, frame_id, scene=None, mode=ISP_NORMAL, row=0, beat=0):
        scene = frame_id if scene is None else scene
        self.event(time, EV_ISP_FRAME, camera | (mode << 8), (scene << 16) | frame_id, (row << 16) | beat)
        frame = model.Frame(camera, frame_id, scene, time, "cut_early" if mode == ISP_CUT and row < 6 else "")
        if mode in (ISP_SHORT_LINE, ISP_LONG_LINE):
            self.unchecked.add((camera, frame_id))
        self.frames[(camera, frame_id)] = frame
        self.block.at(time, "tuser", frame)
        return frame

    def frame_start(self, number, camera=0, skew_lines=0, offset=0):
        return 4000 + number * self.frame_cycles + camera * (skew_lines * self.line_period + offset)

    def frame_pair(self, number, skew_lines=0, offset=1, mode_left=ISP_NORMAL, mode_right=ISP_NORMAL, scene=None):
        self.isp(self.frame_start(number), 0, number, scene, mode_left)
        self.isp(self.frame_start(number, 1, skew_lines, offset), 1, number, scene, mode_right)

    def records(self, time, records, last=True, gap=0):
        number = len(self.blocks)
        self.blocks[number] = records
        self.event(time, EV_RECORDS, number, gap, 1 if last else 0)
        finish = time + len(records) * (1 + gap)
        self.block.at(finish, "records", records, last)
        return finish

    def tracked_records(self, last_time, count, theta_true, seed, gap=30, outliers=0.0):
        """Records whose last transfer, with feat_last, comes gap cycles before last_time; their content follows the model state."""
        number = len(self.blocks)
        self.blocks[number] = None
        start = last_time - count * (1 + gap) + 1
        self.event(start, EV_RECORDS, number, gap, 1)

        def fill(block):
            records = make_records(count, theta_true, block.last_done_theta, seed, outliers)
            self.blocks[number] = records
            block.on_records(block.now, records, True)
        self.block.at(last_time, "probe", fill)
        return start

    # resets
    def reset_core(self, time, edges=4):
        """rst_n low for the given clk edges; returns the first cycle after the release."""
        self.event(time, EV_RESET_CORE, edges)
        self.block.at(time, "rst_n", edges)
        return time + edges

    def reset_apb(self, time, edges=4, read_id=False, write_irq_enable=None, read_status=None):
        """presetn low for the given pclk edges; read_status = (edge, value, mask) reads STATUS with its
        setup phase sampled at the first or second pclk edge after the release."""
        flags = (1 if read_id else 0) | (2 if write_irq_enable is not None else 0)
        value = write_irq_enable or 0
        if read_status is not None:
            edge, value, mask = read_status
            flags |= (4 if edge == 1 else 8) | (mask << 16)
        self.event(time, EV_RESET_APB, edges, value, flags)
        self.block.at(time, "presetn")
        release = time + (edges * 20 + 20) * 100 // 868 + 1
        if write_irq_enable is not None:
            self.block.at(release + 8, "write", model.IRQ_ENABLE, write_irq_enable)
        self.apb_free = max(self.apb_free, release + 2 * APB_CYCLES)
        return release

    def reset_both(self, time, core_edges=4, apb_edges=4):
        self.event(time, EV_RESET_BOTH, core_edges, apb_edges, 0)
        self.block.at(time, "presetn")
        self.block.at(time, "rst_n", core_edges, True)
        self.apb_free = max(self.apb_free, time + (apb_edges * 20 + 20) * 100 // 868 + 1 + APB_CYCLES)

    def expect_irq(self, time, level):
        self.event(time, EV_EXPECT_IRQ, level)

    def same(self, first, second):
        self.same_set.append((first, second))

    def alternative(self, camera, frame_id, variant):
        self.alternatives.setdefault((camera, frame_id), []).append(self.add_set(variant))

    def end(self, time):
        self.end_cycle = time

    # output
    def write_files(self):
        self.block.run()
        stem = os.path.join(OUT, self.name)
        events = sorted(self.events, key=lambda item: item[0])
        for item in self.same_set:
            (camera_a, frame_a), (camera_b, frame_b) = item
            events.append([0, EV_SAME_SET, (camera_a << 16) | frame_a, (camera_b << 16) | frame_b, 0])
        events.append([self.end_cycle, EV_END, 0, 0, 0])
        with open(stem + "_events.hex", "w") as handle:
            for time, kind, a, b, c in events:
                handle.write("%08x%02x%06x%08x%08x\n" % (time, kind, a & 0xFFFFFF, b & ALL, c & ALL))
        with open(stem + "_settings.hex", "w") as handle:
            for number, image in sorted(self.sets.items()):
                for address, value in sorted(image.items()):
                    handle.write("%04x%04x%08x\n" % (number, address, value & ALL))
        with open(stem + "_records.hex", "w") as handle:
            for number, records in sorted(self.blocks.items()):
                for record in records or []:
                    handle.write("%04x%016x\n" % (number, pack_record(record)))
        cache = {}
        lines = []
        for frame in self.block.frames:
            key = (frame.camera, frame.frame_id)
            if frame.may_cut:
                lines.append("%02x%02x%04x%04x%08x" % (0, frame.camera, frame.frame_id, 0xFFFE, 0))
            if key in self.optional:
                lines.append("%02x%02x%04x%04x%08x" % (0, frame.camera, frame.frame_id, 0xFFFD, 0))
            if frame.cut_rows is not None:
                lines.append("%02x%02x%04x%04x%08x" % (0, frame.camera, frame.frame_id, 0xFFFC, frame.cut_rows))
            if key in self.unchecked:
                lines.append("%02x%02x%04x%04x%08x" % (0, frame.camera, frame.frame_id, 0xFFFF, 0))
                continue
            candidates = [(0, None)] + [(index + 1, self.sets[number])
                                        for index, number in enumerate(self.alternatives.get(key, []))]
            for index, image in candidates:
                if image is None:
                    rows = frame.rows
                else:
                    cache_key = (frame.camera, frame.scene, repr(sorted(image.items())))
                    if cache_key not in cache:
                        cache[cache_key] = self.block.rectified(frame, image)[0]
                    rows = cache[cache_key]
                for row, line in enumerate(rows):
                    lines.append("%02x%02x%04x%04x%08x" % (index, frame.camera, frame.frame_id, row,
                                                           model.row_checksum(line)))
        with open(stem + "_expect.hex", "w") as handle:
            handle.write("\n".join(lines) + "\n")


# RUNS

THETA_TRUE = (1.6e-3, -0.9e-3, 2.2e-3)


def run_workload():
    run = Run("workload")
    run.write_set(40, "workload")
    run.commit(40)
    frames = 4
    for number in range(frames):
        run.frame_pair(number)
    gap = 30
    totals = [0, 0, 0]
    for number in range(frames - 1):
        start = run.frame_start(number, 1, 0, 1)
        first = run.tracked_records(start + (run.frame_lines + 2) * run.line_period, 256, THETA_TRUE, seed=number, gap=gap)

        # store and filter edges of the pass after this frame
        last = first + 255 * (1 + gap)
        pass_start = last + 2
        pass_end = pass_start + PASS_SLOT_CYCLES * (256 + 1) + PASS_EXTRA_CYCLES
        run.gate_edges(GATE_STORE, first, pass_end, 2 * 256 + pass_end - pass_start)
        run.gate_edges(GATE_FILTER, pass_start, pass_end, pass_end - pass_start + 1)
        totals[GATE_STORE] += 2 * 256 + pass_end - pass_start
        totals[GATE_FILTER] += pass_end - pass_start + 1

    # rect edges of each frame pair, and a filter edge at each right load point
    window = (run.active_rows + 1) * run.line_period + 64
    for number in range(frames):
        left = run.frame_start(number)
        right = run.frame_start(number, 1, 0, 1)
        run.gate_edges(GATE_RECT, left + lines(run, 7) + 1, right + lines(run, run.active_rows + 8) + 64,
                       window + right - left)
        run.gate_edges(GATE_FILTER, right + lines(run, 6) + 1, right + lines(run, 6) + 1, 1)
        totals[GATE_RECT] += window + right - left
        totals[GATE_FILTER] += 1
    run.event(run.frame_start(2) + lines(run, 8), EV_POWER_WINDOW, 0)
    run.event(run.frame_start(2) + lines(run, 16), EV_POWER_WINDOW, 1)
    done = run.frame_start(frames - 1) + (run.active_rows + 9) * run.line_period
    time = done
    time = run.read(time, model.STATUS, 0, model.ST_DEADLINE_MISS | model.ST_RECORD_DROP | model.ST_EKF_ABORT)
    time = run.read(time, model.STATUS, model.ST_EKF_DONE | model.ST_SETTINGS_VALID,
                    model.ST_EKF_DONE | model.ST_SETTINGS_VALID)
    for index in range(3):
        time = run.read(time, model.THETA0 + 4 * index, probe=lambda block, index=index: block.theta[index])
    time = run.read(time, model.RECORD_COUNT, 256)
    time = run.read(time, model.RECORD_DROPS, 0)
    time = run.read(time, model.EKF_ABORTS, 0)
    time = run.read(time, model.FRAME_COUNT, frames | (frames << 16))
    time = run.read(time, model.OOW_L, probe=lambda block: block.oow[0])
    time = run.read(time, model.OOW_R, probe=lambda block: block.oow[1])
    time = run.figures(time)
    run.end(time + 200)

    # totals, so that no edge falls outside the spans above
    for gate, edges in enumerate(totals):
        run.gate_edges(gate, 0, time + 100, edges)
    return run


def lines(run, count):
    return count * run.line_period


def right_load_point(run, number, skew_lines=0, offset=1):
    return run.frame_start(number, 1, skew_lines, offset) + lines(run, 6)


def end_checks(run, time, left_frames, right_frames):
    """Counters and the figures that every run can read once its streams are idle."""
    time = run.read(time, model.FRAME_COUNT, left_frames | (right_frames << 16))
    time = run.read(time, model.OOW_L, probe=lambda block: block.oow[0])
    time = run.read(time, model.OOW_R, probe=lambda block: block.oow[1])
    return time


def run_reset_core():
    run = Run("reset_core")
    run.write_set(40, "base")
    run.commit(40)
    run.write(1000, model.IRQ_ENABLE, model.ST_SETTINGS_LOST)
    for number in range(6):
        run.frame_pair(number)
    run.tracked_records(right_load_point(run, 1) - lines(run, 4), 64, THETA_TRUE, seed=10)

    # rst_n alone for 200 cycles in row 4 of frame 1, with a record list in the first cycle after
    start = run.frame_start(1) + lines(run, 12) + 700
    release = run.reset_core(start, 200)
    time = run.read(start + 40, model.OOW_L, 0)
    time = run.read(time, model.FRAME_COUNT, 0)
    time = run.read(time, model.RECORD_COUNT, 0)
    time = run.read(time, model.THETA0, 0)
    time = run.read(time, model.EKF_MAX_CYCLES, 0)
    time = run.read(time, model.STATUS, 0, model.ST_SETTINGS_VALID)
    run.records(release, make_records(5, THETA_TRUE, [0, 0, 0], 11), last=True, gap=0)
    time = run.read(release + 1500, model.RECORD_COUNT, 5)
    run.expect_irq(release + 1500, 1)
    time = run.read(time, model.STATUS, model.ST_SETTINGS_LOST, model.ST_SETTINGS_LOST | model.ST_SETTINGS_VALID)
    time = run.write(time, model.STATUS, model.ST_SETTINGS_LOST)
    run.expect_irq(time + 200, 0)

    # rst_n at its minimum length, released in the cycle of the right tuser of frame 2;
    # both frame 2 starts are ignored, so the commit that follows loads at frame 3
    release = run.reset_core(run.frame_start(2, 1, 0, 1) - 4, 4)
    time = run.read(release + 600, model.STATUS, 0, model.ST_SETTINGS_LOST | model.ST_SETTINGS_VALID)
    run.commit(release + 2000)
    run.read(right_load_point(run, 3) + 2000, model.STATUS, model.ST_SETTINGS_VALID, model.ST_SETTINGS_VALID)

    # rst_n while the COMMIT write completes: the request stays pending and loads at frame 5
    commit = run.frame_start(4) + lines(run, 25)
    run.commit(commit)
    run.reset_core(commit + 2, 30)
    time = run.frame_start(5) + lines(run, 25)
    time = end_checks(run, time, 1, 1)
    time = run.read(time, model.STATUS, model.ST_SETTINGS_LOST, model.ST_SETTINGS_LOST)
    run.end(time + 200)
    return run


def run_reset_apb(counters=False):
    run = Run("reset_apb_counters" if counters else "reset_apb")
    run.write_set(40, "base")
    run.commit(40)
    run.write(1000, model.IRQ_ENABLE, 0x7FC)
    for number in range(4):
        run.frame_pair(number)
    for number in range(2):
        run.tracked_records(right_load_point(run, number + 1) - lines(run, 4), 48, THETA_TRUE, seed=20 + number)

    # presetn alone in row 4 of frame 1, an ID read in the first pclk cycle after it
    release = run.reset_apb(run.frame_start(1) + lines(run, 12) + 333, 4, read_id=True)
    time = run.read(release + 20, model.LINE_PERIOD, 2400)
    time = run.read(time, model.FRAME_SIZE, (768 << 16) | 800)
    time = run.read(time, model.HL0, 1 << 28)
    time = run.read(time, model.HR0 + 4, 0)
    time = run.read(time, model.FOCAL, 800 << 16)
    time = run.read(time, model.IRQ_ENABLE, 0)
    time = run.read(time, model.CTRL, 0)
    time = run.read(time, model.STATUS, model.ST_SETTINGS_VALID, 0x7FF)
    run.expect_irq(time, 0)

    # presetn with a write of IRQ_ENABLE in the first pclk cycle after it
    release = run.reset_apb(time + 300, 4, write_irq_enable=model.ST_EKF_DONE)
    time = run.read(release + 40, model.IRQ_ENABLE, model.ST_EKF_DONE)
    run.expect_irq(right_load_point(run, 2), 1)

    # presetn during a write, which is abandoned
    time = run.write(run.frame_start(2) + lines(run, 26), model.IRQ_ENABLE, 0x7FC, may_abort=True)
    release = run.reset_apb(time - APB_CYCLES + 3, 4)
    time = run.read(release + 40, model.IRQ_ENABLE, 0)

    # other register rules
    time = run.write(time, model.LINE_PERIOD, 0xFFFFFFFF)
    time = run.read(time, model.LINE_PERIOD, 0xFFF)
    time = run.write(time, model.FRAME_SIZE, 0xFFFFFFFF)
    time = run.read(time, model.FRAME_SIZE, 0x03FF03FF)
    time = run.write(time, model.IRQ_ENABLE, 0xFFFFFFFF)
    time = run.read(time, model.IRQ_ENABLE, 0x7FC)
    time = run.write(time, model.IRQ_ENABLE, 0)
    time = run.read(time, 0x3FC, 0)
    time = run.write(time, 0x3FC, 0xFFFFFFFF)
    time = run.write(time, model.ID, 0)
    time = run.read(time, model.ID, model.ID_VALUE)
    time = run.write(time, model.CTRL, 2)
    time = run.read(time + 800, model.OOW_L, 0)
    time = run.read(time, model.FRAME_COUNT, 0)
    time = run.read(time, model.RECORD_DROPS, 0)

    time = run.frame_start(3) + lines(run, 25)
    time = end_checks(run, time, 1, 1)
    if not counters:
        run.end(time + 200)
        return run

    # presetn after one and after three CLEAR_STATS writes keeps the six counters,
    # from both resets, so that the writes start from the reset state
    start = run.frame_start(4) - lines(run, 5)
    run.reset_both(start, 8, 4)
    run.write_set(start + 100, "blind_left")
    run.commit(start + 100)
    run.frame_pair(4)
    for number, writes in ((5, 1), (6, 3)):
        time = run.frame_start(number) - lines(run, 4)
        for _ in range(writes):
            time = run.write(time, model.CTRL, 2)
        run.frame_pair(number)
        time = run.records(run.frame_start(number) + lines(run, 26), make_records(260, THETA_TRUE, [0, 0, 0], 60 + number))
        time = run.records(time + 300, make_records(3, THETA_TRUE, [0, 0, 0], 70 + number))
        time = counter_reads(run, time + 1000)
        release = run.reset_apb(time + 100, 4)
        time = counter_reads(run, release + 200)
    run.end(time + 200)
    return run


def counter_reads(run, time):
    """The six counters that CLEAR_STATS clears, as the model has them."""
    time = run.read(time, model.OOW_L, probe=lambda block: block.oow[0])
    time = run.read(time, model.OOW_R, probe=lambda block: block.oow[1])
    time = run.read(time, model.RECORD_DROPS, probe=lambda block: block.drops)
    time = run.read(time, model.EKF_ABORTS, probe=lambda block: block.aborts)
    time = run.read(time, model.EKF_MAX_CYCLES, probe=lambda block: block.max_cycles)
    time = run.read(time, model.FRAME_COUNT, probe=lambda block: block.frame_count[0] | (block.frame_count[1] << 16))
    return time


def reset_both_run(name, seed):
    run = Run(name)
    rng = random.Random(seed)
    run.write_set(40, "base")
    run.commit(40)
    for number in range(5):
        run.frame_pair(number, offset=rng.randrange(0, 40))
    run.tracked_records(right_load_point(run, 1, 0, 0) - lines(run, 4) + 40, 40, THETA_TRUE, seed=seed)
    for number in (1, 3):
        time = run.frame_start(number) + rng.randrange(lines(run, 7), lines(run, 30))
        run.reset_both(time, 4, 4)
        run.read(time + 200, model.STATUS, 0, 0x7FF)
        run.write_set(time + 300, "base")
        run.commit(time + 1000)
    time = run.frame_start(4) + lines(run, 26)
    time = end_checks(run, time, 1, 1)
    run.end(time + 200)
    return run


def run_stream_errors():
    run = Run("stream_errors")
    run.write_set(40, "extreme")
    run.commit(40)
    run.write(1000, model.IRQ_ENABLE, model.ST_LINE_ERR_L)
    period = lines(run, 1)
    run.frame_pair(0)

    # frame 1: a short left line and a long right line
    run.isp(run.frame_start(1), 0, 1, mode=ISP_SHORT_LINE, row=3, beat=500)
    run.isp(run.frame_start(1, 1, 0, 1), 1, 1, mode=ISP_LONG_LINE, row=5)
    time = run.frame_start(1) + lines(run, 20)
    time = run.read(time, model.STATUS, model.ST_LINE_ERR_L | model.ST_LINE_ERR_R, 0x3C0)
    run.expect_irq(time, 1)
    time = run.write(time, model.STATUS, 0x3C0)
    run.expect_irq(time + 200, 0)

    # frame 2: a left tuser in the middle of row 3, a right frame with gaps between beats
    run.isp(run.frame_start(2), 0, 2, mode=ISP_CUT, row=3, beat=300)
    left3 = run.frame_start(2) + 3 * period + 2 * 300
    run.isp(left3, 0, 3)
    run.isp(run.frame_start(2, 1, 0, 1), 1, 2, mode=ISP_GAPS)
    time = run.read(left3 + 2000, model.STATUS, model.ST_FRAME_ERR_L, 0x3C0)
    time = run.write(time, model.STATUS, 0x3C0)

    # frame 3: a right tuser in the middle of row 4
    run.isp(run.frame_start(3, 1, 0, 1), 1, 3, mode=ISP_CUT, row=4, beat=1000)
    right4 = run.frame_start(3, 1, 0, 1) + 4 * period + 2 * 1000
    run.isp(right4, 1, 4)
    time = run.read(right4 + 2000, model.STATUS, model.ST_FRAME_ERR_R, 0x3C0)
    time = run.write(time, model.STATUS, 0x3C0)

    # left frame 4 restarts on the first beat of its row 5, which is no error
    left4 = left3 + run.frame_cycles
    run.isp(left4, 0, 4, mode=ISP_CUT, row=5, beat=0)
    left5 = left4 + 5 * period
    run.isp(left5, 0, 5)
    # the right timer idles after FRAME_LINES + 8 lines before its frame 5 starts
    right5 = right4 + run.frame_cycles + lines(run, 10)
    run.isp(right5, 1, 5)
    time = run.read(left5 + 2000, model.STATUS, 0, 0x3C0)
    time = max(left5, right5) + lines(run, 25)
    time = run.read(time, model.STATUS, 0, 0x3C0)

    # right frame 6 restarts in the middle of its input row 12, while output row 4 runs:
    # that row drains and rows 5 to 15 never start
    right6 = right5 + run.frame_cycles
    run.isp(right6, 1, 6, mode=ISP_CUT, row=12, beat=300)
    right7 = right6 + 12 * period + 2 * 300
    run.isp(right7, 1, 7)
    time = run.read(right7 + 2000, model.STATUS, model.ST_FRAME_ERR_R, 0x3C0)
    time = right7 + lines(run, 25)
    time = run.read(time, model.FRAME_COUNT, probe=lambda block: block.frame_count[0] | (block.frame_count[1] << 16))
    time = run.read(time, model.OOW_L, probe=lambda block: block.oow[0])
    time = run.read(time, model.OOW_R, probe=lambda block: block.oow[1])
    run.end(time + 200)
    return run


def run_records():
    run = Run("records")
    run.write_set(40, "slant")
    run.commit(40)
    for number in range(5):
        run.frame_pair(number)
    load = [right_load_point(run, number) for number in range(5)]

    # frame 0: 257 records, the last one dropped and carrying feat_last
    run.tracked_records(load[1] - lines(run, 4), 257, THETA_TRUE, seed=30)
    time = run.read(load[1] + 1000, model.RECORD_DROPS, 1)
    time = run.read(time, model.RECORD_COUNT, 256)
    time = run.read(time, model.STATUS, model.ST_RECORD_DROP | model.ST_EKF_DONE,
                    model.ST_RECORD_DROP | model.ST_EKF_DONE | model.ST_EKF_ABORT | model.ST_DEADLINE_MISS)
    time = run.write(time, model.STATUS, 0x7FC)

    # frame 1 has no records, so frame 2 keeps the homography of frame 1

    # frame 2: a second list ends while the pass over the first still runs
    first_end = load[3] - lines(run, 5)
    run.tracked_records(first_end, 120, THETA_TRUE, seed=31, gap=2)
    run.tracked_records(first_end + 41 * 5, 40, THETA_TRUE, seed=32, gap=4)
    time = run.read(load[3] + 1000, model.EKF_ABORTS, 1)
    time = run.read(time, model.RECORD_COUNT, 40)
    time = run.read(time, model.STATUS, model.ST_EKF_ABORT | model.ST_EKF_DONE,
                    model.ST_RECORD_DROP | model.ST_EKF_DONE | model.ST_EKF_ABORT | model.ST_DEADLINE_MISS)

    # frame 3: an ordinary list
    run.tracked_records(load[4] - lines(run, 4), 100, THETA_TRUE, seed=33, outliers=0.2)
    time = run.frame_start(4) + lines(run, 25)
    for index in range(3):
        time = run.read(time, model.THETA0 + 4 * index, probe=lambda block, index=index: block.theta[index])
    time = run.read(time, model.EKF_MAX_CYCLES, probe=lambda block: block.max_cycles)
    time = end_checks(run, time, 5, 5)
    time = run.write(time, model.CTRL, 2)
    time = run.read(time + 800, model.RECORD_DROPS, 0)
    time = run.read(time, model.EKF_ABORTS, 0)
    time = run.read(time, model.EKF_MAX_CYCLES, 0)
    run.end(time + 200)
    return run


def run_late_last():
    run = Run("late_last")
    run.write_set(40, "base")
    run.commit(40)
    run.write(1000, model.IRQ_ENABLE, model.ST_DEADLINE_MISS)
    for number in range(6):
        run.frame_pair(number)
    load = [right_load_point(run, number) for number in range(6)]

    # frame 0: the pass still runs at the load point of frame 1 and loads at frame 2
    run.tracked_records(load[1] - 300, 200, THETA_TRUE, seed=40, gap=4)
    run.expect_irq(load[1] - 100, 0)
    time = run.read(load[1] + 1000, model.STATUS, model.ST_DEADLINE_MISS, model.ST_DEADLINE_MISS | model.ST_EKF_ABORT)
    run.expect_irq(time, 1)
    time = run.write(time, model.STATUS, 0x7FC)
    run.expect_irq(time + 200, 0)
    time = run.read(load[2] + 1000, model.STATUS, model.ST_EKF_DONE, model.ST_DEADLINE_MISS | model.ST_EKF_DONE)
    time = run.write(time, model.STATUS, 0x7FC)

    # frame 2: feat_last after the load point of frame 3. No pass runs at that load point,
    # so DEADLINE_MISS stays clear and the result loads at frame 4.
    late = load[3] + 3000
    run.tracked_records(late, 96, THETA_TRUE, seed=41, gap=40)
    time = run.read(load[3] + 1000, model.STATUS, 0, model.ST_DEADLINE_MISS | model.ST_EKF_DONE)
    time = run.read(late + lines(run, 4), model.STATUS, model.ST_EKF_DONE, model.ST_DEADLINE_MISS | model.ST_EKF_DONE)
    for index in range(3):
        time = run.read(time, model.THETA0 + 4 * index, probe=lambda block, index=index: block.theta[index])
    time = run.read(load[4] + 1000, model.STATUS, model.ST_EKF_DONE, model.ST_DEADLINE_MISS | model.ST_EKF_DONE)
    run.expect_irq(time, 0)

    # frame 4: an ordinary list after the late one
    run.tracked_records(load[5] - lines(run, 4), 64, THETA_TRUE, seed=42)
    time = run.frame_start(5) + lines(run, 25)
    for index in range(3):
        time = run.read(time, model.THETA0 + 4 * index, probe=lambda block, index=index: block.theta[index])
    time = run.read(time, model.EKF_ABORTS, 0)
    time = run.read(time, model.STATUS, model.ST_EKF_DONE, model.ST_DEADLINE_MISS | model.ST_EKF_DONE | model.ST_EKF_ABORT)
    time = end_checks(run, time, 6, 6)
    run.end(time + 200)
    return run


def run_commit_only():
    run = Run("commit_only")
    run.write_set(40, "base")
    run.commit(40)
    for number in range(7):
        run.frame_pair(number)
    load = [right_load_point(run, number) for number in range(7)]
    run.tracked_records(load[1] - lines(run, 4), 128, THETA_TRUE, seed=50)

    # frame 1: new calibration, committed after the load point
    run.write_set(run.frame_start(1) + lines(run, 7), "loose")
    time = run.write(run.frame_start(1) + lines(run, 7) + 800, model.CTRL, 3)
    time = run.read(time + 800, model.FRAME_COUNT, 0)

    # a pass that finishes before the load point that takes the commit is dropped, and one
    # still running there stops without a deadline miss or an abort
    run.tracked_records(load[2] - 3000, 40, THETA_TRUE, seed=51, gap=2)
    run.tracked_records(load[2] - 300, 64, THETA_TRUE, seed=54, gap=2)
    run.read(load[2] + 1000, model.STATUS, 0, model.ST_DEADLINE_MISS | model.ST_EKF_ABORT)
    # a list that ends after that load point but before the last right row of frame 2 starts no pass
    run.tracked_records(load[2] + lines(run, 2), 30, THETA_TRUE, seed=52, gap=10)
    time = run.read(load[2] + lines(run, 3), model.RECORD_COUNT, 30)

    # frame 3: records of the new calibration
    run.tracked_records(load[4] - lines(run, 4), 64, THETA_TRUE, seed=53)
    time = run.frame_start(4) + lines(run, 25)
    for index in range(3):
        time = run.read(time, model.THETA0 + 4 * index, probe=lambda block, index=index: block.theta[index])
    time = run.read(time, model.EKF_ABORTS, 0)

    # frames 4 and 5: a roll of 0.2 rad, which two passes reach, saturates the rebuild's
    # in-plane rotation terms; the right stream of frame 6 shows the saturated homography
    for number in (4, 5):
        run.tracked_records(load[number + 1] - lines(run, 4), 256, (0.0, 0.0, 0.2), seed=50 + number, gap=4)
    time = run.frame_start(6) + lines(run, 25)
    for index in range(3):
        time = run.read(time, model.THETA0 + 4 * index, probe=lambda block, index=index: block.theta[index])
    time = end_checks(run, time, 6, 6)
    run.end(time + 200)
    return run


def run_skew():
    run = Run("skew")
    skews = [4, 4, 4, 0, -4, -4]

    # In frame 3 both cameras start in one cycle, so their load points form a pair by themselves.
    def start(number, camera):
        return run.frame_start(number, camera, skews[number] if camera else 0, 1 if camera and number != 3 else 0)

    run.write_set(40, "base")
    run.commit(40)
    for number in range(6):
        run.isp(start(number, 0), 0, number)
        run.isp(start(number, 1), 1, number)
    run.read(start(0, 0) + lines(run, 8), model.STATUS, 0, model.ST_SETTINGS_VALID)
    run.read(start(0, 1) + lines(run, 8), model.STATUS, model.ST_SETTINGS_VALID, model.ST_SETTINGS_VALID)

    # frame 1, right 4 lines behind: a commit between the left and the right load point
    # waits for the next pair, and a second commit stays pending until both have loaded it
    run.write_set(start(1, 0) + lines(run, 6) + 200, "second")
    run.commit(start(1, 0) + lines(run, 7) + 200)
    run.write_set(start(1, 0) + lines(run, 8), "slant_right")
    time = run.commit(start(1, 0) + lines(run, 9))
    time = run.read(time + 400, model.CTRL, 1, 1)
    time = run.commit(time)
    time = run.read(time, model.STATUS, model.ST_COMMIT_PENDING, model.ST_COMMIT_PENDING)
    time = run.write(time, model.HL0, 0x12345, slverr=True)
    time = run.read(time, model.HL0, run.sets[run.set_ids["slant_right"]][model.HL0])
    run.read(start(3, 1) + lines(run, 8), model.CTRL, 0, 1)

    # frame 4, right 4 lines ahead: the same between the right and the left load point
    run.write_set(start(4, 1) + lines(run, 6) + 200, "fourth")
    run.commit(start(4, 1) + lines(run, 8))

    # the right camera stops after frame 5, so a set that only the left camera loads keeps
    # the next commit pending
    for number in (6, 7):
        run.isp(run.frame_start(number), 0, number)
    run.write_set(run.frame_start(5) + lines(run, 26), "base")
    run.commit(run.frame_start(5) + lines(run, 27))
    run.write_set(run.frame_start(6) + lines(run, 8), "second")
    time = run.commit(run.frame_start(6) + lines(run, 9))
    time = run.read(run.frame_start(7) + lines(run, 8), model.CTRL, 1, 1)
    time = run.frame_start(7) + lines(run, 25)
    time = end_checks(run, time, 8, 6)

    # frame 8, right 4 lines behind again: rst_n ends between the two tusers, so only the
    # right frame starts, and the commit still pending loads there alone. Pairs then form
    # as left 9 with right 9, and a commit between their load points waits for frame 10.
    for number in (8, 9, 10):
        run.isp(run.frame_start(number), 0, number)
        run.isp(run.frame_start(number, 1, 4, 1), 1, number)
    run.reset_core(run.frame_start(8) + lines(run, 2), 4)
    run.write_set(run.frame_start(9) + lines(run, 6) + 200, "fourth")
    run.commit(run.frame_start(9) + lines(run, 7) + 200)
    run.same((0, 9), (1, 9))
    run.same((0, 10), (1, 10))
    time = run.frame_start(10) + lines(run, 29)
    time = end_checks(run, time, 2, 3)
    run.end(time + 200)
    return run


def run_commit_presetn(status=False):
    """presetn in each cycle of a window around a commit request, and around a load point."""
    run = Run("commit_presetn_status" if status else "commit_presetn")
    offsets = list(range(-2, 15)) + ["load-2", "load", "load+2"]
    run.write_set(40, "base")
    run.commit(40)
    variants = ["second", "base"]
    possible = {"base"}
    for number in range(len(offsets) + 1):
        run.isp(run.frame_start(number), 0, number, scene=0)
        run.isp(run.frame_start(number, 1, 0, 1), 1, number, scene=0)
    for index, offset in enumerate(offsets):
        number = index
        target = variants[index % 2]
        run.add_set(target)
        set_time = run.frame_start(number) + lines(run, 7)
        run.write_set(set_time, target)
        commit = set_time + 800
        if isinstance(offset, str):
            certain = "new"
            run.commit(commit)
            shift = {"load-2": -2, "load": 0, "load+2": 2}[offset]
            run.reset_apb(right_load_point(run, number + 1) + shift, 4)
        else:
            # The write completes 4.6 to 7 cycles after its event and the core copies the
            # request 2 to 3 cycles later, so only offsets 4 to 12 may go either way.
            certain = "old" if offset < 4 else ("new" if offset > 12 else None)
            run.event(commit, EV_APB_WRITE, model.CTRL, 1, 0x100)
            run.apb_slot(commit)
            if certain == "new":
                run.block.at(commit + 8, "write", model.CTRL, 1)
            run.reset_apb(commit + offset, 4)
        if certain == "new":
            possible = {target}
        elif certain is None:
            possible = possible | {target}
        for camera in (0, 1):
            for variant in sorted(possible):
                run.alternative(camera, number + 1, variant)
        run.same((0, number + 1), (1, number + 1))
    if not status:
        time = run.frame_start(len(offsets)) + lines(run, 25)
        run.end(time + 200)
        return run

    # STATUS read right after presetn, its setup phase sampled at the first or the
    # second pclk edge after the release, with both cameras' settings loaded
    last = len(offsets) + 1
    start = run.frame_start(last - 1) + lines(run, 26)
    run.reset_both(start, 8, 4)
    run.write_set(start + 100, "base")
    run.commit(start + 100)
    run.frame_pair(last)
    time = right_load_point(run, last) + 2000
    for index in range(16):
        edge = 1 + index % 2
        release = run.reset_apb(time, 4 + index % 3,
                                read_status=(edge, model.ST_SETTINGS_VALID, model.ST_SETTINGS_VALID))
        time = release + 200
    time = run.frame_start(last) + lines(run, 25)
    run.end(time + 200)
    return run


def run_commit_reset():
    """rst_n in each cycle of a window around a commit request."""
    run = Run("commit_reset")
    offsets = list(range(-2, 14))
    run.write_set(40, "base")
    run.commit(40)
    variants = ["second", "base"]
    for number in range(len(offsets) + 1):
        run.isp(run.frame_start(number), 0, number, scene=0)
        run.isp(run.frame_start(number, 1, 0, 1), 1, number, scene=0)
    for index, offset in enumerate(offsets):
        number = index
        target = variants[index % 2]
        run.write_set(run.frame_start(number) + lines(run, 24), target)
        commit = run.frame_start(number) + lines(run, 25)
        run.event(commit, EV_APB_WRITE, model.CTRL, 1, 0)
        run.apb_slot(commit)
        # the model takes the uncertain offsets as a request that the reset delays
        run.block.at(commit + (offset + 1 if 8 <= offset <= 11 else 6), "write", model.CTRL, 1)
        run.reset_core(commit + offset, 4)
        # A request that reaches the core during or after the reset is copied after the
        # release. One that the core copied before the reset is cleared with the staged set,
        # so the next frame stays idle. Offsets 8 to 11 may go either way.
        if 8 <= offset <= 11:
            run.optional.add((0, number + 1))
            run.optional.add((1, number + 1))
        run.same((0, number + 1), (1, number + 1))

    # Both resets together in the same window clear the request or the staged set, so the
    # next frame stays idle and SETTINGS_LOST stays clear. A new commit restores the frame after.
    first = len(offsets)
    both_offsets = [4, 6, 8, 10, 12]
    for number in range(first + 1, first + 2 * len(both_offsets) + 1):
        run.isp(run.frame_start(number), 0, number, scene=0)
        run.isp(run.frame_start(number, 1, 0, 1), 1, number, scene=0)
    for index, offset in enumerate(both_offsets):
        number = first + 2 * index
        target = variants[index % 2]
        run.write_set(run.frame_start(number) + lines(run, 24), target)
        commit = run.frame_start(number) + lines(run, 25)
        run.event(commit, EV_APB_WRITE, model.CTRL, 1, 0x100)
        run.apb_slot(commit)
        run.reset_both(commit + offset, 4, 4)
        run.read(commit + 600, model.STATUS, 0, model.ST_SETTINGS_LOST | model.ST_COMMIT_PENDING)
        run.write_set(run.frame_start(number + 1) + lines(run, 24), target)
        run.commit(run.frame_start(number + 1) + lines(run, 25))
    time = run.frame_start(first + 2 * len(both_offsets)) + lines(run, 25)
    run.end(time + 200)
    return run


RUNS = {
    "workload": run_workload,
    "reset_core": run_reset_core,
    "reset_apb": run_reset_apb,
    "reset_apb_counters": lambda: run_reset_apb(counters=True),
    "reset_both_1": lambda: reset_both_run("reset_both_1", 1),
    "reset_both_2": lambda: reset_both_run("reset_both_2", 2),
    "stream_errors": run_stream_errors,
    "records": run_records,
    "late_last": run_late_last,
    "commit_only": run_commit_only,
    "skew": run_skew,
    "commit_presetn": run_commit_presetn,
    "commit_presetn_status": lambda: run_commit_presetn(status=True),
    "commit_reset": run_commit_reset,
}


def summary(run):
    names = {repr(sorted(image.items())): variant for variant, image in
             ((variant, run.sets[number]) for variant, number in run.set_ids.items())}
    for frame in sorted(run.block.frames, key=lambda item: (item.camera, item.frame_id)):
        image = {address: value for address, value in frame.settings.items() if address in run.sets[0]}
        print("  camera %d frame %2d start %7d set %-8s%s%s" % (
            frame.camera, frame.frame_id, frame.start, names.get(repr(sorted(image.items())), "?"),
            " theta %s" % frame.theta if frame.camera else "", " may be cut" if frame.may_cut else ""))


def main():
    global OUT
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", action="store_true", help="list the frames of each run and their sets")
    parser.add_argument("--out", default=OUT, help="folder for the files (default: this folder)")
    parser.add_argument("runs", nargs="*", metavar="run", help="runs to write (default: all): " + " ".join(sorted(RUNS)))
    args = parser.parse_args()
    for name in args.runs:
        if name not in RUNS:
            parser.error("no run named %s" % name)
    OUT = args.out
    os.makedirs(OUT, exist_ok=True)
    for name in args.runs or sorted(RUNS):
        run = RUNS[name]()
        run.write_files()
        if args.summary:
            summary(run)
        print("%s: %d events, %d frames, FRAC_BITS %d, end at cycle %d" % (
            name, len(run.events), len(run.block.frames), run.frac_bits, run.end_cycle))


if __name__ == "__main__":
    main()
