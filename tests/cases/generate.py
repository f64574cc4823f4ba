#!/usr/bin/env python3
"""Write the testbench's event, settings, record and expected-row files.

Each run is a list of timed events. The same events drive the frame-level
model, which gives the expected row checksums and register values.

    python3 tests/cases/generate.py [run ...]
"""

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
EV_SAME_SET = 0x10
EV_END = 0xFF

ISP_NORMAL = 0
ISP_SHORT_LINE = 1
ISP_LONG_LINE = 2
ISP_CUT = 3
ISP_GAPS = 4

APB_CYCLES = 10          # core cycles a bench APB transfer takes, rounded up
ALL = 0xFFFFFFFF

FOCAL = 800.0
RECORD_RCX = 512.0
RECORD_RCY = 384.0


def frac_bits_of_design():
    """FRAC_BITS default of the top module, which the bench builds without override."""
    path = os.path.join(ROOT, "rtl", "sumbawa_rect.sv")
    if os.path.exists(path):
        match = re.search(r"FRAC_BITS\s*=\s*(\d+)", open(path).read())
        if match:
            return int(match.group(1))
    return 12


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
        else:
            angles = [rng.uniform(-2.5e-3, 2.5e-3), rng.uniform(-3e-3, 3e-3), rng.uniform(-3e-3, 3e-3)]
            h = homography(angles, FOCAL * rng.uniform(0.995, 1.005), center)
            k1 = fixed(rng.uniform(0.6e-8, 1.6e-8), 50)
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
    return image


# FEATURE RECORDS

def make_records(count, theta_true, theta_used, seed):
    """Matched pairs whose vertical residual follows theta_true - theta_used."""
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
        rv = lv + FOCAL * z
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

    def tracked_records(self, last_time, count, theta_true, seed, gap=30):
        """Records that end with feat_last at last_time; their content follows the model state."""
        number = len(self.blocks)
        self.blocks[number] = None
        start = last_time - count * (1 + gap) + 1
        self.event(start, EV_RECORDS, number, gap, 1)

        def fill(block):
            records = make_records(count, theta_true, block.last_done_theta, seed)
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

    def reset_apb(self, time, edges=4, read_id=False, write_irq_enable=None):
        flags = (1 if read_id else 0) | (2 if write_irq_enable is not None else 0)
        self.event(time, EV_RESET_APB, edges, write_irq_enable or 0, flags)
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
    for number in range(frames - 1):
        start = run.frame_start(number, 1, 0, 1)
        run.tracked_records(start + (run.frame_lines + 2) * run.line_period, 256, THETA_TRUE, seed=number)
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
    return run


RUNS = {
    "workload": run_workload,
}


def main(names):
    for name in names or sorted(RUNS):
        run = RUNS[name]()
        run.write_files()
        print("%s: %d events, %d frames, FRAC_BITS %d, end at cycle %d%s" % (
            name, len(run.events), len(run.block.frames), run.frac_bits, run.end_cycle,
            "" if model.coord is not None else " (coordinate model missing: floating-point positions)"))


if __name__ == "__main__":
    main(sys.argv[1:])
