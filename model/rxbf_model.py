# Proustite-RXBF reference model

import numpy as np

MASK32 = 0xFFFFFFFF

# line codes on the channel bus mark field
NONE, FILL, START, ZONE, STEP, END = 0, 1, 2, 3, 4, 5

# partition modes and sequencer states
IDLE, FILLING, RUN = 0, 1, 2
SEQ_IDLE, SEQ_ARMED, SEQ_FILLING, SEQ_RUNNING = 0, 1, 2, 3

# event bits of EVENTS
EV_FRAMING, EV_TRIGGER_EARLY, EV_RANGE, EV_SEED_STEP, EV_LINE_DONE, EV_ARM_IGNORED, EV_BEAM_SAT = range(7)
EVENT_BITS = 0x7F

# register addresses
REG_ID, REG_LINE_CMD, REG_STEP_LEN, REG_STATUS = 0x0000, 0x0004, 0x0008, 0x000C
REG_EVENTS, REG_IRQ_ENABLE, REG_LINE_COUNT = 0x0010, 0x0014, 0x0018
REG_STEP_FLAGS0, REG_STEP_FLAGS1, REG_RANGE_FLAGS0, REG_RANGE_FLAGS1 = 0x0020, 0x0024, 0x0028, 0x002C
DELAY_BASE, APOD_BASE = 0x1000, 0x2000
ID_VALUE = 0x52584246
IDCODE_VALUE = 0x10000001

RESP_OKAY, RESP_SLVERR, RESP_DECERR = 0, 2, 3

# cycles from beat 0 of the frame that produces an output to its beam_valid
BEAM_FROM_FRAME = 29

COEF = [
    [0, 1024, 0, 0],
    [-35, 945, 135, -21],
    [-56, 840, 280, -40],
    [-65, 715, 429, -55],
    [-64, 576, 576, -64],
    [-55, 429, 715, -65],
    [-40, 280, 840, -56],
    [-21, 135, 945, -35],
]
COEF_NP = np.array(COEF, dtype=np.int64)


def lagrange_row(f):
    # Round the cubic Lagrange basis at u = -f/8 half up, in exact fractions.
    from fractions import Fraction
    import math
    u = Fraction(-f, 8)
    basis = [u * (u + 1) * (u + 2) / 6,
             -(u - 1) * (u + 1) * (u + 2) / 2,
             (u - 1) * u * (u + 2) / 2,
             -(u - 1) * u * (u + 1) / 6]
    return [math.floor(b * 1024 + Fraction(1, 2)) for b in basis]


def check_coefficients():
    for f in range(8):
        assert lagrange_row(f) == COEF[f], f
        assert sum(COEF[f]) == 1024


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_beam(running):
    """Beam sample of a running sum, and whether the output stage clamped it."""
    rounded = (running + 8) >> 4
    beam = sat(rounded, 24)
    return beam, beam != rounded


# sample data, shared bit for bit with the testbench

def mix32(a):
    a &= MASK32
    a ^= a >> 16
    a = (a * 0x7FEB352D) & MASK32
    a ^= a >> 15
    a = (a * 0x846CA68B) & MASK32
    a ^= a >> 16
    return a


def mix32_np(a):
    a = a.astype(np.uint64) & MASK32
    a ^= a >> np.uint64(16)
    a = (a * np.uint64(0x7FEB352D)) & np.uint64(MASK32)
    a ^= a >> np.uint64(15)
    a = (a * np.uint64(0x846CA68B)) & np.uint64(MASK32)
    a ^= a >> np.uint64(16)
    return a


DATA_RANDOM, DATA_ALTERNATE, DATA_OVERSHOOT, DATA_EXTREME = range(4)
OVERSHOOT = [-8192, 8191, 8191, -8192]


def sample_vector(mode, seed, index, channels):
    """Values of the given channels of stream sample `index`, as int64."""
    channels = np.asarray(channels, dtype=np.int64)
    if mode == DATA_ALTERNATE:
        return np.full(channels.shape, 8191 if index % 2 == 0 else -8192, dtype=np.int64)
    if mode == DATA_OVERSHOOT:
        return np.full(channels.shape, OVERSHOOT[index % 4], dtype=np.int64)
    key = ((index << 6) | channels).astype(np.uint64) & MASK32
    h = mix32_np(np.uint64(seed & MASK32) ^ mix32_np(key)).astype(np.int64)
    raw = h & 0x3FFF
    value = np.where(raw >= 0x2000, raw - 0x4000, raw)
    if mode == DATA_EXTREME:
        select = (h >> 30) & 3
        value = np.where(select == 0, -8192, np.where(select == 1, 8191, value))
    return value.astype(np.int64)


