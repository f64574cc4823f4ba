"""Frame-level model of sumbawa_rect over the unit models, in core clock cycles as the testbench counts them."""

import copy
import heapq
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coord  # noqa: E402
import ekf  # noqa: E402
import pixel  # noqa: E402

PIXELS = 1024
LOAD_LINE = 6
ROW_DELAY = 8
RECORD_LIMIT = 256

# REGISTER MAP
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
FRAME_COUNT = 0x120
RECORD_COUNT = 0x124
ID_VALUE = 0x52454354

SETTINGS_FIRST = 0x010
SETTINGS_LAST = 0x0BC

ST_COMMIT_PENDING = 1 << 0
ST_SETTINGS_VALID = 1 << 1
ST_SETTINGS_LOST = 1 << 2
ST_DEADLINE_MISS = 1 << 3
ST_EKF_ABORT = 1 << 4
ST_RECORD_DROP = 1 << 5
ST_LINE_ERR_L = 1 << 6
ST_LINE_ERR_R = 1 << 7
ST_FRAME_ERR_L = 1 << 8
ST_FRAME_ERR_R = 1 << 9
ST_EKF_DONE = 1 << 10

H_ONE = 1 << 28


def reset_registers():
    """APB register image after presetn (settings registers only)."""
    image = {address: 0 for address in range(SETTINGS_FIRST, SETTINGS_LAST + 4, 4)}
    image[LINE_PERIOD] = 2400
    image[FRAME_SIZE] = (768 << 16) | 800
    for base in (HL0, HR0):
        image[base] = H_ONE
        image[base + 16] = H_ONE
        image[base + 32] = H_ONE
    image[FOCAL] = 800 << 16
    image[FOCAL_INV] = 1374389535
    image[RCX] = 512 << 16
    image[RCY] = 384 << 16
    return image


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


# INPUT IMAGE AND CHECKSUM (same functions as the testbench package)