class Corner:
    """Latencies that the specification leaves open, in clk cycles."""

    def __init__(self, name, axi=6, tap=450, event=4, sync=2, send=60, reset=1):
        self.name = name
        self.axi = axi          # issue of an AXI access to its effect in the core
        self.tap = tap          # start of a TAP access to its effect in the core
        self.event = event      # frame or beat to its event bit or flag
        self.sync = sync        # rst_n release to the first pin cycle that the aligner judges
        self.send = send        # coefficient send from the armed state to the fill launch
        self.reset = reset      # program turn to rst_n assertion


# Expected values are kept only where all four corners agree, and a beam sample that only some of them
# give is optional, so that the latencies left open do not decide a test.
CORNERS = [
    Corner("fast", axi=3, tap=380, event=1, sync=1, send=50, reset=0),
    Corner("slow", axi=30, tap=700, event=44, sync=4, send=110, reset=2),
    Corner("mixed_a", axi=3, tap=700, event=44, sync=4, send=50, reset=0),
    Corner("mixed_b", axi=30, tap=380, event=1, sync=1, send=110, reset=2),
]


class Tables:
    def __init__(self):
        self.delay = [[None] * 256 for _ in range(2)]
        self.apod = [[None] * 512 for _ in range(2)]

    def copy(self):
        t = Tables()
        t.delay = [list(b) for b in self.delay]
        t.apod = [list(b) for b in self.apod]
        return t


class Datapath:
    """Partitions at frame level: FIFO, accumulators, window, products and sums.

    The whole block has 64 channels, and a single partition is modelled with 16."""

    def __init__(self, channels=64):
        self.channels = channels
        self.fifo = np.zeros((channels, 256), dtype=np.int64)
        self.fifo_known = np.zeros((channels, 256), dtype=bool)
        self.reset()

    def reset(self):
        channels = self.channels
        self.mode = IDLE
        self.acc = np.zeros(channels, dtype=np.int64)
        self.acc_known = False
        self.slope = np.zeros(channels, dtype=np.int64)
        self.window = np.zeros((channels, 4), dtype=np.int64)
        self.window_known = np.zeros((channels, 4), dtype=bool)
        self.last_int = np.zeros(channels, dtype=np.int64)
        self.weight = np.zeros(channels, dtype=np.int64)
        self.weight_known = False
        self.shadow_seed = None
        self.shadow_slope = None
        self.shadow_weight = None

    def frame(self, sample, x, code):
        """Process frame `sample` with channel values x.

        Returns (beam or None, whether the beam was clamped, step mask, range mask)."""
        partial, step_mask, range_mask = self.partial_sums(sample, x, code)
        if partial is None:
            return None, False, step_mask, range_mask
        running = int(partial[0])
        for k in range(1, 4):
            running = sat(running + int(partial[k]), 28)
        beam, clamped = round_beam(running)
        return beam, clamped, step_mask, range_mask

    def partial_sums(self, sample, x, code):
        """Process frame `sample` with channel values x.

        Returns (the exact sum P of each partition's 16 products, or None outside run mode, step mask, range mask)."""
        channels = self.channels
        self.fifo[:, sample % 256] = x
        self.fifo_known[:, sample % 256] = True
        step_mask = 0
        range_mask = 0
        if code in (6, 7):
            code = NONE
        old_int = self.last_int.copy()

        if code == FILL:
            self.acc = (self.shadow_seed << 8) & 0xFFFFFF
            self.slope = self.shadow_slope.copy()
            self.acc_known = True
            self.mode = FILLING
        elif code == START and self.mode == FILLING:
            self.mode = RUN
        elif code == ZONE and self.mode == RUN:
            self.acc = (self.shadow_seed << 8) & 0xFFFFFF
            self.slope = self.shadow_slope.copy()
        elif code in (STEP, NONE) and self.mode == RUN:
            total = self.acc + self.slope
            carry = total >> 24
            self.acc = total & 0xFFFFFF
            range_mask = int(sum(1 << c for c in range(channels) if carry[c]))
        elif code == END:
            self.mode = IDLE

        if code in (START, ZONE, STEP):
            self.weight = self.shadow_weight.copy()
            self.weight_known = True

        if self.mode == IDLE:
            return None, 0, 0

        delay = self.acc >> 16
        phase = (self.acc >> 13) & 7
        address = (sample - delay) % 256
        rows = np.arange(channels)
        if not self.fifo_known[rows, address].all():
            raise ModelError("frame %d reads a FIFO word never written" % sample)
        newest = self.fifo[rows, address]
        shift = np.full(channels, code == FILL) | ((delay - old_int) % 256 != 1)
        shifted = np.concatenate([newest[:, None], self.window[:, 0:3]], axis=1)
        kept = np.concatenate([newest[:, None], self.window[:, 1:4]], axis=1)
        self.window = np.where(shift[:, None], shifted, kept)
        shifted_known = np.concatenate([np.ones((channels, 1), bool), self.window_known[:, 0:3]], axis=1)
        kept_known = np.concatenate([np.ones((channels, 1), bool), self.window_known[:, 1:4]], axis=1)
        self.window_known = np.where(shift[:, None], shifted_known, kept_known)
        if code == ZONE:
            jump = (delay - old_int) % 256
            step_mask = int(sum(1 << c for c in range(channels) if jump[c] not in (0, 1)))
        self.last_int = delay

        if self.mode != RUN:
            return None, step_mask, range_mask
        if not self.window_known.all() or not self.weight_known:
            raise ModelError("frame %d computes an output from an undefined window or weight" % sample)
        coef = COEF_NP[phase]
        interp = ((self.window * coef).sum(axis=1) + 512) >> 10
        product = (interp * self.weight) >> 8
        return product.reshape(-1, 16).sum(axis=1), step_mask, range_mask


class ModelError(Exception):
    pass


class Action:
    """A program step as the core sees it: kind, arguments, and where it lands."""

    def __init__(self, kind, **args):
        self.kind = kind
        self.args = args
        self.anchor = None      # stream cycle of the program's last wait, or of the hold
        self.hold = False       # issued while the stream holds
        self.segment = None     # steps of one segment run back to back from the anchor
        self.result = None
        self.land = None

    def latency(self, corner):
        if self.kind.startswith("tap"):
            return corner.tap
        if self.kind == "core_reset":
            return corner.reset
        if self.kind in ("wait", "irq", "irq_watch"):
            return 0
        if self.kind == "irq_free":
            return 2
        return corner.axi + self.args.get("after", 0)

    def duration(self, corner):
        if self.kind == "wait":
            return self.args["cycles"]
        if self.kind == "irq":
            return self.args.get("cycles", 1)
        if self.kind in ("irq_watch", "irq_free"):
            return 0
        if self.args.get("chained"):
            # Let the next step land a fixed distance after this one, as the testbench times it.
            return 0
        if self.kind == "core_reset":
            return self.args["length"] + corner.reset + 1
        return self.latency(corner)


class Stream:
    """The ADC pins cycle by cycle."""

    def __init__(self):
        self.valid = []
        self.line_start = []
        self.sample = []        # stream sample whose beat is driven, or -1 for other data
        self.beat = []
        self.mode = []
        self.holds = []         # stream cycles at which the stream holds

    def __len__(self):
        return len(self.valid)

    def cycle(self, valid, line_start=0, sample=-1, beat=0, mode=0):
        self.valid.append(int(valid))
        self.line_start.append(int(line_start))
        self.sample.append(sample)
        self.beat.append(beat)
        self.mode.append(mode)