def source_pixel(camera, scene, y, x):
    value = (x * 73 + y * 151 + scene * 211 + camera * 17) & 0xFFFF
    value = (value * 40503) & 0xFFFF
    return (x // 4 + 3 * y + 29 * scene + 101 * camera + (value >> 10)) & 255


def source_image(camera, scene, rows):
    return [[source_pixel(camera, scene, y, x) for x in range(PIXELS)] for y in range(rows)]


def row_checksum(pixels):
    value = 0x811C9DC5
    for item in pixels:
        value = ((value ^ item) * 16777619) & 0xFFFFFFFF
    return value


# CAMERA SETTINGS FROM A REGISTER IMAGE

def camera_settings(image, camera, homography=None):
    base = HL0 if camera == 0 else HR0
    h = [signed32(image[base + 4 * index]) for index in range(9)]
    if homography is not None:
        h = [signed32(value) for value in homography]
    k1 = KL1 if camera == 0 else KR1
    return {
        "h": h,
        "k1": signed32(image[k1]),
        "k2": signed32(image[k1 + 4]),
        "cx": image[k1 + 8] & 0xFFFFFFFF,
        "cy": image[k1 + 12] & 0xFFFFFFFF,
    }


def ekf_settings(image):
    return {
        "focal": image[FOCAL],
        "focal_inv": image[FOCAL_INV],
        "rcx": image[RCX],
        "rcy": image[RCY],
        "meas_noise": image[MEAS_NOISE],
        "proc_noise": image[PROC_NOISE],
        "init_cov": image[INIT_COV],
    }


def frame_geometry(image):
    return image[LINE_PERIOD] & 0xFFF, image[FRAME_SIZE] & 0x3FF, (image[FRAME_SIZE] >> 16) & 0x3FF


def rectify(settings, image, active_rows, frac_bits, row_count=None):
    """Rows of one rectified frame (its first row_count rows) and their count of out-of-window pixels."""
    rows = []
    outside = 0
    for v in range(active_rows if row_count is None else row_count):
        line = []
        columns_x, columns_y = coord.coord_row(settings, v, frac_bits)
        for src_x, src_y in zip(columns_x, columns_y):
            src_x = int(src_x)
            src_y = int(src_y)
            value, oow = pixel.sample(image, src_x, src_y, v, active_rows, frac_bits)
            line.append(value)
            outside += int(oow)
        rows.append(line)
    return rows, outside


# BLOCK TIMELINE

class Frame:
    """One input frame of one camera and what the block makes of it."""

    def __init__(self, camera, frame_id, scene, start, mode):
        self.camera = camera
        self.frame_id = frame_id
        self.scene = scene
        self.start = start
        self.mode = mode              # "" or "cut_early" (no load point)
        self.settings = None          # register image active for this frame
        self.homography = None        # right camera: H in use
        self.theta = None             # right camera: theta of that H
        self.epoch = 0
        self.done_time = None
        self.rows = None
        self.may_cut = False          # output may end early at rst_n
        self.cut_rows = None          # rows sent before a tuser cut the output frame short


class BlockModel:
    """Register, commit, frame and EKF behaviour in time order.

    Staged sets load under the frame-pair rule, the right camera takes a commit
    before an EKF result, and a pass that has not finished at a right load point
    loads at the next one.
    """

    ACCEPT_CYCLES = 3             # commit accept after the request rises
    HANDSHAKE_CYCLES = 25         # COMMIT reads 1 this long after an accept

    def __init__(self, frac_bits):
        self.frac_bits = frac_bits
        self.queue = []
        self.order = 0
        self.now = 0
        self.registers = reset_registers()
        self.irq_enable = 0
        self.status = 0
        self.request = None
        self.busy_until = -1
        self.staged = None
        self.owed = [None, None]
        self.pair_open = None
        self.pair_time = 0
        self.pair_geometry = reset_registers()
        self.active = [None, None]
        self.right_h = None
        self.right_theta = [0, 0, 0]
        self.ekf = None
        self.ekf_before = None
        self.shadow = None
        self.pass_end = None
        self.pass_result = None
        self.pass_count = 0
        self.max_cycles = 0
        self.fill = []
        self.drops = 0
        self.aborts = 0
        self.record_count = 0
        self.theta = [0, 0, 0]
        self.discard_until = None
        self.last_done_theta = [0, 0, 0]
        self.oow = [0, 0]
        self.frame_count = [0, 0]
        self.frames = []
        self.running = [None, None]
        self.epoch = 0
        self.ignore_until = -1
        self.core_reset_until = -1
        self.log = []

    # event queue
    def at(self, time, action, *args):
        heapq.heappush(self.queue, (time, self.order, action, args))
        self.order += 1

    def run(self):
        while self.queue:
            time, _, action, args = heapq.heappop(self.queue)
            self.now = time
            getattr(self, "on_" + action)(time, *args)

    def on_probe(self, time, action):
        action(self)

    # registers as software sees them
    def status_word(self):
        word = self.status
        if self.request is not None or self.now < self.busy_until:
            word |= ST_COMMIT_PENDING
        if self.now >= self.core_reset_until and self.active[0] is not None and self.active[1] is not None:
            word |= ST_SETTINGS_VALID
        return word

    def set_status(self, bits):
        self.status |= bits

    # registers and commit
    def on_write(self, time, address, value):
        if address == CTRL:
            if value & 2:
                self.oow = [0, 0]
                self.drops = 0
                self.aborts = 0
                self.max_cycles = 0
                self.frame_count = [0, 0]
            if value & 1 and self.request is None and time >= self.busy_until:
                self.request = time
                self.at(time + self.ACCEPT_CYCLES, "accept")
            return
        if address == STATUS:
            self.status &= ~(value & 0x7FC)
            return
        if address == IRQ_ENABLE:
            self.irq_enable = value & 0x7FC
            return
        pending = self.request is not None or time < self.busy_until
        if SETTINGS_FIRST <= address <= SETTINGS_LAST and not pending:
            self.registers[address] = value & 0xFFFFFFFF

    def on_accept(self, time):
        if self.request is None:
            return
        if time < self.core_reset_until:
            self.at(self.core_reset_until + 2, "accept")
            return
        if self.staged is not None or self.owed != [None, None]:
            return
        self.staged = dict(self.registers)
        self.pair_geometry = self.staged
        self.request = None
        self.busy_until = time + self.HANDSHAKE_CYCLES
        self.log.append((time, "staged"))

    def on_presetn(self, time):
        self.request = None
        self.busy_until = -1
        self.registers = reset_registers()
        self.irq_enable = 0
        self.status = 0

    def on_rst_n(self, time, edges, with_presetn=False):
        held = self.staged is not None or self.active[0] is not None or self.active[1] is not None
        release = time + edges
        self.core_reset_until = release + 3
        self.ignore_until = release + 2
        self.epoch += 1
        for frame in self.running:
            if frame is not None and frame.settings is not None and frame.done_time > time:
                frame.may_cut = True
        self.staged = None
        self.owed = [None, None]
        self.pair_open = None
        self.pair_geometry = reset_registers()
        self.active = [None, None]
        self.right_h = None
        self.ekf = None
        self.shadow = None
        self.pass_end = None
        self.fill = []
        self.discard_until = None
        self.oow = [0, 0]
        self.drops = 0
        self.aborts = 0
        self.max_cycles = 0
        self.record_count = 0
        self.theta = [0, 0, 0]
        self.frame_count = [0, 0]
        if held and not with_presetn:
            self.status |= ST_SETTINGS_LOST
        if self.request is not None:
            self.at(self.core_reset_until + 2, "accept")

    # frames
    def on_tuser(self, time, frame):
        if time <= self.ignore_until:
            return
        self.cut_short(time, self.running[frame.camera])
        frame.epoch = self.epoch
        self.running[frame.camera] = frame
        if frame.mode == "cut_early":
            return
        geometry = self.active[frame.camera] or self.staged or self.registers
        line_period = frame_geometry(geometry)[0]
        self.at(time + LOAD_LINE * line_period, "load_point", frame)

    def cut_short(self, time, frame):
        """A tuser during the output rows: the row in flight drains, later rows never start."""
        if frame is None or frame.done_time is None or frame.done_time <= time or frame.epoch != self.epoch:
            return
        line_period, _, active_rows = frame_geometry(frame.settings)
        started = 0
        for row in range(active_rows):
            row_line = frame.start + (ROW_DELAY + row) * line_period
            if row_line <= time < row_line + 64:
                raise ValueError("tuser at cycle %d falls where row %d may or may not have started" % (time, row))
            if row_line < time:
                started = row + 1
        frame.cut_rows = started

    def pair_window(self):
        """Cycles after a pair's first load point in which the other camera's load point closes it."""
        line_period, frame_lines, _ = frame_geometry(self.pair_geometry)
        return (frame_lines // 2) * line_period

    def load_pair(self, camera, time):
        """Frame-pair rule at one load point. Returns the set loaded here, if any.

        A camera that owes a set loads it at its next load point, whether that point
        closes the pair or comes too late and opens the next one.
        """
        other = 1 - camera
        if self.pair_open is not None and time - self.pair_time > self.pair_window():
            self.pair_open = None
        loaded = self.owed[camera]
        self.owed[camera] = None
        if self.pair_open == other:
            self.pair_open = None
            return loaded
        self.pair_open = camera
        self.pair_time = time
        if self.staged is not None:
            loaded = self.staged
            self.owed[other] = loaded
            self.staged = None
        return loaded

    def on_load_point(self, time, frame):
        if frame.epoch != self.epoch or self.running[frame.camera] is not frame:
            return
        camera = frame.camera
        loaded = self.load_pair(camera, time)
        if loaded is not None:
            self.active[camera] = loaded
        if camera == 1 and self.active[1] is not None:
            if loaded is not None:
                self.right_h = [loaded[HR0 + 4 * index] for index in range(9)]
                self.right_theta = [0, 0, 0]
                self.ekf = ekf.EkfState(ekf_settings(loaded))
                self.theta = [0, 0, 0]
                self.shadow = None
                self.pass_end = None
                self.pass_count += 1
                line_period, _, active_rows = frame_geometry(loaded)
                self.discard_until = frame.start + (ROW_DELAY + active_rows) * line_period
            else:
                if self.pass_end is not None and self.pass_end > time:
                    self.status |= ST_DEADLINE_MISS
                if self.shadow is not None and self.staged is None:
                    self.right_h, self.right_theta = self.shadow
                    self.shadow = None
        self.at(time + 1, "accept")
        if self.active[camera] is None:
            return
        frame.settings = self.active[camera]
        if camera == 1:
            frame.homography = list(self.right_h)
            frame.theta = list(self.right_theta)
        line_period, _, active_rows = frame_geometry(frame.settings)
        frame.done_time = frame.start + (ROW_DELAY + active_rows - 1) * line_period + 2 * PIXELS + 64
        self.frames.append(frame)
        self.at(frame.done_time, "frame_done", frame)

    def on_frame_done(self, time, frame):
        frame.rows, outside = self.rectified(frame)
        if frame.epoch != self.epoch:
            return
        self.oow[frame.camera] = min(0xFFFFFFFF, self.oow[frame.camera] + outside)
        if frame.cut_rows is not None:
            return
        self.frame_count[frame.camera] = (self.frame_count[frame.camera] + 1) & 0xFFFF
        if frame.camera == 1:
            self.last_done_theta = list(frame.theta)

    # feature records and filter
    def on_records(self, time, records, last):
        kept = records[:max(0, RECORD_LIMIT - len(self.fill))]
        dropped = len(records) - len(kept)
        if dropped:
            self.drops += dropped
            self.status |= ST_RECORD_DROP
        self.fill.extend(kept)
        if not last:
            return
        full = self.fill
        self.fill = []
        self.record_count = len(full)
        if self.discard_until is not None and time < self.discard_until:
            return
        if self.ekf is None or not full:
            return
        if self.pass_end is not None and self.pass_end > time:
            self.aborts += 1
            self.status |= ST_EKF_ABORT
            self.ekf = self.ekf_before
        self.ekf_before = copy.deepcopy(self.ekf)
        h_cal = [self.active[1][HR0 + 4 * index] for index in range(9)]
        theta, shadow_h, cycles = self.ekf.run_pass(full, list(self.last_done_theta), h_cal)
        self.pass_count += 1
        self.pass_end = time + len(full) * (ekf.UPDATE_CYCLES + 4) + 200
        self.pass_result = (theta, shadow_h, cycles)
        self.at(self.pass_end, "pass_done", self.pass_count)

    def on_pass_done(self, time, number):
        if number != self.pass_count or self.pass_end != time:
            return
        theta, shadow_h, cycles = self.pass_result
        self.shadow = ([value & 0xFFFFFFFF for value in shadow_h], list(theta))
        self.theta = list(theta)
        self.max_cycles = max(self.max_cycles, cycles)
        self.pass_end = None
        self.status |= ST_EKF_DONE

    # expected output
    def rectified(self, frame, settings=None):
        image = settings if settings is not None else frame.settings
        _, _, active_rows = frame_geometry(image)
        homography = frame.homography if settings is None else None
        if frame.camera == 1 and settings is not None:
            homography = [image[HR0 + 4 * index] for index in range(9)]
        camera = camera_settings(image, frame.camera, homography)
        source = source_image(frame.camera, frame.scene, active_rows)
        return rectify(camera, source, active_rows, self.frac_bits, frame.cut_rows)