class Sim:
    """Runs a stream and a program through the model at one corner."""

    def __init__(self, corner, seed, tables=None):
        self.corner = corner
        self.seed = seed
        self.tables = tables.copy() if tables else Tables()
        self.datapath = Datapath()
        self.pulses = []            # (stream cycle of the producing frame, beam, frame, line, clamped)
        self.frames = []            # (stream cycle of beat 0, frame number, code)
        self.reset_times = []
        self.line_index = -1
        self.irq_watch = None
        self.irq_trace = []         # irq after each stream cycle
        self.regs_reset(0)
        self.aligner_reset(0)
        self.in_reset = False

    # register file

    def regs_reset(self, now):
        self.step_len = 64
        self.events = 0
        self.irq_enable = 0
        self.line_count = 0
        self.step_flags = 0
        self.range_flags = 0
        self.state = SEQ_IDLE
        self.fifo_ready = False
        self.status_log = [(now, 0)]
        self.frame_count = 0
        self.line_len = 24
        self.send_done = None
        self.fill_frame = None
        self.start_next = False
        self.end_next = False
        self.out_index = 0
        self.pending = []           # (time, change) of frame events not yet visible
        self.raised_at = None
        self.raised_now = []

    def log_status(self, now, lag):
        self.status_log.append((now + lag, self.state | (4 if self.fifo_ready else 0)))

    def status(self, now):
        value = 0
        for time, entry in self.status_log:
            if time <= now:
                value = entry
        return value

    def irq(self):
        return 1 if self.events & self.irq_enable else 0

    def later(self, time, change, lag=None):
        self.pending.append((time + (self.corner.event if lag is None else lag), change))

    def raise_event(self, time, bit, step=0, range_=0, lag=None):
        def change():
            self.events |= 1 << bit
            self.step_flags |= step
            self.range_flags |= range_
        self.later(time, change, lag)

    def apply_pending(self, now):
        due = [item for item in self.pending if item[0] <= now]
        self.pending = [item for item in self.pending if item[0] > now]
        if self.raised_at != now:
            self.raised_at = now
            self.raised_now = []
        for _, change in due:
            change()
            self.raised_now.append(change)

    def events_win(self):
        # an event raised in the cycle of a W1C write stays set
        for change in self.raised_now:
            change()

    def reg_read(self, addr, now):
        a = addr & 0xFFFC
        if a == REG_ID:
            return ID_VALUE, RESP_OKAY
        if a == REG_LINE_CMD:
            return 0, RESP_OKAY
        if a == REG_STEP_LEN:
            return self.step_len, RESP_OKAY
        if a == REG_STATUS:
            return self.status(now), RESP_OKAY
        if a == REG_EVENTS:
            return self.events, RESP_OKAY
        if a == REG_IRQ_ENABLE:
            return self.irq_enable, RESP_OKAY
        if a == REG_LINE_COUNT:
            return self.line_count, RESP_OKAY
        if a == REG_STEP_FLAGS0:
            return self.step_flags & MASK32, RESP_OKAY
        if a == REG_STEP_FLAGS1:
            return self.step_flags >> 32, RESP_OKAY
        if a == REG_RANGE_FLAGS0:
            return self.range_flags & MASK32, RESP_OKAY
        if a == REG_RANGE_FLAGS1:
            return self.range_flags >> 32, RESP_OKAY
        if DELAY_BASE <= a < DELAY_BASE + 0x800:
            word = self.tables.delay[(a >> 10) & 1][(a >> 2) & 255]
            if word is None:
                raise ModelError("read of an unwritten delay word 0x%04x" % a)
            return word, RESP_OKAY
        if APOD_BASE <= a < APOD_BASE + 0x1000:
            word = self.tables.apod[(a >> 11) & 1][(a >> 2) & 511]
            if word is None:
                raise ModelError("read of an unwritten apodization word 0x%04x" % a)
            return word, RESP_OKAY
        return 0, RESP_DECERR

    def reg_write(self, addr, data, strb, now):
        a = addr & 0xFFFC
        mask = 0
        for byte in range(4):
            if strb >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if a in (REG_ID, REG_STATUS, REG_LINE_COUNT):
            return RESP_OKAY
        if a == REG_LINE_CMD:
            if strb & 1:
                self.line_command(data & 1, data >> 1 & 1, now)
            return RESP_OKAY
        if a == REG_STEP_LEN:
            self.step_len = (self.step_len & ~mask | data & mask) & 0xFFFF
            return RESP_OKAY
        if a == REG_EVENTS:
            self.events &= ~(data & mask & EVENT_BITS)
            self.events_win()
            return RESP_OKAY
        if a == REG_IRQ_ENABLE:
            self.irq_enable = (self.irq_enable & ~mask | data & mask) & EVENT_BITS
            return RESP_OKAY
        if a in (REG_STEP_FLAGS0, REG_STEP_FLAGS1, REG_RANGE_FLAGS0, REG_RANGE_FLAGS1):
            shift = 32 if a in (REG_STEP_FLAGS1, REG_RANGE_FLAGS1) else 0
            clear = (data & mask) << shift
            if a in (REG_STEP_FLAGS0, REG_STEP_FLAGS1):
                self.step_flags &= ~clear
            else:
                self.range_flags &= ~clear
            self.events_win()
            return RESP_OKAY
        if DELAY_BASE <= a < DELAY_BASE + 0x800:
            bank, word = (a >> 10) & 1, (a >> 2) & 255
            old = self.tables.delay[bank][word]
            if old is None and mask != MASK32:
                raise ModelError("partial write of an unwritten delay word 0x%04x" % a)
            self.tables.delay[bank][word] = ((old or 0) & ~mask | data & mask) & MASK32
            return RESP_OKAY
        if APOD_BASE <= a < APOD_BASE + 0x1000:
            bank, word = (a >> 11) & 1, (a >> 2) & 511
            old = self.tables.apod[bank][word]
            if old is None and mask != MASK32:
                raise ModelError("partial write of an unwritten apodization word 0x%04x" % a)
            self.tables.apod[bank][word] = ((old or 0) & ~mask | data & mask) & MASK32
            return RESP_OKAY
        return RESP_DECERR

    def line_command(self, arm, abort, now):
        active = self.state != SEQ_IDLE
        if abort:
            if self.state == SEQ_ARMED:
                self.state = SEQ_IDLE
                self.send_done = None
                self.log_status(now, 0)
            elif self.state in (SEQ_FILLING, SEQ_RUNNING):
                self.end_next = True
            if arm and active:
                self.raise_event(now, EV_ARM_IGNORED)
            return
        if arm:
            if active:
                self.raise_event(now, EV_ARM_IGNORED)
            else:
                self.state = SEQ_ARMED
                self.line_len = max(self.step_len, 24)
                self.send_done = now + self.corner.send if self.fifo_ready else None
                self.start_next = False
                self.end_next = False
                self.log_status(now, 0)

    # coefficients for a switch, as the sequencer sends them

    def coefficients(self, zone, step):
        seeds = np.zeros(64, dtype=np.int64)
        slopes = np.zeros(64, dtype=np.int64)
        weights = np.zeros(64, dtype=np.int64)
        if zone is not None:
            for c in range(64):
                word = self.tables.delay[c // 32][zone * 32 + c % 32]
                if word is None:
                    raise ModelError("line uses an unwritten delay word, zone %d channel %d" % (zone, c))
                seeds[c] = word >> 16
                slopes[c] = word & 0xFFFF
        for c in range(64):
            half = self.tables.apod[c // 32][(step * 8 + (c % 32) // 4) * 2 + (c % 4) // 2]
            if half is None:
                raise ModelError("line uses an unwritten apodization word, step %d channel %d" % (step, c))
            weights[c] = half >> (16 * (c % 2)) & 0xFFFF
        return seeds, slopes, weights

    # stream and program

    def run(self, stream, actions):
        """Steps the model through every stream cycle, landing program steps as the corner says."""
        lands = {}
        elapsed = {}
        for order, action in enumerate(actions):
            if action.hold:
                time = action.anchor
            else:
                before = elapsed.get(action.segment, 0)
                time = action.anchor + before + action.latency(self.corner)
                elapsed[action.segment] = before + action.duration(self.corner)
            action.land = time
            lands.setdefault(time, []).append((order, action))
        last = max(lands) if lands else 0
        if last > len(stream):
            raise ModelError("program steps land after the stream ends")
        self.stream = stream
        release_at = {}
        for t in range(len(stream) + 1):
            if t in release_at:
                self.in_reset = False
                self.aligner_reset(t + release_at.pop(t))
            for _, action in sorted(lands.get(t, []), key=lambda item: item[0]):
                self.land(action, t, release_at)
            self.apply_pending(t)
            self.irq_trace.append(self.irq())
            if self.irq_watch is not None and self.irq() != self.irq_watch:
                raise ModelError("irq changes to %d at stream cycle %d while watched at %d (corner %s)"
                                 % (self.irq(), t, self.irq_watch, self.corner.name))
            if t < len(stream) and not self.in_reset:
                self.aligner_step(t)
        return self

    def land(self, action, now, release_at):
        kind = action.kind
        args = action.args
        self.apply_pending(now)
        if kind in ("write", "tap_write"):
            action.result = self.reg_write(args["addr"], args["data"], args.get("strb", 0xF), now)
        elif kind in ("read", "tap_read"):
            action.result = self.reg_read(args["addr"], now)
        elif kind == "irq":
            action.result = self.irq()
        elif kind == "core_reset":
            self.core_reset(now)
            if action.hold:
                # the reset ends while the stream holds, so the aligner sees the idle hold cycle first
                self.in_reset = False
                self.aligner_reset(now)
            else:
                release_at[now + args["length"]] = self.corner.sync
        elif kind == "wait":
            pass
        elif kind == "irq_watch":
            self.irq_watch = args["value"]
            if self.irq() != self.irq_watch:
                raise ModelError("irq is %d where it is watched at %d (corner %s)"
                                 % (self.irq(), self.irq_watch, self.corner.name))
        elif kind == "irq_free":
            self.irq_watch = None
        else:
            raise ModelError("unknown action " + kind)

    def core_reset(self, now):
        self.regs_reset(now)
        self.datapath.reset()
        self.in_reset = True
        self.reset_times.append(now)
        self.pulses = [p for p in self.pulses if p[0] + BEAM_FROM_FRAME < now]

    # aligner

    def aligner_reset(self, first):
        self.align_first = first    # first pin cycle judged after the reset
        self.seen_idle = False
        self.prev_valid = True
        self.last_start = None
        self.in_sample = 0
        self.broken = False
        self.frame_x = None
        self.frame_time = None
        self.frame_trigger = 0

    def aligner_step(self, t):
        if t < self.align_first:
            return
        stream = self.stream
        valid = stream.valid[t]
        if self.in_sample:
            beat = 4 - self.in_sample
            if valid and not self.broken:
                self.frame_x[16 * beat:16 * beat + 16] = self.beat_values(t)
            elif not valid and not self.broken:
                self.broken = True
                self.raise_event(t, EV_FRAMING)
            self.in_sample -= 1
            if not self.in_sample:
                self.launch_frame()
        elif valid:
            if (not self.prev_valid and self.seen_idle
                    and (self.last_start is None or t - self.last_start >= 5)):
                self.last_start = t
                self.in_sample = 3
                self.broken = False
                self.frame_x = np.zeros(64, dtype=np.int64)
                self.frame_x[0:16] = self.beat_values(t)
                self.frame_time = t
                self.frame_trigger = stream.line_start[t]
                self.sequence(t)
            elif self.seen_idle:
                self.raise_event(t, EV_FRAMING)
        if not valid:
            self.seen_idle = True
        self.prev_valid = valid

    def beat_values(self, t):
        sample = self.stream.sample[t]
        if sample < 0:
            raise ModelError("stream cycle %d launches a beat without defined data" % t)
        beat = self.stream.beat[t]
        return sample_vector(self.stream.mode[t], self.seed, sample, np.arange(16 * beat, 16 * beat + 16))

    # sequencer, deciding the code of each frame at its beat 0

    def sequence(self, t):
        frame = self.frame_count
        code = NONE
        if self.end_next:
            code = END
            self.end_next = False
            self.state = SEQ_IDLE
            self.start_next = False
            self.log_status(t, self.corner.event)
        elif self.state == SEQ_ARMED:
            if self.send_done is not None and t > self.send_done:
                code = FILL
                self.state = SEQ_FILLING
                self.fill_frame = frame
                self.line_index += 1
                seeds, slopes, weights = self.coefficients(0, 0)
                self.datapath.shadow_seed, self.datapath.shadow_slope = seeds, slopes
                self.datapath.shadow_weight = weights
                self.log_status(t, self.corner.event)
        elif self.state == SEQ_FILLING and self.start_next:
            code = START
            self.start_next = False
            self.state = SEQ_RUNNING
            self.out_index = 0
            self.log_status(t, self.corner.event)
        elif self.state == SEQ_RUNNING:
            self.out_index += 1
            m = self.out_index
            length = self.line_len
            if m == 32 * length:
                code = END
                self.state = SEQ_IDLE
                self.log_status(t, self.corner.event)
                self.raise_event(t, EV_LINE_DONE)

                def count():
                    self.line_count = (self.line_count + 1) & 0xFFFF
                self.later(t, count)
            elif m % length == 0:
                k = m // length
                if k % 4 == 0:
                    code = ZONE
                    seeds, slopes, weights = self.coefficients(k // 4, k)
                    self.datapath.shadow_seed, self.datapath.shadow_slope = seeds, slopes
                else:
                    code = STEP
                    _, _, weights = self.coefficients(None, k)
                self.datapath.shadow_weight = weights

        if self.frame_trigger and not self.end_next:
            if self.state == SEQ_ARMED or (self.state == SEQ_FILLING and frame < self.fill_frame + 2):
                self.raise_event(t, EV_TRIGGER_EARLY)
            elif self.state == SEQ_FILLING:
                self.start_next = True
        self.frame_code = code
        self.frames.append((t, frame, code))

        self.frame_count += 1
        if self.frame_count == 256:
            self.fifo_ready = True
            self.log_status(t, self.corner.event)
            if self.state == SEQ_ARMED and self.send_done is None:
                self.send_done = t + self.corner.send

    def launch_frame(self):
        frame = self.frame_count - 1
        beam, clamped, step_mask, range_mask = self.datapath.frame(frame, self.frame_x, self.frame_code)
        t = self.frame_time
        if step_mask:
            self.raise_event(t, EV_SEED_STEP, step=step_mask)
        if range_mask:
            self.raise_event(t, EV_RANGE, range_=range_mask)
        if beam is not None:
            self.pulses.append((t, beam, frame, self.line_index, clamped))
            # BEAM_SAT has no open latency: it is set with beam_valid of the clamped sample
            if clamped:
                self.raise_event(t, EV_BEAM_SAT, lag=BEAM_FROM_FRAME)


def beam_at_position(x, seeds, slopes, weights, start, outputs):
    """Direct form of the beam equation for one zone of constant slope, for cross-checks.

    x is indexed [channel][sample]; returns beams for output positions start .. start+outputs-1."""
    result = []
    acc = np.asarray(seeds, dtype=np.int64) << 8
    for m in range(outputs):
        n = start + m
        if m:
            acc = (acc + slopes) & 0xFFFFFF
        delay = acc >> 16
        phase = (acc >> 13) & 7
        partial = [0, 0, 0, 0]
        for c in range(64):
            i = int(delay[c])
            taps = [x[c][n - i + 1], x[c][n - i], x[c][n - i - 1], x[c][n - i - 2]]
            v = (sum(t * k for t, k in zip(taps, COEF[int(phase[c])])) + 512) >> 10
            partial[c // 16] += (v * int(weights[c])) >> 8
        running = partial[0]
        for k in range(1, 4):
            running = sat(running + partial[k], 28)
        result.append(sat((running + 8) >> 4, 24))
    return result


def self_check(seed=5):
    """Runs one zone through the frame-level datapath and compares it with the beam equation."""
    check_coefficients()
    rng = np.random.default_rng(seed)
    frames = 420
    x = rng.integers(-8192, 8192, size=(64, frames), dtype=np.int64)
    path = Datapath()
    seeds = rng.integers(0, 0x9000, size=64, dtype=np.int64)
    slopes = rng.integers(0, 0x6000, size=64, dtype=np.int64)
    weights = rng.integers(0, 0x10000, size=64, dtype=np.int64)
    path.shadow_seed, path.shadow_slope, path.shadow_weight = seeds, slopes, weights
    fill, start, outputs = 300, 310, 100
    beams = []
    for sample in range(frames):
        code = FILL if sample == fill else START if sample == start else NONE
        if sample < start + outputs:
            beam, _, _, _ = path.frame(sample, x[:, sample], code)
            if beam is not None:
                beams.append(beam)
    direct = beam_at_position(x, seeds, slopes, weights, start - 1, outputs)
    assert beams == direct, "frame-level datapath differs from the beam equation"
    print("coefficients and datapath agree with the specification's equations")


if __name__ == "__main__":
    self_check()
